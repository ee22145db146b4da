#!/usr/bin/env python3
"""Four-state reset check of one level's RTL in poppy."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

CONTROLS = ("gram_ready", "re_ready", "det_valid", "ring_out_valid", "scan_out")
QUALIFIED = {
    "det_valid": ("det_data", "det_sinr", "det_sc", "det_sym", "det_slot"),
    "ring_out_valid": ("ring_out_data",),
}
CLOCK_INPUTS = ("clk", "ring_clk", "rst_n", "ring_rst_n")

# Times in ns. The resets fall at 0 and rise together after six ring_clk
# cycles. Sampling starts once each synchronizer has asserted its reset and
# a register edge has followed: four cycles of the slower clock.
CLK_PERIOD = 0.904
RING_PERIOD = 8.0
RING_OFFSET = 0.1
RESET_LENGTH = 6 * RING_PERIOD + 0.3
ACTED = 4 * RING_PERIOD
RUN_CYCLES = 400


class CheckError(Exception):
    pass


def read_ports(path, top):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b.*?\((.*?)\);", text, re.S)
    if not module:
        raise CheckError(f"{path}: no module {top}")
    ports = {}
    for direction, width, name in re.findall(
            r"\b(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", module.group(1)):
        ports[name] = (direction, width or "")
    if not ports:
        raise CheckError(f"{path}: cannot read the ports of {top}")
    return ports


# The cells that the RTL instantiates (the clock gate and the reset bypass
# select): the kit's own models and the primitive that they use, copied out
# at run time
def write_cell_models(platform, path):
    source = Path(platform) / "verilog" / "stdcell"
    sequential = (source / "asap7sc7p5t_SEQ_RVT_TT_220101.v").read_text()
    buffers = (source / "asap7sc7p5t_INVBUF_RVT_TT_201020.v").read_text()
    complex_cells = (source / "asap7sc7p5t_OA_RVT_TT_201020.v").read_text()
    cell = re.search(r"^module ICGx1_ASAP7_75t_R\b.*?^endmodule", sequential, re.M | re.S)
    latch = re.search(r"^primitive altos_latch\b.*?^endprimitive", buffers, re.M | re.S)
    if not cell or not latch:
        raise CheckError(f"no ICGx1_ASAP7_75t_R model with its latch in {source}")
    bypass = re.search(r"^module OA22x2_ASAP7_75t_R\b.*?^endmodule", complex_cells, re.M | re.S)
    if not bypass:
        raise CheckError(f"no OA22x2_ASAP7_75t_R model in {source}")
    path.write_text("`timescale 1ns/10ps\n" + latch.group(0) + "\n\n" + cell.group(0) + "\n\n" + bypass.group(0) + "\n")


def write_harness(path, top, ports):
    lines = ["`timescale 1ns/1ps", "module reset_xcheck_tb;"]
    for name, (direction, width) in ports.items():
        lines.append(f"    logic {width} {name};".replace("  ", " "))
    lines += [
        "    int samples;",
        "    int results;",
        "    int unknown_at_start;",
    ]
    for name in CONTROLS:
        lines.append(f"    int unknown_{name};")
        lines.append(f"    realtime first_{name};")
    for valid in QUALIFIED:
        lines.append(f"    int unknown_data_{valid};")
        lines.append(f"    int valid_{valid};")
    lines += ["", f"    {top} dut ("]
    lines.append(",\n".join(f"        .{name}({name})" for name in ports))
    lines += ["    );", ""]

    lines += [
        "    // Clocks and resets",
        "    initial begin",
        "        clk = 1'b0;",
        f"        forever #{CLK_PERIOD / 2} clk = !clk;",
        "    end",
        "",
        "    initial begin",
        "        ring_clk = 1'b0;",
        f"        #{RING_OFFSET};",
        f"        forever #{RING_PERIOD / 2} ring_clk = !ring_clk;",
        "    end",
        "",
        "    initial begin",
    ]
    for name, (direction, width) in ports.items():
        if direction == "input" and name not in CLOCK_INPUTS:
            lines.append(f"        {name} = '0;")
    lines += [
        "        det_ready = 1'b0;",
        "        rst_n = 1'b0;",
        "        ring_rst_n = 1'b0;",
        f"        #{RESET_LENGTH};",
        "        rst_n = 1'b1;",
        "        ring_rst_n = 1'b1;",
        "    end",
        "",
        "    // Samples at each falling edge of clk once the resets have acted",
        "    initial begin",
        "        samples = 0;",
    ]
    for name in CONTROLS:
        lines.append(f"        unknown_{name} = 0;")
    for valid in QUALIFIED:
        lines.append(f"        unknown_data_{valid} = 0;")
        lines.append(f"        valid_{valid} = 0;")
    lines.append(f"        #{CLK_PERIOD / 4};")
    lines.append("        unknown_at_start = " + " + ".join(f"int'($isunknown({name}))" for name in CONTROLS) + ";")
    lines += [
        f"        #{ACTED - CLK_PERIOD / 4};",
        f"        repeat ({RUN_CYCLES}) begin",
        "            @(negedge clk);",
        "            samples++;",
    ]
    for name in CONTROLS:
        lines += [
            f"            if ($isunknown({name})) begin",
            f"                if (unknown_{name} == 0) first_{name} = $realtime;",
            f"                unknown_{name}++;",
            "            end",
        ]
    for valid, data in QUALIFIED.items():
        known = " || ".join(f"$isunknown({name})" for name in data)
        lines += [
            f"            if ({valid} === 1'b1) begin",
            f"                valid_{valid}++;",
            f"                if ({known}) unknown_data_{valid}++;",
            "            end",
        ]
    lines += [
        "        end",
        "",
        f"        results = $fopen(\"{path.parent / 'results.txt'}\", \"w\");",
        "        $fdisplay(results, \"samples %0d from %0.3f ns\", samples, " + f"{ACTED});",
        "        $fdisplay(results, \"start %0d\", unknown_at_start);",
    ]
    for name in CONTROLS:
        lines.append(f"        $fdisplay(results, \"control {name} %0d %0.3f\", unknown_{name}, "
                     f"unknown_{name} ? first_{name} : 0.0);")
    for valid in QUALIFIED:
        lines.append(f"        $fdisplay(results, \"data {valid} %0d %0d\", valid_{valid}, unknown_data_{valid});")
    lines += [
        "        $fclose(results);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def read_results(path):
    if not path.is_file():
        raise CheckError(f"the simulation wrote no {path}")
    samples = None
    start = None
    controls = {}
    data = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["samples"] and len(fields) == 5:
            samples = int(fields[1])
        elif fields[:1] == ["start"] and len(fields) == 2:
            start = int(fields[1])
        elif fields[:1] == ["control"] and len(fields) == 4:
            controls[fields[1]] = (int(fields[2]), float(fields[3]))
        elif fields[:1] == ["data"] and len(fields) == 4:
            data[fields[1]] = (int(fields[2]), int(fields[3]))
        else:
            raise CheckError(f"{path}: cannot read {line!r}")
    if samples != RUN_CYCLES or start is None or set(controls) != set(CONTROLS) or set(data) != set(QUALIFIED):
        raise CheckError(f"{path}: incomplete results")
    return samples, start, controls, data


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description (JSON) with the RTL file list")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--mutate", action="append", default=[], metavar="RTL=SED",
                        help="simulate a copy of RTL changed by the sed script SED")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--simulator", default="poppy")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        if shutil.which(args.simulator) is None:
            raise CheckError(f"{args.simulator} not found")
        design = json.loads(Path(args.design).read_text())
        top = design["top"]
        files = list(design["files"])
        work = Path(args.work).resolve()
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)

        # Changed copies of RTL files
        for entry in args.mutate:
            original, _, script = entry.partition("=")
            if original not in files or not Path(script).is_file():
                raise CheckError(f"--mutate {entry}: not a listed RTL file and a sed script")
            copy = work / Path(original).name
            with open(copy, "w") as handle:
                subprocess.run(["sed", "-f", script, original], stdout=handle, check=True)
            if copy.read_text() == Path(original).read_text():
                raise CheckError(f"{script} changed nothing in {original}")
            files[files.index(original)] = str(copy)

        clock_gate = work / "cell_models.v"
        write_cell_models(args.platform, clock_gate)
        for path in args.macro_model:
            if not Path(path).is_file():
                raise CheckError(f"no macro model {path}")
        top_file = next((path for path in files if Path(path).stem == top), None)
        if top_file is None:
            raise CheckError(f"no file of module {top} in {args.design}")
        ports = read_ports(top_file, top)
        missing = [name for name in CONTROLS + CLOCK_INPUTS + ("det_ready",) if name not in ports]
        missing += [name for names in QUALIFIED.values() for name in names if name not in ports]
        if missing:
            raise CheckError(f"{top} has no port {', '.join(missing)}")
        harness = work / "reset_xcheck_tb.sv"
        write_harness(harness, top, ports)

        sources = [str(Path(path).resolve()) for path in files + args.macro_model] + [str(clock_gate), str(harness)]
        (work / "sources.f").write_text("\n".join(sources) + "\n")
        command = [args.simulator, "sim", "-f", str(work / "sources.f"), "--top", "reset_xcheck_tb",
                   "--seed", str(args.seed), "-nospecify", "--threads", str(args.threads),
                   "--build-threads", str(args.threads)]
        with open(work / "simulate.log", "w") as log:
            try:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=work)
            except subprocess.TimeoutExpired:
                raise CheckError(f"the simulation timed out after {args.timeout} s, see {work / 'simulate.log'}")
        if result.returncode != 0:
            tail = (work / "simulate.log").read_text().splitlines()[-15:]
            raise CheckError(f"the simulation exited {result.returncode}:\n" + "\n".join(tail))
        samples, start, controls, data = read_results(work / "results.txt")
    except (CheckError, OSError, KeyError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL reset check of {args.design}: {error}")
        print("reset X check: FAIL (could not run)")
        return 1

    # A run in which no control output starts unknown was not four-state
    failures = 0
    if start == 0:
        failures += 1
        print(f"FAIL {top} start: no control output is X before reset, so the run proves nothing")
    else:
        print(f"PASS {top} start: {start} of {len(CONTROLS)} control outputs X before reset")
    for name in CONTROLS:
        unknown, first = controls[name]
        if unknown:
            failures += 1
            print(f"FAIL {top} {name}: X or Z at {unknown} of {samples} samples, first at {first:.3f} ns")
        else:
            print(f"PASS {top} {name}: known at all {samples} samples from {ACTED:g} ns")
    for valid, (count, unknown) in data.items():
        names = ", ".join(QUALIFIED[valid])
        if unknown:
            failures += 1
            print(f"FAIL {top} {names}: X or Z at {unknown} of {count} samples with {valid} high")
        else:
            print(f"PASS {top} {names}: known whenever {valid} is high ({count} samples)")
    if failures:
        print(f"reset X check of {top}: FAIL ({failures} items)")
        return 1
    print(f"reset X check of {top}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
