#!/usr/bin/env python3
"""Shift simulation of every scan chain of a placed or routed design, through
the chains of its hardened blocks."""

import argparse
import gzip
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Clock periods of the harness in ns. ring_clk runs three times slower and
# off phase, so that a flop of the wrong clock on a chain shifts at the wrong
# rate and shows.
PERIODS = {"clk": 1.0, "ring_clk": 3.0}
OFFSETS = {"clk": 0.0, "ring_clk": 0.4}


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# Stitched chain list. A design with hardened blocks names in its follows
# column the block pin after which its own flops come.
def read_chains(path):
    summary = {}
    lists = {}
    current = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = lines[0].split() if lines else []
    if header[:5] == ["chain", "clock", "flops", "input", "output"]:
        columns = ["input", "output"]
    elif header[:6] == ["chain", "clock", "flops", "input", "follows", "output"]:
        columns = ["input", "follows", "output"]
    else:
        raise CheckError(f"{path}: no chain table on the first line")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            break
        fields = line.split()
        if len(fields) < 4 + len(columns) or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{path}:{number}: cannot read chain table line {line!r}")
        summary[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]), "follows": None}
        summary[int(fields[0])].update(zip(columns, fields[3:]))
    for number, line in enumerate(lines, start=1):
        header = re.match(r"^chain (\d+)$", line)
        if header:
            current = int(header.group(1))
            lists[current] = []
        elif current is not None and line.startswith("  ") and line.strip():
            lists[current].append(plain(line.split()[0]))
        elif current is not None and line.strip():
            raise CheckError(f"{path}:{number}: cannot read chain list line {line!r}")
    if not summary:
        raise CheckError(f"{path}: empty chain table")
    if sorted(summary) != sorted(lists):
        raise CheckError(f"{path}: table names chains {sorted(summary)}, lists name {sorted(lists)}")
    return summary, lists


