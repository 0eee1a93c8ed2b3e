#!/usr/bin/env python3
# Check of a LEF abstract against its layout

import argparse
import fnmatch
import re
import sys

ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_NETS = ("VDD", "VSS")

# DEF orientations of a pin, as a map of its shape's corner
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Failure(Exception):
    pass


def read_def(path):
    """Pins (name to direction, use and shapes), supply shapes on the top layers, layers with metal, die box."""
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path} has no PINS section")
    pins = {}
    for entry in section.group(1).split(";\n"):
        if not entry.strip():
            continue
        name = re.match(r"\s*- (\S+)", entry)
        if not name:
            raise Failure(f"unparsed pin entry in {path}: {entry.strip()[:80]}")
        name = name.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if re.search(r"\+ (POLYGON|VIA)\b", entry):
            raise Failure(f"pin {name} has a polygon or via, which this check does not read")
        shapes = set()
        # Each port is a run of layer shapes closed by its placement
        for port in re.split(r"\+ PORT", entry):
            layers = re.findall(r"\+ LAYER (\S+) (?:\+ \w+ \S+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if layers and not place:
                raise Failure(f"pin {name} has shapes without a placement")
            for layer, *corners in layers:
                x0, y0, x1, y1 = (int(value) for value in corners)
                turn = ORIENTATIONS[place.group(3)]
                ax, ay = turn(x0, y0)
                bx, by = turn(x1, y1)
                px, py = int(place.group(1)) - die[0], int(place.group(2)) - die[1]
                shapes.add((layer, min(ax, bx) + px, min(ay, by) + py, max(ax, bx) + px, max(ay, by) + py))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    # Supply wires on the top layers, each as its segment without the end extension
    supply = []
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        raise Failure(f"{path} has no SPECIALNETS section")
    net = None
    for line in special.group(1).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        wire = re.search(r"(?:ROUTED|NEW) (M\d) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
        if not wire or net not in SUPPLY_NETS or wire.group(1) not in SUPPLY_LAYERS:
            continue
        layer, width = wire.group(1), int(wire.group(2))
        x0, y0 = int(wire.group(3)), int(wire.group(4))
        x1 = x0 if wire.group(5) == "*" else int(wire.group(5))
        y1 = y0 if wire.group(6) == "*" else int(wire.group(6))
        half = width // 2
        if y0 == y1:
            box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        elif x0 == x1:
            box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        else:
            raise Failure(f"supply wire of {net} on {layer} is not straight: {line.strip()}")
        supply.append((net, layer, box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1]))

    metal = set(re.findall(r"(?:ROUTED|NEW|LAYER) (M\d)\b", text))
    return units, die, pins, supply, metal


def read_lef(path, units):
    """Size, pins (name to direction, use and shapes) and obstructions of the one macro, in DEF units."""
    with open(path) as file:
        lines = file.read().splitlines()
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (to_units(words[1], units), to_units(words[3], units))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
        elif keyword == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif keyword == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if len(words) < 6 or words[-1] != ";":
                raise Failure(f"{path}:{number}: unparsed rectangle: {line.strip()}")
            corners = [to_units(value, units) for value in words[-5:-1]]
            box = (layer, min(corners[0], corners[2]), min(corners[1], corners[3]),
                   max(corners[0], corners[2]), max(corners[1], corners[3]))
            if in_obstruction:
                obstructions.append(box)
            elif pin:
                pins[pin]["shapes"].add(box)
            else:
                raise Failure(f"{path}:{number}: rectangle outside any pin or obstruction")
        elif keyword in ("POLYGON", "VIA") and (pin or in_obstruction):
            raise Failure(f"{path}:{number}: {keyword.lower()} shapes are not read by this check")
    if size is None:
        raise Failure(f"{path} has no SIZE")
    return size, pins, obstructions


def to_units(value, units):
    return round(float(value) * units)


def covered(box, shapes):
    """Whether the union of shapes covers box, each as (x0, y0, x1, y1)."""
    x0, y0, x1, y1 = box
    clipped = [(max(x0, a), max(y0, b), min(x1, c), min(y1, d)) for a, b, c, d in shapes
               if a < x1 and c > x0 and b < y1 and d > y0]
    xs = sorted({x0, x1} | {edge for shape in clipped for edge in (shape[0], shape[2])})
    ys = sorted({y0, y1} | {edge for shape in clipped for edge in (shape[1], shape[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(a <= left and c >= right and b <= bottom and d >= top for a, b, c, d in clipped):
                return False
    return True


def show(box, units):
    return f"{box[0]} ({box[1] / units:g} {box[2] / units:g}) ({box[3] / units:g} {box[4] / units:g})"


def check_pins(lef_pins, def_pins, units, result):
    print(f"check_lef: {len(def_pins)} pins in the layout, {len(lef_pins)} in the LEF")
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    result("every port of the layout has a LEF pin", not missing, f"missing: {' '.join(missing[:10])}")
    result("the LEF has no pin that the layout lacks", not extra, f"extra: {' '.join(extra[:10])}")

    differing = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        layout, abstract = def_pins[name], lef_pins[name]
        if layout["shapes"] != abstract["shapes"] or layout["direction"] != abstract["direction"]:
            differing.append(name)
    detail = ""
    if differing:
        name = differing[0]
        only_layout = sorted(def_pins[name]["shapes"] - lef_pins[name]["shapes"])
        only_lef = sorted(lef_pins[name]["shapes"] - def_pins[name]["shapes"])
        detail = (f"{len(differing)} differ, such as {name}: layout "
                  f"{', '.join(show(box, units) for box in only_layout[:2]) or def_pins[name]['direction']}, LEF "
                  f"{', '.join(show(box, units) for box in only_lef[:2]) or lef_pins[name]['direction']}")
    result("every pin has the layout's direction, layers and rectangles", not differing, detail)

    for net, use in zip(SUPPLY_NETS, ("POWER", "GROUND")):
        pin = lef_pins.get(net)
        layers = sorted({shape[0] for shape in pin["shapes"]}) if pin else []
        result(f"supply pin {net} is {use.lower()} with shapes on {' '.join(layers) or 'no layer'}",
               pin is not None and pin["use"] == use and bool(pin["shapes"]),
               f"use {pin['use'] if pin else 'none'}")


def check_obstructions(lef_pins, obstructions, supply, metal, units, result):
    layers = sorted({box[0] for box in obstructions}, key=lambda name: (len(name), name))
    print(f"check_lef: {len(obstructions)} obstruction rectangles on {' '.join(layers)}")
    bare = [layer for layer in ROUTING_LAYERS if layer in metal and layer not in layers]
    result("every routing layer with metal in the layout has obstructions", not bare, f"without: {' '.join(bare)}")

    shapes = {}
    for box in obstructions:
        shapes.setdefault(box[0], []).append(box[1:])
    for net in SUPPLY_NETS:
        for box in lef_pins.get(net, {"shapes": ()})["shapes"]:
            shapes.setdefault(box[0], []).append(box[1:])
    for layer in SUPPLY_LAYERS:
        wires = [wire for wire in supply if wire[1] == layer]
        open_wires = [wire for wire in wires if not covered(wire[2:], shapes.get(layer, []))]
        detail = ""
        if open_wires:
            detail = f"{len(open_wires)} not covered, such as {open_wires[0][0]} {show(open_wires[0][1:], units)}"
        result(f"all {len(wires)} supply wires on {layer} lie under supply pins or obstructions",
               bool(wires) and not open_wires, detail or "no supply wires found")


def check_move(lef_pins, base_pins, pattern, move, tolerance, units, result):
    moved = sorted(name for name in base_pins if fnmatch.fnmatchcase(name, pattern))
    print(f"check_lef: {len(moved)} pins {pattern} in the base LEF, each to lie {move:g} um along x, within {tolerance:g} um")
    if not moved:
        result(f"the base LEF has pins {pattern}", False, "none found")
        return

    # The pins land on the track nearest the move, so the whole bus takes one shift near it
    first = moved[0]
    shift = None
    if first in lef_pins and lef_pins[first]["shapes"] and base_pins[first]["shapes"]:
        shift = min(lef_pins[first]["shapes"])[1] - min(base_pins[first]["shapes"])[1]
    if shift is None or abs(shift - move * units) > tolerance * units:
        result(f"the {pattern} pins are moved by {move:g} um within {tolerance:g} um", False,
               f"{first} moved by {'nothing' if shift is None else f'{shift / units:g} um'}")
        shift = round(move * units)
    else:
        print(f"check_lef: the bus moved by {shift / units:g} um")
    wrong = []
    for name in moved:
        expected = {(box[0], box[1] + shift, box[2], box[3] + shift, box[4]) for box in base_pins[name]["shapes"]}
        if name not in lef_pins or lef_pins[name]["shapes"] != expected:
            wrong.append(name)
    detail = ""
    if wrong:
        name = wrong[0]
        found = sorted(lef_pins.get(name, {"shapes": set()})["shapes"])
        detail = (f"{len(wrong)} not moved, such as {name}: base "
                  f"{show(sorted(base_pins[name]['shapes'])[0], units)}, now "
                  f"{show(found[0], units) if found else 'missing'}")
    result(f"every {pattern} pin is moved by {shift / units:g} um with its layer and size", not wrong, detail)

    others = sorted(name for name in set(base_pins) & set(lef_pins)
                    if name not in moved and base_pins[name]["shapes"] != lef_pins[name]["shapes"])
    result("every other pin stays where the base has it", not others,
           f"{len(others)} moved, such as {' '.join(others[:5])}")


def main():
    parser = argparse.ArgumentParser(description="Compare a LEF abstract with the DEF of its layout.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base-lef", help="LEF of the revision whose pins this one moves")
    parser.add_argument("--moved", default="mesh1_rx_*", help="pins that the move concerns")
    parser.add_argument("--move", type=float, default=-80.0, help="move along x in um, west negative")
    parser.add_argument("--tolerance", type=float, default=0.048, help="largest difference from the move in um, one M5 track")
    args = parser.parse_args()

    counts = {"passed": 0, "failed": 0}

    def result(text, ok, detail=""):
        counts["passed" if ok else "failed"] += 1
        print(f"{'PASS' if ok else 'FAIL'} {text}{'' if ok or not detail else ': ' + detail}", flush=True)

    try:
        print(f"check_lef: reading {args.def_file}", flush=True)
        units, die, def_pins, supply, metal = read_def(args.def_file)
        print(f"check_lef: reading {args.lef}", flush=True)
        size, lef_pins, obstructions = read_lef(args.lef, units)
        result(f"the LEF's size {size[0] / units:g} x {size[1] / units:g} um is the die's",
               size == (die[2] - die[0], die[3] - die[1]))
        check_pins(lef_pins, def_pins, units, result)
        check_obstructions(lef_pins, obstructions, supply, metal, units, result)
        if args.base_lef:
            print(f"check_lef: reading {args.base_lef}", flush=True)
            _, base_pins, _ = read_lef(args.base_lef, units)
            check_move(lef_pins, base_pins, args.moved, args.move, args.tolerance, units, result)
    except (Failure, OSError) as error:
        result("the views could be read", False, str(error))

    print(f"{counts['passed']} passed, {counts['failed']} failed")
    sys.exit(1 if counts["failed"] else 0)


if __name__ == "__main__":
    main()
