import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*$")
CONSTANT = re.compile(r"\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+$|\d+$")
STANDARD_CELL = re.compile(r"(\w+?)_ASAP7_75t_(R|L|SL)$")

UNITS = {
    "g_lane": "lanes",
    "u_group_0": "group 0",
    "u_group_1": "group 1",
    "u_load": "load",
    "u_store": "store",
    "u_op_queue": "op queue",
    "u_rename": "rename",
    "u_sequencer": "sequencer",
    "u_array_port": "array port",
}
UNIT_ORDER = ["lanes", "group 0", "group 1", "load", "rotator", "store", "op queue", "rename", "sequencer",
              "array port", "top level"]
ROW_ORDER = UNIT_ORDER + ["SRAM macros", "clock tree", "port buffers", "spare cells", "physical", "other"]


class InputError(Exception):
    pass


def cell_kind(cell):
    match = STANDARD_CELL.match(cell)
    if match is None:
        return "macro"
    base = match.group(1)
    if base.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return "flop"
    if base.startswith(("DHL", "DLL")):
        return "latch"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith(("BUF", "INV", "HB", "CKINV")):
        return "buffer"
    if base.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


def unit_of(instance):
    levels = instance.split(".")
    if len(levels) == 1:
        return None
    first = re.sub(r"\[\d+\]$", "", levels[0])
    if first not in UNITS:
        raise InputError("%s lies in no known unit (%s)" % (instance, levels[0]))
    if first == "u_load" and levels[1] == "u_rotator":
        return "rotator"
    return UNITS[first]