# Structural netlist
def read_netlist(path, top):
    text = Path(path).read_text()
    module = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise CheckError(f"{path}: no module {top}")
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        bits = 1
        if width:
            high, low = re.findall(r"\d+", width)
            bits = abs(int(high) - int(low)) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, bits)
    statements = re.sub(r"^\s*(input|output|wire)\b[^;]*;", "", body, flags=re.M)
    instances = {}
    assigns = []
    for statement in statements.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                raise CheckError(f"{path}: cannot read {statement[:80]!r}")
            assigns.append((plain(match.group(1)), plain(match.group(2))))
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CheckError(f"{path}: cannot read {statement[:80]!r}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            elif net:
                pins[pin] = plain(net)
        instances[plain(name)] = (master, pins)
    return ports, instances, assigns


BLOCK_SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")


class Tracer:
    # blocks maps the master of a hardened block to its traced chains, each
    # a (flops, inversions) pair or the reason why it could not be traced
    def __init__(self, instances, assigns, blocks=None):
        self.instances = instances
        self.blocks = blocks or {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin in ("A", "SI") or (master in self.blocks and BLOCK_SCAN_IN.match(pin)):
                    self.loads.setdefault(net, []).append((name, pin))
        self.aliases = {}
        for left, right in assigns:
            self.aliases.setdefault(right, []).append(left)

    # Scan inputs and the output port reached from a net through buffers and
    # inverters, each with the inversions on its way
    def reach(self, net, output_port):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == output_port:
                found.append(("port", output_port, inversions, None))
            for alias in self.aliases.get(net, []):
                pending.append((alias, inversions))
            for name, pin in self.loads.get(net, []):
                master, pins = self.instances[name]
                if master in self.blocks and BLOCK_SCAN_IN.match(pin):
                    found.append(("block", name, inversions, pin))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", name, inversions, pin))
                elif pin == "A" and BUFFER.match(master) and "Y" in pins:
                    pending.append((pins["Y"], inversions))
                elif pin == "A" and INVERTER.match(master) and "Y" in pins:
                    pending.append((pins["Y"], inversions + 1))
        return found

    # The flops of one chain in order (a block's as instance/flop), the
    # inversions from input to output, the design's own flops, and the blocks
    # passed with their chain and the count of own flops ahead of each. Every
    # scan flop inverts, because it drives the next from QN.
    def chain(self, input_port, output_port, limit):
        flops = []
        own = []
        passed = []
        inversions = 0
        net = input_port
        while len(flops) <= limit:
            found = self.reach(net, output_port)
            if len(found) != 1:
                where = flops[-1] if flops else input_port
                names = ", ".join(f"{item[1]}/{item[3]}" if item[0] == "block" else item[1]
                                  for item in found[:3]) or "nothing"
                raise CheckError(f"after {where} the chain reaches {len(found)} scan inputs or ports ({names})")
            kind, name, link_inversions, pin = found[0]
            inversions += link_inversions
            if kind == "port":
                return flops, inversions, own, passed
            master, pins = self.instances[name]
            if kind == "block":
                index = int(BLOCK_SCAN_IN.match(pin).group(1))
                if name in (entry[0] for entry in passed):
                    raise CheckError(f"the chain enters {name} a second time, at {pin}")
                segment = self.blocks[master].get(index)
                if segment is None:
                    raise CheckError(f"{name}/{pin} starts no chain of {master}")
                if isinstance(segment, str):
                    raise CheckError(f"{name} chain {index}: {segment}")
                block_flops, block_inversions = segment
                flops += [f"{name}/{flop}" for flop in block_flops]
                inversions += block_inversions
                passed.append((name, index, len(own)))
                if f"scan_out[{index}]" not in pins:
                    raise CheckError(f"{name}/scan_out[{index}] drives nothing")
                net = pins[f"scan_out[{index}]"]
                continue
            flops.append(name)
            own.append(name)
            if "QN" not in pins:
                raise CheckError(f"{name} drives nothing from QN")
            net = pins["QN"]
            inversions += 1
        raise CheckError(f"no way from {input_port} to {output_port} within {limit} flops")


# Cell models from the Liberty functions
#
# The kit's Verilog models build every cell from primitives and timing
# checks. With them the partition took 14 minutes to compile, so each cell
# in use is written afresh from its Liberty function: an assign for each
# output, a register for each ff group and a latch for the clock gate.
LIBRARY_FAMILIES = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def liberty_groups(text, keyword):
    groups = {}
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([\w\s,]*?)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                break
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        groups[match.group(1).strip()] = text[match.end():position - 1]
    return groups


def own_attributes(body):
    flat = re.sub(r"\{[^{}]*\}", "", body)
    while re.search(r"\{[^{}]*\}", flat):
        flat = re.sub(r"\{[^{}]*\}", "", flat)
    return dict(re.findall(r"(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;", flat))


def verilog_expression(function, cell):
    if not re.fullmatch(r"[\w\s!*+&|^()]+", function):
        raise CheckError(f"{cell}: cannot read Liberty function {function!r}")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, body):
    lines = []
    inputs = []
    outputs = []
    for pin, pin_body in liberty_groups(body, "pin").items():
        attributes = own_attributes(pin_body)
        direction = attributes.get("direction")
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            outputs.append(pin)
            function = attributes.get("function") or attributes.get("state_function")
            if not function:
                raise CheckError(f"{name}: output {pin} has no function")
            lines.append(f"    assign {pin} = {verilog_expression(function, name)};")
        elif direction != "internal":
            raise CheckError(f"{name}: pin {pin} has direction {direction}")
    cell_attributes = own_attributes(body)
    flops = liberty_groups(body, "ff")
    if flops:
        for states, flop_body in flops.items():
            state = states.split(",")[0].strip()
            attributes = own_attributes(flop_body)
            if set(attributes) - {"clocked_on", "next_state", "power_down_function"}:
                raise CheckError(f"{name}: ff with {sorted(attributes)} is not modelled")
            clock = attributes["clocked_on"].strip()
            edge = "negedge" if clock.startswith("!") else "posedge"
            lines.insert(0, f"    reg {state};")
            lines.append(f"    always @({edge} {clock.lstrip('!')}) {state} <= "
                         f"{verilog_expression(attributes['next_state'], name)};")
    elif cell_attributes.get("clock_gating_integrated_cell") == "latch_posedge_precontrol":
        lines.insert(0, "    reg IQ;")
        lines.append("    always @(CLK or ENA or SE) if (!CLK) IQ <= ENA | SE;")
    elif re.search(r"\b(latch|statetable)\b", body):
        raise CheckError(f"{name}: sequential cell without a model")
    ports = ", ".join(outputs + inputs)
    header = [f"module {name} ({ports});"]
    header += [f"    input {pin};" for pin in inputs] + [f"    output {pin};" for pin in outputs]
    return "\n".join(header + lines + ["endmodule", ""])


def write_models(platform, masters, path):
    library = Path(platform) / "lib" / "NLDM"
    wanted = {master for master in masters if FLAVOUR.search(master)}
    models = {}
    for flavour in sorted({FLAVOUR.search(master).group(1) for master in wanted}):
        for family in LIBRARY_FAMILIES:
            found = sorted(library.glob(f"asap7sc7p5t_{family}_{VT_NAMES[flavour]}_TT_nldm_*.lib*"))
            found = [item for item in found if "FAKE" not in item.name]
            if len(found) != 1:
                raise CheckError(f"{len(found)} Liberty files for {family} {VT_NAMES[flavour]} in {library}")
            opener = gzip.open if found[0].suffix == ".gz" else open
            with opener(found[0], "rt") as handle:
                text = handle.read()
            for name, body in liberty_groups(text, "cell").items():
                if name in wanted:
                    models[name] = cell_model(name, body)
    # Tap, fill and decap cells have no pins and no Liberty function
    for name in wanted - set(models):
        if PHYSICAL_ONLY.match(name):
            models[name] = f"module {name};\nendmodule\n"
    missing = sorted(wanted - set(models))
    if missing:
        raise CheckError(f"no Liberty cell for {', '.join(missing[:5])}")
    path.write_text("\n".join(models[name] for name in sorted(models)))
    return [path]


def write_harness(path, top, ports, chains, cycles, directory):
    clocked = {clock: [index for index, chain in chains.items() if chain["clock"] == clock] for clock in PERIODS}
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
    ]
    connections = []
    for name, (direction, bits) in ports.items():
        declaration = f"logic [{bits - 1}:0] {name};" if bits > 1 else f"logic {name};"
        lines.append("    " + declaration)
        connections.append(f"        .{name}({name})")
    top_bit = len(chains) - 1
    for clock, indexes in clocked.items():
        lines.append(f"    logic [{top_bit}:0] {clock}_pattern [{cycles[clock]}];")
        lines.append(f"    logic [{top_bit}:0] {clock}_seen [{cycles[clock]}];")
    lines.append("")
    lines.append(f"    {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("")
    lines.append("    initial begin")
    for name, (direction, bits) in ports.items():
        if direction == "input" and name not in ("clk", "ring_clk", "scan_in"):
            lines.append(f"        {name} = '0;")
    lines.append("        scan_en = 1'b1;")
    lines.append("        scan_mode = 1'b1;")
    lines.append("        rst_n = 1'b1;")
    lines.append("        ring_rst_n = 1'b1;")
    lines.append("    end")
    for clock, indexes in clocked.items():
        half = PERIODS[clock] / 2
        quarter = PERIODS[clock] / 4
        lines += [
            "",
            "    initial begin",
            f"        $readmemb(\"{directory / (clock + '_pattern.txt')}\", {clock}_pattern);",
            f"        {clock} = 1'b0;",
            f"        #{OFFSETS[clock]};",
            f"        for (int cycle = 0; cycle < {cycles[clock]}; cycle++) begin",
        ]
        for index in indexes:
            lines.append(f"            scan_in[{index}] = {clock}_pattern[cycle][{index}];")
        lines += [
            f"            #{quarter} {clock}_seen[cycle] = scan_out;",
            f"            #{quarter} {clock} = 1'b1;",
            f"            #{half} {clock} = 1'b0;",
            "        end",
            f"        $writememb(\"{directory / (clock + '_seen.txt')}\", {clock}_seen);",
            "    end",
        ]
    finish = max(OFFSETS[clock] + PERIODS[clock] * cycles[clock] for clock in PERIODS) + 1
    lines += [
        "",
        "    initial begin",
        f"        #{finish} $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def read_bits(path, count, width):
    rows = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if not re.fullmatch(r"[01]{%d}" % width, line):
            raise CheckError(f"{path}: unexpected value {line!r}")
        rows.append([int(bit) for bit in reversed(line)])
    if len(rows) != count:
        raise CheckError(f"{path}: {len(rows)} cycles, expected {count}")
    return rows


# Delays (and polarities) at which the output repeats the input for a
# window of the given width
def matching_delays(pattern, seen, window):
    matches = []
    for delay in range(1, len(seen) - window + 1):
        for polarity in (0, 1):
            if all(seen[cycle] == pattern[cycle - delay] ^ polarity for cycle in range(delay, delay + window)):
                matches.append((delay, polarity))
    return matches


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} exited {result.returncode}, see {log}:\n" + "\n".join(tail))


def first_difference(traced, listed):
    return next((n for n, (a, b) in enumerate(zip(traced, listed)) if a != b), min(len(traced), len(listed)))


def pairs(items, option):
    result = {}
    for item in items:
        master, separator, path = item.partition("=")
        if not separator or not master or not path:
            raise CheckError(f"{option} {item!r} is not MASTER=PATH")
        result[master] = path
    return result


# Chains of a hardened block, traced in its own netlist and held against its
# chain report. A chain that disagrees is kept as the reason, so that the
# chains through it fail.
def read_block(master, netlist, chains):
    summary, lists = read_chains(chains)
    ports, instances, assigns = read_netlist(netlist, master)
    for name in ("scan_in", "scan_out"):
        if ports.get(name, ("", 0))[1] != len(summary):
            raise CheckError(f"{chains} lists {len(summary)} chains, {master} has "
                             f"{ports.get(name, ('', 0))[1]} {name} pins")
    tracer = Tracer(instances, assigns)
    segments = {}
    for index, chain in sorted(summary.items()):
        try:
            flops, inversions, own, passed = tracer.chain(f"scan_in[{index}]", f"scan_out[{index}]",
                                                          chain["length"] + 64)
        except CheckError as error:
            segments[index] = f"netlist trace: {error}"
            continue
        if len(lists[index]) != chain["length"]:
            segments[index] = f"table gives {chain['length']} flops, list holds {len(lists[index])}"
        elif flops != lists[index]:
            segments[index] = (f"netlist trace differs from the list at position "
                               f"{first_difference(flops, lists[index])} ({len(flops)} flops traced)")
        else:
            segments[index] = (flops, inversions % 2)
    return summary, instances, segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitch stage")
    parser.add_argument("--top", default="mdet_part")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=NETLIST",
                        help="netlist of a hardened block that the chains pass through")
    parser.add_argument("--block-chains", action="append", default=[], metavar="MASTER=CHAINS",
                        help="chain report of that block")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--window", type=int, default=256, help="pattern bits checked after the chain has filled")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    failures = 0
    try:
        for tool in (args.verilator, "make"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        work = Path(args.work).resolve()
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        # Hardened blocks
        block_netlists = pairs(args.block, "--block")
        block_reports = pairs(args.block_chains, "--block-chains")
        if sorted(block_netlists) != sorted(block_reports):
            raise CheckError(f"blocks {sorted(block_netlists)} have chain reports for {sorted(block_reports)}")
        blocks = {}
        block_instances = {}
        for master in sorted(block_netlists):
            blocks[master] = read_block(master, block_netlists[master], block_reports[master])
            block_instances.update(blocks[master][1])

        summary, lists = read_chains(args.chains)
        ports, instances, assigns = read_netlist(args.netlist, args.top)
        for name in ("clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_mode", "scan_in", "scan_out"):
            if name not in ports:
                raise CheckError(f"{args.top} has no port {name}")
        if ports["scan_in"][1] != len(summary) or ports["scan_out"][1] != len(summary):
            raise CheckError(f"{len(summary)} chains listed, {ports['scan_in'][1]} scan inputs in the netlist")
        for index, chain in summary.items():
            if chain["clock"] not in PERIODS:
                raise CheckError(f"chain {index} is on clock {chain['clock']}, which the harness does not drive")

        # Expected length: the design's own flops and the block chain of the
        # same number in every instance
        placed = {master: sorted(name for name, (kind, pins) in instances.items() if kind == master)
                  for master in blocks}
        expected = {}
        for index, chain in summary.items():
            expected[index] = chain["length"]
            for master, names in placed.items():
                if not names:
                    raise CheckError(f"{args.top} holds no instance of {master}")
                block_summary = blocks[master][0]
                if index not in block_summary or block_summary[index]["clock"] != chain["clock"]:
                    raise CheckError(f"chain {index} on {chain['clock']} has no {master} chain on that clock")
                expected[index] += len(names) * block_summary[index]["length"]

        # Structure of each chain
        tracer = Tracer(instances, assigns, {master: block[2] for master, block in blocks.items()})
        traced = {}
        for index, chain in sorted(summary.items()):
            try:
                flops, inversions, own, passed = tracer.chain(f"scan_in[{index}]", f"scan_out[{index}]",
                                                              expected[index] + 64)
                traced[index] = (own, inversions % 2, passed)
            except CheckError as error:
                traced[index] = (None, str(error), None)

        # Simulation
        masters = {master for master, pins in instances.values()}
        masters |= {master for master, pins in block_instances.values()}
        models = write_models(args.platform, masters, work / "cells.v")
        for path in args.macro_model:
            if not Path(path).is_file():
                raise CheckError(f"no macro model {path}")
        longest = {clock: max([expected[index] for index, c in summary.items() if c["clock"] == clock], default=0)
                   for clock in PERIODS}
        cycles = {clock: longest[clock] + 2 * args.window for clock in PERIODS}
        generator = random.Random(args.seed)
        patterns = {}
        for clock in PERIODS:
            rows = [[generator.getrandbits(1) for index in range(len(summary))] for cycle in range(cycles[clock])]
            patterns[clock] = rows
            (work / f"{clock}_pattern.txt").write_text(
                "".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in rows))
        harness = work / "scan_shift_tb.sv"
        write_harness(harness, args.top, ports, summary, cycles, work)

        # The C++ is built after Verilator has exited and freed its memory,
        # which at the top is as much as the three compilers take together
        command = [
            args.verilator, "--cc", "--exe", "--main", "--timing", "-j", str(args.threads),
            "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-UNOPTFLAT",
            "--Mdir", str(work / "obj"), "-o", "scan_shift_sim", str(harness), str(Path(args.netlist).resolve()),
        ] + [str(Path(block_netlists[master]).resolve()) for master in sorted(blocks)]
        command += [str(Path(path).resolve()) for path in args.macro_model] + [str(path) for path in models]
        run(command, work / "verilate.log", args.timeout)
        run(["make", "-C", str(work / "obj"), "-f", "Vscan_shift_tb.mk", "-j", str(args.threads),
             "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"], work / "build.log", args.timeout)
        run([str(work / "obj" / "scan_shift_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
            work / "simulate.log", args.timeout, cwd=work)
        seen = {clock: read_bits(work / f"{clock}_seen.txt", cycles[clock], len(summary)) for clock in PERIODS}
    except (CheckError, OSError) as error:
        print(f"FAIL scan shift: {error}")
        print("scan shift: FAIL (could not run)")
        return 1

    # Block chains against their reports
    block_failures = 0
    for master, (block_summary, block_cells, segments) in sorted(blocks.items()):
        for index, segment in sorted(segments.items()):
            if isinstance(segment, str):
                block_failures += 1
                print(f"FAIL {master} chain {index} ({block_summary[index]['length']} flops): {segment}")
            else:
                print(f"PASS {master} chain {index}: {len(segment[0])} flops traced as listed")

    for index, chain in sorted(summary.items()):
        clock = chain["clock"]
        length = expected[index]
        problems = []
        if len(lists[index]) != chain["length"]:
            problems.append(f"table gives {chain['length']} flops, list holds {len(lists[index])}")
        own, polarity, passed = traced[index]
        if own is None:
            problems.append(f"netlist trace: {polarity}")
            polarity = length % 2
        else:
            if own != lists[index]:
                problems.append(f"netlist trace differs from the list at position "
                                f"{first_difference(own, lists[index])} ({len(own)} flops traced)")
            for master, names in placed.items():
                entered = [name for name, number, before in passed if instances[name][0] == master]
                if sorted(entered) != names:
                    missing = sorted(set(names) - set(entered))
                    problems.append(f"the chain passes {len(entered)} of {len(names)} {master} instances"
                                    + (f", not {', '.join(missing)}" if missing else ""))
            for name, number, before in passed:
                if number != index:
                    problems.append(f"the chain goes on in {name} chain {number}")
                if before != 0:
                    problems.append(f"{before} own flops come ahead of {name}")
            if passed and chain["follows"] != f"{passed[-1][0]}/scan_out[{passed[-1][1]}]":
                problems.append(f"the report has the own flops follow {chain['follows']}, the netlist "
                                f"{passed[-1][0]}/scan_out[{passed[-1][1]}]")
            if not passed and chain["follows"] is not None:
                problems.append(f"the report has the own flops follow {chain['follows']}, which the chain "
                                f"does not pass")
        pattern = [row[index] for row in patterns[clock]]
        output = [row[index] for row in seen[clock]]
        matches = matching_delays(pattern, output, args.window)
        tail_ok = all(output[cycle] == pattern[cycle - length] ^ polarity for cycle in range(length, len(output)))
        sense = "inverted" if polarity else "true"
        if matches != [(length, polarity)] or not tail_ok:
            found = ", ".join(f"{delay} cycles {'inverted' if inverted else 'true'}" for delay, inverted in matches)
            problems.append(f"expected the pattern {sense} after {length} cycles, seen {found or 'nowhere'}")
        if problems:
            failures += 1
            print(f"FAIL chain {index} ({clock}, {length} flops): " + "; ".join(problems))
        elif passed:
            route = ", ".join(name for name, number, before in passed)
            print(f"PASS chain {index} ({clock}): pattern seen {sense} after exactly {length} cycles, "
                  f"chain {index} of {route}, then {chain['length']} own flops as stitched")
        else:
            print(f"PASS chain {index} ({clock}): pattern seen {sense} after exactly {length} cycles, "
                  f"{length} flops as stitched")

    if failures or block_failures:
        blocks_failed = f", {block_failures} block chains" if block_failures else ""
        print(f"scan shift: FAIL ({failures} of {len(summary)} chains{blocks_failed})")
        return 1
    print(f"scan shift: PASS ({len(summary)} chains, {sum(expected.values())} flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
