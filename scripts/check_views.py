#!/usr/bin/env python3
# =============================================================================
# check_views.py
# eq_top timing views against the routed and flat top
# =============================================================================

# Usage:
#   check_views.py wrapper VIEW.lib WRAPPER.v
#   check_views.py shift VIEW.lib PIN PS BAD.lib
#   check_views.py compare --corner NAME VIEW.lib VIEW.rpt ROUTED.rpt ...
#                          [--flat NAME VIEW.rpt FLAT.rpt]
# The reports are those of flow/eq_top/views_check.tcl, one side and corner each.
import argparse
import re
import sys

# The views keep 0.01 ps and the probe slew is an index of every slew axis.
# The floor covers the two timers: the layout tool writes the views, OpenSTA
# times both sides, and on the minimum period they were seen close to 2 ps
# apart with the same parasitics. A slack at a port has no delay to scale with.
SLACK_BOUND_PS = 2.0
# Delays also get 1% of the delay, for the interpolation at the probe load
# between load indices and for the worst path of a port, which can change
# between table points.
DELAY_BOUND_PS  = 2.0
DELAY_BOUND_REL = 0.01
# Capacitance is read from one SPEF on both sides and printed to 0.1 aF
CAP_BOUND_FF  = 0.01
CAP_BOUND_REL = 0.01

# The views' pulse-width arcs give less slack than the routed top at every
# corner. OpenSTA removes common clock-path pessimism from the routed check,
# which the single arc at the port cannot, and that explains part of the gap.
# A pessimistic arc hides no miss, so the pulse-width bound is one-sided.
ONE_SIDED = ("pulse",)

SLACKS = ("setup", "hold", "pulse")

ARC_KINDS = {
    "setup_rising": ("setup",),
    "hold_rising":  ("hold",),
    "rising_edge":  ("late", "early"),
}

