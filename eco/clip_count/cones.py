"""Finds the registers whose next state differs between two synthesized netlists of the chip and
writes the cells and connections that rebuild their fan-in cones in the routed database, as Tcl
lists for the ECO stage."""
import argparse
import hashlib
import random
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor
import sys
from collections import defaultdict

# NETLIST
# Yosys writes one flat module with -noattr -noexpr: declarations and cell instances with named
# connections, bus pins as concatenations with the most significant bit first. An escaped name
# ends at the next blank.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|\S")
INTERNAL = re.compile(r"^_\d+_$")
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
CONSTANTS = ("1'b0", "1'b1")


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, library):
        self.cells = {}                  # instance to (master, {pin bit: net})
        self.driver = {}                 # net to (instance, pin bit)
        self.ports = set()
        self.widths = {}
        text = open(path).read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        tokens = TOKEN.findall(body)
        index = 0
        while index < len(tokens):
            word = tokens[index]
            end = tokens.index(";", index)
            if word in ("input", "output", "inout", "wire"):
                width = 1
                position = index + 1
                if tokens[position] == "[":
                    width = int(tokens[position + 1]) - int(tokens[position + 3]) + 1
                    position += 5
                for name in tokens[position:end]:
                    if name != ",":
                        self.widths[clean(name)] = width
                        if word in ("input", "inout"):
                            self.ports.update(self.bits(clean(name)))
                index = end + 1
                continue
            if word == "assign":
                raise SystemExit("FAIL %s: assign statements are not handled" % path)
            master, name = word, clean(tokens[index + 1])
            pins = {}
            position = index + 3
            while position < end:
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    depth = 0
                    close = position + 2
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[close], 0)
                        if depth == 0:
                            break
                        close += 1
                    bits = self.expression(tokens[position + 3:close])
                    if len(bits) == 1 and library.width(master, pin) == 1:
                        pins[pin] = bits[0]
                    else:
                        for bit, net in enumerate(reversed(bits)):
                            pins["%s[%d]" % (pin, bit)] = net
                    position = close + 1
                else:
                    position += 1
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if library.is_output(master, pin) and net not in CONSTANTS:
                    self.driver[net] = (name, pin)
            index = end + 1

    def bits(self, name):
        width = self.widths.get(name, 1)
        if width == 1:
            return [name]
        return ["%s[%d]" % (name, bit) for bit in range(width - 1, -1, -1)]

    def expression(self, tokens):
        """The nets of a connection, most significant first."""
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                nets.extend("1'b%d" % ((number >> bit) & 1) for bit in range(int(size) - 1, -1, -1))
                position += 1
                continue
            name = clean(token)
            if position + 3 < len(tokens) + 1 and position + 1 < len(tokens) and tokens[position + 1] == "[" \
                    and not token.startswith("\\"):
                nets.append("%s[%s]" % (name, tokens[position + 2]))
                position += 4
                continue
            nets.extend(self.bits(name))
            position += 1
        return nets


