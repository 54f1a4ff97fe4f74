#!/usr/bin/env python3
# Lockup hop check for netlist runs
import argparse
import os
import re
import sys

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
PASS_CELLS = re.compile(r"^(BUF|INV|HB\d|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_(R|L|SL)$")
LOCKUP = re.compile(r"^scan_lockup_\w+$")
BANK = "vcache_bank"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.aliases = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"(?<!\\)//[^\n]*", " ", text)


def tokens(text):
    # Escaped names run to the next white space
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace():
            position += 1
        elif char == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            yield text[position + 1:end]
            position = end
        elif IDENTIFIER.match(char):
            match = IDENTIFIER.match(text, position)
            yield match.group(0)
            position = match.end()
        elif char.isdigit() or char == "'":
            match = re.compile(r"[0-9]*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|[0-9]+").match(text, position)
            yield "#const"
            position = match.end()
        elif char == "[":
            end = text.index("]", position)
            yield text[position:end + 1].replace(" ", "")
            position = end + 1
        else:
            yield char
            position += 1


def net_list(items, widths):
    # Turn an expression into its bits, most significant first
    bits = []
    index = 0
    while index < len(items):
        item = items[index]
        if item in "{},":
            index += 1
            continue
        if index + 1 < len(items) and items[index + 1].startswith("["):
            bits.append(f"{item}{items[index + 1]}")
            index += 2
            continue
        if item in widths:
            bits.extend(f"{item}[{bit}]" for bit in range(widths[item] - 1, -1, -1))
        else:
            bits.append(item)
        index += 1
    return bits


def read_modules(path):
    if not os.path.isfile(path):
        sys.exit(f"lockup: missing netlist {path}")
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1))
        widths = {}
        for statement in match.group(3).split(";"):
            items = list(tokens(statement))
            if not items:
                continue
            head = items[0]
            if head in ("input", "output", "inout", "wire"):
                width = 1
                names = items[1:]
                if names and names[0].startswith("["):
                    high, low = (int(value) for value in names[0][1:-1].split(":"))
                    width = abs(high - low) + 1
                    names = names[1:]
                for name in names:
                    if name == ",":
                        continue
                    if width > 1:
                        widths[name] = width
                    if head != "wire":
                        module.ports[name] = head
                continue
            if head == "assign":
                equals = items.index("=")
                for left, right in zip(net_list(items[1:equals], widths), net_list(items[equals + 1:], widths)):
                    module.aliases.setdefault(right, []).append(left)
                continue
            if len(items) < 3 or items[2] != "(":
                sys.exit(f"lockup: unparsed statement in {module.name}: {' '.join(items)[:120]}")
            cell, instance = items[0], items[1]
            pins = {}
            index = 3
            while index < len(items):
                if items[index] == "." and index + 2 < len(items) and items[index + 2] == "(":
                    pin = items[index + 1]
                    depth = 1
                    end = index + 3
                    while depth > 0:
                        depth += {"(": 1, ")": -1}.get(items[end], 0)
                        end += 1
                    pins[pin] = net_list(items[index + 3:end - 1], widths)
                    index = end
                else:
                    index += 1
            module.instances[instance] = (cell, pins)
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    if bit != "#const":
                        module.loads.setdefault(bit, []).append((instance, pin, len(bits) - 1 - position))
        modules[module.name] = module
    return modules


def trace(module, start_net, driver):
    # Follow a net through buffers and inverters to the pins that it feeds
    sinks = []
    faults = []
    pending = [(start_net, driver)]
    seen = set()
    while pending:
        net, source = pending.pop()
        if net in seen:
            faults.append(f"{net} is reached twice")
            continue
        seen.add(net)
        for alias in module.aliases.get(net, []):
            pending.append((alias, None))
        base = net.split("[")[0]
        if module.ports.get(base) == "output":
            faults.append(f"{net} is an output port of {module.name}")
        for instance, pin, bit in module.loads.get(net, []):
            if (instance, pin) == source:
                continue
            cell = module.instances[instance][0]
            if PASS_CELLS.match(cell) and pin == "A":
                pending.append((module.instances[instance][1]["Y"][0], (instance, "Y")))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                sinks.append((instance, None))
            elif cell == BANK and pin == "scan_in":
                sinks.append((instance, bit))
            else:
                faults.append(f"{net} reaches {instance}/{pin} ({cell})")
    return sinks, faults


