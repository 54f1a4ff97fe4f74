#!/usr/bin/env python3
"""Top floorplan"""

import argparse
import json
import math
import re


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid, offset=0.0):
    return offset + math.floor((value - offset) / grid + 1e-9) * grid


def bus_of(port):
    match = re.match(r"^(.*?)(\[(\d+)\])?$", port)
    return match.group(1), int(match.group(3)) if match.group(3) else 0


def group_of(port, groups):
    bus, _ = bus_of(port)
    for index, (_, pattern) in enumerate(groups):
        if re.match(pattern, bus):
            return index
    return None


def spread(ports, groups, low, high, gap, track, least_tracks, edge):
    """Places ports in group order, bits ascending, evenly from low to high on the tracks."""
    ports = sorted(ports, key=lambda p: (group_of(p, groups), bus_of(p)))
    group_count = len({group_of(p, groups) for p in ports})
    slots = len(ports) + gap * (group_count - 1)
    pitch = (high - low) / max(slots - 1, 1)
    if pitch / track["pitch"] < least_tracks:
        raise SystemExit(f"floorplan: {len(ports)} pins on the {edge} edge need {least_tracks} tracks each; "
                         f"{high - low:.1f} um gives {pitch / track['pitch']:.1f}")
    print(f"floorplan: {len(ports)} pins on the {edge} edge, {pitch:.3f} um apart "
          f"({pitch / track['pitch']:.1f} tracks)")
    places = []
    slot = 0
    previous = None
    for port in ports:
        group = group_of(port, groups)
        if previous is not None and group != previous:
            slot += gap
        previous = group
        places.append((port, snap_down(low + slot * pitch, track["pitch"], track["offset"])))
        slot += 1
    return places


def packed_length(ports, groups, gap, track, tracks_apart):
    """Length that ports take in group order at a fixed number of tracks apart."""
    group_count = len({group_of(p, groups) for p in ports})
    slots = len(ports) + gap * (group_count - 1)
    return (slots - 1) * tracks_apart * track["pitch"] + track["pitch"] / 2


