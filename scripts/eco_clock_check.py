#!/usr/bin/env python3
# =============================================================================
# eco_clock_check.py
# Clock rule spacing and rerouted clock nets of an ECO
# =============================================================================

# Usage:
#   eco_clock_check.py spacing START.def FINAL.def [--tech TECH.lef] [--report FILE]
#   eco_clock_check.py nets START.def FINAL.def
#   eco_clock_check.py plant FINAL.def OUT.def --fault wire|branch
#
# spacing measures, on each routing layer, the distance between every shape
# of a net with a non-default rule and every shape that the ECO laid (the
# wiring of nets that are new or whose wiring differs from the start), and
# fails on any pair closer than the rule's spacing. Pairs of two start shapes
# are counted apart and not judged. Tapered paths take the default rule, as
# in DEF, and are counted apart too.
#
# nets lists every start clock net whose wiring the ECO changed, and fails
# unless each is a leaf (its start loads are all clock pins of registers and
# gates) that gained a pin. plant writes the failing cases' inputs.
import argparse
import math
import sys
from collections import defaultdict

from def_hold import DEFAULT_TECH, DefError, DefFile, Tech, def_via_rects, net_rects, read_nets, read_rules, read_vias, write_lines

BIN = 2000  # DEF units, spatial bins


# -----------------------------------------------------------------------------
# spacing
# -----------------------------------------------------------------------------

def distance(first, second):
    dx = max(first[1] - second[3], second[1] - first[3], 0)
    dy = max(first[2] - second[4], second[2] - first[4], 0)
    return math.hypot(dx, dy)