def sv_name(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="top netlist; leave out for the RTL, which has no lockup latches")
    parser.add_argument("--bank-netlist")
    parser.add_argument("--dut", default="netlist_tb.u_dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find every latch and the scan flops that capture behind it
    hops = []
    faults = []
    source = "the RTL"
    if args.netlist:
        if not args.bank_netlist:
            sys.exit("lockup: a top netlist needs --bank-netlist")
        source = f"{args.netlist} and {args.bank_netlist}"
        top = read_modules(args.netlist).get("vcache")
        bank = read_modules(args.bank_netlist).get(BANK)
        if top is None or bank is None:
            sys.exit("lockup: vcache or vcache_bank not found in the netlists")
        latches = sorted(name for name in top.instances if LOCKUP.match(name))
        if not latches:
            sys.exit(f"lockup: no lockup latches in {args.netlist}")
        for latch in latches:
            cell, pins = top.instances[latch]
            sinks, found = trace(top, pins["Q"][0], (latch, "Q"))
            faults.extend(f"{latch}: {fault}" for fault in found)
            for instance, bit in sinks:
                if bit is None:
                    hops.append((latch, [instance]))
                    continue
                inner, found = trace(bank, f"scan_in[{bit}]", None)
                faults.extend(f"{latch}: {instance}/scan_in[{bit}]: {fault}" for fault in found)
                hops.extend((latch, [instance, flop]) for flop, _ in inner)
            if not sinks:
                faults.append(f"{latch} feeds no scan flop")
        for fault in faults[:20]:
            print(f"lockup: {fault}")
        if faults:
            sys.exit(f"lockup: {len(faults)} faults, a lockup latch reaches more than scan inputs")
        print(f"lockup: {len(latches)} latches feed {len(hops)} scan inputs and nothing else")

    # Write the check, one clock edge watcher for each capturing flop
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(f"// Generated by tb/netlist/lockup_hops.py from {source}; do not edit\n")
        out.write("module netlist_lockup_hops;\n\n")
        count = max(len(hops), 1)
        out.write(f"  int edges[{count}];\n  bit loaded[{count}];\n  int offenders = 0;\n\n")
        out.write("  task automatic check(input int index, input logic scan_enable, input string flop, input string latch);\n"
                  "    edges[index]++;\n"
                  "    if (scan_enable !== 1'b0 && !loaded[index]) begin\n"
                  "      loaded[index] = 1'b1;\n"
                  "      offenders++;\n"
                  "      netlist_tb.fail($sformatf(\"%s takes its scan input from %s outside shift, SE is %b\",\n"
                  "                                flop, latch, scan_enable));\n"
                  "    end\n"
                  "  endtask\n\n")
        for index, (latch, parts) in enumerate(hops):
            path = ".".join([args.dut] + [sv_name(part) for part in parts])
            flop = "/".join(parts)
            out.write(f"  always @(posedge {path}.CLK) check({index}, {path}.SE, \"{flop}\", \"{latch}\");\n")
        out.write("\n  task automatic summary();\n")
        if hops:
            out.write("    int clocked = 0;\n    longint total = 0;\n"
                      "    foreach (edges[i]) begin\n      clocked += edges[i] > 0;\n      total += edges[i];\n    end\n"
                      f"    netlist_tb.note($sformatf(\"lockup hops: %0d of {len(hops)} flops clocked on %0d edges, %0d took SI\",\n"
                      "                              clocked, total, offenders));\n"
                      "    $display(\"FIGURE lockup_hop_edges %0d\", total);\n")
        else:
            out.write("    netlist_tb.note(\"lockup hops: none in the RTL, nothing checked\");\n")
        out.write("  endtask\n\nendmodule\n")
    print(f"lockup: wrote {args.out}")


if __name__ == "__main__":
    main()
