#!/usr/bin/env python3
"""Edit list of the late change: the logic cone that it touches, taken out of the frozen routed
netlist and put in from the patched one, joined at registers, ports and macro pins by name."""

import argparse
import fnmatch
import hashlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
TIE = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}
CLOCK_PINS = re.compile(r"^(CLK|[AB]_CLK|[AB]_BIST_CLK|clk|mcu_clk)$")
# Pins that only scan uses; the patched netlist has none, and the layout keeps them.
TEST_PINS = {"SCD", "SCE"}


def odb_name(token):
    """Name as the layout database keeps it: an escaped identifier keeps its brackets escaped."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token


class Stream:
    def __init__(self, generator):
        self.generator = generator
        self.pushed = []

    def __next__(self):
        if self.pushed:
            return self.pushed.pop()
        return next(self.generator)

    def push(self, token):
        self.pushed.append(token)


def expression(stream, widths):
    """Bits of one connection, most significant first, as net names or constants."""
    token = next(stream)
    if token == "{":
        bits = []
        while True:
            bits += expression(stream, widths)
            token = next(stream)
            if token == "}":
                return bits
            assert token == ",", token
    if re.match(r"\d+'", token):
        size, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))]
    name = odb_name(token)
    peek = next(stream)
    if peek == "[":
        high = int(next(stream))
        token = next(stream)
        low = high
        if token == ":":
            low = int(next(stream))
            token = next(stream)
        assert token == "]"
        bits = ["%s[%d]" % (name, bit) for bit in range(high, low - 1, -1)]
    else:
        stream.push(peek)
        if name in widths:
            high, low = widths[name]
            bits = ["%s[%d]" % (name, bit) for bit in range(high, low - 1, -1)]
        else:
            bits = [name]
    return bits


class Netlist:
    def __init__(self, path, lef_pins):
        self.path = path
        self.ports = {}      # port bit: direction
        self.cells = {}      # instance: (master, {pin: net})
        self.parse(path, lef_pins)
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def parse(self, path, lef_pins):
        with open(path) as handle:
            stream = Stream(tokens(handle.read()))
        self.lef_pins = lef_pins
        widths = {}
        token = next(stream)
        while token != "module":
            token = next(stream)
        self.top = next(stream)
        while next(stream) != ";":
            pass
        while True:
            token = next(stream)
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                kind = token
                width = None
                token = next(stream)
                if token == "[":
                    high = int(next(stream))
                    next(stream)
                    low = int(next(stream))
                    next(stream)
                    width = (high, low)
                    token = next(stream)
                names = [odb_name(token)]
                token = next(stream)
                while token == ",":
                    names.append(odb_name(next(stream)))
                    token = next(stream)
                for name in names:
                    if width:
                        widths[name] = width
                    if kind != "wire":
                        bits = ["%s[%d]" % (name, bit) for bit in range(width[0], width[1] - 1, -1)] \
                            if width else [name]
                        for bit in bits:
                            self.ports[bit] = kind
                continue
            if token == "assign":
                raise ValueError("%s: assign statements are not expected in a mapped netlist" % path)
            master = token
            instance = odb_name(next(stream))
            assert next(stream) == "("
            pins = {}
            token = next(stream)
            while token != ")":
                if token == ".":
                    pin = next(stream)
                    assert next(stream) == "("
                    token = next(stream)
                    if token != ")":
                        stream.push(token)
                        bits = expression(stream, widths)
                        assert next(stream) == ")"
                        if len(bits) == 1 and pin in lef_pins.get(master, {pin: None}):
                            pins[pin] = bits[0]
                        else:
                            for index, bit in enumerate(bits):
                                pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                token = next(stream)
                if token == ",":
                    token = next(stream)
            assert next(stream) == ";"
            self.cells[instance] = (master, pins)

    def direction(self, master, pin):
        if master in self.lef_pins:
            direction = self.lef_pins[master].get(pin)
            if direction is None:
                raise ValueError("%s: no pin %s on %s" % (self.path, pin, master))
            return direction
        raise ValueError("%s: no view of %s" % (self.path, master))

    def kind(self, name):
        master = self.cells[name][0]
        if master in TIE:
            return "tie"
        if not master.startswith("sg13g2_"):
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        if not any(self.direction(master, pin) == "output" for pin in self.lef_pins[master]):
            return "diode"
        return "logic"

    def source(self, net):
        """The boundary or cell that drives a net."""
        if net.startswith("1'b"):
            return ("const", net[3:])
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return driver
        name, pin = driver
        kind = self.kind(name)
        if kind == "tie":
            return ("const", TIE[self.cells[name][0]])
        if kind in ("register", "macro"):
            return ("pin", name, pin)
        return ("cell", name)

    def inputs(self, name):
        master, pins = self.cells[name]
        return [net for pin, net in sorted(pins.items()) if self.direction(master, pin) != "output"]

    def endpoints(self, ignored_ports):
        """Data inputs of registers, clock gates and macros, and output ports, with their nets."""
        result = {}
        for name, (master, pins) in self.cells.items():
            kind = self.kind(name)
            if kind not in ("register", "macro"):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) == "output" or CLOCK_PINS.match(pin) or pin in TEST_PINS:
                    continue
                if kind == "register" and pin not in ("D", "GATE"):
                    continue
                result[("pin", name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output" and not any(fnmatch.fnmatchcase(plain(port), plain(pattern)) for pattern in ignored_ports):
                result[("port", port)] = port
        return result


class Supports:
    """The boundary sources that each net depends on, memoized."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.netlist.source(current)
            if source[0] != "cell":
                self.memo[current] = frozenset([source])
                stack.pop()
                continue
            inputs = self.netlist.inputs(source[1])
            waiting = [other for other in inputs if other not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            self.memo[current] = frozenset().union(*[self.memo[other] for other in inputs])
            stack.pop()
        return self.memo[net]


def read_functions(path):
    """Output functions of the kit's cells, from their Liberty view."""
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return functions


class Expression:
    """A Liberty function, evaluated on the bits of wide integers."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        self.position = 0

    def evaluate(self, values, mask):
        self.values = values
        self.mask = mask
        self.position = 0
        return self.either()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def either(self):
        value = self.both()
        while self.peek() in ("+", "|", "^"):
            operator = self.tokens[self.position]
            self.position += 1
            other = self.both()
            value = value ^ other if operator == "^" else value | other
        return value

    def both(self):
        value = self.unary()
        while self.peek() is not None and self.peek() not in ("+", "|", "^", ")"):
            if self.peek() in ("*", "&"):
                self.position += 1
            value &= self.unary()
        return value

    def unary(self):
        token = self.tokens[self.position]
        self.position += 1
        if token == "!":
            value = self.mask ^ self.unary()
        elif token == "(":
            value = self.either()
            assert self.tokens[self.position] == ")"
            self.position += 1
        elif token == "0":
            value = 0
        elif token == "1":
            value = self.mask
        else:
            value = self.values[token]
        while self.peek() == "'":
            self.position += 1
            value = self.mask ^ value
        return value


class Signatures:
    """Random simulation of a netlist's logic between its boundary sources. Both netlists draw
    the same values for a source of the same name, so nets of equal signature compute the same
    function of the registers, ports and macro outputs, almost surely."""

    # Each source takes 256 bits at each of four densities of ones (1/2, 1/8, 7/8, 1/32), so
    # that comparators and counters also meet their rare cases.
    SEGMENT = 256
    BITS = 4 * SEGMENT

    def __init__(self, netlist, functions, seed=12):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << self.BITS) - 1
        self.seed = seed
        self.memo = {}
        self.expressions = {}

    def draw(self, key):
        words = []
        for index in range(5):
            digest = hashlib.sha256(("%d %d %s" % (self.seed, index, key)).encode()).digest()
            words.append(int.from_bytes(digest, "big"))
        half, eighth, seven_eighths, thirty_second = words[0], words[1] & words[2] & words[3], \
            words[1] | words[2] | words[3], words[0] & words[1] & words[2] & words[3] & words[4]
        value = 0
        for segment in (half, eighth, seven_eighths, thirty_second):
            value = (value << self.SEGMENT) | segment
        return value

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            source = self.netlist.source(current)
            if source[0] == "const":
                self.memo[current] = self.mask if source[1] == "1" else 0
            elif source[0] == "pin" and source[2] == "Q_N":
                self.memo[current] = self.mask ^ self.draw("pin %s Q" % source[1])
            elif source[0] != "cell":
                self.memo[current] = self.draw(" ".join(source))
            else:
                master, pins = self.netlist.cells[source[1]]
                inputs = {pin: other for pin, other in pins.items()
                          if self.netlist.direction(master, pin) != "output"}
                waiting = [other for other in inputs.values() if other not in self.memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                pin = self.netlist.driver[current][1]
                text = self.functions[master][pin]
                expression = self.expressions.setdefault(text, Expression(text))
                values = {name: 0 for name in self.netlist.lef_pins[master]}
                values.update({name: self.memo[other] for name, other in inputs.items()})
                self.memo[current] = expression.evaluate(values, self.mask)
            stack.pop()
        return self.memo[net]


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    pins[macro][pin] = words[1].lower()
                elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                    del pins[macro][pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def plain(text):
    """A name for matching: escapes dropped, and brackets kept literal for fnmatch."""
    return text.replace("\\", "").replace("[", "<").replace("]", ">")


def matches(key, patterns):
    text = key[1] if key[0] == "port" else "%s/%s" % (key[1], key[2])
    return any(fnmatch.fnmatchcase(plain(text), plain(pattern)) for pattern in patterns)


def tcl(text):
    return "{%s}" % text


def net_name(net):
    return "eco_" + re.sub(r"[\\\[\].$]+", "_", net).strip("_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="netlist of the frozen routed layout")
    parser.add_argument("--eco", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="views that give pin directions")
    parser.add_argument("--liberty", required=True, help="the kit's cell functions")
    parser.add_argument("--endpoints", nargs="+", required=True,
                        help="INSTANCE/PIN patterns of the endpoints that the change is expected to reach")
    parser.add_argument("--scope", nargs="+", required=True,
                        help="instance patterns of the logic that the patch changes")
    parser.add_argument("--ignore-ports", nargs="*", default=[], help="output ports that scan rewires")
    parser.add_argument("--ignore-cells", nargs="*", default=[], help="frozen cells outside the design")
    parser.add_argument("--out", required=True, help="Tcl edit list")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    functions = read_functions(args.liberty)
    frozen = Netlist(args.frozen, lef_pins)
    eco = Netlist(args.eco, lef_pins)
    frozen_values = Signatures(frozen, functions)
    eco_values = Signatures(eco, functions)
    frozen_supports = Supports(frozen)
    eco_supports = Supports(eco)

    # Two nets are taken as equal when they depend on the same sources and agree on every
    # pattern of the random simulation. Either test alone let changed endpoints through.
    def same(eco_net, frozen_net):
        return eco_values.value(eco_net) == frozen_values.value(frozen_net) \
            and eco_supports.of(eco_net) == frozen_supports.of(frozen_net)

    def same_frozen(net, other):
        return frozen_values.value(net) == frozen_values.value(other) \
            and frozen_supports.of(net) == frozen_supports.of(other)

    def ignored(name):
        return any(fnmatch.fnmatchcase(plain(name), plain(pattern)) for pattern in args.ignore_cells)

    # Registers of both netlists
    new_registers = sorted(name for name in eco.cells
                           if eco.kind(name) == "register" and name not in frozen.cells)
    gone = sorted(name for name in frozen.cells
                  if frozen.kind(name) in ("register", "macro") and name not in eco.cells and not ignored(name))
    if gone:
        raise SystemExit("eco cone: registers of the frozen netlist missing from the patched one: %s"
                         % " ".join(gone[:10]))

    # Endpoints whose function changed, and every input but the clock of a new register
    frozen_ends = frozen.endpoints(args.ignore_ports)
    eco_ends = eco.endpoints(args.ignore_ports)
    lost = [key for key in frozen_ends if key not in eco_ends and not ignored(key[1])]
    if lost:
        raise SystemExit("eco cone: frozen endpoints missing from the patched netlist: %s" % lost[:10])
    unmatched = [pattern for pattern in args.endpoints if not any(matches(key, [pattern]) for key in eco_ends)]
    if unmatched:
        raise SystemExit("eco cone: endpoint patterns that match nothing: %s" % " ".join(unmatched))
    # Synthesis shares logic between like counters differently in the two netlists, which
    # changes the sources of some endpoints outside the patched modules but not their values.
    # There the simulation alone decides.
    endpoints = {}
    outside = []
    for key, net in eco_ends.items():
        if key[0] == "pin" and key[1] in new_registers:
            continue
        if key not in frozen_ends:
            endpoints[key] = net
        elif key[0] == "pin" and not any(fnmatch.fnmatchcase(plain(key[1]), plain(pattern)) for pattern in args.scope):
            if eco_values.value(net) != frozen_values.value(frozen_ends[key]):
                endpoints[key] = net
            elif not same(net, frozen_ends[key]):
                outside.append(key)
        elif not same(net, frozen_ends[key]):
            endpoints[key] = net
    for name in new_registers:
        master, pins = eco.cells[name]
        for pin, net in pins.items():
            if eco.direction(master, pin) != "output" and not CLOCK_PINS.match(pin):
                endpoints[("pin", name, pin)] = net
    ports = [key for key in endpoints if key[0] == "port"]
    if ports:
        raise SystemExit("eco cone: output ports in the cone, which keep their port buffers: %s" % ports)
    named = {key for key in endpoints if matches(key, args.endpoints)}
    named_total = sum(1 for key in eco_ends if matches(key, args.endpoints))

    # Frozen nets by signature, each at the root of its buffers, as cut points of the patched
    # cone. The copies that the frozen buffers make are kept too: the ECO stage joins each new
    # pin to the copy nearest to it, so that a new cell beside a bank reads the buffer tree's
    # leaf there and not the register across the bank field.
    roots = {}
    copies = {}
    for net, driver in frozen.driver.items():
        if driver[0] != "port" and (frozen.kind(driver[0]) in ("tie", "diode") or ignored(driver[0])):
            continue
        value = frozen_values.value(net)
        if value in (0, frozen_values.mask):
            continue
        source = frozen.source(net)
        buffered = source[0] == "cell" and frozen.cells[source[1]][0].startswith(("sg13g2_buf_", "sg13g2_dlygate"))
        if value not in roots or (roots[value][1] and not buffered):
            roots[value] = (net, buffered)
        copies.setdefault(value, []).append(net)

    def frozen_reference(net):
        driver = frozen.driver[net]
        if driver[0] == "port":
            return driver
        return ("pin", driver[0], driver[1])

    # Patched cone, down to registers, ports, macros and frozen nets of equal function
    added = set()
    cuts = {}
    stack = list(endpoints.values())
    while stack:
        net = stack.pop()
        source = eco.source(net)
        if source[0] != "cell" or source[1] in added or net in cuts:
            continue
        value = eco_values.value(net)
        if value in roots and not net.startswith("1'b") and same(net, roots[value][0]):
            cuts[net] = roots[value][0]
            continue
        added.add(source[1])
        stack.extend(eco.inputs(source[1]))

    # Frozen cells behind the changed endpoints go, unless a load outside them or a cut
    # point keeps them
    frozen_keys = {key for key in endpoints if key in frozen_ends}
    removed = set()
    stack = [frozen_ends[key] for key in frozen_keys]
    while stack:
        source = frozen.source(stack.pop())
        if source[0] == "cell" and source[1] not in removed and not ignored(source[1]):
            removed.add(source[1])
            stack.extend(frozen.inputs(source[1]))
    cut_drivers = {frozen.driver[net][0] for net in cuts.values() if frozen.driver[net][0] != "port"}
    while True:
        keep = removed & cut_drivers
        for name in removed - keep:
            master, pins = frozen.cells[name]
            for pin, net in pins.items():
                if frozen.direction(master, pin) != "output":
                    continue
                for load in frozen.loads.get(net, []):
                    if load[0] == "port":
                        keep.add(name)
                    elif load[0] in removed or (("pin",) + load) in frozen_keys or frozen.kind(load[0]) == "diode":
                        continue
                    else:
                        keep.add(name)
        if not keep:
            break
        removed -= keep

    # References of nets as the ECO stage finds them on the layout
    new_nets = {}

    def nearest(frozen_net):
        """A frozen net and its buffered copies that survive the edit, the root first."""
        value = frozen_values.value(frozen_net)
        found = [frozen_net]
        for other in copies.get(value, []):
            driver = frozen.driver[other]
            if other == frozen_net or driver[0] in removed or not same_frozen(other, frozen_net):
                continue
            found.append(other)
        if len(found) == 1:
            return frozen_reference(frozen_net)
        reference = ["near"]
        for other in found:
            reference.extend(frozen_reference(other)[1:] if frozen.driver[other][0] != "port" else [frozen_reference(other)[1], "port"])
        return tuple(reference)

    def reference(net):
        if net in cuts:
            return nearest(cuts[net])
        source = eco.source(net)
        if (source[0] == "cell" and source[1] in added) or (source[0] == "pin" and source[1] in new_registers):
            new_nets[net] = net_name(net)
            return ("net", new_nets[net])
        if source[0] == "pin":
            master, pins = frozen.cells[source[1]]
            if source[2] in pins:
                return nearest(pins[source[2]])
            return source
        if source[0] in ("port", "const"):
            return source
        raise SystemExit("eco cone: %s has no driver that the layout can give (%s)" % (net, source))

    def clock_source(net):
        """A new register's clock: the port or clock gate behind the patched netlist's buffers."""
        for _ in range(32):
            source = eco.source(net)
            if source[0] != "cell":
                return source
            master, pins = eco.cells[source[1]]
            if not master.startswith("sg13g2_buf_"):
                raise SystemExit("eco cone: the clock of a new register passes %s" % source[1])
            net = pins["A"]
        raise SystemExit("eco cone: clock buffer chain too long at %s" % net)

    cone_pins = set(endpoints)
    cell_lines = []
    for name in sorted(added):
        master, pins = eco.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if eco.direction(master, pin) == "output":
                if not any(load[0] in added or (("pin",) + load) in cone_pins for load in eco.loads.get(net, [])):
                    continue
            connections.append((pin, reference(net)))
        cell_lines.append(("eco_" + name.replace("\\", ""), master, connections))
    register_lines = []
    for name in new_registers:
        master, pins = eco.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if CLOCK_PINS.match(pin):
                connections.append((pin, ("clock",) + clock_source(net)))
            else:
                connections.append((pin, reference(net)))
        register_lines.append((name, master, connections))
    endpoint_lines = [(key[1], key[2], reference(net)) for key, net in sorted(endpoints.items())
                      if key[1] not in new_registers]

    def words(reference):
        return " ".join(tcl(part) for part in reference)

    def cell_text(name, master, connections):
        return "  {%s %s {%s}}\n" % (tcl(name), master, " ".join("%s {%s}" % (pin, words(ref)) for pin, ref in connections))

    with open(args.out, "w") as out:
        out.write("# generated by flow/lib/eco_cone.py from %s and %s\n" % (args.frozen, args.eco))
        out.write("set eco_removed {\n")
        for name in sorted(removed):
            out.write("  %s\n" % tcl(name))
        out.write("}\nset eco_nets {\n")
        for name in sorted(set(new_nets.values())):
            out.write("  %s\n" % tcl(name))
        out.write("}\nset eco_cells {\n")
        for line in cell_lines:
            out.write(cell_text(*line))
        out.write("}\nset eco_registers {\n")
        for line in register_lines:
            out.write(cell_text(*line))
        out.write("}\nset eco_endpoints {\n")
        for name, pin, ref in endpoint_lines:
            out.write("  {%s %s {%s}}\n" % (tcl(name), pin, words(ref)))
        out.write("}\n")

    groups = {}
    for key in endpoints:
        label = re.sub(r"\\?\[\d+\\?\]", "[*]", key[1])
        label = re.sub(r"\$.*$", "", label)
        pin = re.sub(r"\[\d+\]", "[*]", key[2])
        group = (label, pin, "named" if key in named else "other")
        groups[group] = groups.get(group, 0) + 1
    with open(args.summary, "w") as out:
        out.write("# generated by flow/lib/eco_cone.py from %s and %s\n" % (args.frozen, args.eco))
        out.write("changed endpoints %d, %d of the %d named ones\n" % (len(endpoints), len(named), named_total))
        for (label, pin, reason), count in sorted(groups.items()):
            out.write("  %-64s %-9s %-6s %4d\n" % (label, pin, reason, count))
        out.write("endpoints outside the patched modules with other sources but equal values %d\n" % len(outside))
        out.write("new registers %d: %s\n" % (len(new_registers), " ".join(new_registers)))
        out.write("frozen cells removed %d\n" % len(removed))
        out.write("patched cells added %d\n" % len(added))
        out.write("cut points on frozen nets %d\n" % len(set(cuts.values())))
        out.write("new nets %d\n" % len(set(new_nets.values())))
    with open(args.summary) as handle:
        sys.stdout.write(handle.read())


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
