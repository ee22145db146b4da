"""Stream the routed top to GDS with KLayout, with the partition's own GDS
in place of its abstract."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--part-lef", required=True)
    parser.add_argument("--part-gds", required=True)
    parser.add_argument("--part", default="mdet_part", help="master of the partition")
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
    config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + cell_lefs + [
        os.path.abspath(args.part_lef)
    ]
    config.read_lef_with_def = False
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
    part = layout.cell(args.part)
    if part is None:
        sys.exit(f"the DEF places no {args.part}")
    with open(args.part_lef) as handle:
        size = re.search(rf"MACRO\s+{re.escape(args.part)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S)
    if size is None:
        sys.exit(f"{args.part_lef} gives no SIZE for {args.part}")
    width, height = float(size.group(1)), float(size.group(2))

    # The partition's GDS overwrites the abstract's cell, and its standard
    # cells overwrite the kit's copies of the same name, which are equal
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(os.path.abspath(args.part_gds), merge)
    part = layout.cell(args.part)
    drawn_box = part.dbbox()
    if part.is_empty() or drawn_box.empty():
        sys.exit(f"{args.part_gds} gave {args.part} no geometry")
    if drawn_box.width() < width - 1e-3 or drawn_box.height() < height - 1e-3:
        sys.exit(f"{args.part} from GDS is {drawn_box}, smaller than its abstract ({width} x {height} um)")
    if len(layout.top_cells()) != 1:
        names = " ".join(cell.name for cell in layout.top_cells())
        sys.exit(f"the merge left several top cells: {names}")

    # Every placed master must have shapes, or the GDS would miss it
    used = set(instance.cell_index for instance in top.each_inst())
    empty = sorted(layout.cell(index).name for index in used if layout.cell(index).bbox().empty())
    if empty:
        sys.exit(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")

    instances = sum(1 for instance in top.each_inst() if instance.cell_index == part.cell_index())
    print(f"top {top.name}, {len(used)} masters, {top.child_instances()} instances, {instances} x {args.part}")
    print(f"{args.part}: abstract {width} x {height} um, drawn {drawn_box}")
    layout.write(args.out)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
