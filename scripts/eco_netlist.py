#!/usr/bin/env python3
# =============================================================================
# eco_netlist.py
# Database edits that add the monitor to the routed top
# =============================================================================
"""Writes the edits of the functional ECO as a Tcl script of database
commands, for the routed top of the frozen design.

The edits take from the synthesis of the patched RTL the cells of one kept
module (the new unit), the new registers and clock gates of the top, and the
gates that lie between those and the registers, gates and ports that the
routed top already holds. A hand-written gate-level patch then joins the
unit's read data and the changed register bits in front of named flip-flops.
Combinational cells of the two netlists never pair by name; registers, clock
gates, blocks and ports do.
"""

import argparse
import re
import sys
from collections import OrderedDict, defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUFx|HB[0-9]x)")
WEAK_INVERTER = re.compile(r"^INVxp")


# -----------------------------------------------------------------------------
# Structural Verilog
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(0)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = OrderedDict()    # name -> (direction, [bits])
        self.buses = {}               # name -> [bits], msb first
        self.instances = OrderedDict()  # name -> (master, {pin: [bits]})


def bits_of(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def parse_verilog(path):
    stream = list(tokens(open(path).read()))
    modules = OrderedDict()
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            raise SyntaxError("%s: expected %s, found %s near token %d" % (path, expected, token, position))
        position += 1
        return token

    def peek():
        return stream[position]

    def bus_range():
        if peek() != "[":
            return None, None
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def expression(module):
        token = take()
        if token == "{":
            result = []
            while True:
                result += expression(module)
                if take() == "}":
                    return result
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return ["1'b%d" % ((number >> index) & 1) for index in reversed(range(int(width)))]
        name = plain(token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                return bits_of(name, high, low)
            take("]")
            return ["%s[%d]" % (name, high)]
        if name in module.buses:
            return list(module.buses[name])
        return [name]

    while position < len(stream):
        if take() != "module":
            continue
        module = Module(plain(take()))
        modules[module.name] = module
        direction = None
        msb = lsb = None
        while True:
            token = take()
            if token == ";":
                break
            if token in ("input", "output", "inout"):
                direction = token
                msb, lsb = bus_range()
            elif direction and token not in ("(", ")", ","):
                name = plain(token)
                bits = [name] if msb is None else bits_of(name, msb, lsb)
                if msb is not None:
                    module.buses[name] = bits
                module.ports[name] = (direction, bits)
        while peek() != "endmodule":
            token = take()
            if token in ("input", "output", "inout", "wire"):
                msb, lsb = bus_range()
                while True:
                    name = plain(take())
                    bits = [name] if msb is None else bits_of(name, msb, lsb)
                    if msb is not None:
                        module.buses[name] = bits
                    if token != "wire":
                        module.ports[name] = (token, bits)
                    if take() == ";":
                        break
            elif token == "assign":
                raise SyntaxError("%s: assign statements are not handled" % path)
            else:
                master = token
                if peek() == "#":
                    raise SyntaxError("%s: parameters on %s are not handled" % (path, master))
                name = plain(take())
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = plain(take())
                    take("(")
                    pins[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[name] = (master, pins)
        take("endmodule")
    return modules


def lef_directions(paths):
    directions = defaultdict(dict)
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def safe(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

class Edits:
    def __init__(self, args):
        self.directions = lef_directions(args.lef)
        self.synth = parse_verilog(args.synth)
        self.top = self.synth[args.top]
        self.unit = self.synth[args.module]
        self.start = parse_verilog(args.start)[args.top]
        self.unit_instance = args.instance
        self.scan_map = dict(pair.split(":") for pair in args.scan_map)
        self.tap_cell = args.tap_cell
        self.nets = OrderedDict()       # new net -> (scope, source net)
        self.cells = OrderedDict()      # new instance -> (master, {pin: connection})
        self.boundary = OrderedDict()   # connection key -> Tcl expression of a present net
        self.copied = set()
        self.new_registers = []
        self.drivers = self.drivers_of(self.top)
        self.start_drivers = self.drivers_of(self.start)

        # Registers pair by their RTL name; the suffix after $ names the
        # mapping, which two syntheses can choose differently
        self.start_registers = {}
        for name, (master, pins) in self.start.instances.items():
            if SEQUENTIAL.match(master):
                self.start_registers[name.split("$")[0]] = name

    def pin_direction(self, master, pin):
        if master == self.unit.name:
            return {"input": "INPUT", "output": "OUTPUT"}[self.unit.ports[pin][0]]
        try:
            return self.directions[master][pin]
        except KeyError:
            raise SystemExit("eco_netlist.py: no direction for %s/%s in the LEFs" % (master, pin))

    def drivers_of(self, module):
        drivers = {}
        for port, (direction, bits) in module.ports.items():
            if direction == "input":
                for bit in bits:
                    drivers[bit] = ("port", bit)
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                if master in self.synth and master != self.unit.name:
                    continue
                if master == self.unit.name:
                    direction = self.unit.ports[pin][0]
                    if direction != "output":
                        continue
                    drivers[bits[0]] = (name, pin)
                    continue
                for bit_pin, bit in zip(self.pin_bits(master, pin, len(bits)), bits):
                    if self.directions.get(master, {}).get(bit_pin) == "OUTPUT":
                        drivers[bit] = (name, bit_pin)
        return drivers

    # A block's bus pin is named bit by bit in its LEF, most significant first
    # in the netlist's connection
    def pin_bits(self, master, pin, width):
        pins = self.directions.get(master, {})
        if pin in pins or width == 1:
            return [pin]
        indexes = [int(name[len(pin) + 1:-1]) for name in pins if name.startswith(pin + "[")]
        if len(indexes) != width:
            return [None] * width
        return ["%s[%d]" % (pin, index) for index in sorted(indexes, reverse=True)]

    # The start's name of a register, gate or block of the synthesized top
    def present_name(self, name):
        master = self.top.instances[name][0]
        if SEQUENTIAL.match(master):
            return self.start_registers.get(name.split("$")[0])
        if not re.search(r"_ASAP7_75t_[A-Z]+$", master) and name in self.start.instances:
            return name
        return None

    # A net of the synthesized top, as a net of the edited database
    def top_net(self, bit):
        if bit.startswith("1'b"):
            raise SystemExit("eco_netlist.py: constant %s at the edge of the edit is not handled" % bit)
        port = bit.split("[")[0]
        if port in self.top.ports and self.top.ports[port][0] == "output":
            return self.present_port(bit)
        driver = self.drivers.get(bit)
        if driver is None:
            raise SystemExit("eco_netlist.py: net %s of the synthesized top has no driver" % bit)
        if driver[0] == "port":
            return self.present_port(bit)
        name, pin = driver
        if name == self.unit_instance:
            return self.new_net("unit_", pin)
        if self.present_name(name):
            return self.present_pin(self.present_name(name), pin)
        if self.top.instances[name][0] in self.synth:
            raise SystemExit("eco_netlist.py: %s drives %s from a kept module" % (name, bit))
        self.copy_top_cell(name)
        return self.new_net("", bit)

    # Output ports of the top are taken where their buffers start, so that the
    # port's own driver and load stay as they are. Where a weak inverter starts
    # them, sized for the port's buffer alone, a new inverter on the same input
    # is the tap.
    def present_port(self, bit):
        direction = self.top.ports.get(bit.split("[")[0], ("", []))[0]
        if direction != "output":
            key = "port " + bit
            self.boundary[key] = "[[$block findBTerm {%s}] getNet]" % bit
            return key
        net = bit
        while True:
            driver = self.start_drivers.get(net)
            if driver is None or driver[0] == "port":
                raise SystemExit("eco_netlist.py: output %s has no driver in the start netlist" % bit)
            name, pin = driver
            master, pins = self.start.instances[name]
            if WEAK_INVERTER.match(master):
                return self.tap(bit, name)
            if not BUFFER.match(master):
                return self.present_pin(name, pin)
            net = pins["A"][0]

    def tap(self, bit, inverter):
        key = "pin %s/A" % inverter
        self.boundary[key] = "[[[$block findInst {%s}] findITerm A] getNet]" % odb_name(inverter)
        output = self.new_net("tap_", bit)
        self.add_cell("eco_tap_" + safe(bit), self.tap_cell, OrderedDict([("A", key), ("Y", output)]))
        return output

    def present_pin(self, name, pin):
        key = "pin %s/%s" % (name, pin)
        self.boundary[key] = "[[[$block findInst {%s}] findITerm %s] getNet]" % (odb_name(name), pin)
        return key

    # One new net for each net of a source netlist, by scope
    def new_net(self, scope, original):
        name = "eco_net_%s%s" % (scope, safe(original))
        owner = self.nets.setdefault(name, (scope, original))
        if owner != (scope, original):
            raise SystemExit("eco_netlist.py: nets %s and %s both map to %s" % (owner, (scope, original), name))
        return "net " + name

    def add_cell(self, name, master, connections):
        if name in self.cells or name in self.start.instances:
            raise SystemExit("eco_netlist.py: instance %s exists already" % name)
        self.cells[name] = (master, connections)

    def copy_top_cell(self, name):
        if name in self.copied:
            return
        self.copied.add(name)
        master, pins = self.top.instances[name]
        new_name = name if SEQUENTIAL.match(master) else "eco_" + safe(name)
        connections = OrderedDict()
        for pin, bits in pins.items():
            if not bits:
                continue
            if self.pin_direction(master, pin) == "OUTPUT":
                connections[pin] = self.new_net("", bits[0])
        for pin, bits in pins.items():
            if bits and self.pin_direction(master, pin) == "INPUT":
                connections[pin] = self.top_net(bits[0])
        self.add_cell(new_name, master, connections)

    # The kept module's cells, flattened under the instance's name
    def copy_unit(self):
        master, pins = self.top.instances[self.unit_instance]
        outside = {}
        for port, (direction, bits) in self.unit.ports.items():
            if direction == "output":
                for bit in bits:
                    outside[bit] = self.new_net("unit_", bit)
                continue
            connected = pins.get(port, [])
            if len(connected) != len(bits):
                raise SystemExit("eco_netlist.py: port %s of %s has %d bits, %d connected"
                                 % (port, self.unit_instance, len(bits), len(connected)))
            for inner, outer in zip(bits, connected):
                outside[inner] = self.top_net(outer)
        for name, (cell, cell_pins) in self.unit.instances.items():
            connections = OrderedDict()
            for pin, bits in cell_pins.items():
                if not bits:
                    continue
                bit = bits[0]
                connections[pin] = outside[bit] if bit in outside else self.new_net("unit_", bit)
            self.add_cell("%s.%s" % (self.unit_instance, name), cell, connections)

    def copy_new_registers(self):
        for name, (master, pins) in self.top.instances.items():
            if name == self.unit_instance or not SEQUENTIAL.match(master):
                continue
            if self.present_name(name) is None:
                self.new_registers.append(name)
                self.copy_top_cell(name)

    # The buffer that an input port drives alone, so that a patch joins the
    # port's signal behind it and the port keeps its buffer
    def port_buffer(self, port):
        loads = [(name, pin) for name, (master, pins) in self.start.instances.items()
                 for pin, bits in pins.items() if bits == [port]]
        if len(loads) != 1 or not BUFFER.match(self.start.instances[loads[0][0]][0]):
            raise SystemExit("eco_netlist.py: input %s does not drive one buffer alone" % port)
        return loads[0][0]

    # Input pins of the start netlist on the net of a port or of a cell's
    # pin, scan inputs left out, since the chains keep their order
    def loads_of(self, target):
        if target.startswith("port "):
            net = target[len("port "):]
        else:
            name, pin = target.rsplit("/", 1)
            if name not in self.start.instances:
                raise SystemExit("eco_netlist.py: no cell %s in the start netlist" % name)
            net = self.start.instances[name][1][pin][0]
        loads = []
        for name, (master, pins) in self.start.instances.items():
            for pin, bits in pins.items():
                if net in bits and len(bits) == 1 and pin != "SI" \
                        and self.directions.get(master, {}).get(pin) == "INPUT":
                    loads.append("%s/%s" % (name, pin))
        if not loads:
            raise SystemExit("eco_netlist.py: no load on the net of %s" % target)
        return loads

    # Hand-written patch: its ports bind to pins of the database by a table
    def apply_patch(self, patch_module, bindings):
        replaced = {}
        for port, (direction, bits) in patch_module.ports.items():
            if port not in bindings:
                raise SystemExit("eco_netlist.py: patch port %s has no binding" % port)
        outside = {}
        for port, (direction, bits) in patch_module.ports.items():
            kind, pattern = bindings[port]
            for index, bit in enumerate(reversed(bits)):
                target = pattern.format(index=index)
                if kind == "loads":
                    outside[bit] = self.new_net("patch_", bit)
                    for load in self.loads_of(target):
                        replaced[load] = outside[bit]
                elif kind == "old":
                    name, pin = target.rsplit("/", 1)
                    outside[bit] = self.present_pin(name, pin)
                    replaced[target] = None
                elif kind == "new":
                    name, pin = target.rsplit("/", 1)
                    outside[bit] = self.new_net("patch_", bit)
                    replaced[target] = outside[bit]
                elif kind == "pin":
                    name, pin = target.rsplit("/", 1)
                    if name in self.cells:
                        outside[bit] = self.cells[name][1][pin]
                    else:
                        outside[bit] = self.present_pin(name, pin)
                elif kind == "unit":
                    if ("eco_net_unit_" + safe(target)) not in self.nets:
                        raise SystemExit("eco_netlist.py: unit output %s is not in the unit" % target)
                    outside[bit] = self.new_net("unit_", target)
        for name, (cell, cell_pins) in patch_module.instances.items():
            connections = OrderedDict()
            for pin, bits in cell_pins.items():
                bit = bits[0]
                connections[pin] = outside[bit] if bit in outside else self.new_net("patch_", bit)
            self.add_cell("eco_patch_" + safe(name), cell, connections)
        return {target: net for target, net in replaced.items() if net is not None}

    def swap_scan(self, scan_enable):
        for name, (master, connections) in list(self.cells.items()):
            match = re.match(r"^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$", master)
            if match and match.group(1) in self.scan_map:
                scan_master = self.scan_map[match.group(1)] + match.group(2)
                connections["SE"] = scan_enable
                connections["SI"] = connections["D"]
                self.cells[name] = (scan_master, connections)

    def write_tcl(self, path, reconnect):
        out = open(path, "w")
        out.write("# Generated by scripts/eco_netlist.py; do not edit\n")
        out.write("set block [ord::get_db_block]\nset db [ord::get_db]\n\n")
        out.write("# Present nets at the edge of the edit\n")
        names = {}
        for index, (key, expression) in enumerate(self.boundary.items()):
            names[key] = "present(%d)" % index
            out.write("set %s %s\n" % (names[key], expression))
            out.write("if {$%s eq \"NULL\"} { error {no net at %s} }\n" % (names[key], key))
        out.write("\n# New nets\n")
        for net in self.nets:
            names["net " + net] = "new(%s)" % net
            out.write("set new(%s) [odb::dbNet_create $block %s]\n" % (net, net))
        out.write("\n# New cells\n")
        for name, (master, connections) in self.cells.items():
            out.write("set inst [odb::dbInst_create $block [$db findMaster %s] {%s}]\n" % (master, odb_name(name)))
            for pin, key in connections.items():
                out.write("[$inst findITerm %s] connect $%s\n" % (pin, names[key]))
        out.write("\n# Patched pins\n")
        for target, key in reconnect.items():
            name, pin = target.rsplit("/", 1)
            out.write("set iterm [[$block findInst {%s}] findITerm %s]\n" % (odb_name(name), pin))
            out.write("$iterm disconnect\n$iterm connect $%s\n" % names[key])
        out.write("puts \"eco edits: %d cells, %d nets, %d pins patched\"\n"
                  % (len(self.cells), len(self.nets), len(reconnect)))
        out.close()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--start", required=True, help="netlist of the routed top")
    parser.add_argument("--synth", required=True, help="synthesis of the patched RTL, the unit kept")
    parser.add_argument("--patch", required=True, help="hand-written gate-level patch of the read data")
    parser.add_argument("--bridge-patch", required=True, help="hand-written gate-level patch of the bridge handshake")
    parser.add_argument("--top", default="eq_top")
    parser.add_argument("--module", default="eq_quality_monitor")
    parser.add_argument("--instance", default="u_quality_monitor")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scan-map", nargs="*", default=["DFFHQNx1:SDFHx1", "DFFHQNx2:SDFHx2", "DFFHQNx3:SDFHx3"])
    parser.add_argument("--tap-cell", default="INVx1_ASAP7_75t_L", help="inverter that taps an output port's signal")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--cells", required=True, help="list of the new cells")
    args = parser.parse_args()

    edits = Edits(args)
    edits.copy_unit()
    edits.copy_new_registers()

    # Patch bindings: read-hold data in front of the bridge's read register,
    # the held request, the new MONITOR register and the unit's read data
    bindings = {
        "old_data":     ("old",  "u_reg_bridge.read_hold[{index}]$_DFF_P_/D"),
        "new_data":     ("new",  "u_reg_bridge.read_hold[{index}]$_DFF_P_/D"),
        "held_write_n": ("pin",  "u_reg_bridge.held_write$_DFF_P_/QN"),
        "address_n":    ("pin",  "u_reg_bridge.held_addr[{index}]$_DFF_P_/QN"),
        "limit_n":      ("pin",  "u_reg_block.monitor_limit[{index}]$_DFF_P_/QN"),
        "code_n":       ("pin",  "u_reg_block.monitor_code[{index}]$_DFF_P_/QN"),
        "monitor_data": ("unit", "read_data[{index}]"),
    }
    reconnect = edits.apply_patch(list(parse_verilog(args.patch).values())[0], bindings)

    # Bridge handshake: the request behind the port's buffer and the
    # acknowledge synchronizer's output, each masked by the reg_clk reset
    # synchronizer's first plain stage
    request_buffer = edits.port_buffer("reg_req")
    bridge_bindings = {
        "request":      ("pin",   request_buffer + "/Y"),
        "request_open": ("loads", request_buffer + "/Y"),
        "first_rst_n":  ("pin",   "u_core_reset.u_reg_sync.sync_stage2$_DFF_P_/D"),
        "first_rst":    ("pin",   "u_core_reset.u_reg_sync.sync_stage1$_DFF_P_/QN"),
        "ack_seen_n":   ("pin",   "u_reg_bridge.u_ack_sync.stage2$_DFF_P_/QN"),
        "ack_open_n":   ("loads", "u_reg_bridge.u_ack_sync.stage2$_DFF_P_/QN"),
    }
    bridge = edits.apply_patch(list(parse_verilog(args.bridge_patch).values())[0], bridge_bindings)
    if set(bridge) & set(reconnect):
        raise SystemExit("eco_netlist.py: the two patches change one pin")
    reconnect.update(bridge)
    edits.swap_scan(edits.present_port("scan_en"))
    edits.write_tcl(args.tcl, reconnect)

    with open(args.cells, "w") as out:
        out.write("# Generated by scripts/eco_netlist.py: cells the ECO adds\n")
        out.write("# New registers and gates of the top: %s\n" % " ".join(edits.new_registers))
        for name, (master, connections) in edits.cells.items():
            out.write("%s %s\n" % (name, master))
    counts = defaultdict(int)
    for name, (master, connections) in edits.cells.items():
        group = ("unit" if name.startswith(args.instance + ".") else "patch" if name.startswith("eco_patch_")
                 else "tap" if name.startswith("eco_tap_") else "top")
        counts[group] += 1
    flops = sum(1 for master, _ in edits.cells.values() if re.match(r"^(DFF|SDF)", master))
    print("eco_netlist.py: %d cells (unit %d, top %d, output taps %d, patch %d), %d flip-flops, %d nets, %d pins patched"
          % (len(edits.cells), counts["unit"], counts["top"], counts["tap"], counts["patch"], flops, len(edits.nets),
             len(reconnect)))


if __name__ == "__main__":
    main()
