#!/usr/bin/env python3
# =============================================================================
# def_hold.py
# Hold routed nets as special wiring around ECO routing
# =============================================================================

# Usage:
#   def_hold.py hold IN.def CHANGED.txt OUT.def [--tech TECH.lef] [--released FILE]
#   def_hold.py splice BASE.def ROUTED.def CHANGED.txt OUT.def
#   def_hold.py compare A.def B.def CHANGED.txt
#
# The router moves wires of regular nets next to the ones it routes, even
# dont_touch or FIXED ones, but leaves special nets alone. hold therefore
# turns every net that CHANGED.txt does not name into a special net with the
# same shapes. Nets that --released names are start nets that the router may
# move after all: their wiring is dropped and they are routed with the
# changed ones. splice takes the changed nets' new wiring back into the full
# DEF, and compare counts the other nets whose text differs.
import argparse
import os
import re
import sys
from decimal import Decimal

DEFAULT_TECH = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                            "platforms/asap7/lef/asap7_tech_1x_201209.lef")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES     = {"ROUTED", "FIXED", "COVER"}
INTEGER      = re.compile(r"-?\d+")


class DefError(Exception):
    pass


def fail(path, line, text):
    raise DefError(f"{path}:{line}: {text}")


# -----------------------------------------------------------------------------
# Technology LEF
# -----------------------------------------------------------------------------

def lef_tokens(path):
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r'"[^"]*"|#[^\n]*|[^\s"#]+', text):
        token = match.group(0)
        if not token.startswith("#"):
            yield token


def lef_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


class Tech:
    def __init__(self, path):
        self.path = path
        self.layer_type = {}
        self.width_um = {}
        self.spacing_um = {}
        self.via_layers = {}
        self.via_rects = {}      # via: (layer, x1, y1, x2, y2) in microns
        tokens = list(lef_tokens(path))
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                name = tokens[position + 1]
                end = position + 2
                while end < len(tokens) - 1 and not (tokens[end] == "END" and tokens[end + 1] == name):
                    end += 1
                if end >= len(tokens) - 1:
                    raise DefError(f"{path}: {token} {name} has no END")
                body = tokens[position + 2:end]
                if token == "LAYER":
                    self._layer(name, body)
                elif token == "VIA":
                    if body and body[0].upper() in ("DEFAULT", "GENERATED"):
                        body = body[1:]
                    self.via_layers[name] = [words[1] for words in lef_statements(body)
                                             if len(words) == 2 and words[0] == "LAYER"]
                    self._via(name, body)
                position = end + 2
            elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                end = position + 1
                while end < len(tokens) - 1 and not (tokens[end] == "END" and tokens[end + 1] == token):
                    end += 1
                position = end + 2
            elif token == "END":
                break
            else:
                while position < len(tokens) and tokens[position] != ";":
                    position += 1
                position += 1
        if not self.width_um:
            raise DefError(f"{path}: no routing layer with a WIDTH")

    def _layer(self, name, body):
        for words in lef_statements(body):
            if len(words) == 2 and words[0] == "TYPE":
                self.layer_type[name] = words[1]
            elif len(words) == 2 and words[0] == "WIDTH":
                self.width_um[name] = Decimal(words[1])
            elif len(words) == 2 and words[0] == "SPACING":
                self.spacing_um.setdefault(name, Decimal(words[1]))

    def _via(self, name, body):
        rects = []
        layer = None
        for words in lef_statements(body):
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) == 5 and words[0] == "RECT" and layer is not None:
                rects.append((layer, *(Decimal(value) for value in words[1:])))
        self.via_rects[name] = rects

    def routing(self, layer):
        return self.layer_type.get(layer) == "ROUTING"

    def width(self, layer, units):
        if layer not in self.width_um:
            raise DefError(f"{self.path}: layer {layer} has no default WIDTH")
        width = self.width_um[layer] * units
        if width != int(width) or int(width) % 2:
            raise DefError(f"{self.path}: {layer} width {width} is not an even number of DEF units")
        return int(width)

    def spacing(self, layer, units):
        if layer not in self.spacing_um:
            raise DefError(f"{self.path}: layer {layer} has no plain SPACING")
        return int(self.spacing_um[layer] * units)


