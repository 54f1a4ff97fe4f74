#!/usr/bin/env python3
"""Layout tables for the integration notes"""

import argparse
import re
import sys
from collections import defaultdict

GROUPS = [
    ("``tri_in_*``", r"^tri_in_"),
    ("``tri_out_position*``", r"^tri_out_position"),
    ("``tri_out_valid``, ``tri_out_ready``, ``tri_out_ref*``", r"^tri_out_"),
    ("``shaded_*``", r"^shaded_"),
    ("``m_axi_aw*``", r"^m_axi_aw"),
    ("``m_axi_w*``", r"^m_axi_w"),
    ("``m_axi_b*``", r"^m_axi_b"),
    ("``ahb_*``", r"^ahb_"),
    ("``clk``", r"^clk$"),
    ("``hclk``", r"^hclk$"),
    ("``rst_n``, ``hresetn``", r"^(rst_n|hresetn)$"),
    ("``tck``", r"^tck$"),
    ("``trst_n``, ``tms``, ``tdi``, ``tdo``", r"^(trst_n|tms|tdi|tdo)$"),
    ("``scan_*``, ``test_mode``", r"^(scan_|test_mode$)"),
    ("``dispatch_*``", r"^dispatch_"),
]


def group_of(port):
    for index, (_, pattern) in enumerate(GROUPS):
        if re.match(pattern, port):
            return index
    sys.exit(f"tables: port {port} belongs to no group")