def spacing(arguments):
    tech = Tech(arguments.tech)
    start = DefFile(arguments.start)
    final = DefFile(arguments.final)
    units = final.units
    if units is None or start.units != units:
        raise DefError(f"{final.path}: no UNITS DISTANCE MICRONS, or other units than {start.path}")
    start_nets = read_nets(start)
    final_nets = read_nets(final)
    layer_vias = dict(tech.via_layers)
    layer_vias.update(read_vias(final))
    own_vias = def_via_rects(final)
    widths = read_rules(final)
    spacings = read_rules(final, "SPACING")

    ruled = {name: net for name, net in final_nets.items() if net.rule is not None}
    laid = {name for name, net in final_nets.items() if net.wiring and (
        name not in start_nets or [token for token, _ in net.wiring] != [token for token, _ in start_nets[name].wiring])}
    if not ruled:
        raise DefError(f"{final.path}: no net with a non-default rule")
    if not laid:
        raise DefError(f"{final.path}: no wiring differs from {start.path}")

    # Shapes that the ECO laid, binned by layer
    bins = defaultdict(list)
    laid_count = 0
    for name in laid:
        for rect, _ in net_rects(final_nets[name], tech, units, layer_vias, own_vias, widths):
            laid_count += 1
            layer, x1, y1, x2, y2 = rect
            for bx in range(x1 // BIN, x2 // BIN + 1):
                for by in range(y1 // BIN, y2 // BIN + 1):
                    bins[(layer, bx, by)].append((name, rect))

    # Rule shapes against them, and against the start's own shapes
    start_bins = defaultdict(list)
    for name, net in final_nets.items():
        if name in laid:
            continue
        for rect, _ in net_rects(net, tech, units, layer_vias, own_vias, widths):
            layer, x1, y1, x2, y2 = rect
            for bx in range(x1 // BIN, x2 // BIN + 1):
                for by in range(y1 // BIN, y2 // BIN + 1):
                    start_bins[(layer, bx, by)].append((name, rect))

    judged = defaultdict(lambda: [0, 0, None])    # layer: pairs, below, worst
    tapered = defaultdict(lambda: [0, 0, None])
    start_only = defaultdict(lambda: [0, 0, None])
    worst_pairs = []
    rule_count = 0
    for name, net in sorted(ruled.items()):
        rule = spacings.get(net.rule)
        if not rule:
            raise DefError(f"{final.path}: rule {net.rule} has no SPACING")
        for rect, taper in net_rects(net, tech, units, layer_vias, own_vias, widths):
            rule_count += 1
            layer, x1, y1, x2, y2 = rect
            if layer not in rule:
                raise DefError(f"{final.path}: rule {net.rule} has no spacing on {layer}")
            bound = rule[layer]
            reach = bound // BIN + 1
            for table, own_laid in ((bins, True), (start_bins, False)):
                seen = set()
                for bx in range(x1 // BIN - reach, x2 // BIN + reach + 1):
                    for by in range(y1 // BIN - reach, y2 // BIN + reach + 1):
                        for other, box in table.get((layer, bx, by), ()):
                            if other == name or (other, box) in seen:
                                continue
                            seen.add((other, box))
                            gap = distance(rect, box)
                            if gap >= bound:
                                continue
                            if not own_laid and name not in laid:
                                tally = start_only[layer]
                            elif taper:
                                tally = tapered[layer]
                            else:
                                tally = judged[layer]
                                worst_pairs.append((gap, layer, name, other, rect, box))
                            tally[1] += 1
                            tally[2] = gap if tally[2] is None else min(tally[2], gap)

    # Report
    lines = [f"rule nets: {len(ruled)}, {rule_count} shapes",
             f"nets laid by the ECO: {len(laid)}, {laid_count} shapes",
             f"{'layer':<6} {'rule':>6} {'below':>6} {'worst':>8} {'tapered':>8} {'start':>6}"]
    total = 0
    for layer in sorted(set(judged) | set(tapered) | set(start_only) | {layer for r in spacings.values() for layer in r
                                                                          if tech.routing(layer)}):
        if not tech.routing(layer):
            continue
        bound = max((rule.get(layer, 0) for rule in spacings.values()), default=0)
        below, worst = judged[layer][1], judged[layer][2]
        total += below
        lines.append(f"{layer:<6} {bound / units:6.3f} {below:6d} "
                     f"{(f'{worst / units:.3f}' if worst is not None else '-'):>8} "
                     f"{tapered[layer][1]:8d} {start_only[layer][1]:6d}")
    for gap, layer, name, other, rect, box in sorted(worst_pairs)[:20]:
        lines.append(f"below: {layer} {gap / units:.3f} um {name} ({rect[1]} {rect[2]} {rect[3]} {rect[4]}) "
                     f"against {other} ({box[1]} {box[2]} {box[3]} {box[4]})")
    worst = min((pair[0] for pair in worst_pairs), default=None)
    verdict = "PASS" if total == 0 else "FAIL"
    lines.append(f"CLOCK RULE SPACING {verdict}: {total} pairs below the rule's spacing"
                 + (f", worst {worst / units:.3f} um" if worst is not None else ""))
    text = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0 if total == 0 else 1


# -----------------------------------------------------------------------------
# nets
# -----------------------------------------------------------------------------

def clock_nets(arguments):
    start_nets = read_nets(DefFile(arguments.start))
    final_nets = read_nets(DefFile(arguments.final))
    clocks = [name for name, net in start_nets.items() if net.use == "CLOCK"]
    if not clocks:
        raise DefError(f"{arguments.start}: no clock net")
    rerouted = 0
    faults = 0
    for name in sorted(clocks):
        old = start_nets[name]
        new = final_nets.get(name)
        if new is None:
            print(f"fault: {name} is not in {arguments.final}")
            faults += 1
            continue
        if [token for token, _ in old.wiring] == [token for token, _ in new.wiring]:
            continue
        rerouted += 1
        loads = [pin for pin in old.connections if pin[1] not in ("Y", "GCLK") and pin[0] != "PIN"]
        leaf = bool(loads) and all(pin == "CLK" for _, pin in loads)
        gained = sorted(set(new.connections) - set(old.connections))
        lost = sorted(set(old.connections) - set(new.connections))
        kind = "leaf" if leaf else "branch"
        print(f"{kind:6} {name}: {len(old.connections)} pins at the start, {len(gained)} gained, {len(lost)} lost")
        if not leaf or not gained or lost:
            print(f"fault: {name} is a rerouted {kind} net" + (" with no new pin" if not gained else "")
                  + (f" that lost {len(lost)} pins" if lost else ""))
            faults += 1
    print(f"start clock nets: {len(clocks)}, rerouted: {rerouted}")
    print(f"CLOCK NETS {'PASS' if faults == 0 else 'FAIL'}: {faults} faults")
    return 0 if faults == 0 else 1


# -----------------------------------------------------------------------------
# plant
# -----------------------------------------------------------------------------

def plant(arguments):
    """A copy of FINAL.def with a planted fault, for the failing cases."""
    tech = Tech(arguments.tech)
    final = DefFile(arguments.final)
    nets = read_nets(final)
    lines = list(final.lines)
    if arguments.fault == "wire":
        # A new net one track beside the first long straight M4 wire of a ruled net
        layer_vias = dict(tech.via_layers)
        layer_vias.update(read_vias(final))
        widths = read_rules(final)
        for name, net in sorted(nets.items()):
            if net.rule is None or not net.wiring:
                continue
            for (layer, x1, y1, x2, y2), taper in net_rects(net, tech, final.units, layer_vias, {}, widths):
                if layer == "M4" and not taper and x2 - x1 > 2000:
                    y = (y1 + y2) // 2 + int(tech.spacing(layer, final.units) + tech.width(layer, final.units))
                    start, end = final.section("NETS")
                    count = len(final.statements("NETS")) + 1
                    lines[start] = f"NETS {count} ;\n"
                    lines.insert(end, f"    - planted_wire\n      + ROUTED M4 ( {x1 + 500} {y} ) ( {x2 - 500} {y} ) ;\n")
                    print(f"planted: M4 wire at y {y} beside {name} ({x1} {y1} {x2} {y2})")
                    write_lines(arguments.output, lines)
                    return 0
        raise DefError(f"{final.path}: no ruled M4 wire longer than 2000 units")
    # One more segment on the first branch net of the start tree
    for name, net in sorted(nets.items()):
        loads = [pin for _, pin in net.connections if pin not in ("Y", "GCLK")]
        if net.use == "CLOCK" and net.wiring and loads and all(pin == "A" for pin in loads):
            token, index = net.wiring[-1]
            lines[index] = lines[index].rstrip("\n").rstrip(" ;") + f"\n      NEW M4 ( 0 0 ) ( 100 0 ) ;\n"
            print(f"planted: a segment on branch net {name}")
            write_lines(arguments.output, lines)
            return 0
    raise DefError(f"{final.path}: no branch clock net")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="eco_clock_check.py")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("spacing")
    command.add_argument("start")
    command.add_argument("final")
    command.add_argument("--tech", default=DEFAULT_TECH)
    command.add_argument("--report")
    command = commands.add_parser("nets")
    command.add_argument("start")
    command.add_argument("final")
    command = commands.add_parser("plant")
    command.add_argument("final")
    command.add_argument("output")
    command.add_argument("--fault", choices=["wire", "branch"], required=True)
    command.add_argument("--tech", default=DEFAULT_TECH)
    arguments = parser.parse_args()
    try:
        return {"spacing": spacing, "nets": clock_nets, "plant": plant}[arguments.command](arguments)
    except (DefError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"ECO CLOCK CHECK FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
