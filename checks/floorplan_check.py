#!/usr/bin/env python3
# Floorplan and scan targets
import argparse
import glob
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
CHAIN_BALANCE = 0.05
MAX_CHANNEL_UM = 12.0
LAYERS = {"bank": ("M6", "M6"), "top": ("M7", "M9")}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "rd_out"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text, flush=True)
        if not passed:
            self.items.append(text)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 2 and words[0] == "CLASS" and name not in classes:
                    classes[name] = " ".join(words[1:])
    return classes


def kit_lefs(extra=()):
    return sorted(glob.glob(f"{PLATFORM}/lef/asap7sc7p5t_28_*_1x_*.lef")) + [
        f"{PLATFORM}/lef/fakeram7_64x256.lef", f"{PLATFORM}/lef/fakeram_256x128.lef"] + list(extra)


def statements(text):
    return [part.strip() for part in re.split(r";\s*\n", text) if part.strip()]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"floorplan check: no {name} section")
    return statements(match.group(1))


def read_def(path):
    print(f"read: {path}", flush=True)
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    outline = re.search(r"^DIEAREA (.*?);", text, re.M).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", outline)]
    die = [min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points)]
    inner = [(x, y) for x, y in points if die[0] < x < die[2] and die[1] < y < die[3]]
    rows = [(int(x) / units, int(y) / units, int(count), int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    components = {}
    for entry in section(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        else:
            name, master = entry.split()[1:3]
            components[name.replace("\\", "")] = (master, None, None, None)
    pins = {}
    for entry in section(text, "PINS"):
        name = entry.split()[1].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    nets = {}
    for entry in section(text, "NETS"):
        name = entry.split()[1].replace("\\", "")
        nets[name] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                      for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])]
    return {"die": die, "outline": points, "notch": inner[0] if len(inner) == 1 else None, "rows": rows,
            "components": components, "pins": pins, "nets": nets}


def core_area(design):
    return sum(count * step * 0.27 for _, _, count, step in design["rows"])


def cell_areas(design, sizes):
    standard = macro = 0.0
    for master, *_ in design["components"].values():
        if master not in sizes:
            raise SystemExit(f"floorplan check: no LEF size for {master}")
        width, height = sizes[master]
        if re.match(r"(FILLER|DECAP)", master):
            continue
        if height > 0.3:
            macro += width * height
        else:
            standard += width * height
    return standard, macro


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, x, y, orient) in design["components"].items():
        width, height = sizes[master]
        if height > 0.3 and x is not None:
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, orient, x, y, x + width, y + height)
    return boxes


def check_utilization(failures, floorplan, sizes):
    standard, macro = cell_areas(floorplan, sizes)
    core = core_area(floorplan) + macro_row_area(floorplan, sizes)
    utilization = (standard + macro) / core
    failures.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"utilization at the floorplan {100 * utilization:.1f}% (target {100 * UTILIZATION:.0f}%)")


def macro_row_area(design, sizes):
    # Rows are cut around the macros, so their areas and halos are added back to the core
    die = design["die"]
    rows = design["rows"]
    if not rows:
        return 0.0
    x_low = min(x for x, _, _, _ in rows)
    x_high = max(x + count * step for x, _, count, step in rows)
    y_low = min(y for _, y, _, _ in rows)
    y_high = max(y for _, y, _, _ in rows) + 0.27
    return (x_high - x_low) * (y_high - y_low) - core_area(design) if die else 0.0


def check_keepouts(failures, design, sizes, halo):
    boxes = macro_boxes(design, sizes)
    inside = []
    for name, (master, x, y, orient) in design["components"].items():
        width, height = sizes[master]
        if height > 0.3 or x is None or master.startswith("TAPCELL"):
            continue
        for macro, (_, _, x0, y0, x1, y1) in boxes.items():
            if x < x1 + halo and x + width > x0 - halo and y < y1 + halo and y + height > y0 - halo:
                inside.append(f"{name} near {macro}")
                break
    failures.check(not inside, f"keep-outs of {halo} um around {len(boxes)} macros: {len(inside)} cells inside"
                   + (f" ({', '.join(inside[:3])})" if inside else ""))


def check_orientations(failures, design, sizes, allowed):
    boxes = macro_boxes(design, sizes)
    wrong = [f"{name} {orient}" for name, (master, orient, *_) in boxes.items()
             if orient not in allowed.get(master, allowed.get("*", ()))]
    failures.check(not wrong and boxes, f"macro orientations of {len(boxes)} macros" + (f": {', '.join(wrong)}" if wrong else ""))
    return boxes


def edge_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get), distances


