#!/usr/bin/env python3
# =============================================================================
# abstract_route.py
# Scratch design and verdict of the abstract route
# =============================================================================

# Usage: abstract_route.py design LEF OUT.def
#        abstract_route.py close LEF PIN OUT.lef
#        abstract_route.py check LEF TECH.lef ROUTED.def DRC.rpt ROUTE.log
import re
import sys
from pathlib import Path

MACRO    = "eq_top"
INSTANCE = "u_top"
SUPPLY   = ("POWER", "GROUND")
UNITS    = 1000

# The margin is the least common multiple of the M3 to M7 track pitches
# (0.036, 0.048 and 0.064 um), so that the kit's tracks, laid from the die's
# origin, fall on the instance's pins as they do in the top.
MARGIN = 576

# Cut-out clearance of each pin layer, as the abstract's obstructions grow it
CLEARANCE = {"M3": 31, "M4": 72, "M5": 72, "M6": 72}

NUMBER = r"-?\d+(?:\.\d+)?"
RECT   = rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;"


class Fault(Exception):
    pass


def dbu(text):
    return round(float(text) * UNITS)


def shift(box, offset=MARGIN):
    return tuple(value + offset for value in box)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

def read_abstract(path):
    """Outline, signal pins (name: direction, layer, box) and obstructions."""
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {MACRO}$(.*?)^END {MACRO}$", text, re.M | re.S)
    if macro is None:
        raise Fault(f"{path}: no MACRO {MACRO}")
    size = re.search(rf"^\s*SIZE ({NUMBER}) BY ({NUMBER}) ;", macro.group(1), re.M)
    if size is None:
        raise Fault(f"{path}: no SIZE")

    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)$(.*?)^  END \1$", macro.group(1), re.M | re.S):
        use = re.search(r"USE (\w+) ;", body)
        if use is not None and use.group(1) in SUPPLY:
            continue
        direction = re.search(r"DIRECTION (\w+) ;", body)
        shapes = re.findall(rf"LAYER (\w+) ;\s*{RECT}", body)
        if direction is None or len(shapes) != 1 or shapes[0][0] not in CLEARANCE:
            raise Fault(f"{path}: pin {name} lacks a direction or one shape on M3 to M6")
        layer, *box = shapes[0]
        pins[name] = (direction.group(1), layer, tuple(dbu(value) for value in box))
    if not pins:
        raise Fault(f"{path}: no signal pin")

    obstructions = {}
    section = re.search(r"^  OBS$(.*?)^  END$", macro.group(1), re.M | re.S)
    if section is None:
        raise Fault(f"{path}: no OBS")
    for layer, body in re.findall(r"LAYER (\w+) ;((?:\s*RECT[^;]*;)*)", section.group(1)):
        obstructions[layer] = [shift(tuple(dbu(value) for value in box)) for box in re.findall(RECT, body)]
    return (dbu(size.group(1)), dbu(size.group(2))), pins, obstructions


def nearest_edge(box, size):
    distances = {"W": box[0], "S": box[1], "E": size[0] - box[2], "N": size[1] - box[3]}
    return min(distances, key=distances.get)


def port_box(box, size):
    """The pin's shape moved straight out to the die edge, in die units."""
    x1, y1, x2, y2 = shift(box)
    width, height = size[0] + 2 * MARGIN, size[1] + 2 * MARGIN
    edge = nearest_edge(box, size)
    if edge == "W":
        return (0, y1, x2 - x1, y2)
    if edge == "E":
        return (width - (x2 - x1), y1, width, y2)
    if edge == "S":
        return (x1, 0, x2, y2 - y1)
    return (x1, height - (y2 - y1), x2, height)


# -----------------------------------------------------------------------------
# Scratch design
# -----------------------------------------------------------------------------

def write_design(lef, out):
    size, pins, _ = read_abstract(lef)
    width, height = size[0] + 2 * MARGIN, size[1] + 2 * MARGIN
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN abstract_route ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;", "",
             "COMPONENTS 1 ;", f"- {INSTANCE} {MACRO} + FIXED ( {MARGIN} {MARGIN} ) N ;", "END COMPONENTS", "",
             f"PINS {len(pins)} ;"]
    edges = {}
    for name, (direction, layer, box) in pins.items():
        x1, y1, x2, y2 = port_box(box, size)
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL"
                     f" + LAYER {layer} ( 0 0 ) ( {x2 - x1} {y2 - y1} ) + FIXED ( {x1} {y1} ) N ;")
        edge = nearest_edge(box, size)
        edges[edge] = edges.get(edge, 0) + 1
    lines += ["END PINS", "", f"NETS {len(pins)} ;"]
    lines += [f"- {name} ( PIN {name} ) ( {INSTANCE} {name} ) + USE SIGNAL ;" for name in pins]
    lines += ["END NETS", "", "END DESIGN", ""]
    Path(out).write_text("\n".join(lines))
    counts = ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items()))
    print(f"scratch design: {len(pins)} nets, die {width / UNITS:.3f} x {height / UNITS:.3f} um, "
          f"ports by edge {counts}, to {out}")