GROUP = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTR  = re.compile(r'\s*(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;')
CLOSE = re.compile(r'\s*\}')
SKIP  = re.compile(r'\s*(?:/\*.*?\*/|\w+\s*\([^)]*\)\s*;|\\\n)', re.S)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    root = {"type": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        for pattern in (GROUP, CLOSE, ATTR, SKIP):
            match = pattern.match(text, position)
            if match:
                break
        else:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{path}:{line}: not read: {text[position:position + 60]!r}")
        if pattern is GROUP:
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'),
                     "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif pattern is CLOSE:
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
        elif pattern is ATTR:
            stack[-1]["attrs"][match.group(1)] = match.group(2).strip('"')
        position = match.end()
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def view_cell(path):
    root = parse_liberty(path)
    cells = [cell for library in root["groups"] for cell in library["groups"] if cell["type"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, one expected")
    return cells[0]


def view_pins(cell):
    pins = []
    for group in cell["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins.extend(pin for pin in group["groups"] if pin["type"] == "pin")
    return pins


def view_arcs(path):
    """Figures that the view's arcs and pins call for, by key."""
    arcs = set()
    for pin in view_pins(view_cell(path)):
        name = pin["name"]
        if "capacitance" not in pin["attrs"]:
            raise ValueError(f"{path}: pin {name} has no capacitance")
        arcs.add(("cap", name))
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            kind = timing["attrs"].get("timing_type", "combinational")
            clock = timing["attrs"].get("related_pin", "")
            if kind in ARC_KINDS:
                for figure in ARC_KINDS[kind]:
                    arcs.add((figure, name, clock))
            elif kind == "min_pulse_width":
                arcs.add(("pulse", clock, "high"))
                arcs.add(("pulse", clock, "low"))
            elif kind == "minimum_period":
                arcs.add(("period", clock))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = "tree_early" if kind.startswith("min") else "tree_late"
                arcs.add((side, name, "rise"))
                arcs.add((side, name, "fall"))
            else:
                raise ValueError(f"{path}: pin {name}: arc type {kind} is not compared")
    return arcs


def write_wrapper(lib_path, out_path):
    ports = {}
    for pin in view_pins(view_cell(lib_path)):
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin["name"])
        if not match:
            raise ValueError(f"{lib_path}: pin name {pin['name']} not read")
        base, index = match.groups()
        entry = ports.setdefault(base, [pin["attrs"]["direction"], []])
        if index is not None:
            entry[1].append(int(index))
    lines = [f"// Generated by scripts/check_views.py from {lib_path.split('/')[-1]}",
             f"module eq_top_probe ({', '.join(ports)});"]
    for base, (direction, indices) in ports.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append(f"  eq_top u_top ({', '.join(f'.{base}({base})' for base in ports)});")
    lines.append("endmodule")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def shift_early(lib_path, pin, shift, out_path):
    """Copy of a view with the early clock-to-output tables of one pin moved."""
    with open(lib_path) as handle:
        text = handle.read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise ValueError(f"{lib_path}: no pin {pin}")
    cond = text.find("sdf_cond", start)
    if cond < 0 or text.find('pin("', start + 1, cond) >= 0:
        raise ValueError(f"{lib_path}: pin {pin} has no early clock-to-output arc")
    ends = [at for at in (text.find("\n      timing()", cond), text.find('pin("', cond)) if at >= 0]
    end = min(ends) if ends else len(text)
    moved = 0

    def move(match):
        nonlocal moved
        if match.group(1) not in ("cell_rise", "cell_fall"):
            return match.group(0)
        moved += 1
        body = re.sub(r"-?[0-9]+(?:\.[0-9]+)?", lambda number: f"{float(number.group(0)) + shift:g}",
                      match.group(3))
        return f"{match.group(1)}{match.group(2)}values({body});"

    block = re.sub(r"(\w+)(\([^)]*\)\s*\{\s*)values\(([^)]*)\);", move, text[cond:end])
    if moved != 2:
        raise ValueError(f"{lib_path}: pin {pin}: {moved} early delay tables, two expected")
    with open(out_path, "w") as handle:
        handle.write(text[:cond] + block + text[end:])


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?|none)"
LINES = [
    (re.compile(rf"(setup|hold|late|early) (\S+) (\w+) {NUMBER}"), lambda m: ((m[1], m[2], m[3]), m[4])),
    (re.compile(rf"period (\w+) {NUMBER}"), lambda m: (("period", m[1]), m[2])),
    (re.compile(rf"pulse (\w+) (high|low) {NUMBER}"), lambda m: (("pulse", m[1], m[2]), m[3])),
    (re.compile(rf"cap (\S+) {NUMBER}"), lambda m: (("cap", m[1]), m[2])),
]
TREE = re.compile(r"tree (\w+) (rise|fall) (-?[0-9.]+) (-?[0-9.]+)")


def read_report(path, side, corner):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != f"side {side} corner {corner}":
        raise ValueError(f"{path}: first line is not 'side {side} corner {corner}'")
    if lines[-1] != "end":
        raise ValueError(f"{path}: no end line, the run did not finish")
    figures = {}
    for number, line in enumerate(lines[1:-1], 2):
        tree = TREE.fullmatch(line)
        if tree:
            figures[("tree_early", tree[1], tree[2])] = float(tree[3])
            figures[("tree_late", tree[1], tree[2])] = float(tree[4])
            continue
        for pattern, unpack in LINES:
            match = pattern.fullmatch(line)
            if match:
                key, value = unpack(match)
                figures[key] = None if value == "none" else float(value)
                break
        else:
            raise ValueError(f"{path}:{number}: not read: {line!r}")
    return figures


def bound(key, routed):
    if key[0] in SLACKS:
        return SLACK_BOUND_PS
    if key[0] == "cap":
        return max(CAP_BOUND_FF, CAP_BOUND_REL * abs(routed))
    return max(DELAY_BOUND_PS, DELAY_BOUND_REL * abs(routed))


def unit(key):
    return "fF" if key[0] == "cap" else "ps"


def compare(keys, view, other, label, failures):
    """Worst difference of each kind over keys; misses go to failures."""
    worst = {}
    for key in sorted(keys):
        name = " ".join(key)
        if view.get(key) is None:
            failures.append(f"{label}: {name}: no figure from the view")
            continue
        if other.get(key) is None:
            failures.append(f"{label}: {name}: no figure from the design")
            continue
        difference = view[key] - other[key]
        limit = bound(key, other[key])
        beyond = difference > limit if key[0] in ONE_SIDED else abs(difference) > limit
        if beyond:
            failures.append(f"{label}: {name}: view {view[key]:.3f}, design {other[key]:.3f}, "
                            f"difference {difference:+.3f} {unit(key)} beyond {limit:.3f}")
        if key[0] not in worst or abs(difference) > abs(worst[key[0]][0]):
            worst[key[0]] = (difference, " ".join(key[1:]), limit)
    return worst


def print_worst(label, count, worst):
    print(f"{label}: {count} figures")
    for kind in sorted(worst):
        difference, where, limit = worst[kind]
        sides = ", view above design only" if kind in ONE_SIDED else ""
        print(f"  {kind:<10} worst {difference:+8.3f} {unit((kind,))} at {where} (bound {limit:.3f}{sides})")


def run_compare(args):
    failures = []
    for corner, lib, view_report, routed_report in args.corner:
        arcs = view_arcs(lib)
        view = read_report(view_report, "view", corner)
        routed = read_report(routed_report, "routed", corner)
        label = f"{corner} routed"
        for key, value in list(view.items()) + list(routed.items()):
            if value is not None and key not in arcs:
                failures.append(f"{label}: {' '.join(key)}: figure without an arc or pin in the view")
        worst = compare(arcs, view, routed, label, failures)
        print_worst(label, len(arcs), worst)
    for corner, view_report, flat_report in args.flat or []:
        view = read_report(view_report, "view", corner)
        flat = read_report(flat_report, "flat", corner)
        keys = {key for figures in (view, flat) for key, value in figures.items()
                if key[0] in ("early", "late") and key[1].startswith("dec_") and value is not None}
        if not keys:
            failures.append(f"{corner} flat: no dec_* output timed")
        worst = compare(keys, view, flat, f"{corner} flat", failures)
        print_worst(f"{corner} flat, dec_* outputs", len(keys), worst)
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL ... {len(failures) - 40} more")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("lib")
    wrapper.add_argument("out")
    shift = commands.add_parser("shift")
    shift.add_argument("lib")
    shift.add_argument("pin")
    shift.add_argument("ps", type=float)
    shift.add_argument("out")
    check = commands.add_parser("compare")
    check.add_argument("--corner", nargs=4, action="append", required=True,
                       metavar=("NAME", "LIB", "VIEW", "ROUTED"))
    check.add_argument("--flat", nargs=3, action="append", metavar=("NAME", "VIEW", "FLAT"))
    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            write_wrapper(args.lib, args.out)
            return
        if args.command == "shift":
            shift_early(args.lib, args.pin, args.ps, args.out)
            return
        passed = run_compare(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        passed = False
    print(f"VIEWS {'PASS' if passed else 'FAIL'} eq_top")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
