#!/usr/bin/env python3
# Hand-off manifest
import argparse
import csv
import hashlib
import sys
from pathlib import Path

NOTES = """\
Notes

Liberty: each corner was written in a session of its own, with only that corner's cells, SRAMs
and partition views loaded, on the routed layout's extraction, from the flow mode's constraints
without input drivers. The test inputs are free in that mode, so the models keep the scan and
test arcs. Delay arcs are written without the constraints' derates, and setup and hold arcs
with them (a bank model written with the derates at 1.0 showed it), so time the models under
the hand-off constraints with their derates.

Estimates: both SRAMs have typical Liberty only, used at every corner under a 10% derate each
way, so every arc that an SRAM sets is an estimate. These are the clock tree path and minimum
period arcs of vcache_bank's clk, which count the SRAMs' clock pins and paths, and the arcs of
any port that make handoff-check lists with an SRAM path.

Exceptions: no model carries the constraints' exceptions. The constraints bound rst_n and
trst_n by one core period and half a tck period and give them no input delay, so their setup
arcs stay untimed under the hand-off constraints: bound them at the next level. The arcs of
hresetn include its path into the fabric reset synchronizer, which the constraints bound
instead, so its hold arc is pessimistic. Pins that the design ties or leaves unread have no
arcs.

Clock paths: a model shares no clock path with the register that a port budget counts from,
so it times such ports worse than its level does by the common clock path credit, which the
check of the views reports.

SPEF: the files of SS, TT and FF are one extraction, as their checksums show. The kit's
extraction rules hold one RC model, which the final stage reads at every corner.

LEF: the top's abstract is the box of the L, with the notch obstructed on every routing and
cut layer, so the pins on the notch edges can be reached by abutment only. VDD and VSS are pins
on M8 and M9, a square of strap width at each bump of the sign-off bump list.
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_stamp(path):
    stamp = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        stamp[key] = value.strip()
    for key in ("commit", "describe", "changed", "built"):
        if not stamp.get(key):
            sys.exit(f"manifest: {path} has no {key}")
    return stamp


def main():
    parser = argparse.ArgumentParser(description="Lists the hand-off views with their sizes, checksums, runs and commits.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--layouts", required=True, help="CSV of run, level, def_sha256 and record")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    handoff = Path(args.handoff)

    # Read the recorded layouts
    with open(args.layouts) as handle:
        layouts = {(row["level"], row["def_sha256"]): row for row in csv.DictReader(handle)}

    # Sum every view and name its layout run by the DEF's checksum
    rows = []
    levels = []
    for level in args.levels:
        folder = handoff / level
        stamp = read_stamp(folder / ".done")
        files = sorted(path for path in folder.iterdir() if path.is_file() and not path.name.startswith("."))
        if not files:
            sys.exit(f"manifest: {folder} holds no views")
        sums = {path.name: sha256(path) for path in files}
        def_name = f"{level}.def"
        if def_name not in sums:
            sys.exit(f"manifest: {folder} has no {def_name}")
        layout = layouts.get((level, sums[def_name]))
        run = layout["run"] if layout else "unrecorded"
        dirty = "clean" if stamp["changed"] == "0" else f"dirty, {stamp['changed']} tracked files changed"
        levels.append((level, run, layout, stamp, dirty, sums[def_name]))
        for path in files:
            rows.append((f"{level}/{path.name}", path.stat().st_size, sums[path.name], run, stamp["commit"][:12]))
        print(f"manifest: {level}, {len(files)} files, layout run {run}, commit {stamp['describe']} ({dirty})")

    # Write the manifest
    lines = ["Kantele-VCache hand-off views", ""]
    for level, run, layout, stamp, dirty, def_sum in levels:
        record = f"{run} ({layout['record']})" if layout else f"unrecorded (DEF sha256 {def_sum})"
        lines.append(f"{level}: layout run {record}, views built {stamp['built']}")
        lines.append(f"  from commit {stamp['commit']} ({stamp['describe']}, {dirty})")
    lines.append("")
    width = max(len(row[0]) for row in rows)
    lines.append(f"{'File':<{width}}  {'Bytes':>12}  {'SHA-256':<64}  {'Run':<10}  Commit")
    for name, size, digest, run, commit in rows:
        lines.append(f"{name:<{width}}  {size:>12}  {digest}  {run:<10}  {commit}")
    lines.append("")
    lines.append(NOTES)
    Path(args.out).write_text("\n".join(lines))
    print(f"manifest: wrote {args.out}, {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
