#!/usr/bin/env python3
# =============================================================================
# wire_rc.py
# Wire estimate values fitted to routed parasitics
# =============================================================================

# Usage: wire_rc.py --signoff SIGNOFF.spef --clock-nets FILE --setrc setRC.tcl
#                   --signal VALUE|@FILE --clock-layers M4-M6
#                   --base E.spef --signal-doubled E.spef --clock-doubled E.spef
# The three estimates are of the routed layout: at the flow's values, with the
# signal value doubled (SIGNAL_SCALE 2 2), and with the layer values of the
# clock's routing layers doubled (CLOCK_LAYER_SCALE 2 2). Each sum over the nets
# of a class is then A + S s + L l in the two scales s and l, and the scales
# that make both classes meet the sign-off's sums are solved for, apart for
# resistance and capacitance. Nets with a load in the sign-off SPEF count.
# Exit 2 on a file that does not read, a clock net list that is empty or
# misses the SPEF, a net share under 99%, or estimates that do not move.
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_spef  # noqa: E402

MISSING_SHARE = 0.01
FIGURES = {"res": "resistance", "total": "capacitance"}


def fail(message):
    print(f"WIRE RC ERROR {message}")
    sys.exit(2)


def platform_values(path):
    """Layer values and the plain set_wire_rc values of setRC.tcl, kohm and fF per um."""
    layers, wires = {}, {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            continue
        match = re.match(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$", line)
        if match:
            wires[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not layers or "signal" not in wires:
        fail(f"{path}: no layer or signal wire values")
    return layers, wires


def signal_values(value, layers, wires):
    """Horizontal and vertical (resistance, capacitance) of a signal value."""
    if value.startswith("@"):
        try:
            value = open(value[1:]).read().strip()
        except OSError as error:
            fail(f"cannot read {value[1:]}: {error}")
    words = value.split()
    try:
        numbers = [float(word) for word in words]
    except ValueError:
        numbers = None
    if value == "platform":
        return wires["signal"], wires["signal"]
    if numbers and len(numbers) == 2:
        return tuple(numbers), tuple(numbers)
    if numbers and len(numbers) == 4:
        return tuple(numbers[:2]), tuple(numbers[2:])
    if not numbers and len(words) in (1, 2) and all(word in layers for word in words):
        return layers[words[0]], layers[words[-1]]
    fail(f"signal value '{value}' is neither platform, layers nor numbers")


def class_sums(nets, names):
    return {figure: sum(nets[name][figure] for name in names) for figure in FIGURES}


def main():
    parser = argparse.ArgumentParser()
    for name in ("signoff", "clock-nets", "setrc", "signal", "clock-layers", "base",
                 "signal-doubled", "clock-doubled"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    layers, wires = platform_values(args.setrc)
    horizontal, vertical = signal_values(args.signal, layers, wires)
    match = re.fullmatch(r"M(\d+)-M(\d+)", args.clock_layers)
    if not match:
        fail(f"clock layers '{args.clock_layers}' are not a range such as M4-M6")
    clock_layers = [f"M{index}" for index in range(int(match.group(1)), int(match.group(2)) + 1)]
    if any(layer not in layers for layer in clock_layers):
        fail(f"setRC.tcl lacks a layer of {args.clock_layers}")

    try:
        with open(args.clock_nets) as handle:
            clock_names = {compare_spef.clean(line.strip()) for line in handle if line.strip()}
    except OSError as error:
        fail(f"cannot read {args.clock_nets}: {error}")
    if not clock_names:
        fail(f"{args.clock_nets} names no net")

    try:
        routed = compare_spef.read(args.signoff)
        estimates = [compare_spef.read(path) for path in (args.base, args.signal_doubled, args.clock_doubled)]
    except SystemExit as error:
        fail(str(error))

    # Nets with a load, in every file
    loaded = [name for name, net in routed.items() if net["loads"]]
    shared = [name for name in loaded if all(name in estimate for estimate in estimates)]
    missing = len(loaded) - len(shared)
    print(f"{args.label} nets with a load: {len(loaded)} routed, {len(shared)} in every estimate, {missing} missing")
    if missing > MISSING_SHARE * len(loaded):
        fail(f"{missing} of {len(loaded)} loaded nets missing from the estimates")
    absent = sorted(clock_names - set(routed))
    if absent:
        fail(f"{len(absent)} clock nets not in the sign-off SPEF, such as {absent[0]}")
    classes = {"signal": [name for name in shared if name not in clock_names],
               "clock": [name for name in shared if name in clock_names]}
    if not classes["clock"]:
        fail("no clock net with a load in every file")

    # Linear model of each class sum in the two scales
    goal = {kind: class_sums(routed, names) for kind, names in classes.items()}
    runs = {kind: [class_sums(estimate, names) for estimate in estimates] for kind, names in classes.items()}
    scales = {}
    for figure in FIGURES:
        rows = []
        for kind in ("signal", "clock"):
            base, signal_doubled, clock_doubled = (run[figure] for run in runs[kind])
            slope_signal = signal_doubled - base
            slope_clock = clock_doubled - base
            constant = base - slope_signal - slope_clock
            rows.append((slope_signal, slope_clock, goal[kind][figure] - constant))
        (a, b, e), (c, d, f) = rows
        determinant = a * d - b * c
        if abs(determinant) < 1e-9 * max(abs(a * d), abs(b * c), 1e-30):
            fail(f"{FIGURES[figure]}: the estimates do not follow both scales")
        scales[figure] = ((e * d - b * f) / determinant, (a * f - e * c) / determinant)

    # Sums
    units = {"res": ("kohm", 1e-3), "total": ("fF", 1e3)}
    print(f"{'class':7} {'nets':>6} {'figure':12} {'routed':>12} {'estimate':>12} {'ratio':>7}")
    for kind, names in classes.items():
        for figure, label in FIGURES.items():
            unit, scale = units[figure]
            got, want = runs[kind][0][figure], goal[kind][figure]
            print(f"{kind:7} {len(names):6d} {label:12} {want * scale:9.2f} {unit:4}{got * scale:9.2f} {unit:4}"
                  f"{want / got:7.3f}")

    # Values in use and fitted, in kohm and fF per um
    r_signal, r_clock = scales["res"]
    c_signal, c_clock = scales["total"]
    print(f"{'value':22} {'R in use':>10} {'R fitted':>10} {'ratio':>7} {'C in use':>10} {'C fitted':>10} {'ratio':>7}")
    entries = [("signal horizontal", horizontal, r_signal, c_signal),
               ("signal vertical", vertical, r_signal, c_signal)]
    entries += [(f"clock layer {layer}", layers[layer], r_clock, c_clock) for layer in clock_layers]
    for name, (resistance, capacitance), r_scale, c_scale in entries:
        print(f"{name:22} {resistance:10.6f} {resistance * r_scale:10.6f} {r_scale:7.3f} "
              f"{capacitance:10.6f} {capacitance * c_scale:10.6f} {c_scale:7.3f}")
    print(f"FIGURE {args.label} SIGNAL_SCALE {r_signal:.4f} {c_signal:.4f}")
    print(f"FIGURE {args.label} CLOCK_LAYER_SCALE {r_clock:.4f} {c_clock:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
