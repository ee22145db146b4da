"""Stream a routed DEF to GDS with KLayout, taking the standard cells from
the kit's GDS and the layer map and options from the platform's .lyt."""

import argparse
import glob
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macros", default="", help="masters of the macros, separated by spaces")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.abspath(args.platform)
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config

    # The .lyt names its LEF relative to the flow's folder, so every LEF is
    # given here by its full path instead
    lef_dir = os.path.join(platform, "lef")
    cell_lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    macros = args.macros.split()
    config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + cell_lefs + [
        os.path.join(lef_dir, name + ".lef") for name in macros
    ]
    config.read_lef_with_def = False

    # Standard cells come from the kit's GDS. The SRAM models ship no GDS.
    cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*.gds")))
    if not cell_gds:
        sys.exit(f"no cell GDS under {platform}/gds")
    config.macro_layout_files = cell_gds
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(os.path.abspath(args.def_path), options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"expected one top cell, found {len(top)}")
    top = top[0]

    # The kit ships no layout for the SRAM models. Their cells stay empty,
    # as black boxes that the decks take by their LEF pins. Drawing them from
    # the abstract would turn its pin and obstruction shapes into metal that
    # breaks M4 spacing inside the macro.
    drawn = [name for name in macros if layout.cell(name) is not None and not layout.cell(name).is_empty()]
    if drawn:
        sys.exit(f"SRAM cells with shapes after the DEF: {' '.join(drawn)}")

    # Every placed master must have shapes, or the GDS would miss it
    empty = []
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell_index)
    for index in sorted(used):
        cell = layout.cell(index)
        if cell.name in macros:
            continue
        if cell.is_empty() or cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

    black_boxes = [name for name in macros if layout.cell(name) is not None]
    print(f"top {top.name}, {len(used)} masters, {top.child_instances()} instances")
    print(f"macros left as black boxes: {' '.join(black_boxes) or 'none'}")
    layout.write(args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