def read_def(path):
    """Reads the outline, the pins and the M8 and M9 supply straps."""
    units = None
    outline = None
    pins = {}
    straps = defaultdict(list)
    section = None
    current = None
    net = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if outline is None and line.startswith("DIEAREA"):
                outline = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            if line.startswith("PINS "):
                section = "pins"
                continue
            if line.startswith("SPECIALNETS "):
                section = "special"
                continue
            if line.startswith("END PINS") or line.startswith("END SPECIALNETS"):
                if section == "special":
                    break
                section = None
                continue
            if section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET \S+(.*)", line)
                if match:
                    use = re.search(r"\+ USE (\w+)", match.group(2))
                    current = {"use": use.group(1) if use else "SIGNAL", "layers": set(), "place": None}
                    pins[match.group(1)] = current
                    continue
                match = re.search(r"\+ LAYER (\S+)", line)
                if match and current is not None:
                    current["layers"].add(match.group(1))
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if match and current is not None:
                    current["place"] = (int(match.group(1)) / units, int(match.group(2)) / units)
            elif section == "special":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                match = re.search(r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if match:
                    layer = match.group(1)
                    width = int(match.group(2)) / units
                    x1, y1, x2, y2 = (int(value) / units for value in match.groups()[2:])
                    if layer == "M9":
                        straps[(layer, net, width)].append((x1, min(y1, y2), max(y1, y2)))
                    else:
                        straps[(layer, net, width)].append((y1, min(x1, x2), max(x1, x2)))
    if units is None or outline is None:
        sys.exit(f"tables: no UNITS or DIEAREA in {path}")
    if not pins:
        sys.exit(f"tables: no PINS in {path}")
    if not straps:
        sys.exit(f"tables: no M8 or M9 stripes in the SPECIALNETS of {path}")
    return outline, pins, straps


def edges_of(outline):
    """Names each side of a rectilinear outline by where it lies."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    sides = []
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if y1 == y2:
            name = "south" if y1 == min(ys) else "north" if y1 == max(ys) else "notch, horizontal"
            sides.append((name, "y", y1, min(x1, x2), max(x1, x2)))
        else:
            name = "west" if x1 == min(xs) else "east" if x1 == max(xs) else "notch, vertical"
            sides.append((name, "x", x1, min(y1, y2), max(y1, y2)))
    return sides


def edge_of(place, sides, reach=0.1):
    x, y = place
    for name, axis, at, low, high in sides:
        across, along = (y, x) if axis == "y" else (x, y)
        if abs(across - at) <= reach and low - reach <= along <= high + reach:
            return name, axis, at, along
    sys.exit(f"tables: a pin at ({x:.3f}, {y:.3f}) lies on no edge of the outline")


def least_gap(values):
    gaps = [b - a for a, b in zip(values, values[1:])]
    return f"{min(gaps):.3f}" if gaps else "single pin"


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def series(values, pitch):
    """Writes centres as first + pitch * i, one series per offset."""
    runs = defaultdict(list)
    for value in sorted(values):
        runs[round(value % pitch, 3)].append(value)
    parts = []
    for offset, run in sorted(runs.items()):
        steps = [round(b - a, 3) for a, b in zip(run, run[1:])]
        if any(step != pitch for step in steps):
            sys.exit(f"tables: centres {run} are not on a {pitch} um pitch")
        parts.append(f"{run[0]:.2f} + {pitch:.0f}i (i = 0 to {len(run) - 1})")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Writes the outline, pin and supply strap tables of a routed top.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the layout
    print(f"tables: reading {args.def_file}")
    outline, pins, straps = read_def(args.def_file)
    sides = edges_of(outline)
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    print(f"tables: outline {width:.3f} x {height:.3f} um with {len(outline)} corners, {len(pins)} pins")

    # Sort the signal pins by edge and group
    places = defaultdict(list)
    layers = defaultdict(set)
    for port, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            sys.exit(f"tables: pin {port} is not placed")
        name, _, _, along = edge_of(pin["place"], sides)
        key = (name, group_of(port))
        places[key].append(along)
        layers[key] |= pin["layers"]
    edge_order = [side[0] for side in sides if any(key[0] == side[0] for key in places)]
    pin_rows = []
    for edge in edge_order:
        keys = sorted((key for key in places if key[0] == edge), key=lambda key: min(places[key]))
        for before, after in zip(keys, keys[1:]):
            if max(places[before]) >= min(places[after]):
                sys.exit(f"tables: groups {GROUPS[before[1]][0]} and {GROUPS[after[1]][0]} overlap on the {edge} edge")
        everything = sorted(value for key in keys for value in places[key])
        print(f"tables: {len(everything)} pins on the {edge} edge")
        _, axis, at, _, _ = next(side for side in sides if side[0] == edge)
        along = "x" if axis == "y" else "y"
        for key in keys:
            values = sorted(places[key])
            pin_rows.append([f"{edge} ({axis} = {at:.1f})", GROUPS[key[1]][0], f"{len(values):,}",
                             f"{along} = {values[0]:.3f}" if len(values) == 1 else
                             f"{along} = {values[0]:.3f} to {values[-1]:.3f}",
                             least_gap(values), ", ".join(sorted(layers[key]))])
        if len(keys) > 1:
            pin_rows.append([f"{edge} ({axis} = {at:.1f})", "all", f"{len(everything):,}",
                             f"{along} = {everything[0]:.3f} to {everything[-1]:.3f}", least_gap(everything),
                             ", ".join(sorted(set().union(*(layers[key] for key in keys))))])

    signal_count = sum(len(values) for values in places.values())

    # Sum up the supply straps
    strap_rows = []
    for (layer, net, strap_width), shapes in sorted(straps.items()):
        direction = "vertical" if layer == "M9" else "horizontal"
        across = "x" if layer == "M9" else "y"
        reach = "y" if layer == "M9" else "x"
        centres = sorted({round(centre, 3) for centre, _, _ in shapes})
        lows = sorted({round(low, 3) for _, low, _ in shapes})
        highs = sorted({round(high, 3) for _, _, high in shapes})
        extent = f"{reach} = {' or '.join(f'{v:.2f}' for v in lows)} to {' or '.join(f'{v:.2f}' for v in highs)}"
        strap_rows.append([layer, direction, net, f"{strap_width:.1f}", f"{len(centres)}",
                           f"{across} = {series(centres, args.pitch)}", extent])
        print(f"tables: {len(centres)} {net} straps on {layer}")
    supply_pins = {port: pin for port, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}

    # Write the tables between markers for the notes to include
    corners = ", ".join(f"({x:.1f}, {y:.1f})" for x, y in outline)
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]))
    turn = "counter-clockwise" if area > 0 else "clockwise"
    notch = [(x, y) for x, y in outline if 0 < x < width and 0 < y < height]
    lines = [
        f".. Generated by flow/integration_tables.py from the routed top's DEF (run {args.run}); do not edit.",
        f".. Regenerate: python3 flow/integration_tables.py --def build/vcache/6_final.def --run {args.run} "
        f"--out {args.out}",
        "",
        ".. outline-start",
        "",
        f".. table:: Outline of ``vcache`` (run {args.run})",
        "",
    ]
    outline_rows = [
        ["Die", f"{width:.1f} x {height:.1f} um"],
        [f"Corners, {turn}", corners],
        ["Notch corner", ", ".join(f"({x:.1f}, {y:.1f}) um" for x, y in notch)],
        ["Signal pins", f"{signal_count:,}"],
        ["Supply pins", ", ".join(f"``{port}`` on {', '.join(sorted(pin['layers']))}" for port, pin in
                                  sorted(supply_pins.items()))],
    ]
    lines += ["   " + line for line in table(["Item", "Value"], outline_rows)]
    lines += ["", ".. outline-end", "", ".. pins-start", "", f".. table:: Signal pins by edge (run {args.run})", ""]
    lines += ["   " + line for line in table(["Edge", "Ports", "Pins", "Span (um)", "Least gap (um)", "Layer"], pin_rows)]
    lines += ["", ".. pins-end", "", ".. straps-start", "", f".. table:: M8 and M9 supply straps (run {args.run})", ""]
    lines += ["   " + line for line in table(["Layer", "Direction", "Net", "Width (um)", "Straps", "Centres (um)",
                                              "Extent (um)"], strap_rows)]
    lines += ["", ".. straps-end", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"tables: wrote {args.out}")


if __name__ == "__main__":
    main()
