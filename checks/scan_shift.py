#!/usr/bin/env python3
# Scan shift simulation
import argparse
import json
import os
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
EXPECTED_CHAINS = {"bank": 5, "top": 40}
BALANCE = 0.05
FLUSHES = 2
MARGIN_CYCLES = 16

TESTBENCH = ROOT / "tb/scan/scan_shift_tb.sv"
SCAN_MODELS = ROOT / "tb/scan/scan_cells.sv"
CELL_MODELS = ROOT / "tb/models/asap7_cells.sv"
SRAM_MODELS = [ROOT / "tb/models/fakeram7_64x256.sv", ROOT / "tb/models/fakeram_256x128.sv"]
FAULT_PACKAGE = ROOT / "tb/vcache_tb_faults.sv"
DEFAULT_HOOK = ROOT / "tools/scan_sim.sh"

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
                   r"|[A-Za-z_][A-Za-z0-9_$]*|\d+|\S", re.S)
PORT_LINE = re.compile(r"^\s*(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Failure(Exception):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.parent = {}
        self.port_bits = set()

    def canon(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            following = self.parent.get(net, net)
            self.parent[net] = root
            net = following
        return root

    def join(self, first, second):
        first, second = self.canon(first), self.canon(second)
        if first == second:
            return
        # Keep port names as the representatives
        if second in self.port_bits:
            first, second = second, first
        self.parent[second] = first

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def tokens_of(path):
    text = Path(path).read_text()
    return [token for token in TOKEN.findall(text)
            if not token.startswith("//") and not token.startswith("/*") and not token.startswith("(*")]


def constant_bits(token):
    width, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        value = digits
    elif base == "h":
        value = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else "x" * 4 for digit in digits)
    else:
        value = format(int(digits, 8 if base == "o" else 10), "b")
    width = int(width) if width else len(value)
    value = value.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in value]


def read_netlist(path):
    tokens = tokens_of(path)
    modules = {}
    position = 0
    module = None

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise Failure(f"{path}: expected '{expected}' near token {position} ('{token}')")
        position += 1
        return token

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                if take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = name_of(token)
        if tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    while position < len(tokens):
        token = take()
        if token == "module":
            module = Module(name_of(take()))
            modules[module.name] = module
            while take() != ";":
                pass
        elif token == "endmodule":
            module.port_bits = {bit for port in module.port_order for bit in module.bits(port)}
            for left, right in module.assigns:
                if len(left) != len(right):
                    raise Failure(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                for first, second in zip(left, right):
                    module.join(first, second)
            module = None
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                msb = int(take())
                take(":")
                lsb = int(take())
                take("]")
                width = (msb, lsb)
            while True:
                name = name_of(take())
                if width:
                    module.widths[name] = width
                if token != "wire":
                    module.ports[name] = token
                    module.port_order.append(name)
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            module.assigns.append((left, right))
        elif module is not None:
            master = token
            if tokens[position] == "#":
                raise Failure(f"{path}: parameters on instance of {master} are not read")
            name = name_of(take())
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression() if tokens[position] != ")" else []
                take(")")
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((master, name, pins))
        else:
            raise Failure(f"{path}: unexpected '{token}' outside a module")
    return modules


# Cell models

def kit_model_files():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    folder = Path(platform, "verilog/stdcell")
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")) + sorted(folder.glob("empty.v"))
    if len(files) < 2:
        raise Failure(f"no ASAP7 cell models under {platform}/verilog/stdcell")
    return files


def read_kit_models():
    modules = {}
    primitives = {}
    for path in kit_model_files():
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def port_directions(text):
    directions = {}
    for line in text.splitlines():
        match = PORT_LINE.match(line)
        if not match:
            continue
        for name in re.findall(r"[A-Za-z_]\w*", match.group(4)):
            if name not in ("logic", "wire", "reg"):
                directions[name] = match.group(1)
    return directions


def project_modules(path):
    text = Path(path).read_text()
    return {match.group(1): port_directions(match.group(0))
            for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M)}


