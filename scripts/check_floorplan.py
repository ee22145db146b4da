#!/usr/bin/env python3
"""Hold a placed partition's DEF to its floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

# Placement adds port buffers, repair buffers and scan-enable buffers to the
# synthesized cells, so the placed utilization may sit a few points above the
# floorplan's target. We accept the target +- 3 percentage points.
UTILIZATION_TOLERANCE = 0.03
ASPECT_TOLERANCE = 0.1
M4_PITCH = 48
M4_OFFSET = 12
CLOCK_PIN_WINDOW_UM = 5.0
FLUSH_UM = 0.048
FIRST_STAGE_DEPTH = 4

FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class ParseError(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            if value.startswith("{") and value.endswith("}"):
                settings[name] = value[1:-1].split()
            elif not value.startswith("[") and not value.startswith("$"):
                settings[name] = value
    # multi-line lists
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^set\s+(\w+)\s+\{\s*\n(.*?)\n\}", text, re.M | re.S):
        settings[name] = body.split()
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise ParseError(f"setting {name} not found")
    value = settings[name]
    if kind is list:
        return value if isinstance(value, list) else [value]
    try:
        return kind(value)
    except (TypeError, ValueError):
        raise ParseError(f"setting {name} = {value!r} is not {kind.__name__}")


def read_lef(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise ParseError(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": bool(re.search(r"CLASS\s+BLOCK", body)),
                "pins": pins,
            }
    return macros


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise ParseError("DEF has no UNITS or DIEAREA line")
    design["dbu"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())

    def section(name):
        match = re.search(rf"^{name}\s+(\d+)\s*;\s*\n(.*?)^END {name}\s*$", text, re.M | re.S)
        if not match:
            raise ParseError(f"DEF has no {name} section")
        entries = [entry.strip() for entry in re.split(r";\s*\n", match.group(2)) if entry.strip()]
        if len(entries) != int(match.group(1)):
            raise ParseError(f"DEF {name} declares {match.group(1)} entries, holds {len(entries)}")
        return entries

    components = {}
    for entry in section("COMPONENTS"):
        match = re.match(r"^-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise ParseError(f"unparsed component: {entry[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        components[name] = {
            "master": master,
            "placed": place is not None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for entry in section("PINS"):
        match = re.match(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        if not match:
            raise ParseError(f"unparsed pin: {entry[:80]}")
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        pins[match.group(1)] = {
            "net": match.group(2),
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "box": None,
        }
        if layer and place:
            if place.group(4) != "N":
                raise ParseError(f"pin {match.group(1)} has orientation {place.group(4)}, only N is read")
            x, y = int(place.group(2)), int(place.group(3))
            x1, y1, x2, y2 = (int(layer.group(index)) for index in range(2, 6))
            pins[match.group(1)]["box"] = (x + x1, y + y1, x + x2, y + y2)
    design["pins"] = pins

    nets = {}
    for entry in section("NETS"):
        match = re.match(r"^-\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise ParseError(f"unparsed net: {entry[:80]}")
        name, rest = match.groups()
        head = rest.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    design["nets"] = nets
    return design


class Netlist:
    """Connectivity of the DEF's signal nets, with pin directions from LEF."""

    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}
        self.loads = {}
        self.driver = {}
        self.port_of = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                if inst == "PIN":
                    self.port_of.setdefault(net, []).append(pin)
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.net_of[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        master = self.master(inst)
        if master not in self.lef:
            raise ParseError(f"master {master} of {inst} is in no LEF")
        if pin not in self.lef[master]["pins"]:
            raise ParseError(f"pin {pin} of {master} is not in its LEF")
        return self.lef[master]["pins"][pin][0]

    def source(self, net):
        """What drives a net, through buffers and inverters."""
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            inst, pin = self.driver[net]
            if inst == "PIN":
                return ("PIN", pin)
            if not BUFFER.match(self.master(inst)):
                return (inst, pin)
            net = self.net_of.get((inst, "A"))
        return None

    def clock_root(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(32):
            source = self.source(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            if not CLOCK_GATE.match(self.master(source[0])):
                return None
            net = self.net_of.get((source[0], "CLK"))
        return None

    def forward(self, net, ports):
        """Flop scan inputs, and output ports among those named, reached from a
        net through buffers."""
        reached = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.port_of.get(current, []):
                if self.design["pins"][port]["direction"] == "OUTPUT" and matches(port, ports):
                    reached.append(("PIN", port))
            for inst, pin in self.loads.get(current, []):
                master = self.master(inst)
                if FLOP.match(master) and pin == "SI":
                    reached.append((inst, pin))
                elif BUFFER.match(master) and pin == "A":
                    out = self.net_of.get((inst, "Y"))
                    if out:
                        pending.append(out)
        return reached

    def is_first_stage(self, flop, domain):
        pending = [self.net_of.get((flop, "D"))]
        seen = set()
        for _ in range(FIRST_STAGE_DEPTH):
            following = []
            for net in pending:
                if net is None or net in seen:
                    continue
                seen.add(net)
                driver = self.driver.get(net)
                if driver is None or driver[0] == "PIN":
                    continue
                inst = driver[0]
                master = self.master(inst)
                if FLOP.match(master):
                    if self.clock_root(inst) != domain:
                        return True
                    continue
                if self.lef[master]["block"]:
                    continue
                for pin, (direction, use) in self.lef[master]["pins"].items():
                    if direction == "INPUT" and use == "SIGNAL":
                        following.append(self.net_of.get((inst, pin)))
            pending = following
        return False


def matches(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ParseError(f"layer {name} is not a metal layer")
    return int(match.group(1))


def check(args):
    results = []

    def verdict(item, passed, detail):
        results.append((item, passed, detail))

    settings = read_settings(args.setup)
    platform = args.platform or os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    bank_master = setting(settings, "bank_master")
    re_buffer_master = setting(settings, "re_buffer_master")
    lef_paths = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_paths += [os.path.join(platform, "lef", f"{name}.lef") for name in (bank_master, re_buffer_master)]
    for path in lef_paths:
        if not os.path.exists(path):
            raise ParseError(f"LEF {path} not found")
    lef = read_lef(lef_paths)
    design = read_def(args.def_path)
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    components = design["components"]

    unknown = sorted({item["master"] for item in components.values() if item["master"] not in lef})
    if unknown:
        raise ParseError(f"masters in no LEF: {unknown[:5]}")
    unplaced = [name for name, item in components.items() if not item["placed"]]
    verdict("placed", not unplaced, f"{len(components)} components, {len(unplaced)} unplaced {unplaced[:3]}")

    # Utilization
    cell_area = macro_area = 0.0
    for item in components.values():
        master = lef[item["master"]]
        area = master["width"] * master["height"]
        if master["block"]:
            macro_area += area
        elif not NOT_COUNTED.match(item["master"]):
            cell_area += area
    target = setting(settings, "target_utilization", float)
    utilization = (cell_area + macro_area) / (width * height)
    verdict("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
            f"{utilization:.1%} (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {width * height:.0f} um2),"
            f" target {target:.0%} +- {UTILIZATION_TOLERANCE * 100:.0f} points")

    # Outline
    aspect = setting(settings, "aspect_ratio", float)
    verdict("outline ratio", abs(width / height - aspect) <= ASPECT_TOLERANCE,
            f"{width:.3f} x {height:.3f} um, ratio {width / height:.3f}, target {aspect} +- {ASPECT_TOLERANCE}")
    row = round(setting(settings, "row_height", float) * dbu)
    height_dbu = y1 - y0
    rows_even = height_dbu % (2 * row) == 0
    on_pitch = (height_dbu - 2 * M4_OFFSET) % M4_PITCH == 0
    verdict("outline height", rows_even and on_pitch and x0 == 0 and y0 == 0,
            f"{height:.3f} um: {height_dbu / row:g} rows (even: {rows_even}), 24 nm over a multiple of 48 nm: {on_pitch}")

    # Macros
    halo = round(setting(settings, "macro_halo", float) * dbu)
    channel = round(setting(settings, "bank_channel", float) * dbu)
    macros = {}
    for name, item in components.items():
        master = lef[item["master"]]
        if master["block"]:
            box = (item["x"], item["y"], item["x"] + round(master["width"] * dbu), item["y"] + round(master["height"] * dbu))
            macros[name] = dict(item, box=box)
    banks = sorted((name for name in macros if macros[name]["master"] == bank_master), key=lambda name: macros[name]["x"])
    buffers = [name for name in macros if macros[name]["master"] == re_buffer_master]
    if len(banks) != 2 or len(buffers) != 1:
        verdict("macros", False, f"{len(banks)} banks and {len(buffers)} RE buffers")
    else:
        west, east = (macros[name] for name in banks)
        re_buffer = macros[buffers[0]]
        gap = east["box"][0] - west["box"][2]
        # DEF writes MY as FN and R0 as N
        verdict("bank orientations", west["orient"] == "FN" and east["orient"] == "N",
                f"west bank {west['orient']} (pins east), east bank {east['orient']} (pins west)")
        verdict("bank channel", abs(gap - channel) <= 54 and east["box"][2] <= (x0 + x1) / 2,
                f"{gap / dbu:.3f} um between pin edges, east bank ends at {east['box'][2] / dbu:.3f} um of {width:.3f}")
        verdict("RE buffer", re_buffer["orient"] == "FN" and re_buffer["box"][0] >= east["box"][2]
                and y1 - re_buffer["box"][3] < FLUSH_UM * dbu,
                f"{re_buffer['orient']} at x {re_buffer['box'][0] / dbu:.3f} um, top {re_buffer['box'][3] / dbu:.3f} um")
        on_grid = all(macros[name]["y"] % M4_PITCH == 0 for name in macros)
        inside = all(x0 <= m["box"][0] and m["box"][2] <= x1 and y0 <= m["box"][1] and m["box"][3] <= y1 for m in macros.values())
        verdict("macro grid", on_grid and inside, f"inside the core: {inside}, pins on M4 tracks: {on_grid}")

    intruders = []
    for name, item in components.items():
        master = lef[item["master"]]
        if master["block"]:
            continue
        box = (item["x"], item["y"], item["x"] + round(master["width"] * dbu), item["y"] + round(master["height"] * dbu))
        for macro in macros.values():
            mx0, my0, mx1, my1 = macro["box"]
            if box[0] < mx1 + halo and mx0 - halo < box[2] and box[1] < my1 + halo and my0 - halo < box[3]:
                intruders.append(name)
                break
    verdict("keep-outs", not intruders, f"{len(intruders)} cells within {halo / dbu} um of a macro {intruders[:3]}")

    # Pins
    side_layer = setting(settings, "side_pin_layer")
    groups = [
        ("west", setting(settings, "west_pins", list) + setting(settings, "clock_pins", list)),
        ("east", setting(settings, "east_pins", list)),
        ("south", setting(settings, "south_pins", list)),
        ("north", setting(settings, "north_pins", list)),
    ]
    clock_pins = setting(settings, "clock_pins", list)
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((side for side, patterns in groups if matches(name, patterns)), None)
        box = pin["box"]
        if side is None or box is None:
            wrong.append(f"{name}: no side" if side is None else f"{name}: not placed")
            continue
        touches = {"west": box[0] == x0, "east": box[2] == x1, "south": box[1] == y0, "north": box[3] == y1}
        if not touches[side]:
            wrong.append(f"{name}: not on the {side} edge")
        if side in ("west", "east"):
            centre = (box[1] + box[3]) // 2
            if pin["layer"] != side_layer or (centre - M4_OFFSET) % M4_PITCH:
                wrong.append(f"{name}: {pin['layer']} at y {centre / dbu:.3f}, off the {side_layer} tracks")
        if matches(name, clock_pins) and abs((box[1] + box[3]) / 2 - (y0 + y1) / 2) > CLOCK_PIN_WINDOW_UM * dbu:
            wrong.append(f"{name}: not at the west edge's midpoint")
    verdict("pins", not wrong, f"{len(design['pins'])} pins, {len(wrong)} misplaced {wrong[:4]}")

    # Routing layers
    top = max(layer_number(layers.split("-")[-1]) for layers in
              (setting(settings, "signal_layers"), setting(settings, "clock_layers")))
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["layer"]}
    pin_top = max(layer_number(layer) for layer in pin_layers) if pin_layers else 0
    verdict("routing layers", top <= 6 and pin_top <= 6, f"settings reach M{top}, pins reach M{pin_top}")

    # Scan chains
    netlist = Netlist(design, lef)
    scan_clocks = setting(settings, "scan_clocks", list)
    asynchronous = setting(settings, "asynchronous_inputs", list)
    scan_in = setting(settings, "scan_in_port")
    scan_out = setting(settings, "scan_out_port")
    flops = sorted(name for name, item in components.items() if FLOP.match(item["master"]))
    first_stages = [flop for flop in flops if (netlist.source(netlist.net_of.get((flop, "D"))) or ("", ""))[0] == "PIN"
                    and netlist.source(netlist.net_of.get((flop, "D")))[1] in asynchronous]
    second_stages = [flop for flop in flops if (netlist.source(netlist.net_of.get((flop, "D"))) or ("", ""))[0] in first_stages]
    synchronizers = set(first_stages + second_stages)
    verdict("reset synchronizers", len(first_stages) == len(asynchronous) and len(second_stages) == len(first_stages),
            f"{len(first_stages)} first and {len(second_stages)} second stages for {len(asynchronous)} reset pins")

    on_chain = {}
    chain_problems = []
    lengths = []
    for index, clock in enumerate(scan_clocks):
        start = f"{scan_in}[{index}]"
        end = f"{scan_out}[{index}]"
        if start not in design["pins"] or end not in design["pins"]:
            chain_problems.append(f"chain {index}: no {start} or {end}")
            continue
        net = design["pins"][start]["net"]
        length = 0
        last = None
        while True:
            reached = netlist.forward(net, [f"{scan_out}[*]"])
            if len(reached) != 1:
                chain_problems.append(f"chain {index}: after {length} flops reaches {reached[:3]}")
                break
            inst, pin = reached[0]
            if inst == "PIN":
                if pin != end:
                    chain_problems.append(f"chain {index}: ends at {pin}")
                break
            if inst in on_chain:
                chain_problems.append(f"chain {index}: {inst} is already on chain {on_chain[inst]}")
                break
            on_chain[inst] = index
            length += 1
            last = inst
            if not SCAN_FLOP.match(components[inst]["master"]):
                chain_problems.append(f"chain {index}: {inst} is no scan flop")
            if netlist.clock_root(inst) != clock:
                chain_problems.append(f"chain {index}: {inst} is clocked from {netlist.clock_root(inst)}, not {clock}")
            net = netlist.net_of.get((inst, "QN"))
        lengths.append(length)
        if last is None:
            chain_problems.append(f"chain {index}: holds no flop")
        elif netlist.is_first_stage(last, clock):
            chain_problems.append(f"chain {index}: ends on a synchronizer's first stage {last}")
    verdict("chains", len(scan_clocks) == 9 and not chain_problems,
            f"{len(scan_clocks)} chains of {lengths} flops {chain_problems[:3]}")
    missing = [flop for flop in flops if flop not in on_chain and flop not in synchronizers]
    stray = [flop for flop in synchronizers if flop in on_chain]
    verdict("flops on chains", not missing and not stray,
            f"{len(on_chain)} of {len(flops)} flops on chains, {len(synchronizers)} synchronizer flops off them,"
            f" {len(missing)} missing {missing[:3]}, {len(stray)} synchronizer flops on a chain")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--setup", required=True, help="the block's setup.tcl")
    parser.add_argument("--platform", help="platform folder (default $PLATFORM_DIR or $FLOW_HOME/platforms/asap7)")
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