# LIBERTY
# Pin directions and widths, and each output's function, of every cell that the netlists use.
class Library:
    def __init__(self, paths):
        self.outputs = defaultdict(dict)     # cell to {pin: function}
        self.bus_width = defaultdict(dict)   # cell to {bus: width}
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = None
        pin = None
        pin_depth = None
        bus = None
        bus_depth = None
        depth = 0
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
            match = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match and cell:
                bus = match.group(1)
                bus_depth = depth
                self.bus_width[cell][bus] = 0
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                pin_depth = depth
                if bus:
                    self.bus_width[cell][bus] += 1
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and match.group(1) == "output":
                if pin:
                    self.outputs[cell].setdefault(pin, None)
                elif bus:
                    self.outputs[cell].setdefault(bus, None)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin and pin in self.outputs[cell]:
                self.outputs[cell][pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin_depth is not None and depth <= pin_depth:
                pin = None
                pin_depth = None
            if bus_depth is not None and depth <= bus_depth:
                bus = None
                bus_depth = None

    def width(self, cell, pin):
        return self.bus_width[cell].get(pin, 1)

    def is_output(self, cell, pin):
        return pin in self.outputs[cell] or pin.split("[")[0] in self.outputs[cell]

    def function(self, cell, pin):
        return self.outputs[cell].get(pin)


# SIMULATION
# Every net gets its value under the same random patterns in both netlists: boundary nets (the
# outputs of registers, pads, macros and the cells that the RTL names, and the ports) from a
# generator seeded by their names, and the other nets from their cells' functions. Equal values
# mark equal functions, which the sign-off equivalence check then proves for the whole netlist.
PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1


def boundary_value(key):
    seed = int(hashlib.sha1(key.encode()).hexdigest()[:16], 16)
    return random.Random(seed).getrandbits(PATTERNS)


class Simulator:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.compiled = {}

    def evaluate(self, function, inputs):
        if function not in self.compiled:
            text = function.replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", text))
            self.compiled[function] = compile(text, function, "eval")
        return eval(self.compiled[function], {"MASK": MASK, "ZERO": 0}, inputs) & MASK

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = boundary_value("port:" + current)
                stack.pop()
                continue
            name, out_pin = driver
            master, pins = self.netlist.cells[name]
            function = self.library.function(master, out_pin)
            if not INTERNAL.match(name) or function is None or function in ("IQ", "IQN"):
                self.values[current] = boundary_value("cell:%s/%s" % (name, out_pin))
                stack.pop()
                continue
            inputs = {pin: n for pin, n in pins.items() if not self.library.is_output(master, pin)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(function, {pin: self.values[n] for pin, n in inputs.items()})
            stack.pop()
        return self.values[net]


# STRUCTURE
# A net's structural signature names the cells and boundary pins that make it. Equal signatures
# in the two netlists mean equal functions without further proof.
class Structure:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.memo = {"1'b0": "0", "1'b1": "1"}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = "port:" + current
                stack.pop()
                continue
            name, out_pin = driver
            master, pins = self.netlist.cells[name]
            function = self.library.function(master, out_pin)
            if not INTERNAL.match(name) or function is None or function in ("IQ", "IQN"):
                self.memo[current] = "cell:%s/%s" % (name, out_pin)
                stack.pop()
                continue
            inputs = sorted((pin, n) for pin, n in pins.items() if not self.library.is_output(master, pin))
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            text = "%s(%s)" % (function, ",".join("%s=%s" % (pin, self.memo[n]) for pin, n in inputs))
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


# PROOF
# Where two cones differ in structure and agree under the patterns, z3 decides: the cones are
# written as SMT-LIB over shared boundary inputs, and their outputs must differ for some input.
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]")


def smt_function(function, operands):
    """An SMT-LIB term for a Liberty function, its pins replaced by OPERANDS."""
    tokens = FUNCTION_TOKEN.findall(function)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return "(not %s)" % primary()
        if token == "(":
            term = expression()
            position += 1
            return term
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return operands[token]

    def product():
        nonlocal position
        terms = [primary()]
        while position < len(tokens) and tokens[position] in ("*", "^"):
            operator = tokens[position]
            position += 1
            right = primary()
            terms = ["(%s %s %s)" % ("and" if operator == "*" else "xor", " ".join(terms), right)]
        return terms[0]

    def expression():
        nonlocal position
        terms = [product()]
        while position < len(tokens) and tokens[position] == "+":
            position += 1
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(or %s)" % " ".join(terms)

    return expression()


class Prover:
    def __init__(self, library, timeout):
        self.library = library
        self.timeout = timeout
        self.undecided = []

    def cone(self, netlist, structure, net, lines, inputs, defined):
        """Defines the cone of NET; nets of equal structure in either netlist share one symbol."""
        stack = [net]
        while stack:
            current = stack[-1]
            key = structure.of(current)
            if key in defined:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if current in CONSTANTS:
                defined[key] = "true" if current == "1'b1" else "false"
                stack.pop()
                continue
            if key.startswith(("port:", "cell:")):
                symbol = "|%s|" % key.replace("|", "/")
                inputs.add(symbol)
                defined[key] = symbol
                stack.pop()
                continue
            name, out_pin = driver
            master, pins = netlist.cells[name]
            operands = {pin: n for pin, n in pins.items() if not self.library.is_output(master, pin)}
            missing = [n for n in operands.values() if structure.of(n) not in defined]
            if missing:
                stack.extend(missing)
                continue
            symbol = "|s%s|" % key
            term = smt_function(self.library.function(master, out_pin),
                                {pin: defined[structure.of(n)] for pin, n in operands.items()})
            lines.append("(define-fun %s () Bool %s)" % (symbol, term))
            defined[key] = symbol
            stack.pop()
        return defined[structure.of(net)]

    def miter(self, old, old_structure, old_net, new, new_structure, new_net, invert=False):
        lines = []
        inputs = set()
        defined = {}
        old_term = self.cone(old, old_structure, old_net, lines, inputs, defined)
        new_term = self.cone(new, new_structure, new_net, lines, inputs, defined)
        if invert:
            new_term = "(not %s)" % new_term
        text = "".join("(declare-const %s Bool)\n" % symbol for symbol in sorted(inputs))
        return text + "\n".join(lines) + "\n(assert (xor %s %s))\n(check-sat)\n" % (old_term, new_term)

    def solve(self, text, label):
        """True when the two nets can differ. False when they cannot, or when z3 decides nothing
        within its time, which is listed: the sign-off equivalence check then decides."""
        result = subprocess.run(["z3", "-in", "-T:%d" % self.timeout], input=text, capture_output=True, text=True)
        answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
        if answer == "sat":
            return True
        if answer == "unsat":
            return False
        if answer in ("unknown", "timeout"):
            self.undecided.append(label)
            return None
        raise SystemExit("FAIL z3 failed on %s: %s %s" % (label, result.stdout.strip(), result.stderr.strip()))


def db_name(name):
    """The database escapes the brackets of bus bits in instance and net names."""
    return name.replace("[", "\\[").replace("]", "\\]")


def word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    library = Library(args.liberty)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    old_sim = Simulator(old, library)
    new_sim = Simulator(new, library)
    old_structure = Structure(old, library)
    new_structure = Structure(new, library)
    prover = Prover(library, 10)
    proofs = []

    # ENDPOINTS
    # Every input pin of a named cell (register, pad, macro, or a kit cell that the RTL instantiates)
    # is compared. Only register D pins and new registers may differ. Pins whose cones differ in
    # structure but agree under the patterns go to z3, several at a time.
    changed = []
    added = []
    failures = []
    to_prove = []
    for name, (master, pins) in sorted(new.cells.items()):
        if INTERNAL.match(name):
            continue
        if name not in old.cells:
            if not FLOP.match(master):
                failures.append("new cell %s (%s) is not a register" % (name, master))
            added.append(name)
            continue
        old_master, old_pins = old.cells[name]
        for pin, net in sorted(pins.items()):
            if library.is_output(master, pin):
                continue
            if pin not in old_pins:
                failures.append("%s/%s is new" % (name, pin))
            elif new_structure.of(net) == old_structure.of(old_pins[pin]):
                continue
            elif new_sim.value(net) != old_sim.value(old_pins[pin]):
                changed.append((name, master, pin))
            else:
                label = "%s/%s" % (name, pin)
                to_prove.append((name, master, pin, prover.miter(old, old_structure, old_pins[pin], new, new_structure, net), label))
    with ThreadPoolExecutor(args.jobs) as pool:
        answers = list(pool.map(lambda item: prover.solve(item[3], item[4]), to_prove))
    for (name, master, pin, _, _), answer in zip(to_prove, answers):
        if answer:
            changed.append((name, master, pin))
    for name, master, pin in changed:
        if not (FLOP.match(master) and pin == "D"):
            failures.append("%s/%s (%s) changed" % (name, pin, master))
    changed = sorted(name for name, _, _ in changed)
    for name in old.cells:
        if not INTERNAL.match(name) and name not in new.cells:
            failures.append("%s is gone from the new netlist" % name)
    if failures:
        for line in failures:
            print("FAIL " + line)
        raise SystemExit(1)

    # REUSE
    # A net of the new cones that an old net equals, or equals inverted, is taken from the database
    # by the old net's driver, through a new inverter in the second case. A net of equal structure
    # is taken at once; otherwise a candidate is found by its value under the patterns and kept
    # only once z3 has shown the two equal. Nets that are constant under the patterns have too
    # many candidates and are copied.
    old_by_value = defaultdict(list)
    old_by_structure = {}
    for net, (name, pin) in old.driver.items():
        old_by_value[old_sim.value(net)].append((name, pin, net))
        old_by_structure.setdefault(old_structure.of(net), (name, pin, net))

    cells = []
    cell_pins = []
    copied = set()
    reused = set()
    inverters = {}
    queue = []

    def old_match(net):
        if new_structure.of(net) in old_by_structure:
            return old_by_structure[new_structure.of(net)] + (False,)
        value = new_sim.value(net)
        if value in (0, MASK):
            return None
        for invert, key in ((False, value), (True, ~value & MASK)):
            for old_name, old_pin, old_net in old_by_value.get(key, [])[:4]:
                if not invert and old_structure.of(old_net) == new_structure.of(net):
                    return old_name, old_pin, old_net, invert
                text = prover.miter(old, old_structure, old_net, new, new_structure, net, invert)
                proofs.append(net)
                if prover.solve(text, "reuse of %s for %s" % (old_net, net)) is False:
                    return old_name, old_pin, old_net, invert
        return None

    def reference(net):
        if net in CONSTANTS:
            return "tie " + net[-1]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit("FAIL net %s of the new cones has no driver" % net)
        name, pin = driver
        master = new.cells[name][0]
        function = library.function(master, pin)
        if function in ("0", "1"):
            return "tie " + function
        if not INTERNAL.match(name):
            return "pin %s %s" % (word(db_name(name)), word(pin))
        if name not in copied:
            match = old_match(net)
            if match:
                old_name, old_pin, old_net, invert = match
                reused.add(old_net)
                ref = "reuse %s %s %s" % (word(db_name(old_name)), word(old_pin), word(db_name(old_net)))
                if not invert:
                    return ref
                if old_net not in inverters:
                    inverter = "%sinv%d" % (args.prefix, len(inverters))
                    inverters[old_net] = inverter
                    cells.append((inverter, "sg13g2_inv_1"))
                    cell_pins.append((inverter, "A", ref))
                    cell_pins.append((inverter, "Y", "net " + word(inverter + "_net")))
                return "net " + word(inverters[old_net] + "_net")
            copied.add(name)
            queue.append(name)
        return "net " + word(args.prefix + "net" + net.strip("_"))

    endpoints = []
    for name in changed + added:
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if library.is_output(master, pin) or (name in changed and pin != "D"):
                continue
            endpoints.append((name, pin, reference(net)))
    while queue:
        name = queue.pop()
        master, pins = new.cells[name]
        cell = args.prefix + name.strip("_")
        cells.append((cell, master))
        for pin, net in sorted(pins.items()):
            if library.is_output(master, pin):
                cell_pins.append((cell, pin, "net " + word(args.prefix + "net" + net.strip("_"))))
            else:
                cell_pins.append((cell, pin, reference(net)))

    register_outputs = []
    for name in added:
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if library.is_output(master, pin):
                # An internal name would clash with a net of the database.
                if INTERNAL.match(net):
                    net = re.sub(r"_reg$", "", name) + ("_n" if pin.endswith("_N") else "")
                register_outputs.append((name, pin, net))

    with open(args.out, "w") as out:
        out.write("# Generated by eco/clip_count/cones.py from %s and %s.\n" % (args.old, args.new))
        out.write("set eco_changed_registers {\n")
        for name in changed:
            out.write("    %s\n" % word(db_name(name)))
        out.write("}\nset eco_added_registers {\n")
        for name in added:
            out.write("    {%s %s}\n" % (word(db_name(name)), new.cells[name][0]))
        out.write("}\nset eco_register_outputs {\n")
        for name, pin, net in register_outputs:
            out.write("    {%s %s %s}\n" % (word(db_name(name)), pin, word(db_name(net))))
        out.write("}\nset eco_cells {\n")
        for name, master in cells:
            out.write("    {%s %s}\n" % (name, master))
        out.write("}\nset eco_cell_pins {\n")
        for name, pin, ref in cell_pins:
            out.write("    {%s %s {%s}}\n" % (name, pin, ref))
        out.write("}\nset eco_endpoints {\n")
        for name, pin, ref in endpoints:
            out.write("    {%s %s {%s}}\n" % (word(db_name(name)), pin, ref))
        out.write("}\n")

    synthesized = lambda netlist: sum(1 for master, _ in netlist.cells.values()
                                      if not master.startswith(("RM_", "sg13g2_IOPad")))
    with open(args.report, "w") as report:
        report.write("standard cells, released synthesis   %d\n" % synthesized(old))
        report.write("standard cells, patched synthesis    %d\n" % synthesized(new))
        report.write("change in the patched synthesis      %d\n" % (synthesized(new) - synthesized(old)))
        report.write("endpoint cones sent to z3            %d\n" % len(to_prove))
        report.write("reuse candidates sent to z3          %d\n" % len(proofs))
        report.write("cones left to sign-off's equivalence %d\n" % len(prover.undecided))
        report.write("changed registers                    %d\n" % len(changed))
        report.write("added registers                      %d\n" % len(added))
        report.write("copied cells                         %d\n" % len(cells))
        report.write("old nets taken over                  %d (%d through an inverter)\n" % (len(reused), len(inverters)))
        report.write("tie connections                      %d\n" % sum(
            1 for _, _, ref in cell_pins + endpoints if ref.startswith("tie")))
        by_master = defaultdict(int)
        for _, master in cells:
            by_master[master] += 1
        report.write("\ncopied cells by master\n")
        for master, count in sorted(by_master.items()):
            report.write("  %-24s %5d\n" % (master, count))
        report.write("\nchanged registers\n")
        for name in changed:
            report.write("  %s\n" % name)
        report.write("\ncones that z3 did not decide in %d s, taken as unchanged\n" % prover.timeout)
        for label in prover.undecided:
            report.write("  %s\n" % label)
        report.write("\nadded registers\n")
        for name in added:
            report.write("  %s\n" % name)
    print(open(args.report).read())


if __name__ == "__main__":
    sys.exit(main())