def build_models(masters, kit_modules, primitives, destination):
    own = project_modules(CELL_MODELS)
    directions = {}
    parts = ["// Cell models for the scan shift simulation, written by checks/scan_shift.py",
             "// from the platform's RVT models and the project's own models", "`timescale 1ns / 10ps", ""]
    uses_primitives = False
    for master in sorted(masters):
        twin = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        kit_text = kit_modules.get(twin)
        if master.startswith("SDFH") and kit_text:
            directions[master] = port_directions(kit_text)
            parts.append(f"module {master} (output QN, input D, SE, SI, CLK);\n"
                         f"  scan_flop u_cell (.QN(QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));\nendmodule\n")
        elif master.startswith("DLL") and kit_text:
            directions[master] = port_directions(kit_text)
            parts.append(f"module {master} (output Q, input D, CLK);\n"
                         f"  lockup_latch u_cell (.Q(Q), .D(D), .CLK(CLK));\nendmodule\n")
        elif master in own:
            directions[master] = own[master]
        elif twin in own:
            directions[master] = own[twin]
            ports = list(own[twin])
            declarations = "".join(f"  {own[twin][port]} {port};\n" for port in ports)
            connections = ", ".join(f".{port}({port})" for port in ports)
            parts.append(f"module {master} ({', '.join(ports)});\n{declarations}"
                         f"  {twin} u_cell ({connections});\nendmodule\n")
        elif kit_text is None:
            raise Failure(f"no model for cell {master}")
        elif "altos_dff" in kit_text or "altos_latch" in kit_text or re.match(r"(DFF|SDF|DHL|DLL|ICG)", master):
            raise Failure(f"no project model for sequential cell {master}")
        else:
            directions[master] = port_directions(kit_text)
            uses_primitives |= "altos_" in kit_text
            parts.append("`celldefine\n" + re.sub(rf"^module\s+{twin}\b", f"module {master}", kit_text)
                         + "\n`endcelldefine\n")
    if uses_primitives:
        parts[4:4] = list(primitives.values())
    Path(destination).write_text("\n".join(parts))
    return directions


def sram_directions():
    directions = {}
    for path in SRAM_MODELS:
        directions.update(project_modules(path))
    return directions


# Chain tracing

