#!/usr/bin/env python3
# Scan capture comparison
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift
from scan_shift import Failure

ROOT = scan_shift.ROOT
TESTBENCH = ROOT / "tb/scan/scan_capture_tb.sv"
SRAM_BLACKBOX = ROOT / "tb/scan/sram_blackbox.sv"
LINE = re.compile(r"^(\d+) (\d+) (load|unload) ([01xz]+)$")


def say(message):
    print(f"capture: {message}", flush=True)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# Tie the functional inputs and hold the resets released, with each clock on its own pin
def write_dut(module, path, chains):
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        if port in ("clk", "hclk", "tck", "test_mode", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input" and port in scan_shift.TIED_HIGH:
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    body = ",\n    ".join(connections)
    Path(path).write_text(
        "// Scan capture wrapper, written by checks/scan_capture.py\n"
        "`timescale 1ps / 1ps\n"
        "module scan_dut (input clk, input hclk, input tck, input test_mode, input scan_en,\n"
        f"                 input [{chains - 1}:0] scan_in, output [{chains - 1}:0] scan_out);\n"
        f"  {module.name} u_design (\n    {body}\n  );\nendmodule\n")


# Trace a netlist pair and write the files of its run
def prepare(level, netlist, bank_netlist, work):
    netlists = [Path(netlist)] if level == "bank" else [Path(netlist), Path(bank_netlist)]
    for path in netlists:
        if not path.is_file():
            raise Failure(f"missing netlist {path}")
    modules = {}
    for path in netlists:
        say(f"reading {path} (SHA-256 {digest(path)[:12]})")
        modules.update(scan_shift.read_netlist(path))
    name = "vcache_bank" if level == "bank" else "vcache"
    if name not in modules or "vcache_bank" not in modules:
        raise Failure(f"{', '.join(map(str, netlists))} do not define {name} and vcache_bank")

    # Write the cell models and trace the chains
    work.mkdir(parents=True, exist_ok=True)
    masters = {master for module in modules.values() for master, _, _ in module.instances}
    masters -= set(modules) | set(scan_shift.sram_directions())
    kit_modules, primitives = scan_shift.read_kit_models()
    directions = scan_shift.build_models(masters, kit_modules, primitives, work / "cells.v")
    directions.update(scan_shift.sram_directions())
    directions["vcache_bank"] = modules["vcache_bank"].ports
    chains = scan_shift.trace_level(modules["vcache_bank"], directions, scan_shift.EXPECTED_CHAINS["bank"])
    bank_chains = chains
    if level == "top":
        chains = scan_shift.trace_level(modules["vcache"], directions, scan_shift.EXPECTED_CHAINS["top"],
                                        bank_chains)

    # Write the wrapper, the chain figures and the file list
    write_dut(modules[name], work / "scan_dut.sv", len(chains))
    lengths = ", ".join(str(record["length"]) for record in chains)
    (work / "capture_chains.svh").write_text(
        "// Chain lengths, written by checks/scan_capture.py from the netlist\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int LONGEST = {max(record['length'] for record in chains)};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
    files = [work / "cells.v", scan_shift.CELL_MODELS, scan_shift.SCAN_MODELS, SRAM_BLACKBOX, *netlists,
             work / "scan_dut.sv", TESTBENCH]
    (work / "files.f").write_text(f"+incdir+{work.resolve()}\n"
                                  + "".join(f"{Path(path).resolve()}\n" for path in files))
    # List each chain's flops from scan_in, the partition's in place
    for record in chains:
        if record["bank"] is None:
            record["order"] = list(record["flops"])
            continue
        inner = [f"{record['bank']}/{flop}" for flop in bank_chains[record["bank_chain"]]["flops"]]
        record["order"] = record["flops"][:record["head_flops"]] + inner + record["flops"][record["head_flops"]:]
        if len(record["order"]) != record["length"]:
            raise Failure(f"chain {record['chain']}: {len(record['order'])} flops listed, {record['length']} traced")
    order = [record["order"] for record in chains]
    (work / "order.json").write_text(json.dumps(order) + "\n")
    return chains, order


def simulate(hook, work, seed, patterns, timeout):
    unload = work / "unload.txt"
    unload.unlink(missing_ok=True)
    log_path = work / "sim.log"
    command = ["timeout", str(timeout), str(hook), str(work / "files.f"), "scan_capture_tb", str(work),
               f"+seed={seed}", f"+patterns={patterns}", f"+unload={unload.resolve()}"]
    say(f"simulating: {' '.join(command[2:])}")
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        for line in process.stdout:
            log.write(line)
            if line.startswith("capture:"):
                print(line.rstrip(), flush=True)
        status = process.wait()
    if status == 124:
        raise Failure(f"simulation passed its time-out of {timeout} s, log in {log_path}")
    if status != 0:
        raise Failure(f"the simulator exited with {status}, log in {log_path}")
    if "CAPTURE DONE" not in log_path.read_text().splitlines():
        raise Failure(f"no CAPTURE DONE line in {log_path}")
    say(f"simulation took {time.time() - start:.0f} s")
    return unload


def read_unload(path, chains, patterns):
    if not Path(path).is_file():
        raise Failure(f"missing unload file {path}")
    bits = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line")
        key = (int(match.group(1)), int(match.group(2)), match.group(3))
        if key in bits:
            raise Failure(f"{path}:{number}: pattern {key[0]} chain {key[1]} {key[2]} given twice")
        bits[key] = match.group(4)
    longest = max(record["length"] for record in chains)
    for pattern in range(patterns):
        for record in chains:
            for kind, length in (("load", longest), ("unload", record["length"])):
                text = bits.get((pattern, record["chain"], kind))
                if text is None:
                    raise Failure(f"{path}: no {kind} of pattern {pattern} chain {record['chain']}")
                if len(text) != length:
                    raise Failure(f"{path}: {kind} of pattern {pattern} chain {record['chain']} has "
                                  f"{len(text)} bits, {length} expected")
    if len(bits) != 2 * patterns * len(chains):
        raise Failure(f"{path}: {len(bits)} lines, {2 * patterns * len(chains)} expected")
    return bits


# Flip one expected bit, to show that the comparison fails
def flip(bits, where):
    pattern, chain, position = (int(part) for part in where.split(":"))
    text = bits[(pattern, chain, "unload")]
    if text[position] not in "01":
        raise Failure(f"bit {position} of pattern {pattern} chain {chain} is {text[position]}, not 0 or 1")
    changed = text[:position] + ("1" if text[position] == "0" else "0") + text[position + 1:]
    bits[(pattern, chain, "unload")] = changed
    say(f"flipped expected bit {position} of pattern {pattern} chain {chain}")


# Count the unknown bits of a pattern by register, with bit and bank numbers left out
def unknown_registers(bits, chains, pattern):
    counts = Counter()
    for record in chains:
        for index, bit in enumerate(bits[(pattern, record["chain"], "unload")]):
            if bit not in "01":
                name = record["order"][-1 - index]
                counts[re.sub(r"\[\d+\]", "", re.sub(r"^u_bank\d/", "u_bank*/", name))] += 1
    return counts


def compare(reference, candidate, chains, patterns):
    problems = []
    longest = max(record["length"] for record in chains)
    totals = {"bits": 0, "unknown": 0, "captured": 0}
    rows = []
    for pattern in range(patterns):
        row = {"pattern": pattern, "bits": 0, "unknown": 0, "captured": 0, "differ": 0}
        for record in chains:
            chain = record["chain"]
            if reference[(pattern, chain, "load")] != candidate[(pattern, chain, "load")]:
                problems.append(f"pattern {pattern} chain {chain}: the two runs loaded different bits")
            expected = reference[(pattern, chain, "unload")]
            seen = candidate[(pattern, chain, "unload")]
            load = candidate[(pattern, chain, "load")]
            differ = [index for index, (left, right) in enumerate(zip(expected, seen)) if left != right]
            if differ:
                first = differ[0]
                problems.append(f"pattern {pattern} chain {chain}: {len(differ)} of {len(seen)} unloaded bits "
                                f"differ, first bit {first} ({record['order'][-1 - first]}) "
                                f"is {seen[first]}, expected {expected[first]}")
            row["differ"] += len(differ)
            row["bits"] += len(seen)
            row["unknown"] += sum(1 for bit in seen if bit not in "01")

            # Count the bits that differ from a plain shift of the load
            invert = record["inverted"]
            for index, bit in enumerate(seen):
                shifted = load[longest - record["length"] + index]
                if bit in "01" and shifted in "01" and int(bit) != int(shifted) ^ invert:
                    row["captured"] += 1
        rows.append(row)
        for key in totals:
            totals[key] += row[key]
    return rows, totals, problems


def run_side(label, level, netlist, bank_netlist, work, args):
    say(f"{label}: {netlist}" + (f" with {bank_netlist}" if level == "top" else ""))
    chains, order = prepare(level, netlist, bank_netlist, work)
    lengths = [record["length"] for record in chains]
    say(f"{label}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops")
    unload = simulate(Path(args.hook), work, args.seed, args.patterns, args.timeout)
    return chains, order, unload


def main():
    parser = argparse.ArgumentParser(description="Load, capture once and unload a netlist's scan chains, "
                                                 "and compare the unloaded bits with a reference netlist's")
    parser.add_argument("level", choices=["bank", "top"])
    parser.add_argument("--netlist", required=True, help="netlist under test, the routed one")
    parser.add_argument("--bank-netlist", help="the partition's netlist under test, for the top")
    parser.add_argument("--reference-netlist", required=True, help="reference netlist, the placed one")
    parser.add_argument("--reference-bank-netlist", help="the partition's reference netlist, for the top")
    parser.add_argument("--reference-unload", help="unload file of an earlier reference run, used instead of "
                                                   "simulating the reference")
    parser.add_argument("--unload", help="unload file of an earlier run of the netlist under test, used instead "
                                         "of simulating it")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=4)
    parser.add_argument("--flip", metavar="PATTERN:CHAIN:BIT", help="flip one expected bit before comparing")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each simulation")
    parser.add_argument("--hook", default=os.environ.get("SCAN_SIM_HOOK", str(scan_shift.DEFAULT_HOOK)),
                        help="script that runs the simulator")
    args = parser.parse_args()
    work = Path(args.work)
    started = time.time()

    try:
        if args.level == "top" and not (args.bank_netlist and args.reference_bank_netlist):
            raise Failure("the top needs --bank-netlist and --reference-bank-netlist")

        # Simulate the reference, or take its earlier run
        if args.reference_unload:
            say(f"reference: tracing {args.reference_netlist}, unloaded bits from {args.reference_unload}")
            reference_chains, reference_order = prepare(args.level, args.reference_netlist,
                                                        args.reference_bank_netlist, work / "reference")
            reference_unload = Path(args.reference_unload)
        else:
            reference_chains, reference_order, reference_unload = run_side(
                "reference", args.level, args.reference_netlist, args.reference_bank_netlist,
                work / "reference", args)

        # Simulate the netlist under test, or take its earlier run
        if args.unload:
            say(f"netlist: tracing {args.netlist}, unloaded bits from {args.unload}")
            chains, order = prepare(args.level, args.netlist, args.bank_netlist, work / "netlist")
            unload = Path(args.unload)
        else:
            chains, order, unload = run_side("netlist", args.level, args.netlist, args.bank_netlist,
                                             work / "netlist", args)

        # Require the same chains, flop for flop
        if order != reference_order:
            differ = [str(index) for index, (left, right) in enumerate(zip(order, reference_order)) if left != right]
            raise Failure(f"the netlists' chains differ in their flops or order (chains {', '.join(differ)})")
        flops = sum(record["length"] for record in chains)
        say(f"both netlists have the same {len(chains)} chains, {flops} flops in the same order")

        # Compare the unloaded bits
        reference_bits = read_unload(reference_unload, reference_chains, args.patterns)
        bits = read_unload(unload, chains, args.patterns)
        if args.flip:
            flip(reference_bits, args.flip)
        rows, totals, problems = compare(reference_bits, bits, chains, args.patterns)
        for row in rows:
            say(f"pattern {row['pattern']}: {row['bits']} bits unloaded, {row['unknown']} unknown, "
                f"{row['captured']} changed by the capture, {row['differ']} differ from the reference")
        say(f"{args.patterns} patterns: {totals['bits']} bits, {totals['unknown']} unknown in both runs, "
            f"{totals['captured']} changed by the capture")
        for name, count in unknown_registers(bits, chains, 0).most_common():
            say(f"pattern 0: {count} unknown bits in {name}")
        if totals["captured"] == 0:
            problems.append("no unloaded bit was changed by the capture pulse")
        if totals["unknown"] == totals["bits"]:
            problems.append("every unloaded bit is unknown")
        say(f"{time.time() - started:.0f} s in all")
        if problems:
            for problem in problems[:20]:
                say(f"FAIL {problem}")
            if len(problems) > 20:
                say(f"FAIL and {len(problems) - 20} more")
            return 1
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1
    say(f"PASS {args.level}, {args.patterns} patterns, unloaded bits equal to the reference's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
