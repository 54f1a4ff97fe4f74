#!/usr/bin/env python3
# Hand-off view check
import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

# Judge each model under the hand-off constraints in full, derates included, against the block's
# own slack without the common clock path credit, which no model can carry. The models' delay
# arcs are written without the derates and their setup and hold arcs with them, so the user's
# derates time both as the block does.
# The model may time a port at most this much better than the block. The clock port's driver
# sees the model's pin instead of the block's clock net, which gained up to 3.4 ps.
OPTIMISM_PS = 5.0
# The model may time a port at most this much worse than the block.
PESSIMISM_PS = 10.0
UNCONSTRAINED = 1e20


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return None if abs(value) > UNCONSTRAINED else value


def read_ports(path):
    if not path.is_file():
        raise SystemExit(f"check: {path} is missing")
    with open(path) as handle:
        rows = {row["port"]: row for row in csv.DictReader(handle, delimiter="\t")}
    if not rows:
        raise SystemExit(f"check: {path} lists no ports")
    return rows


def read_summary(path):
    if not path.is_file():
        raise SystemExit(f"check: {path} is missing")
    summary = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        summary[key] = value.strip()
    return summary


def final_stage_slacks(log):
    """The functional-mode worst slacks that the final stage prints last."""
    if not log.is_file():
        raise SystemExit(f"check: {log} is missing")
    setup = re.findall(r"^worst slack max (\S+)", log.read_text(), flags=re.M)
    hold = re.findall(r"^worst slack min (\S+)", log.read_text(), flags=re.M)
    if not setup or not hold:
        raise SystemExit(f"check: {log} holds no worst slack lines")
    return float(setup[-1]), float(hold[-1])


def read_lef(path):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pin["rects"].append((layer, rect))
            elif section == "obs":
                macro["obstructions"].setdefault(layer, []).append(rect)
        elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
            section = None
    if "size" not in macro:
        raise SystemExit(f"check: {path} has no SIZE")
    return macro


def read_liberty_pins(path):
    text = path.read_text()
    pins = dict(re.findall(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text))
    if not pins:
        raise SystemExit(f"check: {path} has no pins")
    return pins


