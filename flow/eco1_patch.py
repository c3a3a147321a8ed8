import argparse
import gzip
import hashlib
import os
import random
import re
import sys
from collections import Counter, defaultdict

# every free variable is a register, latch, clock gate or macro output or an input port
BLOCK = 1024
BIASES = ["1/2", "1/2", "1/8", "7/8", "1/32", "31/32", "mixed", "mixed"]
# a net that takes one value on all but a few patterns says little about its function
RARE = 16
# patterns that set each rare net to its rare value, and how many rare nets are tried
JUSTIFIED = 24
RARE_TARGETS = 4000


# liberty

def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and():
        factors = [parse_xor()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor():
        operands = [parse_unary()]
        while peek() == "^":
            take()
            operands.append(parse_unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return "(~" + parse_unary() + ")"
        operand = parse_primary()
        while peek() == "'":
            take()
            operand = "(~" + operand + ")"
        return operand

    def parse_primary():
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "mask"
        return f"values[{token!r}]"

    source = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return eval(f"lambda values, mask: ({source}) & mask")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        parts = re.split(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        for name, body in zip(parts[1::2], parts[2::2]):
            if name in cells:
                continue
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
            pins = {}
            functions = {}
            groups = re.split(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", body)
            for pin, group in zip(groups[1::2], groups[2::2]):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", group)
                pins.setdefault(pin, direction.group(1) if direction else "input")
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", group, re.M)
                if function and pins[pin] == "output" and not sequential:
                    functions[pin] = compile_function(function.group(1))
            cells[name] = {"sequential": sequential, "pins": pins, "functions": functions}
    return cells


# netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def odb_name(name, escaped):
    return name.replace("[", "\\[").replace("]", "\\]") if escaped else name


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", "").lower().replace("x", "0").replace("z", "0"), base)
    return ["1'b1" if (number >> bit) & 1 else "1'b0" for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", stream.read(), flags=re.S)
        self.tokens = [(m.lastindex, m.group(m.lastindex)) for m in TOKEN.finditer(text)]
        self.position = 0
        self.inputs = []
        self.outputs = []
        self.vectors = {}
        self.instances = {}
        self.parse()

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def name(self):
        kind, value = self.take()
        return odb_name(value, kind == 1)

    def parse(self):
        while self.position < len(self.tokens):
            word = self.peek()
            if word == "module":
                while self.take()[1] != ";":
                    pass
            elif word == "endmodule":
                self.take()
            elif word in ("input", "output", "wire"):
                self.declaration(self.take()[1])
            else:
                self.instance()

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take()[1])
            self.take()
            lsb = int(self.take()[1])
            self.take()
            bits = (msb, lsb)
        while True:
            name = self.name()
            if bits:
                self.vectors[name] = bits
                step = -1 if bits[0] >= bits[1] else 1
                names = [f"{name}[{index}]" for index in range(bits[0], bits[1] + step, step)]
            else:
                names = [name]
            if kind == "input":
                self.inputs += names
            elif kind == "output":
                self.outputs += names
            if self.take()[1] == ";":
                return

    def expression(self):
        # one net or a concatenation, as a list of bits from the most significant
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take()[1] == "}":
                    return bits
        if self.peek() == ")":
            return []
        kind, value = self.take()
        if kind == 3:
            return constant_bits(value)
        name = odb_name(value, kind == 1)
        if self.peek() == "[":
            self.take()
            index = self.take()[1]
            self.take()
            return [f"{name}[{index}]"]
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def instance(self):
        master = self.take()[1]
        name = self.name()
        connections = {}
        self.take()
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take()
            pin = self.take()[1]
            self.take()
            bits = self.expression()
            self.take()
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
        self.take()
        self.take()
        self.instances[name] = (master, connections)


def pin_direction(cells, master, pin):
    cell = cells.get(master)
    if cell is None:
        raise SystemExit(f"no Liberty cell {master}")
    base = pin.split("[")[0]
    return cell["pins"].get(pin, cell["pins"].get(base, "input"))


class Stimulus:
    def __init__(self, justified=()):
        self.extra = len(justified)
        self.count = BLOCK * len(BIASES) + self.extra
        self.mask = (1 << self.count) - 1
        self.ones = defaultdict(lambda: bytearray((self.extra + 7) // 8))
        self.zeros = defaultdict(lambda: bytearray((self.extra + 7) // 8))
        for index, assignment in enumerate(justified):
            for key, bit in assignment.items():
                (self.ones if bit else self.zeros)[key][index // 8] |= 1 << (index % 8)
        self.cache = {}

    def value(self, key):
        if key in self.cache:
            return self.cache[key]
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
        draw = random.Random(seed)

        def with_bias(bias, width):
            if bias == "mixed":
                bias = draw.choice(["1/2", "1/4", "3/4", "1/8", "7/8", "1/32", "31/32"])
            numerator, denominator = map(int, bias.split("/"))
            value = draw.getrandbits(width)
            for _ in range(denominator.bit_length() - 2):
                value = value | draw.getrandbits(width) if numerator > 1 else value & draw.getrandbits(width)
            return value

        value = 0
        for index, bias in enumerate(BIASES):
            value |= with_bias(bias, BLOCK) << (index * BLOCK)
        if self.extra:
            extra = draw.getrandbits(self.extra)
            if key in self.ones:
                extra |= int.from_bytes(self.ones[key], "little")
            if key in self.zeros:
                extra &= ~int.from_bytes(self.zeros[key], "little")
            value |= (extra & ((1 << self.extra) - 1)) << (BLOCK * len(BIASES))
        self.cache[key] = value
        return value


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in netlist.instances.items():
            if connections and master not in cells:
                raise SystemExit(f"no Liberty cell {master} for {name}")
            for pin, net in connections.items():
                if pin_direction(cells, master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.input_set = set(netlist.inputs)
        self.port_nets = set(netlist.inputs) | set(netlist.outputs)
        self.signature = {}

    def is_free(self, instance):
        master = self.netlist.instances[instance][0]
        cell = self.cells[master]
        return cell["sequential"] or not cell["functions"]

    def registers(self):
        return {name for name, (master, connections) in self.netlist.instances.items()
                if connections and self.is_free(name)}

    def inputs_of(self, instance):
        master, connections = self.netlist.instances[instance]
        return {pin: net for pin, net in connections.items() if pin_direction(self.cells, master, pin) == "input"}

    def outputs_of(self, instance):
        master, connections = self.netlist.instances[instance]
        return {pin: net for pin, net in connections.items() if pin_direction(self.cells, master, pin) == "output"}

    def variable(self, net):
        if net in self.input_set:
            return "port:" + net
        if net in self.driver:
            instance, pin = self.driver[net]
            if self.is_free(instance):
                return f"pin:{instance}/{pin}"
        return None

    def simulate(self, stimulus):
        self.stimulus = stimulus
        self.signature = {}
        for net in list(self.driver) + list(self.loads):
            self.evaluate(net)

    def evaluate(self, net):
        stack = [net]
        while stack:
            if len(stack) > len(self.driver) + 1:
                raise SystemExit(f"combinational loop behind {net}")
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            variable = self.variable(current)
            if current == "1'b0":
                self.signature[current] = 0
            elif current == "1'b1":
                self.signature[current] = self.stimulus.mask
            elif variable:
                self.signature[current] = self.stimulus.value(variable)
            elif current not in self.driver:
                self.signature[current] = 0
            else:
                instance, _ = self.driver[current]
                master = self.netlist.instances[instance][0]
                inputs = self.inputs_of(instance)
                missing = [other for other in inputs.values() if other not in self.signature]
                if missing:
                    stack.extend(missing)
                    continue
                values = {pin: self.signature[other] for pin, other in inputs.items()}
                for output, other in self.outputs_of(instance).items():
                    function = self.cells[master]["functions"].get(output)
                    self.signature[other] = function(values, self.stimulus.mask) if function else 0
            stack.pop()

    def rare(self, net):
        ones = bin(self.signature[net]).count("1")
        return ones < RARE or ones > self.stimulus.count - RARE

    def cone(self, nets):
        seen = set()
        work = list(nets)
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.variable(net) is None and net in self.driver:
                work.extend(self.inputs_of(self.driver[net][0]).values())
        return seen

    def justify(self, net, value, draw):
        # a random way back through the cone to the free variables; where two branches meet,
        # the first choice stands, so a pattern can miss its aim
        assigned = {}
        variables = {}
        work = [(net, value)]
        while work:
            current, bit = work.pop()
            if current in assigned:
                continue
            assigned[current] = bit
            variable = self.variable(current)
            if variable:
                variables[variable] = bit
                continue
            if current not in self.driver:
                continue
            instance, pin = self.driver[current]
            master = self.netlist.instances[instance][0]
            inputs = self.inputs_of(instance)
            names, rows = truth_rows(self.cells, master, pin, sorted(inputs), bit)
            if not rows:
                continue
            agreeing = [row for row in rows
                        if all((row >> index) & 1 == assigned[inputs[name]]
                               for index, name in enumerate(names) if inputs[name] in assigned)]
            row = draw.choice(agreeing or rows)
            for index, name in enumerate(names):
                work.append((inputs[name], (row >> index) & 1))
        return variables


truth_tables = {}


def truth_rows(cells, master, output, names, bit):
    key = (master, output, bit)
    if key not in truth_tables:
        function = cells[master]["functions"].get(output)
        rows = []
        if function:
            size = 1 << len(names)
            mask = (1 << size) - 1
            values = {}
            for index, name in enumerate(names):
                values[name] = sum(1 << row for row in range(size) if (row >> index) & 1)
            table = function(values, mask)
            rows = [row for row in range(size) if (table >> row) & 1 == bit]
        truth_tables[key] = (names, rows)
    return truth_tables[key]


def compared_pins(cells, master, connections):
    # data inputs of registers, clock gates and macros; the scan pins differ by construction
    return sorted(pin for pin in connections
                  if pin_direction(cells, master, pin) == "input"
                  and pin.split("[")[0] not in ("CLK", "clk", "SE", "SI"))


def plain(name):
    return name.replace("\\", "").split("$")[0]


def tcl_pins(pins):
    return " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))


def clock_root(design, net):
    while net in design.driver:
        instance, _ = design.driver[net]
        if design.is_free(instance):
            return instance
        inputs = list(design.inputs_of(instance).values())
        if len(inputs) != 1:
            return instance
        net = inputs[0]
    return net


def compare(routed, patched, cells):
    routed_registers = routed.registers()
    patched_registers = patched.registers()
    new = sorted(patched_registers - routed_registers)
    gone = sorted(name for name in routed_registers - patched_registers if not name.startswith("scan_lockup"))
    changed = []
    for name in sorted(patched_registers & routed_registers):
        master, connections = patched.netlist.instances[name]
        routed_connections = routed.netlist.instances[name][1]
        for pin in compared_pins(cells, master, connections):
            if pin not in routed_connections or patched.signature[connections[pin]] != routed.signature[routed_connections[pin]]:
                changed.append((name, pin))
    return new, gone, changed


def rare_targets(routed, patched, cells, new):
    targets = []
    for design in (patched, routed):
        for name in sorted(design.registers()):
            master, connections = design.netlist.instances[name]
            for pin in compared_pins(cells, master, connections):
                targets.append((design, connections[pin]))
    new_inputs = [net for name in new for net in patched.inputs_of(name).values()]
    targets += [(patched, net) for net in sorted(patched.cone(new_inputs))]
    chosen = []
    seen = set()
    for design, net in targets:
        if (id(design), net) in seen or net.startswith("1'b") or not design.rare(net):
            continue
        seen.add((id(design), net))
        ones = bin(design.signature[net]).count("1")
        chosen.append((design, net, 1 if ones < design.stimulus.count / 2 else 0))
    return chosen[:RARE_TARGETS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--expect", nargs="*", default=[], help="registers whose function is meant to change")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(os.environ["LIB_FILES"].split())
    routed = Design(Netlist(arguments.routed), cells)
    patched = Design(Netlist(arguments.patched), cells)

    # random patterns, then patterns that set the rare nets
    first = Stimulus()
    routed.simulate(first)
    patched.simulate(first)
    new, _, _ = compare(routed, patched, cells)
    targets = rare_targets(routed, patched, cells, new)
    draw = random.Random(1)
    justified = [design.justify(net, value, draw) for design, net, value in targets for _ in range(JUSTIFIED)]
    stimulus = Stimulus(justified)
    routed.simulate(stimulus)
    patched.simulate(stimulus)
    print(f"routed: {len(routed.netlist.instances)} instances, patched: {len(patched.netlist.instances)} instances")
    print(f"patterns: {stimulus.count}, of which {stimulus.extra} set {len(targets)} rare nets")

    new, gone, changed = compare(routed, patched, cells)
    print(f"registers: {len(new)} new, {len(changed)} inputs changed, {len(gone)} only in the routed netlist")
    for name in new:
        print(f"  new {name} {patched.netlist.instances[name][0]}")
    for name, pin in changed:
        print(f"  changed {name}/{pin}")
    for name in gone:
        print(f"  gone {name}")
    unexpected = [f"{name}/{pin}" for name, pin in changed if plain(name) not in arguments.expect]
    if unexpected or gone:
        print(f"error: unexpected differences: {' '.join(unexpected + gone)}", file=sys.stderr)
        sys.exit(1)
    missing = [name for name in arguments.expect if name not in {plain(name) for name, _ in changed}]
    if missing:
        print(f"error: expected changes not found: {' '.join(missing)}", file=sys.stderr)
        sys.exit(1)

    # routed nets by function; ports, clock nets and nets of one value are not reused
    clock_nets = set()
    for name in routed.registers():
        master, connections = routed.netlist.instances[name]
        for pin, net in connections.items():
            if pin in ("CLK", "clk", "GCLK"):
                clock_nets.add(net)
    by_signature = defaultdict(list)
    for net, value in routed.signature.items():
        if net in clock_nets or net.startswith("1'b") or routed.rare(net):
            continue
        by_signature[value].append(net)

    def preference(net):
        driver = routed.driver.get(net)
        buffered = driver is not None and routed.netlist.instances[driver[0]][0].startswith(("BUF", "HB"))
        return (net in routed.port_nets, buffered, len(routed.loads[net]), net)

    for nets in by_signature.values():
        nets.sort(key=preference)

    # copy the cones
    mask = stimulus.mask
    cell_lines = []
    added = Counter()
    mapped = {}
    inverted = {}
    copied = {}
    reused = set()
    flop_output = {}
    net_count = [0]

    def new_net():
        net_count[0] += 1
        return f"{arguments.prefix}net_{net_count[0]}"

    def add_cell(master, pins):
        name = f"{arguments.prefix}{len(cell_lines) + 1}"
        cell_lines.append((name, master, pins))
        added[master] += 1
        return name

    for name in new:
        for net in patched.outputs_of(name).values():
            flop_output[net] = new_net()

    def routed_net(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            value = patched.signature[current]
            usable = not patched.rare(current) and not current.startswith("1'b")
            if current in flop_output:
                mapped[current] = flop_output[current]
            elif usable and value in by_signature:
                mapped[current] = by_signature[value][0]
                reused.add(mapped[current])
            elif usable and (~value & mask) in by_signature:
                source = by_signature[~value & mask][0]
                if source not in inverted:
                    inverted[source] = new_net()
                    add_cell("INVx1_ASAP7_75t_R", {"A": source, "Y": inverted[source]})
                    reused.add(source)
                mapped[current] = inverted[source]
            elif patched.variable(current):
                if current in patched.input_set:
                    raise SystemExit(f"input {current} has no buffered net to take")
                instance, pin = patched.driver[current]
                target = routed.netlist.instances.get(instance, (None, {}))[1].get(pin)
                if target is None:
                    raise SystemExit(f"{instance}/{pin} of the patched netlist is not in the routed one")
                mapped[current] = target
                reused.add(target)
            elif current not in patched.driver:
                raise SystemExit(f"net {current} has no driver in the patched netlist")
            else:
                instance, _ = patched.driver[current]
                inputs = patched.inputs_of(instance)
                missing = [other for other in inputs.values() if other not in mapped]
                if missing:
                    stack.extend(missing)
                    continue
                if instance not in copied:
                    pins = {pin: mapped[other] for pin, other in inputs.items()}
                    outputs = {pin: new_net() for pin in patched.outputs_of(instance)}
                    add_cell(patched.netlist.instances[instance][0], {**pins, **outputs})
                    copied[instance] = outputs
                for pin, other in patched.outputs_of(instance).items():
                    mapped[other] = copied[instance][pin]
            stack.pop()
        return mapped[net]

    flop_lines = []
    for name in new:
        master, connections = patched.netlist.instances[name]
        pins = {pin: flop_output[net] for pin, net in patched.outputs_of(name).items()}
        for pin, net in patched.inputs_of(name).items():
            if pin not in ("CLK", "clk"):
                pins[pin] = routed_net(net)
        flop_lines.append((name, master, clock_root(patched, connections["CLK"]), pins))

    connect_lines = []
    old_inputs = []
    for name, pin in changed:
        target = routed_net(patched.netlist.instances[name][1][pin])
        old_inputs.append((routed.netlist.instances[name][1][pin], (name, pin)))
        connect_lines.append((name, pin, target))

    # gates whose every output lost its loads
    loads = {net: set(pins) for net, pins in routed.loads.items()}
    for net, load in old_inputs:
        loads[net].discard(load)
    removed = []
    work = [net for net, _ in old_inputs]
    while work:
        net = work.pop()
        if loads.get(net) or net in routed.port_nets or net in reused or net not in routed.driver:
            continue
        instance, _ = routed.driver[net]
        if instance in removed or routed.is_free(instance):
            continue
        outputs = routed.outputs_of(instance).values()
        if any(loads.get(other) or other in routed.port_nets or other in reused for other in outputs):
            continue
        removed.append(instance)
        for pin, other in routed.inputs_of(instance).items():
            loads[other].discard((instance, pin))
            work.append(other)

    with open(arguments.out, "w") as stream:
        for name, master, pins in cell_lines:
            stream.write(f"cell {{{name}}} {master} {{{tcl_pins(pins)}}}\n")
        for name, master, root, pins in flop_lines:
            stream.write(f"flop {{{name}}} {master} {{{root}}} {{{tcl_pins(pins)}}}\n")
        for name, pin, net in connect_lines:
            stream.write(f"connect {{{name}}} {pin} {{{net}}}\n")
        for name in removed:
            stream.write(f"remove {{{name}}} {routed.netlist.instances[name][0]}\n")

    print(f"patch: {sum(added.values())} gates and {len(flop_lines)} registers added, {len(connect_lines)} inputs "
          f"reconnected, {len(removed)} dead gates removed, {len(reused)} routed nets reused")
    for master, count in sorted(added.items()):
        print(f"  {count:4d} {master}")
    for name, master, root, _ in flop_lines:
        print(f"  register {name} {master}, clock from {root}")
    for name in removed:
        print(f"  removed {name} {routed.netlist.instances[name][0]}")


if __name__ == "__main__":
    main()
