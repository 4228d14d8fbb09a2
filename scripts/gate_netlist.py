# ============================================================================
# gate_netlist.py    Flat gate-level netlist reader and editor
# ============================================================================

import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
""", re.S | re.X)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 30]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


def constant_bits(literal):
    """Bits of a sized constant, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", literal)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{b}" for b in bits]


def is_constant(bit):
    return bit.startswith("1'b")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.module = None
        self.ports = {}
        self.directions = {}
        self.vectors = {}
        self.assigns = []
        self.instances = {}
        self._parse()

    # ------------------------------------------------------------------------
    # Parser
    # ------------------------------------------------------------------------
    def _parse(self):
        tokens = tokenize(self.text)
        self._tokens = tokens
        index = 0
        modules = 0
        while index < len(tokens):
            if tokens[index][1] != "module":
                raise NetlistError(f"expected 'module', found '{tokens[index][1]}'")
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: the netlist must be flat")
            index = self._module(index + 1)
        if self.module is None:
            raise NetlistError("no module")
        del self._tokens

    def _expect(self, index, value):
        if index >= len(self._tokens) or self._tokens[index][1] != value:
            found = self._tokens[index][1] if index < len(self._tokens) else "end of file"
            raise NetlistError(f"expected '{value}', found '{found}' at offset "
                               f"{self._tokens[min(index, len(self._tokens) - 1)][2]}")
        return index + 1

    def _module(self, index):
        tokens = self._tokens
        self.module = tokens[index][1]
        index += 1
        if tokens[index][1] == "(":
            index += 1
            while tokens[index][1] != ")":
                if tokens[index][1] != ",":
                    self.ports[tokens[index][1]] = None
                index += 1
            index += 1
        index = self._expect(index, ";")
        while True:
            word = tokens[index][1]
            if word == "endmodule":
                return index + 1
            if word in DECLARATIONS:
                index = self._declaration(index)
            elif word == "assign":
                index = self._assign(index + 1)
            elif tokens[index][0] in ("name", "escaped"):
                index = self._instance(index)
            else:
                raise NetlistError(f"unexpected '{word}' at offset {tokens[index][2]}")

    def _range(self, index):
        tokens = self._tokens
        index = self._expect(index, "[")
        high = int(tokens[index][1])
        index = self._expect(index + 1, ":")
        low = int(tokens[index][1])
        index = self._expect(index + 1, "]")
        return (high, low), index

    def _declaration(self, index):
        tokens = self._tokens
        kind = tokens[index][1]
        index += 1
        bounds = None
        if tokens[index][1] == "[":
            bounds, index = self._range(index)
        while True:
            name = tokens[index][1]
            if bounds is not None:
                self.vectors[name] = bounds
            if kind in ("input", "output", "inout"):
                self.directions[name] = kind
            index += 1
            if tokens[index][1] == ";":
                return index + 1
            index = self._expect(index, ",")

    def _expression(self, index):
        """Bits of an expression, most significant first, and the next index."""
        tokens = self._tokens
        kind, value = tokens[index][0], tokens[index][1]
        if value == "{":
            bits = []
            index += 1
            while True:
                part, index = self._expression(index)
                bits.extend(part)
                if tokens[index][1] == "}":
                    return bits, index + 1
                index = self._expect(index, ",")
        if kind == "constant":
            return constant_bits(value), index + 1
        if kind == "escaped":
            return [value], index + 1
        if kind == "name":
            if index + 1 < len(tokens) and tokens[index + 1][1] == "[":
                if tokens[index + 3][1] == ":":
                    (high, low), after = self._range(index + 1)
                    step = -1 if high >= low else 1
                    return [f"{value}[{i}]" for i in range(high, low + step, step)], after
                bit = tokens[index + 2][1]
                index = self._expect(index + 3, "]")
                return [f"{value}[{bit}]"], index
            if value in self.vectors:
                high, low = self.vectors[value]
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)], index + 1
            return [value], index + 1
        raise NetlistError(f"cannot read expression '{value}' at offset {tokens[index][2]}")

    def _assign(self, index):
        left, index = self._expression(index)
        index = self._expect(index, "=")
        right, index = self._expression(index)
        index = self._expect(index, ";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
        self.assigns.extend(zip(left, right))
        return index

    def _instance(self, index):
        tokens = self._tokens
        cell = tokens[index][1]
        name = tokens[index + 1][1]
        index = self._expect(index + 2, "(")
        instance = Instance(cell, name)
        while tokens[index][1] != ")":
            index = self._expect(index, ".")
            pin = tokens[index][1]
            index = self._expect(index + 1, "(")
            if tokens[index][1] == ")":
                bits, span = [], (tokens[index][2], tokens[index][2])
            else:
                first = tokens[index][2]
                bits, index = self._expression(index)
                span = (first, tokens[index - 1][3])
            index = self._expect(index, ")")
            instance.pins[pin] = bits
            instance.spans[pin] = span
            if tokens[index][1] == ",":
                index += 1
        index = self._expect(index + 1, ";")
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = instance
        return index

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------
    def connect(self, outputs):
        """Builds the driver of every net bit. outputs maps a cell to its output pins."""
        drivers = {}

        def add(bit, driver):
            if is_constant(bit):
                return
            if bit in drivers:
                raise NetlistError(f"net {bit} has two drivers: {drivers[bit]} and {driver}")
            drivers[bit] = driver

        for port, direction in self.directions.items():
            if direction == "input":
                for bit in self.bits_of(port):
                    add(bit, ("port", port, bit))
        for left, right in self.assigns:
            add(left, ("assign", right))
        for instance in self.instances.values():
            if instance.cell not in outputs:
                raise NetlistError(f"cell {instance.cell} of {instance.name} has no model")
            for pin in outputs[instance.cell]:
                bits = instance.pins.get(pin, [])
                for position, bit in enumerate(bits):
                    add(bit, ("cell", instance.name, pin, len(bits) - 1 - position))
        self.drivers = drivers
        return drivers

    def bits_of(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    # ------------------------------------------------------------------------
    # Editing
    # ------------------------------------------------------------------------
    def edited(self, changes):
        """Text of the netlist with pin connections replaced: {(instance, pin): text}."""
        pieces = []
        for (name, pin), replacement in changes.items():
            instance = self.instances[name]
            if pin not in instance.spans:
                raise NetlistError(f"{name} has no pin {pin}")
            pieces.append((*instance.spans[pin], replacement))
        pieces.sort()
        out = []
        position = 0
        for start, end, replacement in pieces:
            if start < position:
                raise NetlistError("overlapping edits")
            out.append(self.text[position:start])
            out.append(replacement)
            # An escaped name ends at white space
            if "\\" in replacement:
                out.append(" ")
            position = end
        out.append(self.text[position:])
        return "".join(out)

    def expression_text(self, name, pin):
        start, end = self.instances[name].spans[pin]
        return self.text[start:end]


def cell_outputs(paths):
    """Output pins of every module in the given Verilog models."""
    outputs = {}
    module = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
    declaration = re.compile(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);")
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in module.finditer(text):
            names = set()
            for found in declaration.finditer(match.group(2)):
                names.update(n.strip() for n in found.group(1).split(",") if n.strip())
            outputs[match.group(1)] = names
    return outputs


def hierarchical(bit, scope):
    """Reference to a net bit from the bench, through the instance scope."""
    if bit.startswith("\\"):
        return f"{scope}.{bit} "
    return f"{scope}.{bit}"