def close_cut_out(lef, pin, out):
    size, pins, _ = read_abstract(lef)
    if pin not in pins:
        raise Fault(f"{lef}: no signal pin {pin}")
    # The pin's shape, reaching inward by its cut-out's clearance. It stays
    # within the pin's own track, so that no neighbour is covered.
    _, layer, box = pins[pin]
    reach = CLEARANCE[layer]
    grown = {"W": (0, box[1], box[2] + reach, box[3]), "E": (box[0] - reach, box[1], size[0], box[3]),
             "S": (box[0], 0, box[2], box[3] + reach), "N": (box[0], box[1] - reach, box[2], size[1])}
    grown = grown[nearest_edge(box, size)]
    text = Path(lef).read_text()
    start = text.find("\n  OBS\n")
    at = text.find(f"\n    LAYER {layer} ;\n", start) if start >= 0 else -1
    if at < 0:
        raise Fault(f"{lef}: no {layer} obstruction")
    at = text.index("\n", at + 1) + 1
    rect = "      RECT " + " ".join(f"{value / UNITS:.3f}" for value in grown) + " ;"
    Path(out).write_text(text[:at] + rect + "\n" + text[at:])
    print(f"cut-out of pin {pin} closed on {layer}: {rect.strip()}, to {out}")


# -----------------------------------------------------------------------------
# Routed design
# -----------------------------------------------------------------------------

def read_widths(tech_lef):
    text = Path(tech_lef).read_text()
    widths = {}
    for layer, body in re.findall(r"^LAYER (M\d)$(.*?)^END \1$", text, re.M | re.S):
        width = re.search(rf"^\s*WIDTH ({NUMBER}) ;", body, re.M)
        if width is not None:
            widths[layer] = dbu(width.group(1))
    if not all(layer in widths for layer in CLEARANCE):
        raise Fault(f"{tech_lef}: no WIDTH for every pin layer")
    return widths


def read_nets(path):
    """Net name: (terminals, routes), each route the words after ROUTED or NEW."""
    text = Path(path).read_text()
    section = re.search(r"^NETS (\d+) ;$(.*?)^END NETS$", text, re.M | re.S)
    if section is None:
        raise Fault(f"{path}: no NETS section")
    nets = {}
    for statement in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        head, *routes = re.split(r"\+ ROUTED |\bNEW ", statement.rstrip().rstrip(";"))
        terminals = re.findall(r"\( (\S+) (\S+) \)", head.split("+")[0])
        nets[head.split()[0]] = (terminals, [route.split() for route in routes])
    if len(nets) != int(section.group(1)):
        raise Fault(f"{path}: NETS {section.group(1)}, {len(nets)} read")
    return nets


VIA = re.compile(r"VIA(\d)(\d)")