def is_top_level(instance):
    # Cells that synthesis kept in the top module, and its registers
    return re.fullmatch(r"_\d+_", instance) is not None or "$_" in instance


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.pins = {}
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(str(error))
        self.text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        self.tokens = []
        self.places = []
        for match in TOKEN.finditer(self.text):
            self.tokens.append(match.group(0))
            self.places.append(match.start())
        self.index = 0
        self.parse()
        del self.tokens, self.places, self.text
        if not self.cells:
            raise InputError("%s has no instances" % path)

    # TOKENS
    def fail(self, message):
        place = self.places[min(self.index, len(self.places) - 1)] if self.places else 0
        raise InputError("%s:%d: %s" % (self.path, self.text.count("\n", 0, place) + 1, message))

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("file ends early")
        if expected is not None and token != expected:
            self.fail("expected '%s', found '%s'" % (expected, token))
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if not NAME.match(token):
            self.index -= 1
            self.fail("expected a name, found '%s'" % token)
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.index -= 1
            self.fail("expected a number, found '%s'" % token)
        return int(token)

    # STATEMENTS
    def parse(self):
        self.take("module")
        self.module = self.name()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.name()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(self.take())
            elif token is not None and NAME.match(token) and token not in ("assign", "module"):
                self.instance()
            else:
                self.fail("unexpected '%s'" % token)
        if self.peek() is not None:
            self.fail("more follows the first module, and only a flat netlist is read")

    def bit_range(self):
        self.take("[")
        left = self.number()
        right = left
        if self.peek() == ":":
            self.take(":")
            right = self.number()
        self.take("]")
        step = 1 if right >= left else -1
        return list(range(left, right + step, step))

    def declaration(self, keyword):
        indices = self.bit_range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if indices is not None:
                self.vectors[name] = indices
            if keyword != "wire":
                for bit in self.bits(name, indices):
                    self.ports[bit] = keyword
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def bits(self, name, indices):
        if indices is None:
            return [name]
        return ["%s[%d]" % (name, index) for index in indices]

    def expression(self):
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take("{")
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if token is not None and CONSTANT.match(token):
            self.take()
            return [None]
        name = self.name()
        if self.peek() == "[":
            return self.bits(name, self.bit_range())
        return self.bits(name, self.vectors.get(name))

    def instance(self):
        cell = self.name()
        instance = self.name()
        if instance in self.cells:
            self.fail("instance %s appears twice" % instance)
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[instance] = cell
        self.pins[instance] = pins

    # CONNECTIONS
    def net(self, instance, pin):
        bits = self.pins[instance].get(pin, [])
        if len(bits) > 1:
            raise InputError("%s pin %s has %d bits" % (instance, pin, len(bits)))
        return bits[0] if bits else None

    def clock_drivers(self):
        drivers = {}
        for instance, cell in self.cells.items():
            kind = cell_kind(cell)
            if kind in ("buffer", "gate"):
                output = self.net(instance, "Y" if kind == "buffer" else "GCLK")
                if output is not None:
                    drivers[output] = instance
        return drivers

    def clock_path(self, net, drivers):
        """Clock buffers and gates from a clock net back to its input port, nearest first, and that port."""
        path = []
        while net in drivers:
            instance = drivers[net]
            if instance in path:
                raise InputError("clock net %s runs through a loop" % net)
            path.append(instance)
            net = self.net(instance, "A" if cell_kind(self.cells[instance]) == "buffer" else "CLK")
        if self.ports.get(net) != "input":
            raise InputError("clock net %s is driven by neither a clock buffer, a clock gate nor an input" % net)
        return path, net

    def clock_tree(self):
        """Buffers, inverters and clock gates in the fan-out of the ports that clock the flops."""
        drivers = self.clock_drivers()
        roots = set()
        for instance, cell in self.cells.items():
            if cell_kind(cell) == "flop":
                net = self.net(instance, "CLK")
                if net is None:
                    raise InputError("flop %s has no clock" % instance)
                roots.add(self.clock_path(net, drivers)[1])
        if not roots:
            raise InputError("%s has no flops" % self.path)
        sinks = {}
        for instance, cell in self.cells.items():
            kind = cell_kind(cell)
            if kind in ("buffer", "gate"):
                sinks.setdefault(self.net(instance, "A" if kind == "buffer" else "CLK"), []).append(instance)
        tree = set()
        nets = list(roots)
        while nets:
            for instance in sinks.get(nets.pop(), []):
                if instance not in tree:
                    tree.add(instance)
                    nets.append(self.net(instance, "Y" if cell_kind(self.cells[instance]) == "buffer" else "GCLK"))
        return roots, tree

    def port_buffers(self, tree):
        """Buffers without a unit name that reach a port through such buffers alone, hold buffers included."""
        loose = [instance for instance, cell in self.cells.items() if cell_kind(cell) == "buffer"
                 and instance not in tree and unit_of(instance) is None and not is_top_level(instance)]
        inputs = {}
        outputs = {}
        for instance in loose:
            inputs.setdefault(self.net(instance, "A"), []).append(instance)
            outputs.setdefault(self.net(instance, "Y"), []).append(instance)
        found = set()
        for pins, direction, follow in ((inputs, "input", "Y"), (outputs, "output", "A")):
            nets = [bit for bit, kind in self.ports.items() if kind == direction]
            while nets:
                for instance in pins.get(nets.pop(), []):
                    if instance not in found:
                        found.add(instance)
                        nets.append(self.net(instance, follow))
        return found

    def rows(self):
        """Report row of every instance: its unit, or what it is where the name gives no unit."""
        roots, tree = self.clock_tree()
        ports = self.port_buffers(tree)
        rows = {}
        for instance, cell in self.cells.items():
            kind = cell_kind(cell)
            unit = unit_of(instance)
            if kind == "macro":
                rows[instance] = "SRAM macros"
            elif instance in tree:
                rows[instance] = "clock tree"
            elif kind == "physical":
                rows[instance] = "physical"
            elif instance.startswith("spare_"):
                rows[instance] = "spare cells"
            elif unit is not None:
                rows[instance] = unit
            elif is_top_level(instance):
                rows[instance] = "top level"
            elif instance in ports:
                rows[instance] = "port buffers"
            else:
                rows[instance] = "other"
        return roots, rows


def print_table(headers, lines):
    text = [[str(field) for field in line] for line in [headers] + lines]
    widths = [max(len(line[column]) for line in text) for column in range(len(headers))]
    numeric = [all(re.fullmatch(r"-?[\d.]+%?", line[column]) for line in text[1:]) for column in range(len(headers))]
    for number, line in enumerate(text):
        print("  ".join(field.rjust(width) if right else field.ljust(width)
                        for field, width, right in zip(line, widths, numeric)).rstrip())
        if number == 0:
            print("  ".join("-" * width for width in widths))
