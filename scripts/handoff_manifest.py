#!/usr/bin/env python3
"""Check the hand-off folder and write its MANIFEST."""

import argparse
import datetime
import hashlib
import os
import re
import sys

HEAD_BYTES = 1 << 20
TAIL_BYTES = 1 << 12
SKIPPED = {"work", "MANIFEST"}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 22), b""):
            sha.update(chunk)
    return sha.hexdigest()


def head_and_tail(path):
    size = os.path.getsize(path)
    with open(path, "rb") as handle:
        head = handle.read(HEAD_BYTES)
        handle.seek(max(0, size - TAIL_BYTES))
        tail = handle.read()
    return head.decode("latin-1"), tail.decode("latin-1")


def block_of(name, blocks):
    matches = [block for block in blocks if name.startswith(block + "_") or name.startswith(block + ".")]
    return max(matches, key=len) if matches else None


def format_problem(path, relative, blocks):
    """The reason why a file is not what its suffix says, or None."""
    name = os.path.basename(relative)
    block = block_of(name, blocks)
    if block is None:
        return f"{relative}: no block {'/'.join(blocks)} in its name"
    head, tail = head_and_tail(path)
    quoted = re.escape(block)
    if name.endswith(".gds"):
        if not head.startswith("\x00\x06\x00\x02"):
            return f"{relative}: no GDS header record"
        if "\x00\x04\x04\x00" not in tail:
            return f"{relative}: no GDS end of library"
    elif name.endswith(".lef"):
        if not re.search(rf"^MACRO\s+{quoted}\s*$", head, re.M):
            return f"{relative}: no MACRO {block}"
        if not re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+[\d.]+", head, re.M):
            return f"{relative}: no SIZE"
        if not re.search(r"END\s+LIBRARY\s*$", tail):
            return f"{relative}: does not end with END LIBRARY"
    elif name.endswith(".lib"):
        with open(path, encoding="latin-1") as handle:
            text = handle.read()
        if not re.search(r"^\s*library\s*\(", text, re.M):
            return f"{relative}: no library group"
        if not re.search(rf'^\s*cell\s*\(\s*"?{quoted}"?\s*\)', text, re.M):
            return f"{relative}: no cell {block}"
        if text.count("{") != text.count("}"):
            return f"{relative}: braces do not balance"
    elif name.endswith(".v"):
        if not re.search(rf"^module\s+{quoted}\b", head, re.M):
            return f"{relative}: no module {block}"
        if not re.search(r"endmodule\s*$", tail):
            return f"{relative}: does not end with endmodule"
        supplies = all(re.search(rf"^\s*inout\s+{net}\s*;", head, re.M) for net in ("VDD", "VSS"))
        if name.endswith(".pg.v") and not supplies:
            return f"{relative}: no VDD and VSS ports"
        if not name.endswith(".pg.v") and re.search(r"^\s*inout\s+VDD\s*;", head, re.M):
            return f"{relative}: a VDD port in the netlist without supplies"
    elif name.endswith(".spef"):
        if not head.startswith("*SPEF"):
            return f"{relative}: no *SPEF header"
        if not re.search(rf'^\*DESIGN\s+"{quoted}"', head, re.M):
            return f"{relative}: no *DESIGN {block}"
        if not re.search(r"^\*END\s*$", tail, re.M):
            return f"{relative}: does not end with a net's *END"
    elif name.endswith(".sdc"):
        if not re.search(r"^create_clock\b", head, re.M):
            return f"{relative}: no create_clock"
        if re.search(r"^\s*source\b", head, re.M):
            return f"{relative}: sources another file"
    elif name.endswith(".rpt"):
        if len(re.findall(r"^mean register arrival \S+ -?[\d.]+ ps$", head, re.M)) < 2:
            return f"{relative}: no mean register arrival of both clocks"
        if "latency" not in head or "skew" not in head:
            return f"{relative}: no latency or skew report"
    else:
        return f"{relative}: unknown kind of file"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--tree", choices=["clean", "changed"], required=True)
    parser.add_argument("--block", dest="blocks", action="append", required=True, help="a level's name, once for each")
    parser.add_argument("--input", action="append", default=[], help="a database the files were made from")
    parser.add_argument("--copied", action="append", default=[], help="FILE=SOURCE for a file copied from the flow")
    parser.add_argument("files", nargs="+", help="expected files, relative to --dir")
    args = parser.parse_args()

    failures = []
    if not args.run.strip():
        failures.append("run: no run name")
    if not re.fullmatch(r"[0-9a-f]{40}", args.commit):
        failures.append(f"commit: {args.commit!r} is not a commit")
    copied = {}
    for item in args.copied:
        relative, _, source = item.partition("=")
        if not source:
            failures.append(f"copied: {item!r} is not FILE=SOURCE")
        copied[relative] = source

    rows = []
    for relative in args.files:
        path = os.path.join(args.dir, relative)
        if not os.path.isfile(path):
            failures.append(f"missing {relative}")
            continue
        size = os.path.getsize(path)
        if size == 0:
            failures.append(f"empty {relative}")
            continue
        problem = format_problem(path, relative, args.blocks)
        if problem:
            failures.append(f"format {problem}")
            continue
        origin = f"copied from {copied[relative]}" if relative in copied else "written"
        rows.append((relative, size, digest(path), origin))

    expected = set(args.files)
    for root, folders, names in os.walk(args.dir):
        if root == args.dir:
            folders[:] = [folder for folder in folders if folder not in SKIPPED]
            names = [name for name in names if name not in SKIPPED]
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), args.dir)
            if relative not in expected:
                failures.append(f"unexpected {relative}")

    inputs = []
    for path in args.input:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"missing input {path}")
            continue
        inputs.append((path, os.path.getsize(path), digest(path)))

    manifest = os.path.join(args.dir, "MANIFEST")
    if failures:
        if os.path.exists(manifest):
            os.remove(manifest)
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"hand-off: {len(failures)} problem(s), no manifest written")
        return 1

    commit = args.commit if args.tree == "clean" else f"{args.commit} (working tree differs from it)"
    width = max(len(row[0]) for row in rows)
    lines = [
        "# Manul-DET hand-off, written by scripts/handoff_manifest.py",
        f"run      {args.run}",
        f"commit   {commit}",
        f"written  {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}",
        "",
        "Final databases",
    ]
    for path, size, sha in inputs:
        lines.append(f"  {sha}  {size:>12}  {path}")
    lines += ["", f"{'file':<{width}}  {'bytes':>12}  {'sha256':<64}  run  commit  origin"]
    for relative, size, sha, origin in rows:
        lines.append(f"{relative:<{width}}  {size:>12}  {sha}  {args.run}  {args.commit[:12]}  {origin}")
    with open(manifest + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(manifest + ".new", manifest)
    print(f"hand-off: {len(rows)} files, manifest {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
