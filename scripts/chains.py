# =============================================================================
# chains.py
# Scan chains traced through a placed DEF
# =============================================================================

import re

SCAN_FLOP    = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|HB\dx|INV)")
INVERTING    = re.compile(r"^INV")


def connectivity(design, macros):
    """Readers of each net and the net of each pin, by instance and pin."""
    readers = {}
    net_of = {}
    unknown = []
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if design.pins.get(pin, {}).get("direction") != "INPUT":
                    readers.setdefault(net, []).append(("PIN", pin))
                continue
            master = design.components.get(instance, {}).get("master")
            if master is None:
                unknown.append(f"net {net} names unknown instance {instance}")
                continue
            if macros.get(master, {}).get("pins", {}).get(pin) != "OUTPUT":
                readers.setdefault(net, []).append((instance, pin))
    return readers, net_of, unknown


def trace(design, macros, chains, orders=None):
    """Length and inverter count of each chain from scan_in[j] to scan_out[j], its flops, and the misses.

    Where orders is a dictionary, it receives the flops of each chain in shift order."""
    readers, net_of, misses = connectivity(design, macros)

    def next_stage(net, index):
        """Scan inputs or the scan output that a net reaches through buffers and inverters."""
        found = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in readers.get(current, []):
                if instance == "PIN":
                    if pin == f"scan_out[{index}]":
                        found.append(("PIN", pin, inversions))
                elif pin == "SI":
                    found.append((instance, pin, inversions))
                elif PASS_THROUGH.match(design.components[instance]["master"]):
                    output = net_of.get((instance, "Y"))
                    if output is not None:
                        step = 1 if INVERTING.match(design.components[instance]["master"]) else 0
                        frontier.append((output, inversions + step))
        return found

    on_chain = set()
    lengths = {}
    inverters = {}
    for index in chains:
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        if net is None:
            misses.append(f"scan_in[{index}] drives nothing")
            continue
        length = 0
        inverted = 0
        ended = False
        while net is not None:
            stages = next_stage(net, index)
            if len(stages) != 1:
                misses.append(f"chain {index}: net {net} reaches {len(stages)} scan inputs")
                break
            instance, pin, inversions = stages[0]
            inverted += inversions
            if instance == "PIN":
                ended = True
                break
            if instance in on_chain:
                misses.append(f"flop {instance} on two chains")
                break
            on_chain.add(instance)
            if orders is not None:
                orders.setdefault(index, []).append(instance)
            length += 1
            net = net_of.get((instance, "QN"))
        if not ended:
            misses.append(f"chain {index} does not reach scan_out[{index}] (stopped after {length} flops)")
        lengths[index] = length
        inverters[index] = inverted
    return lengths, inverters, on_chain, misses