def check_layers(failures, design, top_layer):
    limit = LAYER_ORDER.index(top_layer)
    high = [name for name, pin in design["pins"].items()
            if pin["use"] == "SIGNAL" and pin["layer"] and LAYER_ORDER.index(pin["layer"]) > limit]
    failures.check(not high, f"signal pins at or below {top_layer}" + (f": {', '.join(high[:3])}" if high else ""))


def check_settings_layers(failures, settings, top_layer):
    with open(settings) as handle:
        text = handle.read()
    for name in ("signal_layers", "clock_layers"):
        match = re.search(rf"^set {name} \S+-(\S+)", text, re.M)
        failures.check(bool(match) and match.group(1) == top_layer,
                       f"{name} in {settings} ends at {match.group(1) if match else 'nothing'} (top {top_layer})")


def net_of(design, inst, pin):
    return design["pin_nets"].get((inst, pin))


def index_nets(design):
    design["pin_nets"] = {}
    design["drivers"] = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            design["pin_nets"][(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    design["drivers"][net] = (inst, pin)
            elif pin in OUTPUT_PINS or re.match(r"(scan_out|res_|miss_|req_credit|bank_|bist_fail)", pin):
                design["drivers"][net] = (inst, pin)


def clock_root(design, inst, pin="CLK"):
    net = net_of(design, inst, pin)
    for _ in range(200):
        driver = design["drivers"].get(net)
        if driver is None:
            return None
        owner, pin = driver
        if owner == "PIN":
            return pin
        master = design["components"][owner][0]
        if master.startswith("ICG"):
            net = net_of(design, owner, "CLK")
        elif master.startswith(("BUF", "INV", "CKINV", "HB")):
            net = net_of(design, owner, "A")
        else:
            return None
    return None


def trace_chain(design, out_pin, bank_lengths):
    """Walk back from a scan output to its scan input; gives elements and lockup faults."""
    elements = []
    net = net_of(design, "PIN", out_pin)
    for _ in range(100000):
        driver = design["drivers"].get(net)
        if driver is None:
            return None, elements, f"{out_pin}: net {net} has no driver"
        owner, pin = driver
        if owner == "PIN":
            return pin, elements, None
        master = design["components"][owner][0]
        if master.startswith("SDF"):
            elements.append(("flop", owner, clock_root(design, owner)))
            net = net_of(design, owner, "SI")
        elif master.startswith("DLL"):
            elements.append(("lockup", owner, None))
            net = net_of(design, owner, "D")
        elif master == "vcache_bank":
            chain = int(re.search(r"\[(\d+)\]", pin).group(1))
            elements.append(("bank", owner, bank_lengths[chain] if bank_lengths else 0, chain))
            net = net_of(design, owner, f"scan_in[{chain}]")
        elif master.startswith(("BUF", "HB", "INV")):
            net = net_of(design, owner, "A")
        else:
            return None, elements, f"{out_pin}: unexpected {master} {owner}/{pin} in the chain"
    return None, elements, f"{out_pin}: chain does not end"


def check_chains(failures, design, count, bank_lengths=None):
    index_nets(design)
    lengths = []
    lockup_faults = []
    for chain in range(count):
        start, elements, fault = trace_chain(design, f"scan_out[{chain}]", bank_lengths)
        if fault:
            failures.check(False, fault)
            continue
        failures.check(start == f"scan_in[{chain}]", f"chain {chain} runs from {start} to scan_out[{chain}]")
        length = sum(item[2] if item[0] == "bank" else 1 for item in elements if item[0] != "lockup")
        lengths.append(length)
        previous = None
        for kind, name, domain, *_ in reversed(elements):
            if kind == "lockup":
                previous = ("lockup", None)
                continue
            tree = "bank:" + name if kind == "bank" else domain
            if previous and previous[0] != "lockup" and previous[1] != tree:
                lockup_faults.append(f"chain {chain} passes from {previous[1]} to {tree} at {name} without a lockup latch")
            previous = (kind, tree)
    failures.check(len(lengths) == count, f"{len(lengths)} of {count} scan chains traced")
    if lengths:
        mean = sum(lengths) / len(lengths)
        worst = max(abs(length - mean) / mean for length in lengths)
        failures.check(worst <= CHAIN_BALANCE,
                       f"chain lengths {min(lengths)} to {max(lengths)}, worst {100 * worst:.1f}% from the mean {mean:.0f}")
    failures.check(not lockup_faults, f"lockup latches between clock trees: {len(lockup_faults)} missing"
                   + (f" ({lockup_faults[0]})" if lockup_faults else ""))
    return lengths


def bank_checks(failures, args, sizes):
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    check_utilization(failures, floorplan, sizes)
    boxes = check_orientations(failures, placed, sizes, {"*": ("N", "FN")})
    failures.check(len(boxes) == 2, f"{len(boxes)} SRAMs placed (two)")
    check_keepouts(failures, placed, sizes, args.halo)
    die = placed["die"]
    wrong = [name for name, pin in placed["pins"].items()
             if pin["use"] == "SIGNAL" and pin["x"] is not None and edge_of(pin, die)[0] != "north"]
    failures.check(not wrong, f"signal pins on the spine-facing north edge: {len(wrong)} elsewhere"
                   + (f" ({', '.join(wrong[:3])})" if wrong else ""))
    check_layers(failures, placed, LAYERS["bank"][0])
    check_settings_layers(failures, args.settings, LAYERS["bank"][0])
    lengths = check_chains(failures, placed, 5)
    print("bank chain lengths: " + " ".join(str(length) for length in lengths))


def top_checks(failures, args, sizes):
    placed = read_def(args.placed)
    bank_lengths = None
    if args.bank_placed:
        bank = read_def(args.bank_placed)
        bank_lengths = check_chains(Failures(), bank, 5)
    boxes = macro_boxes(placed, sizes)
    banks = {name: box for name, box in boxes.items() if box[0] == "vcache_bank"}
    failures.check(len(banks) == 8, f"{len(banks)} bank partitions placed (eight)")
    middle = (placed["die"][1] + placed["die"][3]) / 2
    wrong = [f"{name} {orient}" for name, (_, orient, x0, y0, x1, y1) in banks.items()
             if orient not in (("FS",) if y0 > middle else ("N", "FN"))]
    failures.check(not wrong, "south-row banks R0 or MY and north-row banks MX" + (f": {', '.join(wrong)}" if wrong else ""))
    gaps = []
    for name, (_, _, x0, y0, x1, y1) in banks.items():
        neighbours = [other for other, (_, _, a0, b0, a1, b1) in banks.items()
                      if other != name and b0 < y1 and b1 > y0 and a0 >= x1]
        if neighbours:
            nearest = min(banks[other][2] for other in neighbours)
            gap = nearest - x1
            if gap <= 3 * MAX_CHANNEL_UM:
                gaps.append((gap, name))
    widest = max(gaps) if gaps else (0.0, "none")
    failures.check(widest[0] <= MAX_CHANNEL_UM, f"plain channels between banks at most {widest[0]:.2f} um ({widest[1]})")
    die = placed["die"]
    failures.check(placed["notch"] is not None, f"the outline is an L with one notch corner at {placed['notch']}")
    notch_x, notch_y = placed["notch"] or (0.0, 0.0)
    south = sorted((x0, x1) for _, _, x0, y0, x1, y1 in banks.values() if y0 < middle)
    hub_low, hub_high = max(((right[0] - left[1], left[1], right[0]) for left, right in zip(south, south[1:])),
                            default=(0.0, 0.0, 0.0))[1:]
    failures.check(hub_low <= notch_x <= hub_high,
                   f"the hub ({hub_low:.1f} to {hub_high:.1f} um, the south row's widest gap) lies under the notch corner")
    misplaced = []
    for name, pin in placed["pins"].items():
        if pin["use"] != "SIGNAL" or pin["x"] is None:
            continue
        edge, _ = edge_of(pin, die)
        on_notch = (abs(pin["y"] - notch_y) < 1.0 and pin["x"] >= notch_x - 1.0) or \
                   (abs(pin["x"] - notch_x) < 1.0 and pin["y"] >= notch_y - 1.0)
        if name.startswith("tri_in_"):
            good = edge == "west" and abs(pin["y"] - notch_y) < 60.0
        elif name.startswith("tri_out_"):
            good = on_notch
        else:
            good = edge == "south" and hub_low <= pin["x"] <= hub_high
        if not good:
            misplaced.append(name)
    failures.check(not misplaced, f"pins by edge: {len(misplaced)} misplaced" + (f" ({', '.join(misplaced[:3])})" if misplaced else ""))
    check_layers(failures, placed, LAYERS["top"][0])
    check_settings_layers(failures, args.settings, LAYERS["top"][0])
    lengths = check_chains(failures, placed, 40, bank_lengths)
    print("top chain lengths: " + " ".join(str(length) for length in lengths))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design and its settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=["bank", "top"])
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--bank-placed")
    parser.add_argument("--halo", type=float, default=1.0)
    args = parser.parse_args()

    sizes = read_lef_sizes(kit_lefs(args.lef))
    failures = Failures()
    if args.level == "bank":
        bank_checks(failures, args, sizes)
    else:
        top_checks(failures, args, sizes)
    if failures.items:
        print(f"floorplan check: FAIL, {len(failures.items)} items")
        return 1
    print("floorplan check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