def read_outline(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (low_x, low_y), (high_x, high_y) = points
                    points = [(low_x, low_y), (low_x, high_y), (high_x, high_y), (high_x, low_y)]
                return points
            if line.startswith("COMPONENTS"):
                break
    raise SystemExit(f"check: {path} has no DIEAREA")


def tech_layers(path):
    layers = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and name:
            layers[name] = words[1]
            name = None
    return [name for name, kind in layers.items() if kind in ("ROUTING", "CUT")]


def inside(points, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def on_edge(points, rect, tolerance=0.0005):
    low_x, low_y, high_x, high_y = rect
    if not inside(points, (low_x + high_x) / 2, (low_y + high_y) / 2):
        return False
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and min(abs(low_x - x1), abs(high_x - x1)) < tolerance \
                and min(y1, y2) <= high_y and max(y1, y2) >= low_y:
            return True
        if y1 == y2 and min(abs(low_y - y1), abs(high_y - y1)) < tolerance \
                and min(x1, x2) <= high_x and max(x1, x2) >= low_x:
            return True
    return False


def covers(rects, x, y):
    return any(low_x <= x <= high_x and low_y <= y <= high_y for low_x, low_y, high_x, high_y in rects)


def check_layout(level, handoff, tech, bumps, corners, failures, lines):
    """LEF against the DEF's outline, the bumps and the Liberty pins."""
    folder = handoff / level
    macro = read_lef(folder / f"{level}.lef")
    outline = read_outline(folder / f"{level}.def")
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    if abs(macro["size"][0] - width) > 0.001 or abs(macro["size"][1] - height) > 0.001:
        failures.append(f"{level}: LEF size {macro['size']} against the DEF's {width} x {height}")
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_edge = [name for name, pin in signal.items() if not pin["rects"]
                or not all(on_edge(outline, rect) for _, rect in pin["rects"])]
    if off_edge:
        failures.append(f"{level}: {len(off_edge)} pins off the outline's edges, such as {off_edge[:3]}")
    lines.append(f"{level}: LEF {macro['size'][0]:g} x {macro['size'][1]:g} um, {len(signal)} signal pins, "
                 f"{len(signal) - len(off_edge)} on the outline's edges")

    # Notch obstructed on every routing and cut layer
    if len(outline) > 4:
        notch = (min(x for x, y in outline if 0 < x < width), min(y for x, y in outline if 0 < y < height), width, height)
        open_layers = [layer for layer in tech if not any(
            rect[0] <= notch[0] and rect[1] <= notch[1] and rect[2] >= notch[2] and rect[3] >= notch[3]
            for rect in macro["obstructions"].get(layer, []))]
        if open_layers:
            failures.append(f"{level}: notch open on {' '.join(open_layers)}")
        lines.append(f"{level}: notch {notch} obstructed on {len(tech) - len(open_layers)} of {len(tech)} routing "
                     f"and cut layers")

    # Supply pins on M8 and M9 at every bump
    if bumps:
        for net, places in bumps.items():
            pin = macro["pins"].get(net)
            if not pin:
                failures.append(f"{level}: no {net} pin")
                continue
            for layer in ("M8", "M9"):
                rects = [rect for pin_layer, rect in pin["rects"] if pin_layer == layer]
                missed = [place for place in places if not covers(rects, *place)]
                if missed:
                    failures.append(f"{level}: {len(missed)} {net} bumps without a {layer} pin, such as {missed[0]}")
                lines.append(f"{level}: {net} {layer} pins {len(rects)}, bumps {len(places)}, "
                             f"{len(places) - len(missed)} covered")

    # Pins equal to each corner's Liberty
    for corner in corners:
        liberty = read_liberty_pins(folder / f"{level}_{corner}.lib")
        lef_pins = {name: pin["direction"] for name, pin in signal.items()}
        if liberty != lef_pins:
            only_lef = sorted(set(lef_pins) - set(liberty))
            only_lib = sorted(set(liberty) - set(lef_pins))
            turned = sorted(name for name in set(lef_pins) & set(liberty) if lef_pins[name] != liberty[name])
            failures.append(f"{level} {corner}: LEF and Liberty pins differ: LEF only {only_lef[:3]}, "
                            f"Liberty only {only_lib[:3]}, direction {turned[:3]}")
    lines.append(f"{level}: LEF pins equal the Liberty pins of {' '.join(corners)}")


def check_gds(level, handoff, partition, failures, lines):
    """Each partition in the merged GDS holds its own layout and sits on its DEF box."""
    try:
        import klayout.db as db
    except ImportError:
        raise SystemExit("check: the klayout module is needed to read the GDS")
    folder = handoff / level
    boxes = []
    with open(folder / f"{level}.def") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(rf"^\s*-\s+(\S+)\s+{partition}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                boxes.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units))
            if line.startswith("END COMPONENTS"):
                break
    size = read_lef(handoff / partition / f"{partition}.lef")["size"]
    layout = db.Layout()
    layout.read(str(folder / f"{level}.gds"))
    top = layout.top_cell()
    placed = [inst.dbbox() for inst in top.each_inst() if inst.cell.name == partition]
    cell = layout.cell(partition)
    if cell is None or cell.is_empty() or cell.dbbox().width() < size[0] - 0.001:
        failures.append(f"{level}: the GDS holds no layout of {partition}")
    missed = []
    for name, x, y in boxes:
        if not any(abs(box.left - x) < 0.001 and abs(box.bottom - y) < 0.001 and abs(box.width() - size[0]) < 0.001
                   and abs(box.height() - size[1]) < 0.001 for box in placed):
            missed.append(name)
    if missed or len(placed) != len(boxes) or not boxes:
        failures.append(f"{level}: {len(placed)} {partition} in the GDS, {len(boxes)} in the DEF, "
                        f"off their DEF boxes: {missed}")
    lines.append(f"{level}: GDS holds {len(placed)} {partition}, {len(boxes) - len(missed)} on their DEF boxes")


def compare(level, corner, work, clocks, failures, lines, table):
    stem = work / f"{level}_{corner}"
    block = read_ports(Path(f"{stem}_block.tsv"))
    plain = read_ports(Path(f"{stem}_plain.tsv"))
    summary = read_summary(Path(f"{stem}_block_summary.txt"))
    excepted = set(Path(f"{stem}_excepted.txt").read_text().split()) if Path(f"{stem}_excepted.txt").is_file() else None
    if excepted is None:
        raise SystemExit(f"check: {stem}_excepted.txt is missing")
    figures = {}
    for variant in ("model", "derated"):
        model = read_ports(Path(f"{stem}_{variant}.tsv"))
        if set(model) != set(block):
            failures.append(f"{level} {corner}: the wrapper's ports differ from the netlist's")
            return figures
        for column, check in (("slack_max", "setup"), ("slack_min", "hold")):
            raw = []
            differences = []
            only_block = []
            only_model = []
            for port, row in block.items():
                if port in clocks or port in excepted:
                    continue
                own = number(row[column])
                seen = number(model[port][column])
                if own is None and seen is None:
                    continue
                if seen is None:
                    only_block.append(port)
                elif own is None:
                    only_model.append(port)
                else:
                    without_credit = number(plain[port][column])
                    if without_credit is None:
                        failures.append(f"{level} {corner} {check}: {port} is untimed without the clock path credit")
                        continue
                    raw.append((seen - own, port))
                    differences.append((seen - without_credit, port))
            if not differences:
                failures.append(f"{level} {corner} {variant} {check}: no port timed on both sides")
                continue
            low = min(differences)
            high = max(differences)
            figures[(variant, check)] = (low, high, len(differences), only_block, only_model)
            table.append((level, corner, variant, check, len(differences), min(raw), max(raw), low, high))
            if variant != "derated":
                continue
            if only_block:
                failures.append(f"{level} {corner} {check}: {len(only_block)} ports timed in the block and not in "
                                f"the model, such as {only_block[:3]}")
            if high[0] > OPTIMISM_PS:
                failures.append(f"{level} {corner} {check}: the model times {high[1]} {high[0]:+.1f} ps better "
                                f"than the block (bound {OPTIMISM_PS} ps)")
            if low[0] < -PESSIMISM_PS:
                failures.append(f"{level} {corner} {check}: the model times {low[1]} {low[0]:+.1f} ps worse "
                                f"than the block (bound {PESSIMISM_PS} ps)")
    model_summary = read_summary(Path(f"{stem}_model_summary.txt"))
    lines.append(f"{level} {corner}: block setup {float(summary['setup']):.1f} ps, hold {float(summary['hold']):.1f} ps; "
                 f"model setup {float(model_summary['setup']):.1f}, hold {float(model_summary['hold']):.1f}; "
                 f"with derates setup {float(model_summary['setup_derated']):.1f}, "
                 f"hold {float(model_summary['hold_derated']):.1f}; "
                 f"{len(excepted)} ports with exceptions; SRAMs {summary['srams']}, "
                 f"ports with SRAM paths: {summary.get('sram_ports') or 'none'}")
    for (variant, check), (low, high, count, only_block, only_model) in figures.items():
        if only_model:
            lines.append(f"{level} {corner} {variant} {check}: {len(only_model)} ports timed in the model only, "
                         f"such as {only_model[:3]}")
    figures["block"] = (float(summary["setup"]), float(summary["hold"]))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compares the hand-off views with their levels' own timing and layout.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--bumps", required=True, help="bump list of the level that has bumps")
    parser.add_argument("--bump-level", required=True)
    parser.add_argument("--partition", help="partition whose places in the bump level's GDS are checked")
    parser.add_argument("--final-logs", nargs="+", required=True, help="each level's final stage log, in level order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    handoff = Path(args.handoff)
    work = Path(args.work)
    failures = []
    lines = []
    table = []

    # Layout views
    tech = tech_layers(Path(args.tech_lef))
    with open(args.bumps, "rb") as handle:
        bumps = {net: [(x, y) for _, x, y in places] for net, places in tomllib.load(handle)["power"]["sources"].items()}
    for level in args.levels:
        check_layout(level, handoff, tech, bumps if level == args.bump_level else None, args.corners, failures, lines)
    if args.partition:
        check_gds(args.bump_level, handoff, args.partition, failures, lines)

    # Port timing of each corner's model against the block's own
    for level, log in zip(args.levels, args.final_logs):
        sdc = (handoff / level / f"{level}_func.sdc").read_text()
        clocks = set(re.findall(r"^create_clock .*\[get_ports \{([^}]+)\}\]", sdc, flags=re.M))
        blocks = {}
        for corner in args.corners:
            figures = compare(level, corner, work, clocks, failures, lines, table)
            if "block" in figures:
                blocks[corner] = figures["block"]

        # The block session must repeat the final stage's functional timing
        setup, hold = final_stage_slacks(Path(log))
        timed = [corner for corner in ("SS", "FF") if corner in blocks]
        if len(timed) == 2:
            own_setup = blocks["SS"][0]
            own_hold = min(blocks["SS"][1], blocks["FF"][1])
            lines.append(f"{level}: final stage setup {setup:+.1f} ps, hold {hold:+.1f} ps; hand-off netlist, SPEF and "
                         f"constraints setup {own_setup:+.1f} (SS), hold {own_hold:+.1f} (SS and FF)")
            if abs(round(own_setup, 1) - setup) > 0.1 or abs(round(own_hold, 1) - hold) > 0.1:
                failures.append(f"{level}: the hand-off netlist times setup {own_setup:.1f} and hold {own_hold:.1f} ps, "
                                f"the final stage {setup} and {hold}")
        else:
            failures.append(f"{level}: SS and FF are needed to compare with the final stage")

    # Report
    report = ["Hand-off view check", ""]
    report += lines
    report += ["", "Model minus block port slack in ps, against the block as timed and without its common clock "
               "path credit (model: no derates; derated: with the constraints' derates)", ""]
    report.append(f"{'Level':<12} {'Corner':<6} {'Variant':<8} {'Check':<6} {'Ports':>6} {'Timed':>15}  "
                  f"{'Without credit':>15}  {'Least at':<24} Most at")
    for level, corner, variant, check, count, raw_low, raw_high, low, high in table:
        report.append(f"{level:<12} {corner:<6} {variant:<8} {check:<6} {count:>6} "
                      f"{raw_low[0]:>7.1f}{raw_high[0]:>8.1f}  {low[0]:>7.1f}{high[0]:>8.1f}  {low[1]:<24} {high[1]}")
    report.append("")
    report += [f"FAIL {failure}" for failure in failures] or ["PASS every view"]
    Path(args.out).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
