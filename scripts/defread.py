# =============================================================================
# defread.py
# Small DEF and LEF reader for the project's checks
# =============================================================================

import gzip
import re


class ParseError(Exception):
    pass


def _open(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def _statements(text):
    """Split DEF text into statements ending with ';', keeping section words."""
    tokens = text.replace(";", " ; ").split()
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


class Def:
    def __init__(self, path):
        with _open(path) as handle:
            text = handle.read()
        # Section ends carry no semicolon
        text = re.sub(r"^(\s*END\s+\w+)\s*$", r"\1 ;", text, flags=re.M)
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.rows = []
        self._parse(text)
        if self.units is None or self.die is None:
            raise ParseError(f"{path}: no UNITS or DIEAREA")

    def _parse(self, text):
        section = None
        for words in _statements(text):
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "UNITS":
                    self.units = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs = numbers[0::2]
                    ys = numbers[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    # ROW name site x y orient DO nx BY ny STEP sx sy
                    self.rows.append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                      "count": int(words[7]), "step": int(words[11])})
                elif head in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                    section = head
                continue
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                self._component(words)
            elif section == "PINS":
                self._pin(words)
            elif section == "NETS":
                self._net(words)
            elif section == "BLOCKAGES":
                self._blockage(words)

    def _component(self, words):
        # - name master + PLACED ( x y ) N ;
        if words[0] != "-":
            raise ParseError(f"component statement {' '.join(words[:4])}")
        name, master = words[1], words[2]
        placed = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                placed = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        self.components[name] = {"master": master, "place": placed}

    def _pin(self, words):
        if words[0] != "-":
            raise ParseError(f"pin statement {' '.join(words[:4])}")
        pin = {"name": words[1], "net": None, "direction": None, "layer": None, "place": None,
               "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["place"] = (int(words[index + 2]), int(words[index + 3]))
        self.pins[pin["name"]] = pin

    def _net(self, words):
        if words[0] != "-":
            raise ParseError(f"net statement {' '.join(words[:4])}")
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        self.nets[name] = connections

    def _blockage(self, words):
        kind = None
        layer = None
        rects = []
        for index, word in enumerate(words):
            if word == "PLACEMENT":
                kind = "placement"
            elif word == "LAYER":
                kind = "routing"
                layer = words[index + 1]
            elif word == "RECT":
                rects.append(tuple(int(value) for value in (words[index + 2], words[index + 3],
                                                             words[index + 6], words[index + 7])))
        if kind is None:
            raise ParseError(f"blockage statement {' '.join(words[:6])}")
        for rect in rects:
            self.blockages.append({"kind": kind, "layer": layer, "rect": rect})


def lef_macros(paths):
    """Macro name to width, height, class and pin directions, from LEF files."""
    macros = {}
    for path in paths:
        with _open(path) as handle:
            name = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, pin = words[1], None
                    macros[name] = {"size": None, "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    if macros[name]["size"] is None:
                        raise ParseError(f"{path}: macro {name} has no SIZE")
                    name = None
    return macros
