#!/usr/bin/env python3
"""Edit list of the late change: the frozen arbiter cells between each bank's kept request and
winner nets go, and the patched netlist's cells between the same nets, with the new registers
and the logic that loads them from the kept port nets, come in."""

import argparse
import fnmatch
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


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(plain(name), plain(pattern)) for pattern in patterns)


def tcl(text):
    return "{%s}" % text


def new_net(net):
    return "eco_" + re.sub(r"[\\\[\].$]+", "_", net).strip("_")


def kept_nets(netlist, patterns, label, expected):
    nets = set(netlist.driver) | set(netlist.loads)
    found = sorted(net for net in nets if matches(net, patterns))
    if len(found) != expected:
        raise SystemExit("eco cone: %d %s nets in %s, %d expected (patterns %s)"
                         % (len(found), label, netlist.path, expected, " ".join(patterns)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="netlist of the frozen routed layout")
    parser.add_argument("--eco", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="views that give pin directions")
    parser.add_argument("--kept", required=True, help="kept nets, a group and a name a line")
    parser.add_argument("--shared-groups", nargs="*", default=[],
                        help="kept groups that every port shares, which do not place a new register")
    parser.add_argument("--ignore-cells", nargs="*", default=[], help="frozen cells outside the design")
    parser.add_argument("--out", required=True, help="Tcl edit list")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    frozen = Netlist(args.frozen, lef_pins)
    eco = Netlist(args.eco, lef_pins)
    kept = {}
    with open(args.kept) as handle:
        for line in handle:
            if line.strip():
                group, name = line.split()
                kept.setdefault(group, []).append(name)
    if not kept.get("request") or len(kept["request"]) != len(kept.get("winner", [])):
        raise SystemExit("eco cone: %s names no request nets, or not as many winner nets" % args.kept)

    # Kept nets, the same names on both sides
    def find_kept(netlist, names):
        nets = {plain(net): net for net in set(netlist.driver) | set(netlist.loads)}
        missing = [name for name in names if plain(name) not in nets]
        if missing:
            raise SystemExit("eco cone: kept nets missing from %s: %s" % (netlist.path, " ".join(missing[:10])))
        return [nets[plain(name)] for name in names]

    frozen_requests = find_kept(frozen, kept["request"])
    frozen_winners = find_kept(frozen, kept["winner"])
    eco_winners = find_kept(eco, kept["winner"])
    others = [name for group, names in kept.items() if group not in ("request", "winner") for name in names]
    find_kept(frozen, others)
    boundary = set(frozen_requests)
    readable = {plain(net) for net in frozen_requests + find_kept(frozen, others)}
    winners = set(frozen_winners)

    def ignored(name):
        return matches(name, args.ignore_cells)

    gone = sorted(name for name in frozen.cells
                  if frozen.kind(name) in ("register", "macro") and name not in eco.cells and not ignored(name))
    if gone:
        raise SystemExit("eco cone: registers of the frozen netlist missing from the patched one: %s"
                         % " ".join(gone[:10]))
    new_registers = sorted(name for name in eco.cells if eco.kind(name) == "register" and name not in frozen.cells)

    # Frozen arbiters: every cell between a bank's winner nets and its request nets. The
    # frozen netlist must keep them apart from the address mux and the merge, so a cell that
    # reads anything but request nets and arbiter cells, or that drives anything but them
    # and the winner nets, stops the edit.
    removed = set()
    stack = list(frozen_winners)
    while stack:
        net = stack.pop()
        if net in boundary:
            continue
        source = frozen.source(net)
        if source[0] == "const":
            continue
        if source[0] != "cell":
            raise SystemExit("eco cone: frozen winner logic reaches %s through %s, not a request net" % (" ".join(source), net))
        if source[1] in removed:
            continue
        removed.add(source[1])
        stack.extend(frozen.inputs(source[1]))
    # A buffer or inverter on a request net that the arbiter shares with other logic stays,
    # as a copy of that request; any other shared cell stops the edit.
    shared = []
    while True:
        kept_cells = set()
        for name in sorted(removed):
            master, pins = frozen.cells[name]
            for pin, net in pins.items():
                if frozen.direction(master, pin) != "output" or net in winners:
                    continue
                for load in frozen.loads.get(net, []):
                    if load[0] != "port" and (load[0] in removed or frozen.kind(load[0]) == "diode"):
                        continue
                    if master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                        kept_cells.add(name)
                    else:
                        shared.append("%s/%s -> %s" % (name, pin, "/".join(load)))
        if shared:
            raise SystemExit("eco cone: frozen arbiter cells with loads outside the arbiter: %s" % "; ".join(shared[:10]))
        if not kept_cells:
            break
        removed -= kept_cells
    diodes = sorted(load[0] for name in removed for pin, net in frozen.cells[name][1].items()
                    if frozen.direction(frozen.cells[name][0], pin) == "output"
                    for load in frozen.loads.get(net, []) if load[0] != "port" and frozen.kind(load[0]) == "diode")

    # Patched logic: the cells behind its winner nets and behind every input of a new
    # register, down to kept nets, registers, ports and constants.
    added = set()
    eco_winner_set = set(eco_winners)
    starts = list(eco_winners)
    for name in new_registers:
        master, pins = eco.cells[name]
        starts += [net for pin, net in pins.items() if pin == "D"]
    stack = list(starts)
    while stack:
        net = stack.pop()
        if plain(net) in readable:
            continue
        source = eco.source(net)
        if source[0] == "pin" and source[1] not in frozen.cells and source[1] not in new_registers:
            raise SystemExit("eco cone: the patched logic reads %s, which the frozen netlist lacks" % source[1])
        if source[0] != "cell" or source[1] in added:
            continue
        added.add(source[1])
        stack.extend(eco.inputs(source[1]))

    # References as the ECO stage finds them on the layout
    created = {}

    frozen_names = {plain(net): net for net in set(frozen.driver) | set(frozen.loads)}

    def reference(net):
        if plain(net) in readable or net in eco_winner_set:
            return ("kept", frozen_names[plain(net)])
        source = eco.source(net)
        if (source[0] == "cell" and source[1] in added) or (source[0] == "pin" and source[1] in new_registers):
            created[net] = new_net(net)
            return ("net", created[net])
        if source[0] == "pin":
            master, pins = frozen.cells[source[1]]
            if source[2] not in pins:
                raise SystemExit("eco cone: no pin %s on frozen %s" % (source[2], source[1]))
            return source
        if source[0] in ("port", "const"):
            return source
        raise SystemExit("eco cone: %s has no driver that the layout can give (%s)" % (net, source))

    # A new register's clock and reset: the port or register behind the patched netlist's
    # buffers, whose buffered copy on the layout the ECO stage finds.
    def root_source(net):
        for _ in range(32):
            source = eco.source(net)
            if source[0] != "cell":
                return source
            master, pins = eco.cells[source[1]]
            if not master.startswith("sg13g2_buf_"):
                raise SystemExit("eco cone: the clock or reset of a new register passes %s" % source[1])
            net = pins["A"]
        raise SystemExit("eco cone: buffer chain too long at %s" % net)

    # A new register's reset comes through the scan bypass mux, so it is taken from a frozen
    # register that reads the same net in the patched netlist.
    def like_pin(net, pin):
        for load in eco.loads.get(net, []):
            if load[0] != "port" and load[1] == pin and load[0] in frozen.cells and eco.kind(load[0]) == "register" \
                    and pin in frozen.cells[load[0]][1]:
                return ("like", load[0], pin)
        return root_source(net)

    cell_lines = []
    for name in sorted(added):
        master, pins = eco.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if eco.direction(master, pin) == "output":
                if net not in eco_winner_set and not any(load[0] in added or load[0] in new_registers
                                                  for load in eco.loads.get(net, [])):
                    continue
            connections.append((pin, reference(net)))
        cell_lines.append(("eco_" + name.replace("\\", ""), master, connections))
    register_lines = []
    for name in new_registers:
        master, pins = eco.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if CLOCK_PINS.match(pin):
                connections.append((pin, ("clock",) + root_source(net)))
            elif pin == "D" or eco.direction(master, pin) == "output":
                connections.append((pin, reference(net)))
            else:
                connections.append((pin, like_pin(net, pin)))
        register_lines.append((name, master, connections))

    # Places of the new registers: the frozen registers that drive the kept nets behind
    # each, without the groups that all ports share.
    shared = {plain(name) for group in args.shared_groups for name in kept.get(group, [])}
    anchors = {}
    for name in new_registers:
        found = set()
        stack = [eco.cells[name][1]["D"]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if plain(net) in readable:
                if plain(net) not in shared:
                    found.add(frozen_names[plain(net)])
                continue
            source = eco.source(net)
            if source[0] == "cell" and source[1] in added:
                stack.extend(eco.inputs(source[1]))
        anchors[name] = sorted(found)

    def words(reference):
        return " ".join(tcl(part) for part in reference)

    def cell_text(name, master, connections):
        return "  {%s %s {%s}}\n" % (tcl(name), master, " ".join("%s {%s}" % (pin, words(ref)) for pin, ref in connections))

    with open(args.out, "w") as out:
        out.write("# generated by flow/lib/eco_cone.py from %s and %s\n" % (args.frozen, args.eco))
        out.write("set eco_removed {\n")
        for name in sorted(removed) + diodes:
            out.write("  %s\n" % tcl(name))
        out.write("}\nset eco_nets {\n")
        for name in sorted(set(created.values())):
            out.write("  %s\n" % tcl(name))
        out.write("}\nset eco_cells {\n")
        for line in cell_lines:
            out.write(cell_text(*line))
        out.write("}\nset eco_registers {\n")
        for line in register_lines:
            out.write(cell_text(*line))
        out.write("}\nset eco_anchors {\n")
        for name in new_registers:
            out.write("  %s {%s}\n" % (tcl(name), " ".join(tcl(net) for net in anchors[name])))
        out.write("}\n")

    masters = {}
    for name in added:
        masters[eco.cells[name][0]] = masters.get(eco.cells[name][0], 0) + 1
    read = sorted({ref[1] for line in cell_lines + register_lines for pin, ref in line[2] if ref[0] == "kept"} - winners - boundary)
    with open(args.summary, "w") as out:
        out.write("# generated by flow/lib/eco_cone.py from %s and %s\n" % (args.frozen, args.eco))
        out.write("kept request nets %d, winner nets %d\n" % (len(frozen_requests), len(frozen_winners)))
        out.write("frozen arbiter cells removed %d, with %d antenna diodes\n" % (len(removed), len(diodes)))
        out.write("patched cells added %d\n" % len(added))
        for master, count in sorted(masters.items()):
            out.write("  %-24s %4d\n" % (master, count))
        out.write("new registers %d: %s\n" % (len(new_registers), " ".join(new_registers)))
        out.write("kept port nets read %d\n" % len(read))
        for net in read:
            out.write("  %s\n" % net.replace("\\", ""))
        out.write("new nets %d\n" % len(set(created.values())))
    with open(args.summary) as handle:
        sys.stdout.write(handle.read())


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
