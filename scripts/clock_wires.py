#!/usr/bin/env python3
"""Clock wire by layer"""

import argparse
import re
import sys
from collections import defaultdict


# Read each macro's size, class and pin shapes, and which pins are clock pins
def parse_lefs(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "block": False, "clock_pins": set(), "outputs": set(), "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "RECT" and pin is not None:
                    left, bottom, right, top = (float(word) for word in words[1:5])
                    old = macro["pins"].get(pin, (left, bottom, right, top))
                    macro["pins"][pin] = (min(old[0], left), min(old[1], bottom), max(old[2], right), max(old[3], top))
                elif words[0] == "USE" and pin is not None and words[1].rstrip(";") == "CLOCK":
                    macro["clock_pins"].add(pin)
                elif words[0] == "DIRECTION" and pin is not None and words[1].rstrip(";") == "OUTPUT":
                    macro["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# Yield the statements of a DEF section, each joined onto one line
def statements(handle, end_word):
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + end_word):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


# Read the placed components and the pins and wiring of the clock nets
def parse_def(path, clock_only=True):
    units = 1000.0
    components = {}
    nets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                for statement in statements(handle, "COMPONENTS"):
                    words = statement.split()
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                    if place:
                        components[words[1]] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
            elif line.startswith("NETS "):
                for statement in statements(handle, "NETS"):
                    if clock_only and "+ USE CLOCK" not in statement:
                        continue
                    head = statement.split("+", 1)[0]
                    name = head.split()[1]
                    pins = re.findall(r"\( (\S+) (\S+) \)", head)
                    routed = statement.split("+ ROUTED", 1)
                    wiring = routed[1] if len(routed) > 1 else ""
                    nets[name] = (pins, wiring)
    return units, components, nets


def segments(wiring):
    """Yield (layer, x1, y1, x2, y2) for every wire piece and (layer, via) for every via."""
    for piece in re.split(r"\bNEW\b", wiring):
        words = piece.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index = words.index(")", index) + 1
            elif word == "RECT":
                index = words.index(")", index) + 1
            elif word in ("TAPER", "VIRTUAL", "SHAPE", "STYLE", "MASK", "TAPERRULE"):
                index += 2 if word in ("SHAPE", "STYLE", "MASK", "TAPERRULE") else 1
            else:
                yield (layer, word)
                index += 1
        for first, second in zip(points, points[1:]):
            yield (layer, first[0], first[1], second[0], second[1])


# Return the length of a straight wire that lies inside a box
def clipped_length(segment, box):
    x1, y1, x2, y2 = segment
    left, bottom, right, top = box
    if y1 == y2:
        if not bottom <= y1 <= top:
            return 0
        low, high = max(min(x1, x2), left), min(max(x1, x2), right)
    else:
        if not left <= x1 <= right:
            return 0
        low, high = max(min(y1, y2), bottom), min(max(y1, y2), top)
    return max(0, high - low)


def pin_box(component, pin, masters, units, margin):
    """Return the box around a placed pin's shapes, grown by the margin, or the cell's box."""
    master_name, x, y, orient = component
    master = masters.get(master_name)
    if master is None:
        return None
    width, height = master["size"]
    left, bottom, right, top = master["pins"].get(pin, (0.0, 0.0, width, height))
    if orient in ("FN", "S"):
        left, right = width - right, width - left
    if orient in ("FS", "S"):
        bottom, top = height - top, height - bottom
    pad = margin
    return (x + (left - pad) * units, y + (bottom - pad) * units, x + (right + pad) * units, y + (top + pad) * units)


# Expand a range such as M4-M6 into its layers
def layer_range(text, order):
    low, high = text.split("-")
    return order[order.index(low):order.index(high) + 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lef-list", help="file of LEF paths, one a line")
    parser.add_argument("--clock-layers", required=True, help="planned range, such as M4-M6")
    parser.add_argument("--pin-margin", type=float, default=0.3,
                        help="um around a connected pin inside which wire off the planned layers counts as pin access")
    parser.add_argument("--report", help="file that gets the report as well")
    args = parser.parse_args()

    # Read the libraries and the layout
    lefs = list(args.lef)
    if args.lef_list:
        with open(args.lef_list) as handle:
            lefs += [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    print(f"clock_wires: reading {len(lefs)} LEFs and {args.def_file}", flush=True)
    masters = parse_lefs(lefs)
    units, components, nets = parse_def(args.def_file)
    print(f"clock_wires: {len(nets)} clock nets", flush=True)

    # Trace each clock net back through the tree's cells to the port that clocks it
    feeding = {}
    driving = {}
    for name, (pins, wiring) in nets.items():
        for instance, pin in pins:
            component = components.get(instance)
            if component is None:
                continue
            master = masters.get(component[0])
            if master is not None and pin in master["outputs"]:
                driving[name] = instance
            else:
                feeding.setdefault(instance, name)
    roots = {}
    for name, (pins, wiring) in nets.items():
        seen = set()
        current = name
        while current not in seen:
            seen.add(current)
            ports = [pin for instance, pin in nets[current][0] if instance == "PIN"]
            if ports:
                roots[name] = ports[0]
                break
            upstream = feeding.get(driving.get(current))
            if upstream is None:
                break
            current = upstream
        roots.setdefault(name, "unknown")

    # Sum each net's wire by layer, and split the wire off the planned layers into pin access and the rest
    order = [f"M{index}" for index in range(1, 10)]
    planned = layer_range(args.clock_layers, order)
    length = defaultdict(lambda: defaultdict(float))
    by_root = defaultdict(lambda: defaultdict(float))
    vias = defaultdict(int)
    low_at_pins = 0.0
    low_elsewhere = 0.0
    low_nets = defaultdict(float)
    kinds = defaultdict(int)
    sink_pins = 0

    for name, (pins, wiring) in nets.items():
        leaf = False
        boxes = []
        for instance, pin in pins:
            if instance == "PIN":
                continue
            component = components.get(instance)
            if component is None:
                continue
            master = masters.get(component[0], {"block": False, "clock_pins": set(), "outputs": set(), "pins": {}})
            if master["block"] or pin in master["clock_pins"]:
                leaf = True
                sink_pins += 1
            box = pin_box(component, pin, masters, units, args.pin_margin)
            if box is not None and not master["block"]:
                boxes.append(box)
        kind = "leaf" if leaf else "trunk"
        kinds[kind] += 1
        for item in segments(wiring):
            if len(item) == 2:
                vias[item[1]] += 1
                continue
            layer, x1, y1, x2, y2 = item
            if x1 != x2 and y1 != y2:
                continue
            piece = abs(x2 - x1) + abs(y2 - y1)
            length[kind][layer] += piece / units
            by_root[roots[name]][layer] += piece / units
            if layer not in planned:
                inside = max((clipped_length((x1, y1, x2, y2), box) for box in boxes), default=0)
                low_at_pins += inside / units
                low_elsewhere += (piece - inside) / units
                low_nets[name] += (piece - inside) / units

    # Write the report
    lines = [f"Clock wire by layer of {args.def_file}",
             f"{len(nets)} clock nets: {kinds['trunk']} trunk nets, {kinds['leaf']} leaf nets "
             f"(nets with a register or macro clock pin), {sink_pins} clock sink pins",
             f"planned clock layers {args.clock_layers}", ""]
    total = sum(sum(layers.values()) for layers in length.values())
    lines.append(f"{'layer':6} {'all (um)':>10} {'share':>7} {'trunk (um)':>11} {'leaf (um)':>10}")
    for layer in order:
        both = length["trunk"][layer] + length["leaf"][layer]
        if both == 0:
            continue
        share = 100.0 * both / total if total else 0.0
        lines.append(f"{layer:6} {both:10.1f} {share:6.1f}% {length['trunk'][layer]:11.1f} {length['leaf'][layer]:10.1f}")
        print(f"clock_wires: {layer} {both:.1f} um {share:.1f}%")
    lines.append(f"{'total':6} {total:10.1f} {100.0:6.1f}% {sum(length['trunk'].values()):11.1f} "
                 f"{sum(length['leaf'].values()):10.1f}")
    for root in sorted(by_root):
        root_total = sum(by_root[root].values())
        shares = ", ".join(f"{layer} {by_root[root][layer]:.1f} um ({100.0 * by_root[root][layer] / root_total:.1f}%)"
                           for layer in order if by_root[root][layer])
        lines.append(f"clock {root}: {root_total:.1f} um: {shares}")
        print(f"clock_wires: clock {root} {root_total:.1f} um")
    low = low_at_pins + low_elsewhere
    in_range = total - low
    lines += ["",
              f"on the planned layers {in_range:.1f} um ({100.0 * in_range / total if total else 0:.1f}%)",
              f"below or above them {low:.1f} um ({100.0 * low / total if total else 0:.1f}%): "
              f"{low_at_pins:.1f} um within {args.pin_margin} um of a connected cell pin (pin access), "
              f"{low_elsewhere:.1f} um elsewhere",
              f"pin access per sink pin {low_at_pins / sink_pins if sink_pins else 0:.2f} um",
              "", "vias on clock nets"]
    for via in sorted(vias):
        lines.append(f"{via:24} {vias[via]:8d}")
    worst = sorted(low_nets.items(), key=lambda item: -item[1])[:10]
    lines += ["", "nets with the most wire off the planned layers away from their pins (um)"]
    lines += [f"{name:48} {value:8.1f}" for name, value in worst]
    print(f"clock_wires: total {total:.1f} um, planned layers {in_range:.1f} um, "
          f"pin access {low_at_pins:.1f} um, other off-range {low_elsewhere:.1f} um")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"clock_wires: wrote {args.report}")
    else:
        print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