# -----------------------------------------------------------------------------
# DEF text
# -----------------------------------------------------------------------------

class Statement:
    def __init__(self, first, last, tokens):
        self.first = first    # line indices, 0-based and inclusive
        self.last = last
        self.tokens = tokens  # (token, line index)

    def words(self):
        return [token for token, _ in self.tokens]


class DefFile:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="utf-8", errors="surrogateescape", newline="") as handle:
            self.lines = handle.readlines()
        self.units = None
        for line in self.lines:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                self.units = int(match.group(1))
                break

    def section(self, name, required=True):
        header = re.compile(rf"\s*{name}\s+(\d+)\s*;\s*$")
        footer = re.compile(rf"\s*END\s+{name}\s*$")
        starts = [index for index, line in enumerate(self.lines) if header.match(line)]
        ends = [index for index, line in enumerate(self.lines) if footer.match(line)]
        if not starts and not ends and not required:
            return None
        if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
            raise DefError(f"{self.path}: no single {name} ... END {name} section")
        return starts[0], ends[0]

    def statements(self, name, required=True):
        """Statements of a section, each starting and ending a line of its own."""
        bounds = self.section(name, required)
        if bounds is None:
            return None
        start, end = bounds
        found = []
        tokens = []
        first = None
        for index in range(start + 1, end):
            words = self.lines[index].split()
            for position, word in enumerate(words):
                if not tokens:
                    if word != "-" or position != 0:
                        fail(self.path, index + 1, f"'{word}' where a {name} entry should start")
                    first = index
                if word == ";":
                    if position != len(words) - 1:
                        fail(self.path, index + 1, "text after ';' on the same line")
                    found.append(Statement(first, index, tokens))
                    tokens = []
                elif ";" in word:
                    fail(self.path, index + 1, f"unrecognised token '{word}'")
                else:
                    tokens.append((word, index))
        if tokens:
            fail(self.path, end + 1, f"{name} entry without ';' before END {name}")
        return found


# -----------------------------------------------------------------------------
# Nets
# -----------------------------------------------------------------------------

class Net:
    def __init__(self, statement, path):
        self.statement = statement
        self.path = path
        self.name = None
        self.connections = []
        self.use = "SIGNAL"
        self.rule = None
        self.status = None
        self.wiring = []         # (token, line index)
        self.wiring_span = None  # token positions of the wiring in the statement
        self._parse()

    def _parse(self):
        tokens = self.statement.tokens
        words = self.statement.words()
        if len(words) < 2:
            fail(self.path, tokens[0][1] + 1, "net without a name")
        self.name = words[1]
        position = 2

        # Connections
        while position < len(words) and words[position] == "(":
            group = words[position:position + 4]
            if len(group) < 4 or group[3] != ")":
                fail(self.path, tokens[position][1] + 1, "unrecognised connection")
            self.connections.append((group[1], group[2]))
            position += 4

        # Options and wiring
        while position < len(words):
            line = tokens[position][1] + 1
            if words[position] != "+" or position + 1 >= len(words):
                fail(self.path, line, f"unrecognised token '{words[position]}'")
            keyword = words[position + 1]
            if keyword in ("USE", "NONDEFAULTRULE"):
                if position + 2 >= len(words):
                    fail(self.path, line, f"{keyword} without a value")
                if keyword == "USE":
                    self.use = words[position + 2]
                else:
                    self.rule = words[position + 2]
                position += 3
            elif keyword in STATUSES:
                if self.status is not None:
                    fail(self.path, line, "second wiring statement in one net")
                self.status = keyword
                end = position + 2
                while end < len(words) and words[end] != "+":
                    end += 1
                self.wiring = tokens[position + 2:end]
                self.wiring_span = (position, end)
                if not self.wiring:
                    fail(self.path, line, f"{keyword} without wiring")
                position = end
            else:
                fail(self.path, line, f"unrecognised net option '+ {keyword}'")

    def connection_key(self):
        return sorted(self.connections)


def read_nets(definition):
    nets = {}
    for statement in definition.statements("NETS"):
        net = Net(statement, definition.path)
        if net.name in nets:
            fail(definition.path, statement.first + 1, f"net {net.name} appears twice")
        nets[net.name] = net
    return nets