class Tracer:
    def __init__(self, module, directions, bank_chains=None):
        self.module = module
        self.bank_chains = bank_chains
        self.loads = defaultdict(list)
        self.outputs = {}
        self.drivers = {}
        self.roots = {}
        for index, (master, name, pins) in enumerate(module.instances):
            pin_directions = directions.get(master)
            if pin_directions is None:
                raise Failure(f"no port directions for {master} ({name})")
            for pin, bits in pins.items():
                direction = pin_directions.get(pin)
                if direction is None:
                    raise Failure(f"{master} has no pin {pin} ({name})")
                if direction == "input":
                    for position, bit in enumerate(bits):
                        self.loads[module.canon(bit)].append((index, pin, len(bits) - 1 - position))
                else:
                    self.outputs[(index, pin)] = [module.canon(bit) for bit in bits]
                    for bit in bits:
                        self.drivers[module.canon(bit)] = (index, pin)
        self.scan_outputs = {module.canon(f"scan_out[{chain}]"): chain
                             for chain in range(module.widths.get("scan_out", (0, 0))[0] + 1)}

    def output(self, index, pin, bit=0):
        nets = self.outputs.get((index, pin))
        if not nets:
            raise Failure(f"{self.module.instances[index][1]} has no net on {pin}")
        return nets[len(nets) - 1 - bit]

    # Follow a net through buffers and inverters to the scan inputs that it feeds
    def next_stages(self, net):
        stages = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.scan_outputs:
                stages.append(("out", self.scan_outputs[current], inverted))
            for index, pin, bit in self.loads.get(current, ()):
                master = self.module.instances[index][0]
                if master.startswith(("BUF", "HB")) and pin == "A":
                    pending.append((self.output(index, "Y"), inverted))
                elif master.startswith("INV") and pin == "A":
                    pending.append((self.output(index, "Y"), inverted ^ 1))
                elif master.startswith("SDFH") and pin == "SI":
                    stages.append(("flop", index, inverted))
                elif master.startswith("DLL") and pin == "D":
                    stages.append(("lockup", index, inverted))
                elif self.bank_chains is not None and master == "vcache_bank" and pin == "scan_in":
                    stages.append(("bank", (index, bit), inverted))
        return stages

    # Follow a clock pin back through buffers and clock gates to its port
    def clock_root(self, net):
        if net in self.roots:
            return self.roots[net]
        start = net
        for _ in range(100):
            if net in self.module.port_bits:
                break
            if net not in self.drivers:
                net = "undriven"
                break
            index, pin = self.drivers[net]
            master = self.module.instances[index][0]
            pins = self.module.instances[index][2]
            if master.startswith(("BUF", "HB", "INV")):
                net = self.module.canon(pins["A"][0])
            elif master.startswith("ICG"):
                net = self.module.canon(pins["CLK"][0])
            else:
                net = f"{master} output"
                break
        self.roots[start] = net
        return net

    # Follow an input back through buffers and inverters to the net that drives it
    def source(self, net):
        inverted = 0
        for _ in range(100):
            if net in self.module.port_bits or net not in self.drivers:
                break
            index, _ = self.drivers[net]
            master, _, pins = self.module.instances[index]
            if not master.startswith(("BUF", "HB", "INV")):
                return f"{master} output", inverted
            inverted ^= master.startswith("INV")
            net = self.module.canon(pins["A"][0])
        return net, inverted

    def describe(self, stage):
        kind, where, _ = stage
        if kind == "out":
            return f"scan_out[{where}]"
        if kind == "bank":
            return f"{self.module.instances[where[0]][1]}.scan_in[{where[1]}]"
        return self.module.instances[where][1]

    def trace(self, chain):
        net = self.module.canon(f"scan_in[{chain}]")
        record = {"chain": chain, "length": 0, "inverted": 0, "lockups": 0, "top_flops": 0,
                  "head_flops": 0, "tail_flops": 0, "bank": None, "bank_chain": None,
                  "bank_length": 0, "lockups_between_top_flops": 0, "units": Counter(), "clocks": Counter(),
                  "flops": [], "latches": [], "path": []}
        visited = set()
        previous = "scan_in"
        launch = None
        latched = False
        while True:
            stages = self.next_stages(net)
            if not stages:
                raise Failure(f"chain {chain} stops after {previous} (net {net}, {record['length']} flops)")
            if len(stages) > 1:
                targets = ", ".join(self.describe(stage) for stage in stages)
                raise Failure(f"chain {chain} branches after {previous} (net {net}) into {targets}")
            kind, where, inverted = stages[0]
            record["inverted"] ^= inverted
            if kind == "out":
                if where != chain:
                    raise Failure(f"chain {chain} ends on scan_out[{where}]")
                return record
            key = where if kind != "bank" else where[0]
            if (kind, key) in visited and kind != "bank":
                raise Failure(f"chain {chain} passes {self.describe(stages[0])} twice")
            visited.add((kind, key))
            current = self.describe(stages[0])
            if kind == "flop":
                name = self.module.instances[where][1]
                clock = self.clock_root(self.module.canon(self.module.instances[where][2]["CLK"][0]))

                # Require scan_en on the scan enable, not inverted
                enable, inverted_enable = self.source(self.module.canon(self.module.instances[where][2]["SE"][0]))
                if enable != "scan_en" or inverted_enable:
                    raise Failure(f"chain {chain}: scan enable of {name} comes from "
                                  f"{'inverted ' if inverted_enable else ''}{enable}, not scan_en")

                # Require a lockup latch wherever the chain changes clock tree
                if launch is not None and clock != launch[0] and not latched:
                    raise Failure(f"chain {chain} passes from {launch[0]} to {clock} at {name} with no lockup latch")
                if launch is not None and launch[1] == "partition" and not latched:
                    raise Failure(f"chain {chain} leaves its partition into {name} with no lockup latch")
                record["length"] += 1
                record["top_flops"] += 1
                record["inverted"] ^= 1
                record["flops"].append(name)
                record["path"].append(("flop", name, clock))
                record["units"][name.split(".")[0] if "." in name else "(top level)"] += 1
                record["clocks"][clock] += 1
                if record["bank"] is None:
                    record["head_flops"] += 1
                else:
                    record["tail_flops"] += 1
                launch = (clock, "flop")
                latched = False
                net = self.output(where, "QN")
            elif kind == "lockup":
                # Require the latch on the launching side's clock
                clock = self.clock_root(self.module.canon(self.module.instances[where][2]["CLK"][0]))
                if launch is None or clock != launch[0]:
                    raise Failure(f"chain {chain}: lockup latch {current} runs on {clock}, "
                                  f"launched from {launch[0] if launch else 'scan_in'}")
                record["lockups"] += 1
                record["latches"].append(current)
                record["path"].append(("lockup", current, clock))
                if record["bank"] is None and record["head_flops"] > 0 and self.feeds_top_flop(where):
                    record["lockups_between_top_flops"] += 1
                latched = True
                net = self.output(where, "Q")
            else:
                index, bank_chain = where
                if record["bank"] is not None:
                    raise Failure(f"chain {chain} enters a second partition at {current}")
                if not latched:
                    raise Failure(f"chain {chain} enters {current} with no lockup latch")
                inner = self.bank_chains[bank_chain]
                record["bank"] = self.module.instances[index][1]
                record["bank_chain"] = bank_chain
                record["bank_length"] = inner["length"]
                record["length"] += inner["length"]
                record["inverted"] ^= inner["inverted"]
                launch = (self.clock_root(self.module.canon(self.module.instances[index][2]["clk"][0])), "partition")
                record["path"].append(("partition", record["bank"], launch[0]))
                latched = False
                net = self.output(index, "scan_out", bank_chain)
            previous = current

    def feeds_top_flop(self, index):
        stages = self.next_stages(self.output(index, "Q"))
        return len(stages) == 1 and stages[0][0] == "flop"


