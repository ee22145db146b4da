#!/usr/bin/env python3
"""Cells and registers of a synthesized netlist by RTL instance, as an RST table."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L"}
SHARED = "shared by several units"
PORTS = "driving output ports only"
UNLOADED = "driving no load"


class NetlistError(Exception):
    pass


def split_top_level(text, separator):
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        elif character == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def net_bits(expression, path):
    expression = expression.strip()
    if not expression or re.match(r"^\d+'[bhd][0-9a-fA-FxXzZ_]+$", expression):
        return []
    if expression.startswith("{") and expression.endswith("}"):
        bits = []
        for part in split_top_level(expression[1:-1], ","):
            bits += net_bits(part, path)
        return bits
    if re.match(r"^(\\\S+|[A-Za-z_]\w*)(\s*\[\d+\])?$", expression):
        return [re.sub(r"\s+", "", expression)]
    raise NetlistError(f"{path}: cannot read the connection {expression[:60]!r}")


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise NetlistError(f"{path}: no module {top}")
    body = match.group(1)
    header_end = body.find(";")
    if header_end < 0:
        raise NetlistError(f"{path}: module {top} has no header")

    outputs = set()
    cells = []
    for statement in body[header_end + 1:].split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\b\s*(\[\d+:\d+\])?\s*(.*)$", statement)
        if declaration:
            if declaration.group(1) == "output":
                for name in declaration.group(3).split(","):
                    name = name.strip()
                    if declaration.group(2):
                        high, low = map(int, declaration.group(2)[1:-1].split(":"))
                        outputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                    else:
                        outputs.add(name)
            continue
        if statement.startswith("assign "):
            raise NetlistError(f"{path}: assign statements are not read: {statement[:60]!r}")
        instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement)
        if not instance:
            raise NetlistError(f"{path}: cannot read {statement[:80]!r} in module {top}")
        master, name, connections = instance.groups()
        pins = {}
        for connection in split_top_level(connections, ","):
            connection = connection.strip()
            if not connection:
                continue
            pin = re.match(r"^\.(\w+)\s*\((.*)\)$", connection)
            if not pin:
                raise NetlistError(f"{path}: {name}: cannot read the pin {connection[:60]!r}")
            pins[pin.group(1)] = net_bits(pin.group(2), path)
        cells.append((master, name.lstrip("\\"), pins))
    if not cells:
        raise NetlistError(f"{path}: module {top} has no cells")
    return cells, outputs


def unit_of(name, master):
    if "." in name:
        return name.split(".", 1)[0]
    if STANDARD_CELL.match(master) and re.match(r"^_\d+_$", name):
        return None
    if STANDARD_CELL.match(master):
        return name
    return f"``{master}`` instances and their input cells"


# Each unnamed cell goes to the unit whose named cells its output reaches,
# through any number of other unnamed cells.
def attribute(cells, outputs, path):
    units = [unit_of(name, master) for master, name, _ in cells]
    drivers = {}
    loads = defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        if units[index] is None:
            driven = [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
            if not driven:
                raise NetlistError(f"{path}: {name} ({master}) has no output pin that is known")
            for net in driven:
                if net in drivers:
                    raise NetlistError(f"{path}: net {net} has two drivers")
                drivers[net] = index
        for pin, nets in pins.items():
            if units[index] is not None or pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append(index)

    reach = {}
    state = {}
    for start in range(len(cells)):
        if units[start] is not None or start in reach:
            continue
        stack = [start]
        while stack:
            index = stack[-1]
            if state.get(index) is None:
                state[index] = "open"
                for net in (net for pin, nets in cells[index][2].items() if pin in OUTPUT_PINS for net in nets):
                    for load in loads.get(net, ()):
                        if units[load] is None and load not in reach:
                            if state.get(load) == "open":
                                raise NetlistError(f"{path}: combinational loop through {cells[load][1]}")
                            stack.append(load)
                continue
            stack.pop()
            if index in reach:
                continue
            found = set()
            for net in (net for pin, nets in cells[index][2].items() if pin in OUTPUT_PINS for net in nets):
                if net in outputs:
                    found.add(PORTS)
                for load in loads.get(net, ()):
                    found |= {units[load]} if units[load] is not None else reach[load]
            reach[index] = frozenset(found)
            state[index] = "done"

    counts = Counter()
    registers = Counter()
    for index, (master, name, _) in enumerate(cells):
        unit = units[index]
        if unit is None:
            found = reach[index]
            named = found - {PORTS}
            if len(named) == 1:
                unit = next(iter(named))
            elif len(named) > 1:
                unit = SHARED
            elif found:
                unit = PORTS
            else:
                unit = UNLOADED
        counts[unit] += 1
        if REGISTER.match(master):
            registers[unit] += 1
    return counts, registers


def read_results(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(cells|registers)\s+(\d+)$", line.strip())
        if match:
            figures[match.group(1)] = int(match.group(2))
    missing = [name for name in ("cells", "registers") if name not in figures]
    if missing:
        raise NetlistError(f"{path}: no line for {', '.join(missing)}")
    return figures


def table(rows):
    headers = ["Unit", "Cells", "Registers"]
    cells = [headers] + rows
    widths = [max(len(str(row[column])) for row in cells) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(widths[column]) if column == 0 else str(value).rjust(widths[column])
                         for column, value in enumerate(row)).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--results", help="synthesis results whose cell and register counts must match")
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        cells, outputs = read_netlist(args.netlist, args.top)
        counts, registers = attribute(cells, outputs, args.netlist)
        total, total_registers = sum(counts.values()), sum(registers.values())
        if args.results:
            figures = read_results(args.results)
            if (total, total_registers) != (figures["cells"], figures["registers"]):
                raise NetlistError(f"{total} cells and {total_registers} registers counted, "
                                   f"{figures['cells']} and {figures['registers']} in {args.results}")
    except (NetlistError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL {args.top}: {error}")
        return 1

    last = (SHARED, PORTS, UNLOADED)
    order = sorted((unit for unit in counts if unit not in last), key=lambda unit: (-counts[unit], unit))
    order += [unit for unit in last if unit in counts]
    rows = [[f"``{unit}``" if unit.startswith("u_") else unit, f"{counts[unit]:,}", f"{registers[unit]:,}"]
            for unit in order]
    rows.append(["Total", f"{total:,}", f"{total_registers:,}"])
    print(table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
