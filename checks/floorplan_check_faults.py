#!/usr/bin/env python3
# Faults for the floorplan check
import argparse
import os
import re
import subprocess
import sys


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def pin_on_south_edge(text):
    match = re.search(r"(- res_valid .*?\+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) \S+ ;)", text, re.S)
    return text[:match.start()] + f"{match.group(1)}{match.group(2)} 42{match.group(4)}" + text[match.end():]


def sram_turned(text):
    return re.sub(r"(- \S+ fakeram7_64x256 \+ (?:FIXED|PLACED) \( \d+ \d+ \) )\S+ ;", r"\1S ;", text, count=1)


def chain_cut(text):
    return re.sub(r"\( (\S+) SI \)", "", text, count=1)


def cell_in_halo(text):
    match = re.search(r"- \S+ fakeram_256x128 \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text)
    x, y = int(match.group(1)), int(match.group(2))
    return re.sub(r"(- \S+ (?:NAND|NOR|AND|OR|INV)\S* \+ PLACED \( )\d+ \d+( \))",
                  lambda found: f"{found.group(1)}{x + 2000} {y + 2000}{found.group(2)}", text, count=1)


def lockup_removed(text):
    match = re.search(r"- (\S+) DLLx1_ASAP7_75t_R ", text)
    name = match.group(1)
    text = text.replace(f"- {name} DLLx1_ASAP7_75t_R ", f"- {name} BUFx2_ASAP7_75t_R ", 1)
    text = text.replace(f"( {name} D )", f"( {name} A )").replace(f"( {name} Q )", f"( {name} Y )")
    return text


BANK_FAULTS = {
    "pin on the south edge": (pin_on_south_edge, "signal pins on the spine-facing north edge"),
    "tag SRAM turned": (sram_turned, "macro orientations"),
    "scan chain cut": (chain_cut, "has no driver"),
    "cell inside a keep-out": (cell_in_halo, "keep-outs"),
}
TOP_FAULTS = {
    "lockup latch removed": (lockup_removed, "lockup latches between clock trees"),
}


def run_check(command, bad, expected):
    result = subprocess.run(command, capture_output=True, text=True)
    caught = result.returncode != 0 and any(line.startswith("FAIL") and expected in line for line in result.stdout.splitlines())
    return caught, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Plants faults in copies of placed designs and expects the floorplan check to fail on each.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--bank-floorplan", required=True)
    parser.add_argument("--bank-placed", required=True)
    parser.add_argument("--top-placed")
    parser.add_argument("--bank-lef")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    check = [sys.executable, os.path.join(os.path.dirname(__file__), "floorplan_check.py")]
    missed = 0

    # Plant each bank fault
    with open(args.bank_placed) as handle:
        bank = handle.read()
    for name, (plant, expected) in BANK_FAULTS.items():
        bad = os.path.join(args.work, re.sub(r"\W+", "_", name) + ".def")
        write(bad, plant(bank))
        caught, output = run_check(check + ["bank", "--placed", bad, "--floorplan", args.bank_floorplan,
                                            "--settings", "flow/vcache_bank.tcl", "--halo", "1.0"], bad, expected)
        print(f"{'caught' if caught else 'MISSED'}  {name}", flush=True)
        missed += not caught

    # Plant each top fault
    if args.top_placed:
        with open(args.top_placed) as handle:
            top = handle.read()
        for name, (plant, expected) in TOP_FAULTS.items():
            bad = os.path.join(args.work, re.sub(r"\W+", "_", name) + ".def")
            write(bad, plant(top))
            caught, output = run_check(check + ["top", "--placed", bad, "--settings", "flow/vcache.tcl",
                                                "--lef", args.bank_lef, "--bank-placed", args.bank_placed],
                                    bad, expected)
            print(f"{'caught' if caught else 'MISSED'}  {name}", flush=True)
            missed += not caught

    print(f"floorplan check faults: {'FAIL' if missed else 'PASS'}, {missed} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