def read_changed(path, empty=False):
    with open(path) as handle:
        names = [line.strip() for line in handle]
    names = [name for name in names if name]
    if not names and not empty:
        raise DefError(f"{path}: no net names")
    return set(names)


# -----------------------------------------------------------------------------
# Vias and rules of the DEF
# -----------------------------------------------------------------------------

def read_vias(definition):
    """Routing layers of each DEF via."""
    layers = {}
    statements = definition.statements("VIAS", required=False) or []
    for statement in statements:
        words = statement.words()
        found = []
        for position in range(1, len(words) - 1):
            if words[position - 1] == "+" and words[position] == "LAYERS":
                found += words[position + 1:position + 4]
            elif words[position - 1] == "+" and words[position] in ("RECT", "POLYGON"):
                found.append(words[position + 1])
        layers[words[1]] = list(dict.fromkeys(found))
    return layers


def read_rules(definition, value="WIDTH"):
    """WIDTH or SPACING of each non-default rule, by layer."""
    rules = {}
    statements = definition.statements("NONDEFAULTRULES", required=False) or []
    for statement in statements:
        tokens = statement.tokens
        words = statement.words()
        widths = {}
        position = 2
        layer = None
        while position < len(words):
            line = tokens[position][1] + 1
            if words[position] == "+" and words[position + 1:position + 2] == ["LAYER"]:
                layer = words[position + 2]
                position += 3
            elif layer is not None and words[position] in ("WIDTH", "SPACING"):
                if not INTEGER.fullmatch(words[position + 1] if position + 1 < len(words) else ""):
                    fail(definition.path, line, f"{words[position]} without a number")
                if words[position] == value:
                    widths[layer] = int(words[position + 1])
                position += 2
            else:
                fail(definition.path, line, f"unrecognised rule token '{words[position]}'")
        rules[words[1]] = widths
    return rules


# -----------------------------------------------------------------------------
# Regular wiring to shapes
# -----------------------------------------------------------------------------

class Shapes:
    def __init__(self):
        self.rects = []  # (layer, x1, y1, x2, y2)
        self.vias = []   # (layer, x, y, via)
        self.rect_taper = []
        self.via_taper = []