def free_boxes(die_outline, kept, x_cuts, y_cuts):
    """Boxes of the outline that no kept box covers, merged along x."""
    def inside(x, y):
        return any(lx <= x <= ux and ly <= y <= uy for lx, ly, ux, uy in die_outline)

    def covered(x, y):
        return any(lx <= x <= ux and ly <= y <= uy for lx, ly, ux, uy in kept)

    xs = sorted(set(round(v, 3) for v in x_cuts))
    ys = sorted(set(round(v, 3) for v in y_cuts))
    boxes = []
    for ly, uy in zip(ys, ys[1:]):
        run = None
        for lx, ux in zip(xs, xs[1:]):
            cx, cy = (lx + ux) / 2, (ly + uy) / 2
            free = inside(cx, cy) and not covered(cx, cy)
            if free and run is None:
                run = [lx, ly, ux, uy]
            elif free:
                run[2] = ux
            elif run is not None:
                boxes.append(tuple(run))
                run = None
        if run is not None:
            boxes.append(tuple(run))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("plan")
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    settings = design["settings"]

    bank_w = design["bank"]["width"]
    bank_h = design["bank"]["height"]
    channel = settings["channel"]
    edge = settings["edge_margin"]
    x_grid, y_grid = settings["block_grid"]
    hub_w = snap_up(settings["hub_width"] or bank_w, x_grid)

    # Lay out the south row west to east in the given order, the hub among the banks
    columns = {}
    x = edge
    for name in settings["south_row"]:
        x = snap_up(x, x_grid)
        columns[name] = x
        x += (hub_w if name == "hub" else bank_w) + channel
    width = snap_up(x - channel + edge, x_grid)
    hub_x = columns["hub"]

    # Put the notch corner at half the width, east of the north row and inside the hub
    notch_x = snap_down(width / 2, x_grid)

    # Spread the north row evenly between the west edge and the notch, so that no strip beside it
    # is wider than the channels that it leaves between its banks
    north_row = [name for name in settings["north_row"]]
    north_gap = (notch_x - len(north_row) * bank_w) / (len(north_row) + 1)
    north_columns = {name: snap_down(north_gap + index * (bank_w + north_gap), x_grid)
                     for index, name in enumerate(north_row)}
    north_east = max(north_columns.values()) + bank_w
    if not (north_east < notch_x and hub_x <= notch_x < hub_x + hub_w):
        raise SystemExit(f"floorplan: the notch corner at {notch_x:.3f} um must lie east of the north row "
                         f"({north_east:.3f}) and inside the hub ({hub_x:.3f} to {hub_x + hub_w:.3f})")

    # Stack the spine and the north row over the west half
    south_y = snap_up(settings["south_margin"], y_grid)
    spine_y = south_y + bank_h
    north_y = snap_up(spine_y + settings["spine_west"], y_grid)
    height = snap_up(north_y + bank_h + edge, y_grid)
    notch_y = snap_up(spine_y + settings["spine_east"], y_grid)
    outline = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    inset = settings["core_margin"]
    core = [(inset, inset), (width - inset, inset), (width - inset, notch_y - inset),
            (notch_x - inset, notch_y - inset), (notch_x - inset, height - inset), (inset, height - inset)]
    print(f"floorplan: outline {width:.3f} x {height:.3f} um, notch corner at ({notch_x:.3f}, {notch_y:.3f})")
    print(f"floorplan: hub {hub_w:.3f} x {spine_y:.3f} um from x = {hub_x:.3f}; the notch corner lies "
          f"{notch_x - hub_x:.3f} um into it, {hub_x + hub_w - notch_x:.3f} um from its east edge and "
          f"{notch_x - north_east:.3f} um east of the north row")
    print(f"floorplan: spine {north_y - spine_y:.2f} um west of the corner, {notch_y - spine_y:.2f} um east; "
          f"channels {channel:.2f} um between the south row's banks, {north_gap:.2f} um beside the north row's")

    # Place the banks: north row mirrored so that every pin edge faces the spine
    places = []
    for inst in design["banks"]:
        number = re.search(r"\d+", inst).group(0)
        if number in columns:
            places.append((inst, columns[number], south_y, "MY" if number in settings["mirrored_banks"] else "R0"))
        elif number in north_columns:
            places.append((inst, north_columns[number], north_y, "MX"))
        else:
            raise SystemExit(f"floorplan: {inst} has no place in either row")
    for inst, x, y, orient in sorted(places, key=lambda p: p[0]):
        print(f"floorplan: {inst} at ({x:.3f}, {y:.3f}) {orient}")

    # Keep the top's cells to the hub and the spine
    hub = (hub_x, 0.0, hub_x + hub_w, spine_y)
    spine = [(0.0, spine_y, notch_x, north_y), (notch_x, spine_y, width, notch_y)]
    banks = [(x, y, x + bank_w, y + bank_h) for _, x, y, _ in places]
    outline_boxes = [(0, 0, width, notch_y), (0, 0, notch_x, height)]
    x_cuts = [0, width, notch_x] + [v for b in banks + [hub] for v in (b[0], b[2])]
    y_cuts = [0, height, notch_y, spine_y, north_y] + [v for b in banks for v in (b[1], b[3])]
    blockages = free_boxes(outline_boxes, banks + [hub] + spine, x_cuts, y_cuts)

    # Put the pins on their edges
    groups = settings["pin_groups"]
    ports = design["ports"]
    tracks = design["tracks"]
    gap = settings["pin_group_gap"]
    least = settings["pin_min_tracks"]
    clearance = settings["pin_corner_clearance"]
    west = [p for p in ports if re.match(settings["west_pins"], p)]
    notch_top = [p for p in ports if re.match(settings["notch_horizontal_pins"], p)]
    notch_side = [p for p in ports if re.match(settings["notch_vertical_pins"], p) and p not in notch_top]
    south = [p for p in ports if p not in west + notch_top + notch_side]
    pins = []
    layer = settings["pin_layers"]
    for port, y in spread(west, groups, spine_y + clearance, north_y - clearance, gap,
                          tracks[layer["horizontal"]], least, "west"):
        pins.append((port, layer["horizontal"], 0.0, y, "edge"))
    # Pack the output pins against the notch corner, each shape just inside the die
    packed = settings["notch_pin_tracks"]
    depth = settings["pin_depth"]
    top_high = notch_x + clearance + packed_length(notch_top, groups, gap, tracks[layer["vertical"]], packed)
    if top_high > notch_x + settings["notch_horizontal_span"]:
        raise SystemExit(f"floorplan: {len(notch_top)} pins do not fit on the notch's horizontal edge "
                         f"within {settings['notch_horizontal_span']} um of the corner")
    for port, x in spread(notch_top, groups, notch_x + clearance, top_high, gap,
                          tracks[layer["vertical"]], least, "notch's horizontal"):
        pins.append((port, layer["vertical"], x, notch_y - depth / 2, "notch"))
    side_high = notch_y + clearance + packed_length(notch_side, groups, gap, tracks[layer["horizontal"]], packed)
    if side_high > notch_y + settings["notch_vertical_span"]:
        raise SystemExit(f"floorplan: {len(notch_side)} pins do not fit on the notch's vertical edge")
    for port, y in spread(notch_side, groups, notch_y + clearance, side_high, gap,
                          tracks[layer["horizontal"]], least, "notch's vertical"):
        pins.append((port, layer["horizontal"], notch_x - depth / 2, y, "notch"))
    for port, x in spread(south, groups, hub[0] + clearance, hub[2] - clearance, gap,
                          tracks[layer["vertical"]], least, "hub's south"):
        pins.append((port, layer["vertical"], x, 0.0, "edge"))

    # Thin the cells in the hub's corner under the notch, where the east spine's wires turn down
    reach = settings["corner_relief_reach"]
    relief = (notch_x - reach, spine_y - reach, hub[2], spine_y) if reach > 0 else None

    # Line the transport boxes up along the hub's top edge, west to east in the given order
    present = set(design["entries"]) | {str(number) for number in design["far_banks"]}
    keys = [key for key in settings["transport_order"] if key in present]
    if present - set(keys):
        raise SystemExit(f"floorplan: no place in the transport order for {', '.join(sorted(present - set(keys)))}")
    strip_low = snap_down(spine_y - settings["transport_strip_height"], y_grid)
    step = snap_down((hub[2] - hub[0]) / max(len(keys), 1), x_grid)
    transport = [(key, (hub[0] + index * step, strip_low, hub[0] + (index + 1) * step, spine_y))
                 for index, key in enumerate(keys)]

    # Mark the input port unit's place by the index pins
    port = (0.0, spine_y, settings["port_region_width"], north_y)

    # Put each side's position and release stages halfway between the hub and the far banks that they feed
    half = settings["write_box_width"] / 2
    write_boxes = {}
    for side in ("west", "east"):
        centres = [x + bank_w / 2 for inst, x, y, orient in places
                   if int(re.search(r"\d+", inst).group(0)) in design["far_banks"]
                   and (x + bank_w / 2 < hub[0] if side == "west" else x + bank_w / 2 > hub[2])]
        if not centres:
            continue
        edge_x = hub[0] if side == "west" else hub[2]
        middle = snap_down((sum(centres) / len(centres) + edge_x) / 2, x_grid)
        write_boxes[side] = (middle - half, spine_y, middle + half, notch_y)

    # Thin the spine outside the boxes that units are kept to, which need their rows whole
    held = [port] + list(write_boxes.values())
    spine_thin = free_boxes(spine, held, [v for b in spine + held for v in (b[0], b[2])],
                            [v for b in spine + held for v in (b[1], b[3])])

    with open(args.plan, "w") as out:
        out.write("# Generated by flow/floorplan_top.py from the linked netlist\n")
        out.write(f"set die_outline {{{' '.join(f'{x:.3f} {y:.3f}' for x, y in outline)}}}\n")
        out.write(f"set core_outline {{{' '.join(f'{x:.3f} {y:.3f}' for x, y in core)}}}\n")
        out.write(f"set notch_box {{{notch_x:.3f} {notch_y:.3f} {width:.3f} {height:.3f}}}\n")
        out.write(f"set hub_box {{{' '.join(f'{v:.3f}' for v in hub)}}}\n")
        out.write(f"set port_box {{{' '.join(f'{v:.3f}' for v in port)}}}\n")
        out.write(f"set relief_box {{{' '.join(f'{v:.3f}' for v in relief) if relief else ''}}}\n")
        for side, box in write_boxes.items():
            out.write(f"set {side}_write_box {{{' '.join(f'{v:.3f}' for v in box)}}}\n")
        out.write("set spine_boxes {\n")
        for box in spine_thin:
            out.write(f"  {{{' '.join(f'{v:.3f}' for v in box)}}}\n")
        out.write("}\n")
        out.write("set transport_boxes {\n")
        for number, box in transport:
            out.write(f"  {number} {{{' '.join(f'{v:.3f}' for v in box)}}}\n")
        out.write("}\n")
        out.write("set bank_places {\n")
        for inst, x, y, orient in places:
            out.write(f"  {{{inst}}} {x:.3f} {y:.3f} {orient}\n")
        out.write("}\n")
        out.write("set free_boxes {\n")
        for box in blockages:
            out.write(f"  {{{' '.join(f'{v:.3f}' for v in box)}}}\n")
        out.write("}\n")
        out.write("set pin_places {\n")
        for port, pin_layer, x, y, edge in pins:
            out.write(f"  {{{port}}} {pin_layer} {x:.3f} {y:.3f} {edge}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