def trace_level(module, directions, expected, bank_chains=None):
    tracer = Tracer(module, directions, bank_chains)
    count = module.widths.get("scan_in", (-1, 0))[0] + 1
    if count != expected or module.widths.get("scan_out", (-1, 0))[0] + 1 != expected:
        raise Failure(f"{module.name} has {count} scan inputs, {expected} chains expected")
    chains = []
    for chain in range(count):
        record = tracer.trace(chain)
        chains.append(record)
        where = f", through {record['bank']} chain {record['bank_chain']}" if record["bank"] else ""
        say(f"{module.name} chain {chain} traced, {record['length']} flops, {record['lockups']} lockups{where}")

    # Require every scan flop of the module on a chain
    scan_flops = sum(1 for master, _, _ in module.instances if master.startswith("SDFH"))
    chained = sum(record["top_flops"] for record in chains)
    if chained != scan_flops:
        raise Failure(f"{module.name}: {scan_flops - chained} of {scan_flops} scan flops are on no chain")
    return chains


# Simulation files

TIED_HIGH = {"rst_n", "hresetn", "tms"}
SHIFT_CLOCKS = {"clk", "hclk"}


def write_dut(module, path, chains):
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        if port in SHIFT_CLOCKS:
            connections.append(f".{port}(clk)")
        elif port in ("tck", "test_mode", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input" and port in TIED_HIGH:
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    body = ",\n    ".join(connections)
    Path(path).write_text(
        "// Scan shift wrapper, written by checks/scan_shift.py\n"
        "`timescale 1ps / 1ps\n"
        f"module scan_dut (input clk, input tck, input test_mode, input scan_en, input [{chains - 1}:0] scan_in,\n"
        f"                 output [{chains - 1}:0] scan_out);\n"
        f"  {module.name} u_design (\n    {body}\n  );\nendmodule\n")


def write_chains(chains, path):
    longest = max(record["length"] for record in chains)
    cycles = FLUSHES * longest + MARGIN_CYCLES
    lengths = ", ".join(str(record["length"]) for record in chains)
    inverted = ", ".join(f"1'b{record['inverted']}" for record in chains)
    Path(path).write_text(
        "// Chain lengths and inversions, written by checks/scan_shift.py from the netlist\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CYCLES = {cycles};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")
    return cycles


# Simulation run

RESULT = re.compile(r"^scan: chain (\d+) result (pass|fail) length (\d+) inverted (\d+)(.*)$")


def simulate(hook, work, seed, timeout, chains, tck_with_shift):
    log_path = work / "sim.log"
    command = ["timeout", str(timeout), str(hook), str(work / "files.f"), "scan_shift_tb", str(work), f"+seed={seed}"]
    if tck_with_shift:
        command.append("+tck_with_shift")
    say(f"simulating: {' '.join(command[2:])}")
    start = time.time()
    results = {}
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            if line.startswith("scan:"):
                print(line, flush=True)
            match = RESULT.match(line)
            if match:
                results[int(match.group(1))] = match
        status = process.wait()
    if status == 124:
        raise Failure(f"simulation passed its time-out of {timeout} s")
    seconds = time.time() - start
    text = log_path.read_text()
    problems = []
    if status != 0:
        problems.append(f"the simulator exited with {status}")
    if "SCAN PASS" not in text.splitlines():
        problems.append("no SCAN PASS line")
    for record in chains:
        match = results.get(record["chain"])
        if match is None:
            problems.append(f"no result for chain {record['chain']}")
            record["result"] = "missing"
            continue
        record["result"] = match.group(2)
        if int(match.group(3)) != record["length"] or int(match.group(4)) != record["inverted"]:
            problems.append(f"chain {record['chain']} was simulated with other figures")
        if match.group(2) != "pass":
            problems.append(f"chain {record['chain']} failed:{match.group(5)}")
    return seconds, problems


def report(level, chains, path):
    lengths = [record["length"] for record in chains]
    mean = sum(lengths) / len(lengths)
    header = f"{'chain':>5}  {'length':>6}  {'own':>4}  {'partition':<14}  {'lockups':>7}  {'inverted':>8}  result"
    lines = [header]
    for record in chains:
        partition = f"{record['bank']}.{record['bank_chain']}" if record["bank"] else "-"
        lines.append(f"{record['chain']:>5}  {record['length']:>6}  {record['top_flops']:>4}  {partition:<14}  "
                     f"{record['lockups']:>7}  {'yes' if record['inverted'] else 'no':>8}  {record.get('result', '-')}")
    lines.append(f"{level}: {len(chains)} chains, {min(lengths)} to {max(lengths)} flops, mean {mean:.1f}, "
                 f"{sum(lengths)} flops and {sum(record['lockups'] for record in chains)} lockup latches in all")
    for line in lines:
        print(line, flush=True)
    clocks = Counter()
    for record in chains:
        clocks.update(record["clocks"])
    for clock, count in sorted(clocks.items()):
        holders = [str(record["chain"]) for record in chains if record["clocks"].get(clock)]
        listed = ", ".join(holders) if len(holders) < len(chains) else "all"
        print(f"{level}: {count} of its own flops on {clock}, in chains {listed}", flush=True)
    summary = [{key: value for key, value in record.items() if key not in ("flops", "latches", "path")} for record in chains]
    for record in summary:
        record["units"] = dict(record["units"])
        record["clocks"] = dict(record["clocks"])
    Path(path).write_text(json.dumps({"level": level, "chains": summary}, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift through them")
    parser.add_argument("level", choices=["bank", "top"])
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--bank-netlist", help="the partition's netlist, for the top")
    parser.add_argument("--work", required=True, help="folder for the generated files and the log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for the simulation")
    parser.add_argument("--tck-with-shift", action="store_true",
                        help="drive tck with the shift clock instead of at 50 MHz")
    parser.add_argument("--trace-only", action="store_true", help="stop after the trace")
    parser.add_argument("--hook", default=os.environ.get("SCAN_SIM_HOOK", str(DEFAULT_HOOK)),
                        help="script that runs the simulator")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    try:
        # Read the netlists
        netlists = [Path(args.netlist)]
        if args.level == "top":
            if not args.bank_netlist:
                raise Failure("the top needs --bank-netlist")
            netlists.append(Path(args.bank_netlist))
        for path in netlists:
            if not path.is_file():
                raise Failure(f"missing netlist {path}")
        modules = {}
        for path in netlists:
            say(f"reading {path}")
            modules.update(read_netlist(path))
        name = "vcache_bank" if args.level == "bank" else "vcache"
        if name not in modules or "vcache_bank" not in modules:
            raise Failure(f"the netlists do not define {name} and vcache_bank")

        # Write the cell models that the netlists use
        masters = {master for module in modules.values() for master, _, _ in module.instances}
        masters -= set(modules) | set(sram_directions())
        kit_modules, primitives = read_kit_models()
        directions = build_models(masters, kit_modules, primitives, work / "cells.v")
        directions.update(sram_directions())
        directions["vcache_bank"] = modules["vcache_bank"].ports

        # Trace the partition's chains, then the top's through them
        say("tracing vcache_bank")
        bank_chains = trace_level(modules["vcache_bank"], directions, EXPECTED_CHAINS["bank"])
        chains = bank_chains
        if args.level == "top":
            say("tracing vcache")
            chains = trace_level(modules["vcache"], directions, EXPECTED_CHAINS["top"], bank_chains)
            for record in chains:
                if record["bank"] is None:
                    raise Failure(f"chain {record['chain']} passes through no partition")
        say(f"traced in {time.time() - started:.0f} s")

        # Hold every chain within the balance of the mean
        lengths = [record["length"] for record in chains]
        mean = sum(lengths) / len(lengths)
        unbalanced = [record["chain"] for record in chains if abs(record["length"] - mean) > BALANCE * mean]
        report(args.level, chains, work / "chains.json")
        if unbalanced:
            raise Failure(f"chains {unbalanced} are more than {BALANCE:.0%} from the mean of {mean:.1f}")
        if args.trace_only:
            say("trace only, no simulation run")
            return 1

        # Write the wrapper, the chain figures and the file list
        write_dut(modules[name], work / "scan_dut.sv", len(chains))
        cycles = write_chains(chains, work / "scan_chains.svh")

        # The SRAM models read the testbench's fault package, which stays empty here
        files = [work / "cells.v", CELL_MODELS, SCAN_MODELS, FAULT_PACKAGE, *SRAM_MODELS, *netlists,
                 work / "scan_dut.sv", TESTBENCH]
        (work / "files.f").write_text(f"+incdir+{work.resolve()}\n"
                                      + "".join(f"{Path(path).resolve()}\n" for path in files))
        say(f"{cycles} shift cycles, {FLUSHES} flushes of the longest chain")

        # Shift and compare
        seconds, problems = simulate(Path(args.hook), work, args.seed, args.timeout, chains, args.tck_with_shift)
        report(args.level, chains, work / "chains.json")
        say(f"simulation took {seconds:.0f} s, {time.time() - started:.0f} s in all")
        if problems:
            for problem in problems:
                say(f"FAIL {problem}")
            say(f"log in {work / 'sim.log'}")
            return 1
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1
    say(f"PASS {args.level}, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
