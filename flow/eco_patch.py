#!/usr/bin/env python3
# Functional ECO patch of a routed database from a new synthesized netlist

import argparse
import fnmatch
import gzip
import random
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
PATTERN_BITS = 4096

# A cut onto an existing net needs a signature that random values reach both ways often enough, because rare
# functions such as a wide equality all look constant
CUT_LOW = 32
CUT_ROUNDS = 6


def read_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def strip_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Netlist:
    """A flat structural netlist: ports, net aliases, and instances with one net on each pin bit."""

    def __init__(self, path):
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.alias = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "wire", "inout"):
                self.declare(words[0], words[1] if len(words) > 1 else "")
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.alias[strip_name(left)] = strip_name(right)
            else:
                self.instance(statement)

    @staticmethod
    def statements(body):
        statement = []
        escaped = False
        for character in body:
            if escaped:
                statement.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
            if character == ";":
                yield "".join(statement).strip()
                statement = []
                continue
            statement.append(character)

    def declare(self, kind, rest):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest, flags=re.S)
        names = []
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            for name in match.group(3).split(","):
                name = strip_name(name)
                self.widths[name] = (high, low)
                step = -1 if high >= low else 1
                names += ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        else:
            names = [strip_name(name) for name in rest.split(",") if name.strip()]
        if kind == "input":
            self.inputs += names
        elif kind == "output":
            self.outputs += names

    def bits(self, text):
        """The nets of a connection, most significant first."""
        text = text.strip()
        if text.startswith("{"):
            nets = []
            for part in re.findall(r"\\\S+\s|[^,{}\s]+", text[1:-1]):
                nets += self.bits(part)
            return nets
        constant = re.match(r"(\d+)'([bh])([0-9a-fA-F]+)$", text)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
            return ["const%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        name = strip_name(text)
        if name in self.widths and not name.endswith("]"):
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError("cannot read the statement: %s" % statement[:120])
        cell, name, pins = match.group(1), strip_name(match.group(2)), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", pins, flags=re.S):
            nets = self.bits(net) if net.strip() else []
            if len(nets) == 1:
                connections[pin] = nets[0]
            else:
                for index, bit in enumerate(nets):
                    connections["%s[%d]" % (pin, len(nets) - 1 - index)] = bit
        self.instances[name] = (cell, connections)

    def canonical(self, net):
        seen = 0
        while net in self.alias and seen < 8:
            net = self.alias[net]
            seen += 1
        return net


class Library:
    """Pin directions and output functions of the kit's cells, and pin directions of the macros."""

    def __init__(self, libs, lefs):
        self.functions = {}
        self.directions = {}
        self.macros = set()
        for path in libs:
            self.read_liberty(path)
        for path in lefs:
            self.read_lef(path)

    def read_liberty(self, path):
        text = read_text(path)
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            cell = cell_match.group(1)
            start = cell_match.end()
            end = text.find("\n  cell (", start)
            block = text[start:len(text) if end < 0 else end]
            functions = {}
            directions = {}
            for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", block):
                pin = pin_match.group(1)
                segment = block[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", segment)
                if direction:
                    directions[pin] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", segment.split("\n    pin", 1)[0])
                if function and directions.get(pin) == "output":
                    functions[pin] = function.group(1)
            self.functions.setdefault(cell, functions)
            self.directions.setdefault(cell, directions)

    def read_lef(self, path):
        text = read_text(path)
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.M | re.S):
            directions = {}
            for pin, direction in re.findall(r"^\s*PIN\s+(\S+)\s.*?DIRECTION\s+(\w+)", macro.group(2), flags=re.M | re.S):
                directions[pin] = direction.lower()
            self.directions[macro.group(1)] = directions
            self.macros.add(macro.group(1))


def evaluate(expression, values, mask):
    """Evaluate a Liberty function on bit-parallel integers."""
    tokens = re.findall(r"\w+|[()!*+^&|']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = alternatives()
            take()
        elif token == "!":
            value = mask & ~primary()
        elif token in ("0", "1"):
            value = mask if token == "1" else 0
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = mask & ~value
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def alternatives():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    result = alternatives()
    if position != len(tokens):
        raise ValueError("cannot read the function %s" % expression)
    return result


def base_name(name):
    return name.split("$", 1)[0]


class Design:
    """A netlist with its drivers, its sequential boundary and the signature of every net."""

    def __init__(self, netlist, library, leaf_values, mask):
        self.netlist = netlist
        self.library = library
        self.leaf_values = leaf_values
        self.mask = mask
        self.driver = {}
        self.sequential = {}
        self.values = {}
        for name, (cell, pins) in netlist.instances.items():
            directions = library.directions.get(cell)
            if directions is None:
                raise ValueError("no Liberty or LEF view of %s (%s)" % (cell, name))
            if cell in library.macros or SEQUENTIAL.match(cell):
                self.sequential[base_name(name)] = name
            for pin, net in pins.items():
                if directions.get(pin) == "output":
                    self.driver[netlist.canonical(net)] = (name, pin)

    def net(self, name):
        return self.netlist.canonical(name)

    def is_register(self, name):
        return base_name(name) in self.sequential

    def leaf(self, net):
        """The leaf that a net is, or None for a net driven by combinational logic."""
        net = self.net(net)
        if net in ("const0", "const1"):
            return ("const", int(net[-1]))
        driver = self.driver.get(net)
        if driver is None:
            if net in self.netlist.inputs:
                return ("port", net)
            return ("undriven", net)
        name, pin = driver
        if self.is_register(name):
            return ("output", base_name(name), pin)
        cell = self.netlist.instances[name][0]
        if cell.startswith("TIEHI"):
            return ("const", 1)
        if cell.startswith("TIELO"):
            return ("const", 0)
        return None

    def sink_pins(self, cell):
        directions = self.library.directions[cell]
        if cell in self.library.macros:
            return [pin for pin, direction in directions.items() if direction == "input"]
        if cell.startswith("ICG"):
            return ["ENA"]
        return ["D"]

    def sinks(self):
        """Every data input of a register, clock gate or macro, and every output port, with its net."""
        sinks = {}
        for base, name in self.sequential.items():
            cell, pins = self.netlist.instances[name]
            for pin in self.sink_pins(cell):
                if pin in pins:
                    sinks[("pin", base, pin)] = self.net(pins[pin])
        for port in self.netlist.outputs:
            sinks[("port", port)] = self.net(port)
        return sinks

    def support(self, net):
        """The leaves that a net's cone reads."""
        net = self.net(net)
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.supports[current] = frozenset() if leaf[0] == "const" else frozenset([leaf])
                stack.pop()
                continue
            name, _ = self.driver[current]
            cell, pins = self.netlist.instances[name]
            directions = self.library.directions[cell]
            inputs = [self.net(other) for pin, other in pins.items() if directions.get(pin) == "input"]
            missing = [other for other in inputs if other not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*[self.supports[other] for other in inputs])
            stack.pop()
        return self.supports[net]

    def value(self, net):
        """Signature of a net over the random leaf values."""
        net = self.net(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    self.values[current] = self.mask if leaf[1] else 0
                else:
                    self.values[current] = self.leaf_values(leaf)
                stack.pop()
                continue
            name, _ = self.driver[current]
            cell, pins = self.netlist.instances[name]
            directions = self.library.directions[cell]
            inputs = {pin: self.net(other) for pin, other in pins.items() if directions.get(pin) == "input"}
            missing = [other for other in inputs.values() if other not in self.values]
            if missing:
                stack.extend(missing)
                continue
            for output, output_net in pins.items():
                if directions.get(output) == "output" and output in self.library.functions.get(cell, {}):
                    self.values[self.net(output_net)] = evaluate(
                        self.library.functions[cell][output], {pin: self.values[other] for pin, other in inputs.items()},
                        self.mask)
            if current not in self.values:
                raise ValueError("no function for the net %s of %s" % (current, name))
            stack.pop()
        return self.values[net]


def choose_neighbour(register, clock, kept, database, new):
    """A kept flop on the same clock net in the new netlist, nearest in the hierarchy."""
    best = None
    best_score = -1
    for other in kept:
        cell, pins = new.netlist.instances[new.sequential[other]]
        if not cell.startswith("DFF") or pins.get("CLK") != clock:
            continue
        score = 0
        for first, second in zip(register, other):
            if first != second:
                break
            score += 1
        if score > best_score:
            best, best_score = other, score
    if best is None:
        raise ValueError("no kept flop shares the clock of the new register %s" % register)
    return database.sequential[best]


def verify(database, new, library, gates, names, changed, new_sinks, added_registers, target):
    """Sinks whose function in the patched database differs from the new netlist's, on fresh random values."""
    generator = random.Random(2)
    mask = (1 << PATTERN_BITS) - 1
    patterns = {}

    def leaf_values(leaf):
        key = "/".join(str(part) for part in leaf)
        if key not in patterns:
            patterns[key] = generator.getrandbits(PATTERN_BITS)
        return patterns[key]

    def net_of(net):
        spec = target(net)
        kind, _, name = spec.partition(" ")
        name = name.strip("{}")
        if kind == "const":
            return "const" + name
        if kind == "register":
            return "eco_register:" + name
        return name

    patched = Netlist.__new__(Netlist)
    patched.inputs = database.netlist.inputs
    patched.outputs = database.netlist.outputs
    patched.widths = database.netlist.widths
    patched.alias = dict(database.netlist.alias)
    patched.instances = dict(database.netlist.instances)
    for name in gates:
        cell, pins = new.netlist.instances[name]
        patched.instances["eco:" + name] = (cell, {pin: net_of(net) for pin, net in pins.items()})
    for register in added_registers:
        name = new.sequential[register]
        cell, pins = new.netlist.instances[name]
        connections = {}
        for pin, net in pins.items():
            if library.directions[cell].get(pin) == "output":
                connections[pin] = "eco_register:" + new.net(net)
            elif pin != "CLK":
                connections[pin] = net_of(net)
        patched.instances[name] = (cell, connections)
    for key in changed:
        if key[0] == "pin" and key[1] in database.sequential:
            name = database.sequential[key[1]]
            cell, pins = patched.instances[name]
            pins = dict(pins)
            pins[key[2]] = net_of(new_sinks[key])
            patched.instances[name] = (cell, pins)
        elif key[0] == "port":
            patched.alias[key[1]] = net_of(new_sinks[key])
    check = Design(patched, library, leaf_values, mask)
    fresh = Design(new.netlist, library, leaf_values, mask)
    check_sinks = check.sinks()
    mismatches = []
    for key, net in new_sinks.items():
        if key not in check_sinks or check.value(check_sinks[key]) != fresh.value(net):
            mismatches.append(key)
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Write the edits that give a routed database a new netlist's function.")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the cells")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the macros and hardened blocks")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that scan insertion rewired, left out")
    parser.add_argument("--prefix", default="eco1", help="prefix of new instance and net names")
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    parser.add_argument("--report", required=True, help="text report")
    options = parser.parse_args()

    print("reading the cells' functions and the macros' pins", flush=True)
    library = Library(options.lib, options.lef)

    # Both netlists see the same random value on each register output, port and macro output
    generator = random.Random(1)
    mask = (1 << PATTERN_BITS) - 1
    patterns = {}

    def leaf_values(leaf):
        key = "/".join(str(part) for part in leaf)
        if key not in patterns:
            patterns[key] = generator.getrandbits(PATTERN_BITS)
        return patterns[key]

    print("reading %s and %s" % (options.database, options.new), flush=True)
    database = Design(Netlist(options.database), library, leaf_values, mask)
    new = Design(Netlist(options.new), library, leaf_values, mask)

    # Compare every sink's function in the two netlists
    print("simulating both netlists", flush=True)
    database_sinks = database.sinks()
    new_sinks = {key: net for key, net in new.sinks().items()
                 if not (key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in options.inserted))}
    changed = []
    for key, net in sorted(new_sinks.items(), key=lambda item: str(item[0])):
        if key not in database_sinks or database.value(database_sinks[key]) != new.value(net):
            changed.append(key)
    removed_registers = sorted(set(database.sequential) - set(new.sequential))
    added_registers = sorted(set(new.sequential) - set(database.sequential))
    print("%d sinks, %d changed, %d registers added, %d removed" % (
        len(new_sinks), len(changed), len(added_registers), len(removed_registers)), flush=True)

    # A cone always ends on the database's own net of a register output, port or macro output
    leaf_cuts = {}
    for net in sorted(set(database.driver) | set(database.netlist.inputs)):
        leaf = database.leaf(net)
        if leaf is not None and leaf[0] != "const":
            leaf_cuts.setdefault(database.value(net), net)

    def copy_cones(cut_low, strict):
        """The gates to copy, the names of their nets and the database nets that the cones end on."""
        # Signatures of the database's nets that a new cone may end on
        cuts = {}
        for net in sorted(set(database.driver) | set(database.netlist.inputs)):
            signature = database.value(net)
            if cut_low <= bin(signature).count("1") <= PATTERN_BITS - cut_low and signature not in cuts:
                cuts[signature] = net

        # Copy each changed sink's cone from the new netlist, down to nets that the database already has
        gates = []
        copied = set()
        ends = {}
        added_outputs = {}
        for register in added_registers:
            cell, pins = new.netlist.instances[new.sequential[register]]
            for pin, net in pins.items():
                if library.directions[cell].get(pin) == "output":
                    added_outputs[new.net(net)] = (register, pin)

        def end_of(net, exact):
            """The database net that stands for a new net, or None if its driver must be copied."""
            net = new.net(net)
            if net in added_outputs:
                return None
            leaf = new.leaf(net)
            if leaf is not None and leaf[0] == "const":
                return None
            signature = new.value(net)
            if leaf is not None and signature in leaf_cuts:
                return leaf_cuts[signature]
            # A matching signature also needs the same leaves, because a rare difference hides from random values
            if not exact and signature in cuts and database.support(cuts[signature]) == new.support(net):
                return cuts[signature]
            if leaf is not None:
                raise ValueError("the leaf %s of the new netlist has no net in the database" % (leaf,))
            return None

        # Cones of the sinks that a cut has broken are copied first, down to the leaves alone
        pending = [(net, True) for key, net in new_sinks.items() if key in changed and key in strict]
        pending += [(net, False) for key, net in new_sinks.items() if key in changed and key not in strict]
        for register in added_registers:
            cell, pins = new.netlist.instances[new.sequential[register]]
            pending += [(new.net(net), register in strict) for pin, net in pins.items()
                        if library.directions[cell].get(pin) == "input" and pin not in ("CLK",)]
        pending.reverse()
        while pending:
            net, exact = pending.pop()
            if net in ends or net in copied:
                continue
            end = end_of(net, exact)
            if end is not None:
                ends[net] = end
                continue
            if net in added_outputs:
                continue
            leaf = new.leaf(net)
            if leaf is not None and leaf[0] == "const":
                continue
            name, _ = new.driver[net]
            cell, pins = new.netlist.instances[name]
            directions = library.directions[cell]
            for pin, other in pins.items():
                if directions.get(pin) == "output":
                    copied.add(new.net(other))
                else:
                    pending.append((new.net(other), exact))
            gates.append(name)

        # Name each copied net
        names = {}
        for index, net in enumerate(sorted(copied), 1):
            names[net] = "%s_net_%d" % (options.prefix, index)

        def target(net):
            net = new.net(net)
            if net in names:
                return "new {%s}" % names[net]
            if net in ends:
                return "old {%s}" % ends[net]
            if net in added_outputs:
                return "register {%s}" % net
            leaf = new.leaf(net)
            if leaf is not None and leaf[0] == "const":
                return "const %d" % leaf[1]
            raise ValueError("the net %s has no source" % net)

        return gates, names, ends, target

    # Copy the cones, then simulate the patched database with other random values against the new netlist, and
    # copy more of a cone wherever that finds a sink whose function still differs
    added_outputs = {}
    for register in added_registers:
        cell, pins = new.netlist.instances[new.sequential[register]]
        for pin, net in pins.items():
            if library.directions[cell].get(pin) == "output":
                added_outputs[new.net(net)] = (register, pin)
    strict = set()
    for attempt in range(CUT_ROUNDS):
        gates, names, ends, target = copy_cones(CUT_LOW, strict)
        mismatches = verify(database, new, library, gates, names, changed, new_sinks, added_registers, target)
        print("round %d: %d cones copied down to the leaves, %d gates, %d sinks still differ" % (
            attempt + 1, len(strict), len(gates), len(mismatches)), flush=True)
        if not mismatches:
            break
        strict |= {key[1] if key[0] == "pin" and key[1] in added_registers else key for key in mismatches}
        strict |= set(mismatches)
    else:
        raise ValueError("the patched database still differs at %s" % ", ".join(str(key) for key in mismatches[:10]))

    lines = ["# Edits written by flow/eco_patch.py from %s and %s" % (options.database, options.new)]
    lines.append("set eco_nets {%s}" % " ".join("{%s}" % name for name in names.values()))
    lines.append("set eco_removed_registers {%s}" % " ".join(
        "{%s}" % database.sequential[register] for register in removed_registers))

    kept = sorted(set(database.sequential) & set(new.sequential))
    lines.append("set eco_new_registers {}")
    for register in added_registers:
        name = new.sequential[register]
        cell, pins = new.netlist.instances[name]
        neighbour = choose_neighbour(register, pins.get("CLK"), kept, database, new)
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            if library.directions[cell].get(pin) == "output":
                connections.append("%s {register {%s}}" % (pin, new.net(net)))
            else:
                connections.append("%s {%s}" % (pin, target(net)))
        lines.append("lappend eco_new_registers [list {%s} %s {%s} {%s}]" % (name, cell, " ".join(connections), neighbour))

    lines.append("set eco_gates {}")
    for index, name in enumerate(sorted(gates), 1):
        cell, pins = new.netlist.instances[name]
        connections = " ".join("%s {%s}" % (pin, target(net)) for pin, net in sorted(pins.items()))
        lines.append("lappend eco_gates [list %s_cell_%d %s {%s}]" % (options.prefix, index, cell, connections))

    lines.append("set eco_sinks {}")
    for key in changed:
        if key[0] == "pin" and key[1] in added_registers:
            continue
        net = new_sinks[key]
        if key[0] == "pin":
            lines.append("lappend eco_sinks [list pin {%s} {%s} {%s}]" % (database.sequential[key[1]], key[2], target(net)))
        else:
            lines.append("lappend eco_sinks [list port {%s} {} {%s}]" % (key[1], target(net)))
    Path(options.out).write_text("\n".join(lines) + "\n")

    with open(options.report, "w") as report:
        report.write("sinks compared %d, changed %d\n" % (len(new_sinks), len(changed)))
        for key in changed:
            report.write("  %s\n" % " ".join(str(part) for part in key[1:]))
        report.write("gates copied %d\n" % len(gates))
        report.write("cones ending on nets of the database %d\n" % len(ends))
        report.write("registers added %d: %s\n" % (len(added_registers), " ".join(added_registers)))
        report.write("registers removed %d: %s\n" % (len(removed_registers), " ".join(removed_registers)))
    print("wrote %s: %d changed sinks, %d gates copied, %d cone ends on database nets" % (
        options.out, len(changed), len(gates), len(ends)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
