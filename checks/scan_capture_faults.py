#!/usr/bin/env python3
# Scan capture comparison on bad inputs
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_capture
import scan_shift
from scan_shift import Failure

CHECK = Path(__file__).resolve().parent / "scan_capture.py"
INVERTER = re.compile(r"INVx\d+_ASAP7_75t_(R|L|SL)$")


def say(message):
    print(f"capture faults: {message}", flush=True)


# Find the first flop of the top whose D pin alone is driven by an inverter
def inverter_before_flop(netlist, order):
    module = scan_shift.read_netlist(netlist)["vcache"]
    drivers = {}
    loads = {}
    for master, name, pins in module.instances:
        for pin, bits in pins.items():
            for bit in bits:
                net = module.canon(bit)
                if pin in ("Y", "QN", "Q", "GCLK") or pin.startswith(("rd_out", "scan_out")):
                    drivers[net] = (master, name)
                else:
                    loads[net] = loads.get(net, 0) + 1
    instances = {name: (master, pins) for master, name, pins in module.instances}
    for chain, flops in enumerate(order):
        for flop in flops:
            if flop not in instances:
                continue
            net = module.canon(instances[flop][1]["D"][0])
            master, name = drivers.get(net, ("", ""))
            if INVERTER.match(master) and loads.get(net) == 1 and net not in module.port_bits:
                return chain, flop, name, master
    raise Failure("no flop of the top has an inverter of its own on D")


# Turn one inverter into the buffer of the same threshold voltage
def change_master(text, instance, master):
    buffer = "BUFx2_ASAP7_75t_" + INVERTER.match(master).group(1)
    escaped = re.search(r"[^A-Za-z0-9_]", instance)
    name = re.escape("\\" + instance) + r"\s" if escaped else re.escape(instance) + r"\b"
    pattern = re.compile(rf"\b{master}(\s+{name})")
    changed, count = pattern.subn(rf"{buffer}\1", text)
    if count != 1:
        raise Failure(f"{count} instances named {instance} of {master} in the netlist")
    return changed, buffer


def run(command, log, expected):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    Path(log).write_text(result.stdout)
    matches = [line for line in result.stdout.splitlines() if "FAIL" in line and re.search(expected, line)]
    if result.returncode != 0 and matches:
        return True, matches[0].removeprefix("capture: ")
    return False, f"exit {result.returncode}, see {log}"


def main():
    parser = argparse.ArgumentParser(description="Show that the scan capture comparison fails on bad inputs")
    parser.add_argument("--netlist", required=True, help="routed top")
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--reference-netlist", required=True, help="placed top")
    parser.add_argument("--reference-bank-netlist", required=True)
    parser.add_argument("--results", required=True, help="work folder of the top's capture comparison")
    parser.add_argument("--patterns", type=int, default=4)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    results = Path(args.results)
    reference_unload = results / "reference/unload.txt"
    unload = results / "netlist/unload.txt"
    common = [sys.executable, str(CHECK), "top", "--bank-netlist", args.bank_netlist,
              "--reference-netlist", args.reference_netlist, "--reference-bank-netlist",
              args.reference_bank_netlist, "--reference-unload", str(reference_unload),
              "--patterns", str(args.patterns)]
    caught = 0

    try:
        # Pick the first known bit of chain 0 in the first pattern
        say(f"reading the earlier runs in {results}")
        chains, order = scan_capture.prepare("top", args.netlist, args.bank_netlist, work / "trace")
        bits = scan_capture.read_unload(reference_unload, chains, args.patterns)
        scan_capture.read_unload(unload, chains, args.patterns)
        expected_bits = bits[(0, 0, "unload")]
        position = next(index for index, bit in enumerate(expected_bits) if bit in "01")

        # Flip that bit in the reference
        say(f"flip: bit {position} of chain 0, pattern 0, in the reference")
        found, message = run(common + ["--netlist", args.netlist, "--unload", str(unload), "--flip",
                                       f"0:0:{position}", "--work", str(work / "flip")], work / "flip.log",
                             rf"pattern 0 chain 0: 1 of \d+ unloaded bits differ, first bit {position} ")
        caught += found
        say(f"flip: {'caught, ' if found else 'NOT caught, '}{message}")

        # Turn the inverter before a flop of the top into a buffer, in a copy of the routed top
        chain, flop, inverter, master = inverter_before_flop(args.netlist, order)
        flop_bit = len(order[chain]) - 1 - order[chain].index(flop)
        known = [pattern for pattern in range(args.patterns) if bits[(pattern, chain, "unload")][flop_bit] in "01"]
        if not known:
            raise Failure(f"{flop} captures an unknown bit in every pattern")
        copy = work / "cell/vcache.v"
        copy.parent.mkdir(parents=True, exist_ok=True)
        text, buffer = change_master(Path(args.netlist).read_text(), inverter, master)
        copy.write_text(text)
        say(f"cell: {inverter} ({master}) before {flop} (chain {chain}, bit {flop_bit}) made a {buffer}")
        found, message = run(common + ["--netlist", str(copy), "--work", str(work / "cell/run")],
                             work / "cell.log",
                             rf"pattern {known[0]} chain {chain}: 1 of \d+ unloaded bits differ, "
                             rf"first bit {flop_bit} \({re.escape(flop)}\)")
        caught += found
        say(f"cell: {'caught, ' if found else 'NOT caught, '}{message}")
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1

    say(f"{caught} of 2 bad inputs caught")
    return 0 if caught == 2 else 1


if __name__ == "__main__":
    sys.exit(main())
