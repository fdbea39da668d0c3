#!/usr/bin/env python3
# =============================================================================
# toggle_rate.py
# Datapath flip-flop toggle rate of a workload dump
# =============================================================================

import argparse
import re
import sys

# Requirement of the power-virus run: at least 40% of the datapath flops
# toggle per cycle
TOGGLE_TARGET = 0.40

# Datapath registers (specification, section 10.1), by scope and name under dut
DATAPATH = [
    (r"u_sample_in",                    r"input_data|history"),
    (r"u_tile\[\d\]\.u_window",         r"early_copy|late_copy|delay1|delay2|delay3"),
    (r"u_tile\[\d\]\.g_slice\[\d\]\.u_ffe", r"reduced"),
    (r"u_tile\[\d\]\.g_slice\[\d\]\.u_slicer",
     r"dp|dm|y_negative|y_below_level|y_below_minus_level|hard_bit|soft_value|error_negative"),
    (r"u_tile\[\d\]\.u_gradient",       r"grad_data"),
    (r"u_gradient_sum",                 r"column_sum|total"),
    (r"u_output_assembly",              r"dec_hard|dec_soft"),
]


def read_window(path, failure):
    """Activity window printed by the workload run, or None with the reason."""
    window = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"FIGURE (window_start_ns|window_end_ns) (\S+)", line.strip())
                if match:
                    window[match.group(1)] = float(match.group(2))
    except OSError as error:
        print(f"{failure}: {error}")
        return None
    if set(window) != {"window_start_ns", "window_end_ns"}:
        print(f"{failure}: the log gives no activity window")
        return None
    return window


def judge(bits, edges, toggles, figure, label):
    """Rate over the window against the target, as an exit status."""
    if edges == 0:
        print(f"{label} FAIL: no clock edge in the window")
        return 1
    rate = toggles / (bits * edges)
    print(f"datapath flop bits {bits}, cycles {edges}, bit toggles {toggles}")
    print(f"FIGURE {figure} {rate:.3f}")
    if rate < TOGGLE_TARGET:
        print(f"{label} FAIL: {100 * rate:.1f}% under {100 * TOGGLE_TARGET:.0f}%")
        return 1
    print(f"{label} PASS: {100 * rate:.1f}% of datapath flops toggle per cycle")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--log", required=True, help="simulation log with the window figures")
    parser.add_argument("--dut", default="eq_tb.dut")
    parser.add_argument("--clock", default="core_clk")
    arguments = parser.parse_args()

    window = read_window(arguments.log, "TOGGLE RATE FAIL")
    if window is None:
        return 1

    patterns = [(re.compile(rf"^{re.escape(arguments.dut)}\.{scope}$"), re.compile(rf"^({names})$"))
                for scope, names in DATAPATH]
    selected = {}
    clock_id = None
    scope = []
    timescale_ps = None
    start_ps = end_ps = None
    toggles = 0
    edges = 0
    values = {}

    try:
        handle = open(arguments.vcd)
    except OSError as error:
        print(f"TOGGLE RATE FAIL: {error}")
        return 1
    with handle:
        in_header = True
        pending_timescale = False
        now = 0
        for line in handle:
            if in_header:
                words = line.split()
                if not words:
                    continue
                if pending_timescale or words[0] == "$timescale":
                    text = " ".join(word for word in words if word not in ("$timescale", "$end"))
                    if text:
                        match = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                        if not match:
                            print(f"TOGGLE RATE FAIL: timescale '{text}' not understood")
                            return 1
                        unit = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
                        timescale_ps = int(match.group(1)) * unit
                        start_ps = window["window_start_ns"] * 1000 / timescale_ps
                        end_ps = window["window_end_ns"] * 1000 / timescale_ps
                    pending_timescale = "$end" not in words
                elif words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    width, identifier, name = int(words[2]), words[3], words[4]
                    path = ".".join(scope)
                    if path == arguments.dut and name == arguments.clock:
                        clock_id = identifier
                    for scope_pattern, name_pattern in patterns:
                        if scope_pattern.match(path) and name_pattern.match(name):
                            selected[identifier] = width
                elif words[0] == "$enddefinitions":
                    in_header = False
                    if timescale_ps is None or clock_id is None or not selected:
                        print("TOGGLE RATE FAIL: no timescale, clock or datapath register in the dump")
                        return 1
                continue

            first = line[:1]
            if first == "#":
                now = int(line[1:])
                if now > end_ps:
                    break
                continue
            if first in "01xzXZ":
                value, identifier = first, line[1:].strip()
            elif first == "b":
                value, identifier = line[1:].split()
            else:
                continue
            if identifier == clock_id:
                if value == "1" and start_ps <= now < end_ps:
                    edges += 1
                continue
            width = selected.get(identifier)
            if width is None:
                continue
            value = value.rjust(width, "0")[-width:]
            old = values.get(identifier)
            values[identifier] = value
            if old is not None and start_ps <= now < end_ps:
                toggles += sum(1 for a, b in zip(old, value) if a != b)

    return judge(sum(selected.values()), edges, toggles, "toggle_rate", "TOGGLE RATE")


if __name__ == "__main__":
    sys.exit(main())
