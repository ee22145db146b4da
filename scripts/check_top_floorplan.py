#!/usr/bin/env python3
"""Hold the placed top's DEF to its column, grid, pin and layer rules."""

import argparse
import re
import sys

TOP_SIGNAL_LAYER = 7

# DEF names of the orientations that a flipped or plain copy may take
PLAIN = "N"
FLIPPED = "FS"


class ParseError(Exception):
    pass


def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    settings = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+(.*?)\s*$", text, re.M):
        if value.startswith("{") and value.endswith("}"):
            settings[name] = value[1:-1].split()
        elif not value.startswith(("[", "$", "{")):
            settings[name] = value
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise ParseError(f"setting {name} not found")
    value = settings[name]
    if kind is list:
        return value if isinstance(value, list) else [value]
    if isinstance(value, list):
        raise ParseError(f"setting {name} is a list")
    try:
        return kind(value)
    except ValueError:
        raise ParseError(f"setting {name} = {value!r} is not {kind.__name__}")


def read_partition_lef(path, master):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^MACRO\s+{re.escape(master)}\s*\n(.*?)^END\s+{re.escape(master)}\s*$", text, re.M | re.S)
    if not match:
        raise ParseError(f"{path} has no macro {master}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ParseError(f"{path}: {master} has no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                numbers = re.fullmatch(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
                if not numbers or layer is None:
                    raise ParseError(f"{path}: pin {name}: unparsed shape {line!r}")
                shapes.append((layer, tuple(float(value) for value in numbers.groups())))
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}


def def_section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;\s*\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise ParseError(f"DEF has no {name} section")
    entries = [entry.strip() for entry in re.split(r";\s*\n", match.group(2)) if entry.strip()]
    if len(entries) != int(match.group(1)):
        raise ParseError(f"DEF {name} declares {match.group(1)} entries, holds {len(entries)}")
    return entries


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise ParseError("DEF has no UNITS or DIEAREA line")
    design = {"dbu": int(units.group(1)), "die": tuple(int(value) for value in die.groups())}

    tracks = {}
    for line in re.findall(r"^TRACKS\s.*$", text, re.M):
        match = re.fullmatch(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)\s*;", line.strip())
        if not match:
            raise ParseError(f"unparsed track line: {line}")
        axis, start, count, step, layer = match.groups()
        tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))
    design["tracks"] = tracks

    components = {}
    for entry in def_section(text, "COMPONENTS"):
        match = re.match(r"^-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise ParseError(f"unparsed component: {entry[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if not place and re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)", rest):
            raise ParseError(f"unparsed placement of {name}")
        components[name] = {
            "master": master,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for entry in def_section(text, "PINS"):
        match = re.match(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            raise ParseError(f"unparsed pin: {entry[:80]}")
        name = match.group(1)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        use = use.group(1) if use else "SIGNAL"
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        pin = {"use": use, "layers": sorted({layer[0] for layer in layers}), "box": None}
        if use not in ("POWER", "GROUND"):
            if len(layers) != 1 or len(places) != 1:
                raise ParseError(f"pin {name}: {len(layers)} shapes and {len(places)} places, one of each is read")
            x, y, orient = places[0]
            if orient != "N":
                raise ParseError(f"pin {name} has orientation {orient}, only N is read")
            x1, y1, x2, y2 = (int(value) for value in layers[0][1:])
            pin["box"] = (int(x) + x1, int(y) + y1, int(x) + x2, int(y) + y2)
        pins[name] = pin
    design["pins"] = pins
    return design


def matches(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ParseError(f"layer {name} is not a metal layer")
    return int(match.group(1))


def on_tracks(value, grids):
    return any(start <= value <= start + (count - 1) * step and (value - start) % step == 0
               for start, count, step in grids)


def place_point(x, y, width, height, orient):
    """A point of a master (um, from its origin) in a placed copy, relative to
    the copy's placed lower left corner."""
    if orient == "N":
        return x, y
    if orient == "FS":
        return x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "S":
        return width - x, height - y
    raise ParseError(f"orientation {orient} is not read")


def check(args):
    results = []

    def verdict(item, passed, detail):
        results.append((item, passed, detail))

    settings = read_settings(args.setup)
    master = setting(settings, "part_master")
    count = setting(settings, "part_count", int)
    grid_um = setting(settings, "instance_grid", float)
    channel_base_um = setting(settings, "channel_base", float)
    channel_limit_um = setting(settings, "channel_limit", float)
    design = read_def(args.def_path)
    partition = read_partition_lef(args.lef, master)
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    grid = round(grid_um * dbu)

    parts = {name: item for name, item in design["components"].items() if item["master"] == master}
    unplaced = sorted(name for name, item in parts.items() if item["x"] is None)
    verdict("instances", len(parts) == count and not unplaced,
            f"{len(parts)} {master} instances, {count} planned, unplaced {unplaced}")
    placed = sorted((item["y"], name) for name, item in parts.items() if item["x"] is not None)
    if not placed:
        raise ParseError(f"no placed {master} instance")
    order = [name for _, name in placed]
    width = round(partition["width"] * dbu)
    height = round(partition["height"] * dbu)

    columns = sorted({parts[name]["x"] for name in order})
    verdict("column", len(columns) == 1,
            f"west edges at {[value / dbu for value in columns]} um")
    expected = [f"u_part{index}" for index in range(count)]
    verdict("order", order == expected, f"south to north: {' '.join(order)}")

    wrong = [f"{name} {parts[name]['orient']}" for index, name in enumerate(order)
             if parts[name]["orient"] != (FLIPPED if index % 2 else PLAIN)]
    verdict("orientations", not wrong,
            f"every second copy from the south must be {FLIPPED} (MX), the others {PLAIN}; wrong: {wrong}")

    gaps = []
    bad_gaps = []
    for lower, upper in zip(order, order[1:]):
        gap = parts[upper]["y"] - (parts[lower]["y"] + height)
        gaps.append(gap / dbu)
        steps = (gap - round(channel_base_um * dbu)) / grid
        if gap <= 0 or gap > channel_limit_um * dbu or steps != int(steps) or steps < 0:
            bad_gaps.append(f"{lower}-{upper} {gap / dbu:.3f} um")
    verdict("channels", not bad_gaps,
            f"{len(gaps)} channels {sorted(set(gaps))} um, must be {channel_base_um} + {grid_um} k um and at"
            f" most {channel_limit_um} um; wrong: {bad_gaps}")

    off_grid = [f"{name} ({parts[name]['x'] / dbu:.3f}, {parts[name]['y'] / dbu:.3f})" for name in order
                if (parts[name]["x"] - x0) % grid or (parts[name]["y"] - y0) % grid]
    verdict("origins", not off_grid, f"origins on the {grid_um} um grid; off it: {off_grid}")

    m4_grids = design["tracks"].get(("M4", "Y"))
    if not m4_grids:
        raise ParseError("DEF has no M4 tracks along y")
    edge_pins = []
    for pin, item in partition["pins"].items():
        if item["use"] in ("POWER", "GROUND"):
            continue
        for layer, (left, bottom, right, top) in item["shapes"]:
            if layer == "M4" and (left == 0.0 or right == partition["width"]):
                edge_pins.append((pin, (bottom + top) / 2, (left + right) / 2))
    if not edge_pins:
        raise ParseError(f"{args.lef}: {master} has no M4 pin on its west or east edge")
    off_track = []
    for name in order:
        item = parts[name]
        for pin, centre_y, centre_x in edge_pins:
            _, y = place_point(centre_x, centre_y, partition["width"], partition["height"], item["orient"])
            absolute = item["y"] + round(y * dbu)
            if not on_tracks(absolute, m4_grids):
                off_track.append(f"{name}/{pin} at y {absolute / dbu:.3f}")
    verdict("M4 tracks", not off_track,
            f"{len(edge_pins)} west and east M4 pins in each of {len(order)} copies, {len(off_track)} off the"
            f" M4 tracks {off_track[:3]}")

    column_west = columns[0]
    column_east = columns[0] + width
    groups = [
        ("south", setting(settings, "south_band_pins", list), x0, column_west),
        ("north", setting(settings, "north_band_pins", list), column_east, x1),
        ("south", setting(settings, "south_column_pins", list), column_west, column_east),
        ("north", setting(settings, "north_column_pins", list), column_west, column_east),
        ("west", setting(settings, "west_pins", list), None, None),
    ]
    misplaced = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        group = next((group for group in groups if matches(name, group[1])), None)
        if group is None:
            misplaced.append(f"{name}: in no planned group")
            continue
        edge, _, low, high = group
        box = pin["box"]
        touches = {"west": box[0] == x0, "east": box[2] == x1, "south": box[1] == y0, "north": box[3] == y1}
        if not touches[edge]:
            misplaced.append(f"{name}: not on the {edge} edge")
        elif low is not None and not (low <= box[0] and box[2] <= high):
            misplaced.append(f"{name}: outside {low / dbu:.3f} to {high / dbu:.3f} um on the {edge} edge")
    verdict("ports", not misplaced and signal_pins,
            f"{len(signal_pins)} signal ports, {len(misplaced)} off their planned edges {misplaced[:4]}")

    tops = {name: max(layer_number(part) for part in setting(settings, name).split("-"))
            for name in ("signal_layers", "clock_layers")}
    pin_top = max(layer_number(layer) for pin in signal_pins.values() for layer in pin["layers"])
    verdict("routing layers", max(tops.values()) <= TOP_SIGNAL_LAYER and pin_top <= TOP_SIGNAL_LAYER,
            f"settings reach M{tops['signal_layers']} (signals) and M{tops['clock_layers']} (clocks),"
            f" ports M{pin_top}, limit M{TOP_SIGNAL_LAYER}")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the top")
    parser.add_argument("--setup", required=True, help="the top's setup.tcl")
    parser.add_argument("--lef", required=True, help="the partition's LEF that the layout was made with")
    args = parser.parse_args()
    try:
        results = check(args)
    except (ParseError, OSError, KeyError, ValueError) as error:
        print(f"FAIL parse: {error}")
        return 1
    for item, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