def route_shapes(words, widths):
    """Metal of one route as (layers, box), and its centre-line length. A via
    is one box on both its layers, the width of the narrower."""
    layer = words[0]
    half = widths[layer] // 2
    points, shapes = [], []
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            x, y = (int(value) if value != "*" else points[-1][axis]
                    for axis, value in enumerate(words[index + 1:index + 3]))
            points.append((x, y))
            index = end + 1
        elif word == "RECT":
            x, y = points[-1]
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
            shapes.append(((layer,), (x + dx1, y + dy1, x + dx2, y + dy2)))
            index += 7
        elif match := VIA.fullmatch(word):
            x, y = points[-1]
            layers = (f"M{match.group(1)}", f"M{match.group(2)}")
            if layer not in layers:
                raise Fault(f"via {word} on {layer}")
            via_half = min(widths[via_layer] for via_layer in layers) // 2
            shapes.append((layers, (x - via_half, y - via_half, x + via_half, y + via_half)))
            index += 1
        else:
            raise Fault(f"route word {word} not read")
    length = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        length += abs(x2 - x1) + abs(y2 - y1)
        shapes.append(((layer,), (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    return shapes, length


def joined(shapes):
    """Whether shapes 0 and 1 are joined through the others, by touching metal."""
    group = list(range(len(shapes)))

    def root(index):
        while group[index] != index:
            group[index] = group[group[index]]
            index = group[index]
        return index

    for first, (layers_a, a) in enumerate(shapes):
        for second in range(first + 1, len(shapes)):
            layers_b, b = shapes[second]
            if set(layers_a) & set(layers_b) and touch(a, b):
                group[root(first)] = root(second)
    return root(0) == root(1)


def read_violations(drc):
    """Each violation of the router's check as (type, layer, box, nets)."""
    text = Path(drc).read_text()
    expected = len(re.findall(r"^violation type:", text, re.M))
    violations = []
    for kind, sources, *corners, layer in re.findall(
            rf"^violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = \(({NUMBER}), ({NUMBER})\) - "
            rf"\(({NUMBER}), ({NUMBER})\) on Layer (\S+)$", text, re.M):
        nets = re.findall(r"net:(\S+)", sources)
        violations.append((kind.strip(), layer, tuple(dbu(value) for value in corners), nets))
    if len(violations) != expected or (expected == 0 and text.strip()):
        raise Fault(f"{drc}: {expected} violations, {len(violations)} read")
    return violations


def check(lef, tech_lef, routed, drc, log):
    size, pins, obstructions = read_abstract(lef)
    widths = read_widths(tech_lef)
    nets = read_nets(routed)
    violations = read_violations(drc)
    seconds = re.search(r"^run time: ([\d.]+) s$", Path(log).read_text(), re.M)
    if seconds is None:
        raise Fault(f"{log}: no run time")
    faults = []

    for kind, layer, box, names in violations:
        where = f"pins {', '.join(names)}" if names else "no net"
        faults.append(f"{kind} on {layer} at ({box[0] / UNITS:.3f}, {box[1] / UNITS:.3f}), {where}")

    # A router may draw into a pin that an obstruction covers, so the wires
    # are held against the obstructions here as well.
    reached = 0
    length = 0
    for name, (_, layer, box) in pins.items():
        terminals, routes = nets.pop(name, (None, None))
        if terminals is None:
            faults.append(f"pin {name}: no net")
            continue
        if sorted(terminals) != sorted([("PIN", name), (INSTANCE, name)]):
            faults.append(f"pin {name}: net joins {terminals}")
            continue
        if not routes:
            faults.append(f"pin {name}: net not routed")
            continue
        shapes = [((layer,), shift(box)), ((layer,), port_box(box, size))]
        for words in routes:
            route, route_length = route_shapes(words, widths)
            shapes += route
            length += route_length
        buried = [(shape_layer, shape) for layers, shape in shapes[2:] for shape_layer in layers
                  if any(overlap(shape, blocked) for blocked in obstructions.get(shape_layer, []))]
        if buried:
            shape_layer, shape = buried[0]
            faults.append(f"pin {name}: {shape_layer} wire over an obstruction at "
                          f"({shape[0] / UNITS:.3f}, {shape[1] / UNITS:.3f})")
        if joined(shapes):
            reached += 1
        else:
            faults.append(f"pin {name}: open, no wire joins the port to the pin")
    if nets:
        faults.append(f"{len(nets)} nets that are no pin: {sorted(nets)[:5]}")

    for fault in faults:
        print(f"fault: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"ABSTRACT ROUTE {verdict} {MACRO}: {len(pins)} nets, {reached} of {len(pins)} pins reached, "
          f"{len(violations)} violations, wire {length / UNITS:.1f} um, {float(seconds.group(1)):.1f} s")
    return not faults


def main():
    command, *arguments = sys.argv[1:] or [""]
    actions = {"design": (write_design, 2), "close": (close_cut_out, 3), "check": (check, 5)}
    if command not in actions or len(arguments) != actions[command][1]:
        sys.exit("usage: abstract_route.py design LEF OUT.def | close LEF PIN OUT.lef | "
                 "check LEF TECH.lef ROUTED.def DRC.rpt ROUTE.log")
    try:
        result = actions[command][0](*arguments)
    except (OSError, ValueError, IndexError, KeyError, Fault) as error:
        print(f"ABSTRACT ROUTE ERROR {MACRO}: {error}")
        sys.exit(1)
    if result is False:
        sys.exit(1)


if __name__ == "__main__":
    main()