def wiring_shapes(net, tech, units, via_layers, rules):
    path = net.path
    shapes = Shapes()
    tokens = net.wiring
    rule_widths = None
    if net.rule is not None:
        if net.rule not in rules:
            fail(path, net.statement.first + 1, f"rule {net.rule} is not in NONDEFAULTRULES")
        rule_widths = rules[net.rule]
    position = 0

    def word(offset=0):
        index = position + offset
        return tokens[index][0] if index < len(tokens) else None

    def line():
        return tokens[min(position, len(tokens) - 1)][1] + 1

    def number(text, previous, here):
        if text == "*" and previous is not None:
            return previous
        if not INTEGER.fullmatch(text):
            fail(path, here, f"unrecognised coordinate '{text}'")
        return int(text)

    while position < len(tokens):
        # Layer and width
        if position > 0:
            if word() != "NEW":
                fail(path, line(), f"unrecognised token '{word()}'")
            position += 1
        layer = word()
        start = line()
        if layer is None or not tech.routing(layer):
            fail(path, line(), f"'{layer}' is not a routing layer")
        position += 1
        tapered = False
        if word() == "TAPER":
            tapered = True
            position += 1
        point = None
        drawn = len(shapes.rects) + len(shapes.vias)

        # Points, vias and patches
        while position < len(tokens) and word() != "NEW":
            token = word()
            if token == "(":
                here = line()
                values = []
                position += 1
                while word() not in (")", None):
                    values.append(word())
                    position += 1
                if word() is None:
                    fail(path, here, "point without ')'")
                if len(values) != 2:
                    fail(path, here, f"point with {len(values)} values")
                x = number(values[0], point[0] if point else None, here)
                y = number(values[1], point[1] if point else None, here)
                position += 1
                if point is not None:
                    width = tech.width(layer, units)
                    if rule_widths is not None and not tapered and rule_widths.get(layer, width) != width:
                        fail(path, here, f"rule {net.rule} width {rule_widths[layer]} on {layer} "
                                           f"differs from the default {width}")
                    if point[0] != x and point[1] != y:
                        fail(path, here, "diagonal segment")
                    half = width // 2
                    shapes.rects.append((layer, min(point[0], x) - half, min(point[1], y) - half,
                                         max(point[0], x) + half, max(point[1], y) + half))
                    shapes.rect_taper.append(tapered)
                point = (x, y)
            elif token == "RECT":
                group = [tokens[index][0] for index in range(position + 1, min(position + 7, len(tokens)))]
                if (point is None or len(group) != 6 or group[0] != "(" or group[5] != ")"
                        or not all(INTEGER.fullmatch(value) for value in group[1:5])):
                    fail(path, line(), "unrecognised RECT")
                dx1, dy1, dx2, dy2 = (int(value) for value in group[1:5])
                shapes.rects.append((layer, point[0] + min(dx1, dx2), point[1] + min(dy1, dy2),
                                     point[0] + max(dx1, dx2), point[1] + max(dy1, dy2)))
                shapes.rect_taper.append(tapered)
                position += 7
            elif token in via_layers:
                if point is None:
                    fail(path, line(), f"via {token} before any point")
                if word(1) in ORIENTATIONS:
                    fail(path, line(), f"via {token} with an orientation")
                routing = [name for name in via_layers[token] if tech.routing(name)]
                if layer not in routing or len(routing) != 2:
                    fail(path, line(), f"via {token} does not connect {layer}")
                shapes.vias.append((layer, point[0], point[1], token))
                shapes.via_taper.append(tapered)
                layer = routing[1] if routing[0] == layer else routing[0]
                position += 1
            else:
                fail(path, line(), f"unrecognised token '{token}'")
        if point is None or len(shapes.rects) + len(shapes.vias) == drawn:
            fail(path, start, "path that draws nothing")
    return shapes


# -----------------------------------------------------------------------------
# Via geometry and metal of a net
# -----------------------------------------------------------------------------

