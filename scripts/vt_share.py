#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class ParseError(Exception):
    pass


# Masters of a netlist, by module, with the instances of each
def read_verilog(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    position = 0
    for match in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
        if text[position:match.start()].strip():
            raise ParseError(f"{path}: text outside a module before {match.group(1)}")
        position = match.end()
        name, body = match.groups()
        header_end = body.find(";")
        if header_end < 0:
            raise ParseError(f"{path}: module {name} has no header")
        counts = Counter()
        for statement in body[header_end + 1:].split(";"):
            statement = " ".join(statement.split())
            if not statement or re.match(r"^(input|output|inout|wire|reg|assign|supply0|supply1)\b", statement):
                continue
            instance = re.match(r"^(\w+)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(.*\)$", statement)
            if not instance:
                raise ParseError(f"{path}: cannot read {statement[:80]!r} in module {name}")
            counts[instance.group(1)] += 1
        modules[name] = counts
    if text[position:].strip():
        raise ParseError(f"{path}: text after the last module")
    if not modules:
        raise ParseError(f"{path}: no module")
    return modules


def flat_counts(modules, top, path, stack=()):
    if top in stack:
        raise ParseError(f"{path}: module {top} instantiates itself")
    counts = Counter()
    for master, count in modules[top].items():
        if master in modules:
            for inner, inner_count in flat_counts(modules, master, path, stack + (top,)).items():
                counts[inner] += count * inner_count
        else:
            counts[master] += count
    return counts


def read_def(path):
    counts = Counter()
    declared = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "COMPONENTS":
                if len(fields) < 2 or not fields[1].isdigit():
                    raise ParseError(f"{path}:{number}: cannot read {line.strip()!r}")
                declared = int(fields[1])
                inside = True
            elif inside and fields[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and fields[0] == "-":
                if len(fields) < 3:
                    raise ParseError(f"{path}:{number}: cannot read {line.strip()!r}")
                counts[fields[2]] += 1
            elif inside and not fields[0].startswith("+"):
                raise ParseError(f"{path}:{number}: cannot read {line.strip()!r}")
    if declared is None:
        raise ParseError(f"{path}: no COMPONENTS section")
    if inside:
        raise ParseError(f"{path}: COMPONENTS section does not end")
    if sum(counts.values()) != declared:
        raise ParseError(f"{path}: {sum(counts.values())} components against {declared} declared")
    return counts


def read_design(path, top):
    if str(path).endswith(".def"):
        return read_def(path)
    modules = read_verilog(path)
    if top not in modules:
        raise ParseError(f"{path}: no module {top}")
    return flat_counts(modules, top, path)


def shares(counts):
    flavours = Counter()
    others = Counter()
    for master, count in counts.items():
        match = STANDARD_CELL.match(master)
        if match and not PHYSICAL_ONLY.match(master):
            flavours[FLAVOURS[match.group(1)]] += count
        elif not match:
            others[master] += count
    return flavours, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=FILE",
                        help="netlist or DEF of a block that the top instantiates, counted at each instance")
    parser.add_argument("designs", nargs="+", help="netlists (.v) or DEFs (.def) of the top")
    args = parser.parse_args()

    failures = 0
    blocks = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        try:
            if not path:
                raise ParseError(f"--block {entry}: expected NAME=FILE")
            blocks[name] = read_design(path, name)
        except (ParseError, OSError, UnicodeDecodeError) as error:
            print(f"FAIL {name}: {error}")
            failures += 1

    for path in args.designs:
        label = f"{args.top} {Path(path).name}"
        try:
            counts = read_design(path, args.top)
            flavours, others = shares(counts)
            items = [(label, flavours)]
            if blocks:
                whole = Counter(flavours)
                for master, count in others.items():
                    if master in blocks:
                        block_flavours, block_others = shares(blocks[master])
                        for flavour, number in block_flavours.items():
                            whole[flavour] += count * number
                items.append((label + " with its blocks", whole))
            unknown = sorted(master for master in others
                             if not master.startswith("fakeram") and master not in blocks)
            if unknown:
                raise ParseError(f"{path}: cells of no known kind: {', '.join(unknown[:5])}")
        except (ParseError, OSError, UnicodeDecodeError) as error:
            print(f"FAIL {label}: {error}")
            failures += 1
            continue

        for name, flavours in items:
            total = sum(flavours.values())
            if total == 0:
                print(f"FAIL {name}: no standard cells")
                failures += 1
                continue
            share = 100.0 * flavours["SLVT"] / total
            mix = ", ".join(f"{flavour} {flavours[flavour]}" for flavour in FLAVOURS.values())
            verdict = "PASS" if share <= args.limit else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {name}: SLVT {share:.2f} % of {total} standard cells ({mix}), limit {args.limit:g} %")

    if failures:
        print(f"SLVT share: FAIL ({failures} failed)")
        return 1
    print("SLVT share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
