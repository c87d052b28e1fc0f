import re
from dataclasses import dataclass, field

# CELL CLASSES
BUFFERS = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTERS = re.compile(r"^sg13g2_inv_\d+$")
AND_GATES = re.compile(r"^sg13g2_and2_\d+$")
SCAN_FLOPS = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
PLAIN_FLOPS = re.compile(r"^sg13g2_dfrbpq?_\d+$")
LATCHES = re.compile(r"^sg13g2_dl[lh]r?q?_1$")
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp_1$")
INPUT_PAD = "sg13g2_IOPadIn"
OUTPUT_PADS = re.compile(r"^sg13g2_IOPadOut\d+mA$")
GROUP_GATE = re.compile(r"u_clkrst\.u_group_gate_(\d)\.u_cell$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    name: str
    master: str
    pins: dict = field(default_factory=dict)   # pin name to a list of bit nets, MSB first


@dataclass
class Netlist:
    module: str
    ports: dict          # port name to (direction, width or None)
    instances: dict      # instance name to Instance
    directions: dict     # master to {pin: direction}
    drivers: dict = field(default_factory=dict)
    loads: dict = field(default_factory=dict)

    def connect(self):
        for inst in self.instances.values():
            pin_directions = self.directions.get(inst.master)
            if pin_directions is None:
                raise NetlistError(f"no model gives the pins of {inst.master} ({inst.name})")
            for pin, nets in inst.pins.items():
                direction = pin_directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{inst.master} has no pin {pin} ({inst.name})")
                for net in nets:
                    if net is None or net.startswith("1'b"):
                        continue
                    if direction == "output":
                        if net in self.drivers:
                            other = self.drivers[net]
                            raise NetlistError(f"net {net} has two drivers, {other[0]}/{other[1]} and {inst.name}/{pin}")
                        self.drivers[net] = (inst.name, pin)
                    else:
                        self.loads.setdefault(net, []).append((inst.name, pin))

    def net(self, inst, pin):
        nets = self.instances[inst].pins.get(pin)
        if not nets or len(nets) != 1:
            return None
        return nets[0]


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_directions(paths):
    directions = {}
    module = None
    for path in paths:
        text = re.sub(r"//.*", "", open(path).read())
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if "module" in words:
                index = words.index("module")
                if index + 1 < len(words):
                    module = re.split(r"[(#]", words[index + 1])[0]
                    directions.setdefault(module, {})
                    continue
            for keyword in ("input", "output", "inout"):
                if keyword in words and module is not None:
                    declaration = statement[statement.index(keyword) + len(keyword):]
                    declaration = re.sub(r"\b(wire|reg|logic)\b", " ", declaration)
                    declaration = re.sub(r"\[[^\]]*\]", " ", declaration)
                    for name in re.split(r"[\s,]+", declaration.strip()):
                        if name:
                            directions[module][name] = keyword
    return directions


def parse(path, directions):
    """Reads one flat module as Yosys or OpenROAD write it: ports, wires and cell instances."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    tokens = TOKEN.findall(text)
    modules = [i for i, token in enumerate(tokens) if token == "module"]
    if len(modules) != 1:
        raise NetlistError(f"{path}: expected one module, found {len(modules)}")

    position = modules[0] + 1
    module = clean(tokens[position])
    while tokens[position] != ";":
        position += 1
    position += 1

    ports = {}
    instances = {}
    widths = {}
    while position < len(tokens):
        keyword = tokens[position]
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                high = int(tokens[position + 1])
                low = int(tokens[position + 3])
                width = (high, low)
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = clean(tokens[position])
                    if width:
                        widths[name] = width
                    if keyword != "wire":
                        ports[name] = (keyword, width)
                position += 1
            position += 1
            continue
        if keyword == "assign":
            raise NetlistError(f"{path}: assign statements are not read (near token {position})")

        master = clean(keyword)
        position += 1
        if tokens[position] == "#":
            raise NetlistError(f"{path}: parameters on {master} are not read")
        name = clean(tokens[position])
        position += 1
        if tokens[position] != "(":
            raise NetlistError(f"{path}: unexpected '{tokens[position]}' after {master} {name}")
        position += 1
        inst = Instance(name, master)
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise NetlistError(f"{path}: positional connection on {name}")
            pin = tokens[position + 1]
            position += 3
            nets, position = read_expression(tokens, position, widths)
            if tokens[position] != ")":
                raise NetlistError(f"{path}: unreadable connection {name}/{pin}")
            position += 1
            inst.pins[pin] = nets
        position += 1
        if tokens[position] != ";":
            raise NetlistError(f"{path}: missing ';' after {name}")
        position += 1
        if name in instances:
            raise NetlistError(f"{path}: instance {name} appears twice")
        instances[name] = inst

    netlist = Netlist(module, ports, instances, directions)
    netlist.connect()
    return netlist


def read_expression(tokens, position, widths):
    # Bit nets of one connection, MSB first, and None for an open pin
    if tokens[position] == ")":
        return [None], position
    if tokens[position] == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = read_expression(tokens, position, widths)
            nets.extend(part)
        return nets, position + 1
    token = tokens[position]
    if re.match(r"\d+'b", token):
        bits = token.split("'b")[1].replace("_", "")
        return [f"1'b{bit}" for bit in bits], position + 1
    name = clean(token)
    position += 1
    if tokens[position] == "[":
        index = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if index >= low else 1
            return [f"{name}[{bit}]" for bit in range(index, low + step, step)], position + 5
        return [f"{name}[{index}]"], position + 3
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


# CHAIN TRACING
@dataclass
class Element:
    name: str
    master: str
    kind: str           # flop or latch
    inverted: bool      # an odd number of inversions between this element's output and the next input


@dataclass
class Chain:
    index: int
    elements: list = field(default_factory=list)   # scan_in side first
    input_inverted: bool = False                   # inversions from scan_in to the first element
    error: str = ""

    @property
    def flops(self):
        return [element for element in self.elements if element.kind == "flop"]


def trace_chain(netlist, index):
    """Walks back from pin scan_out[index] to pin scan_in[index] through SCD and latch D pins."""
    chain = Chain(index)
    port = f"scan_out[{index}]"
    pads = [name for name, _ in netlist.loads.get(port, []) if OUTPUT_PADS.match(netlist.instances[name].master)]
    if len(pads) != 1:
        chain.error = f"{port} is on {len(pads)} output pads"
        return chain
    net = netlist.net(pads[0], "c2p")
    inverted = False
    visited = set()
    backwards = []
    while True:
        if net is None or net.startswith("1'b"):
            chain.error = f"open or constant input after {backwards[-1].name if backwards else port}"
            return chain
        driver = netlist.drivers.get(net)
        if driver is None:
            chain.error = f"net {net} has no driver"
            return chain
        name, pin = driver
        if name in visited:
            chain.error = f"loop through {name}"
            return chain
        visited.add(name)
        inst = netlist.instances[name]
        master = inst.master
        if BUFFERS.match(master):
            net = netlist.net(name, "A")
        elif INVERTERS.match(master):
            inverted = not inverted
            net = netlist.net(name, "A")
        elif SCAN_FLOPS.match(master) and pin in ("Q", "Q_N"):
            if pin == "Q_N":
                inverted = not inverted
            backwards.append(Element(name, master, "flop", inverted))
            inverted = False
            net = netlist.net(name, "SCD")
        elif LATCHES.match(master) and pin in ("Q", "Q_N"):
            if pin == "Q_N":
                inverted = not inverted
            backwards.append(Element(name, master, "latch", inverted))
            inverted = False
            net = netlist.net(name, "D")
        elif AND_GATES.match(master) and pin == "X":
            # The test-mode output gate: the chain passes on the input that is not test_mode.
            if is_test_mode(netlist, netlist.net(name, "B")):
                net = netlist.net(name, "A")
            elif is_test_mode(netlist, netlist.net(name, "A")):
                net = netlist.net(name, "B")
            else:
                chain.error = f"AND gate {name} on the chain has no test_mode input"
                return chain
        elif master == INPUT_PAD and pin == "p2c":
            start = netlist.net(name, "pad")
            if start != f"scan_in[{index}]":
                chain.error = f"starts at pin {start}, not scan_in[{index}]"
                return chain
            chain.input_inverted = inverted
            chain.elements = list(reversed(backwards))
            return chain
        else:
            chain.error = f"broken at {name} ({master}/{pin}) after {len(backwards)} elements from {port}"
            return chain


def is_test_mode(netlist, net, depth=0):
    driver = netlist.drivers.get(net)
    if driver is None or depth > 8:
        return False
    inst = netlist.instances[driver[0]]
    if inst.master == INPUT_PAD:
        return netlist.net(inst.name, "pad") == "test_mode"
    if BUFFERS.match(inst.master):
        return is_test_mode(netlist, netlist.net(inst.name, "A"), depth + 1)
    return False


def clock_group(netlist, name, cache):
    """Shift group whose gate clocks this register in test mode, 'ungated' on the bare core_clk
    pad, or a description of where the walk stopped."""
    inst = netlist.instances[name]
    pin = "CLK" if "CLK" in inst.pins else ("GATE_N" if "GATE_N" in inst.pins else "GATE")
    net = netlist.net(name, pin)
    path = []
    result = None
    for _ in range(64):
        if net in cache:
            result = cache[net]
            break
        path.append(net)
        driver = netlist.drivers.get(net) if net else None
        if driver is None:
            result = f"undriven clock net {net}"
            break
        source = netlist.instances[driver[0]]
        match = GROUP_GATE.search(source.name)
        if match and CLOCK_GATES.match(source.master):
            result = int(match.group(1))
            break
        if BUFFERS.match(source.master) or INVERTERS.match(source.master):
            net = netlist.net(source.name, "A")
        elif CLOCK_GATES.match(source.master):
            net = netlist.net(source.name, "CLK")
        elif source.master.startswith("sg13g2_mux2") and is_test_mode(netlist, netlist.net(source.name, "S")):
            net = netlist.net(source.name, "A1")
        elif source.master == INPUT_PAD:
            port = netlist.net(source.name, "pad")
            result = "ungated" if port == "core_clk" else f"pin {port}"
            break
        else:
            result = f"{source.name} ({source.master})"
            break
    else:
        result = "clock path too deep"
    for visited in path:
        cache[visited] = result
    return result


# EDITS
def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def edit(text, rewires, new_wires=(), new_cells=()):
    """Reconnects pins of named instances and adds wires and cells. rewires maps an instance
    name to {pin: net}."""
    pending = dict(rewires)
    lines = text.split("\n")
    output = []
    index = 0
    header = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    while index < len(lines):
        line = lines[index]
        match = header.match(line)
        if not match or clean(match.group(1)) not in pending:
            if line.strip() == "endmodule":
                output.extend(new_cells)
            output.append(line)
            index += 1
            continue
        statement = [line]
        while not statement[-1].rstrip().endswith(";"):
            index += 1
            statement.append(lines[index])
        index += 1
        body = "\n".join(statement)
        for pin, net in pending.pop(clean(match.group(1))).items():
            connection = f".{pin}({escape(net)})"
            body, count = re.subn(r"\.%s\((?:\\\S+ |[^()]*)\)" % re.escape(pin), lambda _: connection, body)
            if count != 1:
                raise NetlistError(f"pin {pin} of {match.group(1)} not found for the edit")
        output.append(body)
    if pending:
        raise NetlistError(f"instances not found for the edit: {', '.join(sorted(pending))}")
    text = "\n".join(output)
    if new_wires:
        declarations = "".join(f" wire {escape(name)};\n" for name in new_wires)
        text = re.sub(r"(\n\s*wire )", "\n" + declarations.rstrip("\n") + r"\1", text, count=1)
    return text


def separate_names(text):
    """Renames nets that share their name with an instance, which Verilog does not allow but
    OpenROAD writes. Returns the new text and the renamed nets."""
    header = re.compile(r"(?m)^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    instances = {clean(match.group(1)) for match in header.finditer(text)}
    wires = {clean(name) for name in re.findall(r"(?m)^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;", text)}
    shared = instances & wires
    if not shared:
        return text, []
    taken = {name + "_net" for name in shared} & (instances | wires)
    if taken:
        raise NetlistError(f"cannot rename nets that share an instance's name: {', '.join(sorted(taken))} exist")

    def rename(match):
        name = clean(match.group(2))
        if name not in shared:
            return match.group(0)
        return match.group(1) + escape(name + "_net")

    # Nets stand after 'wire', in pin connections and in concatenations.
    pattern = re.compile(r"((?:^\s*wire\s+|\.\w+\(|[{,]\s*))(\\\S+ ?|[A-Za-z_][A-Za-z0-9_$]*)", re.M)
    return pattern.sub(rename, text), sorted(shared)