def def_via_rects(definition):
    """Metal rectangles of the DEF's own vias, relative to their origin."""
    found = {}
    for statement in definition.statements("VIAS", required=False) or []:
        words = statement.words()
        name = words[1]
        options = {}
        rects = []
        position = 2
        while position < len(words):
            if words[position] != "+":
                raise DefError(f"{definition.path}: via {name}: unrecognised token '{words[position]}'")
            keyword = words[position + 1]
            end = position + 2
            while end < len(words) and words[end] != "+":
                end += 1
            values = words[position + 2:end]
            if keyword == "RECT":
                numbers = [value for value in values if value not in "()"]
                rects.append((numbers[0], *(int(value) for value in numbers[1:5])))
            else:
                options[keyword] = values
            position = end
        if "VIARULE" in options:
            if "PATTERN" in options:
                raise DefError(f"{definition.path}: via {name}: PATTERN is not read")
            cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
            bottom, _, top = options["LAYERS"]
            space_x, space_y = (int(value) for value in options["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
            offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            for layer, enclose_x, enclose_y, shift_x, shift_y in (
                    (bottom, bottom_x, bottom_y, offset[0], offset[1]), (top, top_x, top_y, offset[2], offset[3])):
                x = origin_x + shift_x
                y = origin_y + shift_y
                rects.append((layer, x - width // 2 - enclose_x, y - height // 2 - enclose_y,
                              x + (width + 1) // 2 + enclose_x, y + (height + 1) // 2 + enclose_y))
        found[name] = rects
    return found


def via_rects(tech, own_vias, units, name, x, y):
    if name in own_vias:
        relative = own_vias[name]
    elif name in tech.via_rects:
        relative = [(layer, *(int(value * units) for value in box)) for layer, *box in tech.via_rects[name]]
    else:
        raise DefError(f"via {name} has no geometry")
    return [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in relative if tech.routing(layer)]


def net_rects(net, tech, units, layer_vias, own_vias, rules):
    """Metal rectangles of a net's wiring, each with its path's taper flag."""
    if not net.wiring:
        return []
    shapes = wiring_shapes(net, tech, units, layer_vias, rules)
    found = [(rect, taper) for rect, taper in zip(shapes.rects, shapes.rect_taper)]
    for (_, x, y, via), taper in zip(shapes.vias, shapes.via_taper):
        found += [(rect, taper) for rect in via_rects(tech, own_vias, units, via, x, y)]
    return found


# Wires go out as rectangles. A special path ends flush at its points, where
# a regular one runs half a width beyond them, and a special path of zero
# length is dropped on reading.
def special_text(net, shapes):
    connections = " ".join(f"( {first} {second} )" for first, second in net.connections)
    head = f"    - {net.name}"
    if connections:
        head += " " + connections
    lines = [f"{head} + USE {net.use}"]
    for layer, x1, y1, x2, y2 in shapes.rects:
        lines.append(f"      + {net.status} + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    for index, (layer, x, y, via) in enumerate(shapes.vias):
        lead = f"+ {net.status}" if index == 0 else "NEW"
        lines.append(f"      {lead} {layer} 0 ( {x} {y} ) {via}")
    return "\n".join(lines) + " ;\n"


# -----------------------------------------------------------------------------
# hold
# -----------------------------------------------------------------------------

def hold(arguments):
    tech = Tech(arguments.tech)
    definition = DefFile(arguments.input)
    if definition.units is None:
        raise DefError(f"{definition.path}: no UNITS DISTANCE MICRONS")
    changed = read_changed(arguments.changed)
    nets = read_nets(definition)
    special = definition.statements("SPECIALNETS")
    special_names = {statement.words()[1] for statement in special}
    via_layers = dict(tech.via_layers)
    via_layers.update(read_vias(definition))
    rules = read_rules(definition)

    missing = sorted(changed - set(nets))
    if missing:
        raise DefError(f"{arguments.changed}: {len(missing)} names not in NETS, first {missing[0]}")
    for name in sorted(changed):
        if nets[name].wiring:
            fail(definition.path, nets[name].statement.first + 1, f"changed net {name} has wiring")
    released = read_changed(arguments.released, empty=True) if arguments.released else set()
    missing = sorted(released - set(nets))
    if missing:
        raise DefError(f"{arguments.released}: {len(missing)} names not in NETS, first {missing[0]}")
    twice = sorted(released & changed)
    if twice:
        raise DefError(f"{arguments.released}: {len(twice)} names are in the changed list too, first {twice[0]}")
    for name in sorted(released):
        if not nets[name].wiring:
            fail(definition.path, nets[name].statement.first + 1, f"released net {name} has no wiring")

    # Held nets as special wiring. The clock rule's extra spacing round a held
    # net goes in as blockages that the router spaces from as from a plain
    # wire, since special wiring carries no rule.
    own_vias = def_via_rects(definition)
    spacings = read_rules(definition, "SPACING") if arguments.rule_spacing else {}
    held_text = []
    blockages = []
    rect_count = 0
    via_count = 0
    for name, net in nets.items():
        if name in changed or name in released:
            continue
        if net.rule is not None and arguments.rule_spacing:
            if net.rule not in spacings:
                fail(definition.path, net.statement.first + 1, f"rule {net.rule} has no SPACING")
            for (layer, x1, y1, x2, y2), taper in net_rects(net, tech, definition.units, via_layers, own_vias, rules):
                extra = spacings[net.rule].get(layer, 0) - tech.spacing(layer, definition.units)
                if taper or extra <= 0:
                    continue
                blockages.append(f"    - LAYER {layer} + DESIGNRULEWIDTH {tech.width(layer, definition.units)} "
                                 f"RECT ( {x1 - extra} {y1 - extra} ) ( {x2 + extra} {y2 + extra} ) ;\n")
        if name in special_names:
            fail(definition.path, net.statement.first + 1, f"net {name} is in SPECIALNETS as well")
        if not net.wiring and len(net.connections) > 1:
            fail(definition.path, net.statement.first + 1,
                 f"net {name} has {len(net.connections)} connections, no wiring and is not in the changed list")
        shapes = wiring_shapes(net, tech, definition.units, via_layers, rules) if net.wiring else Shapes()
        rect_count += len(shapes.rects)
        via_count += len(shapes.vias)
        held_text.append(special_text(net, shapes))

    # Output
    special_start, special_end = definition.section("SPECIALNETS")
    nets_start, nets_end = definition.section("NETS")
    kept = set()
    for name in changed:
        statement = nets[name].statement
        kept.update(range(statement.first, statement.last + 1))
    stripped = {}
    for name in released:
        net = nets[name]
        words = net.statement.words()
        words = words[:net.wiring_span[0]] + words[net.wiring_span[1]:]
        stripped[net.statement.first] = "    " + " ".join(words) + " ;\n"
    blockage_bounds = definition.section("BLOCKAGES", required=False)
    if blockage_bounds is None and blockages:
        blockages = ["BLOCKAGES 0 ;\n"] + blockages + ["END BLOCKAGES\n"]
    out = []
    for index, line in enumerate(definition.lines):
        if blockage_bounds is not None and index == blockage_bounds[0]:
            count = len(definition.statements("BLOCKAGES")) + len(blockages)
            out.append(f"BLOCKAGES {count} ;\n")
        elif blockage_bounds is not None and index == blockage_bounds[1]:
            out.extend(blockages)
            out.append(line)
        elif index == special_start:
            if blockage_bounds is None and blockages:
                blockages[0] = f"BLOCKAGES {len(blockages) - 2} ;\n"
                out.extend(blockages)
            out.append(f"SPECIALNETS {len(special) + len(held_text)} ;\n")
        elif index == special_end:
            out.extend(held_text)
            out.append(line)
        elif index == nets_start:
            out.append(f"NETS {len(changed) + len(released)} ;\n")
        elif nets_start < index < nets_end:
            if index in kept:
                out.append(line)
            elif index in stripped:
                out.append(stripped[index])
        else:
            out.append(line)
    write_lines(arguments.output, out)
    print(f"held nets: {len(held_text)} ({rect_count} rectangles, {via_count} vias)")
    print(f"regular nets left: {len(changed) + len(released)}, {len(released)} of them released start nets")
    if arguments.rule_spacing:
        print(f"rule spacing blockages: {len([line for line in blockages if 'LAYER' in line])}")
    return 0


# -----------------------------------------------------------------------------
# splice
# -----------------------------------------------------------------------------

def placements(definition):
    found = {}
    for statement in definition.statements("COMPONENTS"):
        words = statement.words()
        place = None
        for position in range(2, len(words) - 1):
            if words[position] == "+" and words[position + 1] in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                place = tuple(words[position + 1:position + 2] if words[position + 1] == "UNPLACED"
                              else words[position + 1:position + 7])
        found[words[1]] = (words[2], place)
    return found


def via_definitions(definition):
    statements = definition.statements("VIAS", required=False) or []
    return {statement.words()[1]: statement for statement in statements}


def wiring_lines(net):
    """Wiring of a net as text, one source line each."""
    lines = []
    current = None
    for token, index in net.wiring:
        if index != current:
            lines.append([])
            current = index
        lines[-1].append(token)
    return ["      " + ("+ " + net.status + " " if number == 0 else "") + " ".join(words)
            for number, words in enumerate(lines)]


def splice(arguments):
    base = DefFile(arguments.base)
    routed = DefFile(arguments.routed)
    changed = read_changed(arguments.changed)
    base_nets = read_nets(base)
    routed_nets = read_nets(routed)

    # Changed nets
    for name in sorted(changed):
        if name not in base_nets:
            raise DefError(f"{base.path}: changed net {name} is not in NETS")
        if name not in routed_nets:
            raise DefError(f"{routed.path}: changed net {name} is not in NETS")
        old, new = base_nets[name], routed_nets[name]
        if not new.wiring:
            fail(routed.path, new.statement.first + 1, f"changed net {name} has no wiring")
        if old.connection_key() != new.connection_key():
            fail(routed.path, new.statement.first + 1, f"connections of {name} differ from {base.path}")
        if (old.rule, old.use) != (new.rule, new.use):
            fail(routed.path, new.statement.first + 1, f"rule or use of {name} differs from {base.path}")

    # Placement
    base_cells = placements(base)
    routed_cells = placements(routed)
    if set(base_cells) != set(routed_cells):
        names = sorted(set(base_cells) ^ set(routed_cells))
        raise DefError(f"{len(names)} components are in one DEF only, first {names[0]}")
    moved = sorted(name for name in base_cells if base_cells[name] != routed_cells[name])
    if moved:
        raise DefError(f"{len(moved)} components differ in master or placement, first {moved[0]}: "
                       f"{base_cells[moved[0]]} against {routed_cells[moved[0]]}")

    # Vias that the routed DEF adds are appended to the base's VIAS section
    base_vias = via_definitions(base)
    added = []
    for name, statement in via_definitions(routed).items():
        if name in base_vias:
            if base_vias[name].words() != statement.words():
                fail(routed.path, statement.first + 1, f"via {name} differs from {base.path}")
        else:
            added.append("".join(routed.lines[statement.first:statement.last + 1]))
    via_bounds = base.section("VIAS", required=False)
    if added and via_bounds is None:
        raise DefError(f"{base.path}: no VIAS section for the {len(added)} vias of {routed.path}")

    # Output
    replaced = {}
    for name in changed:
        old, new = base_nets[name], routed_nets[name]
        words = old.statement.words()
        if old.wiring_span is not None:
            words = words[:old.wiring_span[0]] + words[old.wiring_span[1]:]
        text = "\n".join(["    " + " ".join(words)] + wiring_lines(new)) + " ;\n"
        replaced[old.statement.first] = (old.statement.last, text)
    out = []
    index = 0
    while index < len(base.lines):
        line = base.lines[index]
        if index in replaced:
            last, text = replaced[index]
            out.append(text)
            index = last + 1
            continue
        if via_bounds is not None and index == via_bounds[0] and added:
            out.append(f"VIAS {len(base_vias) + len(added)} ;\n")
        elif via_bounds is not None and index == via_bounds[1]:
            out.extend(added)
            out.append(line)
        else:
            out.append(line)
        index += 1
    write_lines(arguments.output, out)
    print(f"spliced nets: {len(changed)}")
    print(f"vias added: {len(added)}")
    return 0


# -----------------------------------------------------------------------------
# compare
# -----------------------------------------------------------------------------

def compare(arguments):
    first = read_nets(DefFile(arguments.first))
    second = read_nets(DefFile(arguments.second))
    changed = read_changed(arguments.changed, empty=True)
    only = sorted((set(first) ^ set(second)) - changed)
    common = (set(first) & set(second)) - changed
    differ = sorted(name for name in common
                    if [token for token, _ in first[name].wiring] != [token for token, _ in second[name].wiring])
    other = sorted(name for name in common
                   if first[name].statement.words() != second[name].statement.words())
    for name in only[:20]:
        print(f"in one DEF only: {name}")
    for name in differ[:20]:
        print(f"wiring differs: {name}")
    print(f"nets outside the changed list: {len(set(first) - changed)} and {len(set(second) - changed)}")
    print(f"in one DEF only: {len(only)}")
    print(f"wiring differs: {len(differ)}")
    print(f"other text differs: {len(set(other) - set(differ))}")
    return 1 if only or differ or other else 0


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def write_lines(path, lines):
    with open(path, "w", encoding="utf-8", errors="surrogateescape", newline="") as handle:
        handle.writelines(lines)


def main():
    parser = argparse.ArgumentParser(prog="def_hold.py")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold")
    command.add_argument("input")
    command.add_argument("changed")
    command.add_argument("output")
    command.add_argument("--tech", default=DEFAULT_TECH)
    command.add_argument("--released")
    command.add_argument("--rule-spacing", action="store_true")
    command = commands.add_parser("splice")
    command.add_argument("base")
    command.add_argument("routed")
    command.add_argument("changed")
    command.add_argument("output")
    command = commands.add_parser("compare")
    command.add_argument("first")
    command.add_argument("second")
    command.add_argument("changed")
    arguments = parser.parse_args()
    try:
        return {"hold": hold, "splice": splice, "compare": compare}[arguments.command](arguments)
    except (DefError, OSError) as error:
        print(f"DEF HOLD FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
