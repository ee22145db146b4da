#!/usr/bin/env python3
"""Copy a structural netlist with output ports of its top turned into wires."""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    module = re.search(rf"^\s*module\s+\\?{re.escape(top)}\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not module:
        raise ValueError(f"module {top} not found")
    end = text.find("endmodule", module.end())
    if end < 0:
        raise ValueError(f"module {top} has no endmodule")

    header = module.group(1)
    names = [name.strip() for name in header.split(",")]
    for port in ports:
        if port not in names:
            raise ValueError(f"{top} has no port {port}")
    kept = [name for name in names if name not in ports]
    new_header = ",\n    ".join(kept)

    body = text[module.end():end]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body)
        if count != 1:
            raise ValueError(f"found {count} output declarations of {port}")
        body = re.sub(rf"^\s*wire\s+(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;\n(?=(?:.|\n)*^\s*wire\s+(?:\[[^\]]+\]\s*)?{re.escape(port)}\s*;)",
                      "", body, count=1, flags=re.M)

    head = text[:module.start(1)]
    return head + new_header + text[module.end(1):module.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    try:
        with open(arguments.netlist) as source:
            text = source.read()
        sys.stdout.write(drop_ports(text, arguments.top, arguments.port))
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
