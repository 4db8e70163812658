#!/usr/bin/env python3

import argparse
import gzip
import re
import sys
from dataclasses import dataclass, field

CHAINS = 8


# LIBERTY
@dataclass
class Cell:
    name: str
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    functions: dict = field(default_factory=dict)
    state: tuple = ()            # ff or latch variables
    next_state: str = ""
    clocked_on: str = ""
    clear: str = ""
    preset: str = ""
    clear_preset: str = ""       # clear_preset_var1
    latch_data: str = ""
    latch_enable: str = ""
    gating: str = ""             # clock_gating_integrated_cell
    gate_pins: dict = field(default_factory=dict)


LIBERTY_LINE = re.compile(
    r'^\s*(?:(cell|pin|ff|latch|bus)\s*\(\s*"?([^)"]*)"?\s*\)|'
    r'(direction|function|next_state|clocked_on|clear|preset|clear_preset_var1|data_in|enable|'
    r'clock_gating_integrated_cell|'
    r'clock_gate_clock_pin|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_out_pin)\s*:\s*"?([^";]*)"?\s*;)')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        group = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                if ":" not in line and "(" not in line:
                    continue
                match = LIBERTY_LINE.match(line)
                if not match:
                    continue
                header, argument, key, value = match.groups()
                if header == "cell":
                    cell = Cell(argument)
                    cells[argument] = cell
                    group = "cell"
                elif cell is None:
                    continue
                elif header in ("pin", "bus"):
                    group = header
                    pin = argument
                elif header in ("ff", "latch"):
                    group = header
                    cell.state = tuple(part.strip() for part in argument.split(","))
                elif key == "direction" and group in ("pin", "bus"):
                    (cell.inputs if value == "input" else cell.outputs).append(pin)
                elif key == "function" and group == "pin":
                    cell.functions[pin] = value
                elif key == "next_state" and group == "ff":
                    cell.next_state = value
                elif key == "clocked_on" and group == "ff":
                    cell.clocked_on = value
                elif key == "clear" and group == "ff":
                    cell.clear = value
                elif key == "preset" and group == "ff":
                    cell.preset = value
                elif key == "clear_preset_var1" and group == "ff":
                    cell.clear_preset = value
                elif key == "data_in" and group == "latch":
                    cell.latch_data = value
                elif key == "enable" and group == "latch":
                    cell.latch_enable = value
                elif key == "clock_gating_integrated_cell":
                    cell.gating = value
                elif key.startswith("clock_gate_") and value == "true" and group == "pin":
                    cell.gate_pins[key] = pin
    return cells


def parse_expression(expression):
    """Liberty Boolean expression: ! and ' invert, * & and juxtaposition AND, + | OR, ^ XOR."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            tree = ("not", primary())
        elif token == "(":
            tree = disjunction()
            take()
        elif token in ("0", "1"):
            tree = ("const", token == "1")
        else:
            tree = ("pin", token)
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def conjunction():
        tree = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, primary())
        return tree

    def exclusive():
        tree = conjunction()
        while peek() == "^":
            take()
            tree = ("xor", tree, conjunction())
        return tree

    def disjunction():
        tree = exclusive()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, exclusive())
        return tree

    return disjunction()


def evaluate(expression, values):
    def value(tree):
        kind = tree[0]
        if kind == "const":
            return tree[1]
        if kind == "pin":
            return bool(values[tree[1]])
        if kind == "not":
            return not value(tree[1])
        left, right = value(tree[1]), value(tree[2])
        return {"and": left and right, "or": left or right, "xor": left != right}[kind]
    return value(parse_expression(expression))


def verilog(expression):
    def text(tree):
        kind = tree[0]
        if kind == "const":
            return "1'b1" if tree[1] else "1'b0"
        if kind == "pin":
            return tree[1]
        if kind == "not":
            return f"~{text(tree[1])}"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({text(tree[1])} {operator} {text(tree[2])})"
    return text(parse_expression(expression))


@dataclass
class Role:
    kind: str                    # flop, latch, buffer, gate, logic
    data: str = ""               # the pin a chain enters by
    outputs: dict = field(default_factory=dict)   # output pin: inverts
    clock: str = ""
    transparent_low: bool = False


def output_inversions(cell, stored_for):
    """Inversion of each output against the data pin, found by evaluating both data values."""
    inversions = {}
    for pin in cell.outputs:
        function = cell.functions.get(pin)
        if not function:
            continue
        results = []
        for data in (False, True):
            stored = stored_for(data)
            values = {cell.state[0]: stored}
            if len(cell.state) > 1:
                values[cell.state[1]] = not stored
            results.append(evaluate(function, values))
        if results == [False, True]:
            inversions[pin] = False
        elif results == [True, False]:
            inversions[pin] = True
    return inversions


def role_of(cell):
    if cell.gating:
        clock = cell.gate_pins.get("clock_gate_clock_pin", "")
        out = cell.gate_pins.get("clock_gate_out_pin", "")
        return Role("gate", clock, {out: False} if out else {})
    if cell.next_state and "SI" in cell.inputs and "SE" in cell.inputs:
        def stored(data):
            values = {name: False for name in cell.inputs}
            values.update(SE=True, SI=data)
            return evaluate(cell.next_state, values)
        clock = re.findall(r"[A-Za-z_]\w*", cell.clocked_on)
        return Role("flop", "SI", output_inversions(cell, stored), clock=clock[0] if len(clock) == 1 else "")
    if cell.latch_data and cell.latch_enable:
        pin = cell.latch_data.strip()
        clock = [name for name in cell.inputs if name != pin]
        low = {name: False for name in cell.inputs}
        return Role("latch", pin, output_inversions(cell, lambda data: data), clock=clock[0] if len(clock) == 1 else "",
                    transparent_low=len(clock) == 1 and evaluate(cell.latch_enable, low))
    if len(cell.inputs) == 1 and len(cell.outputs) == 1 and cell.outputs[0] in cell.functions:
        pin = cell.inputs[0]
        function = cell.functions[cell.outputs[0]]
        results = [evaluate(function, {pin: value}) for value in (False, True)]
        if results in ([False, True], [True, False]):
            return Role("buffer", pin, {cell.outputs[0]: results == [True, False]})
    return Role("logic")


# NETLIST
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


@dataclass
class Module:
    name: str
    ranges: dict = field(default_factory=dict)   # vector name: (msb, lsb)
    inputs: set = field(default_factory=set)     # port bits
    outputs: set = field(default_factory=set)
    instances: list = field(default_factory=list)  # (master, name, {pin: [bits, msb first]})
    assigns: list = field(default_factory=list)    # (left bits, right bits)


class NetlistError(Exception):
    pass


def tokens_of(text):
    for match in TOKEN.finditer(text):
        escaped, name, based, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif based is not None:
            yield ("const", based)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def read_netlist(path, modules):
    with open(path) as stream:
        tokens = list(tokens_of(stream.read()))
    position = 0
    module = None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{path}: expected '{expected}', found '{token[1]}' near token {position}")
        return token

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def bits(name, select=None):
        if select is not None:
            high, low = select
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in module.ranges:
            return bits(name, module.ranges[name])
        return [name]

    def constant(text):
        width, value = text.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]

    def expression():
        kind, text = take()
        if text == "{":
            result = []
            while True:
                result += expression()
                if take()[1] == "}":
                    return result
        if kind == "const":
            return constant(text)
        if kind != "name":
            raise NetlistError(f"{path}: unexpected '{text}' in a connection of module {module.name}")
        if peek() == "[":
            take()
            high = int(take()[1])
            low = high
            if peek() == ":":
                take()
                low = int(take()[1])
            take("]")
            return bits(text, (high, low))
        return bits(text)

    def declaration(kind):
        select = None
        if peek() == "[":
            take()
            high = int(take()[1])
            take(":")
            low = int(take()[1])
            take("]")
            select = (high, low)
        while True:
            name = take()[1]
            if select is not None:
                module.ranges[name] = select
            if kind in ("input", "output"):
                for bit in bits(name, select):
                    (module.inputs if kind == "input" else module.outputs).add(bit)
            if take()[1] == ";":
                return

    while position < len(tokens):
        kind, text = take()
        if text == "module":
            module = Module(take()[1])
            if peek() == "(":
                take()
                while take()[1] != ")":
                    pass
            take(";")
        elif text == "endmodule":
            modules[module.name] = module
            module = None
        elif module is None:
            raise NetlistError(f"{path}: '{text}' outside a module")
        elif text in ("input", "output", "wire", "inout"):
            declaration(text)
        elif text == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns.append((left, right))
        elif kind == "name":
            name = take()[1]
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()[1]
                take("(")
                pins[pin] = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take()
            take(")")
            take(";")
            module.instances.append((text, name, pins))
        else:
            raise NetlistError(f"{path}: unexpected '{text}' in module {module.name}")
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")


# TRACE
@dataclass
class Chain:
    start: str
    end: str = ""
    length: int = 0
    invert: bool = False
    latches: int = 0
    segments: list = field(default_factory=list)   # (what, flops)
    error: str = ""


def connect_pins(module, master, pins, modules):
    """Pin name to net bit for every scalar pin, and per port bit for a submodule."""
    if master in modules:
        sub = modules[master]
        result = {}
        for pin, nets in pins.items():
            if pin in sub.ranges:
                high, low = sub.ranges[pin]
                step = -1 if high >= low else 1
                indices = list(range(high, low + step, step))
                if len(indices) != len(nets):
                    raise NetlistError(f"{module.name}: {len(nets)} bits on {master} pin {pin} of {len(indices)}")
                for index, net in zip(indices, nets):
                    result[f"{pin}[{index}]"] = net
            elif len(nets) == 1:
                result[pin] = nets[0]
        return result
    return {pin: nets[0] for pin, nets in pins.items() if len(nets) == 1}


def trace_module(name, modules, cells, roles, traced):
    if name in traced:
        return traced[name]
    module = modules[name]

    # CONNECTIVITY
    loads = {}
    instances = []
    for master, instance, pins in module.instances:
        if master not in modules and master not in cells:
            raise NetlistError(f"{name}: no Liberty cell or module for {master} ({instance})")
        connections = connect_pins(module, master, pins, modules)
        instances.append((master, instance, connections))
        for pin, net in connections.items():
            loads.setdefault(net, []).append((len(instances) - 1, pin))
    copies = {}
    for left, right in module.assigns:
        for target, source in zip(left, right):
            copies.setdefault(source, []).append(target)

    sub_chains = {}
    for master, instance, connections in instances:
        if master in modules and master not in sub_chains:
            sub_chains[master] = {chain.start: chain for chain in trace_module(master, modules, cells, roles, traced)}

    def role(master):
        if master not in roles:
            roles[master] = role_of(cells[master])
        return roles[master]

    # CLOCKS
    # A flop's clock is the port its clock pin hangs from, through buffers and clock gates.
    drivers = {}
    for index, (master, instance, connections) in enumerate(instances):
        if master in cells:
            for pin in role(master).outputs:
                if pin in connections:
                    drivers[connections[pin]] = index

    def clock_of(index):
        master, instance, connections = instances[index]
        net = connections.get(role(master).clock)
        for _ in range(1000):
            if net is None:
                return f"no clock at {instance}"
            if net in module.inputs:
                return net
            if net not in drivers:
                return f"net {net}"
            master, driver, connections = instances[drivers[net]]
            if role(master).kind not in ("buffer", "gate"):
                return f"net {net}"
            net = connections.get(role(master).data)
        return f"net {net}"

    def next_stages(net, invert):
        found = []
        stack = [(net, invert)]
        seen = set()
        while stack:
            net, invert = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in module.outputs and net.startswith("scan_out["):
                found.append(("port", net, invert))
            for target in copies.get(net, []):
                stack.append((target, invert))
            for index, pin in loads.get(net, []):
                master, instance, connections = instances[index]
                if master in modules:
                    if pin in sub_chains[master]:
                        found.append(("block", (index, pin), invert))
                    continue
                this = role(master)
                if this.kind in ("flop", "latch") and pin == this.data:
                    found.append((this.kind, (index, pin), invert))
                elif this.kind == "buffer" and pin == this.data:
                    for output, inverts in this.outputs.items():
                        if output in connections:
                            stack.append((connections[output], invert != inverts))
        return found

    # CHAINS
    chains = []
    used = {}
    for number in range(CHAINS):
        chain = Chain(f"scan_in[{number}]")
        chains.append(chain)
        if chain.start not in module.inputs:
            chain.error = f"no port {chain.start}"
            continue
        net, invert = chain.start, False
        last_clock = None            # of the last flop at this level
        latch_clock = None           # of a lock-up latch since that flop
        while True:
            stages = next_stages(net, invert)
            if not stages:
                chain.error = f"dead end at net {net} after {chain.length} flops"
                break
            if len(stages) > 1:
                names = ", ".join(describe(stage, instances) for stage in stages[:4])
                chain.error = f"fork at net {net} after {chain.length} flops: {names}"
                break
            kind, where, invert = stages[0]
            if kind == "port":
                chain.end = where
                chain.invert = invert
                break
            index, pin = where
            key = (index, pin)
            if key in used:
                chain.error = f"{describe(stages[0], instances)} is already on chain {used[key]}"
                break
            used[key] = number
            master, instance, connections = instances[index]
            if kind == "block":
                segment = sub_chains[master][pin]
                if segment.error:
                    chain.error = f"{instance}: {segment.error}"
                    break
                chain.length += segment.length
                chain.latches += segment.latches
                chain.segments.append((instance, segment.length))
                invert = invert != segment.invert
                last_clock = latch_clock = None
                if segment.end not in connections:
                    chain.error = f"{instance} pin {segment.end} is open"
                    break
                net = connections[segment.end]
                continue
            this = role(master)
            clock = clock_of(index)
            if kind == "latch":
                chain.latches += 1
                latch_clock = clock
                if not this.transparent_low:
                    chain.error = f"lock-up latch {instance} ({master}) is not transparent on the low phase"
                    break
            else:
                # A change of clock needs a lock-up latch on the clock that launches into it,
                # which the zero-delay simulation cannot show.
                if last_clock is not None and clock != last_clock and latch_clock != last_clock:
                    chain.error = f"{instance} changes from {last_clock} to {clock} without a lock-up latch on {last_clock}"
                    break
                last_clock = clock
                latch_clock = None
                chain.length += 1
                if chain.segments and chain.segments[-1][0] == clock:
                    chain.segments[-1] = (clock, chain.segments[-1][1] + 1)
                else:
                    chain.segments.append((clock, 1))
            outputs = [(connections[output], inverts) for output, inverts in this.outputs.items() if output in connections]
            if len(outputs) != 1:
                chain.error = f"{instance} ({master}) drives {len(outputs)} chain outputs"
                break
            net, inverts = outputs[0]
            invert = invert != inverts
        expected = f"scan_out[{number}]"
        if not chain.error and chain.end != expected:
            chain.error = f"ends at {chain.end}, not {expected}"
        if not chain.error and chain.length == 0:
            chain.error = "holds no flop"

    # STRAYS
    # Every scan flop and every chain of a block must lie on exactly one chain. A broken chain
    # leaves its own tail behind, so this is judged only when every chain traced.
    stray = []
    for index, (master, instance, connections) in enumerate(instances):
        if master in modules:
            for pin in sub_chains[master]:
                if (index, pin) not in used:
                    stray.append(f"{instance}/{pin}")
        elif role(master).kind == "flop" and (index, role(master).data) not in used:
            stray.append(instance)
    if stray and not any(chain.error for chain in chains):
        message = f"{len(stray)} scan flops or block chains on no chain, first {', '.join(stray[:3])}"
        for chain in chains:
            if not chain.error:
                chain.error = message

    # Flops without a scan input stay out of the chains by design (synchronizers), so they are
    # only counted.
    unscanned = {}
    for master, instance, connections in instances:
        if master in cells and cells[master].next_state and role(master).kind != "flop":
            unscanned[master] = unscanned.get(master, 0) + 1
    flops = sum(1 for master, _, _ in instances if master in cells and role(master).kind == "flop")
    counts = ", ".join(f"{count} {master}" for master, count in sorted(unscanned.items())) or "none"
    print(f"MODULE {name}: {flops} scan flops, flops without scan input: {counts}")

    traced[name] = chains
    return chains


def describe(stage, instances):
    kind, where, invert = stage
    if kind == "port":
        return f"port {where}"
    index, pin = where
    return f"{instances[index][1]}/{pin}"


# MODELS
# Each cell used is modelled from its Liberty groups: functions as assigns, ff and latch groups as
# state, and a clock gate by its gating class, for which Liberty gives no function.
def edge(expression):
    tree = parse_expression(expression)
    if tree[0] == "pin":
        return f"posedge {tree[1]}"
    if tree[0] == "not" and tree[1][0] == "pin":
        return f"negedge {tree[1][1]}"
    return None


def cell_model(cell):
    ports = [f"  input  {pin}" for pin in cell.inputs] + [f"  output {pin}" for pin in cell.outputs]
    body = []

    state, inverse = cell.state if len(cell.state) == 2 else ("", "")
    if cell.gating:
        pins = cell.gate_pins
        needed = ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")
        if cell.gating != "latch_posedge_precontrol" or any(key not in pins for key in needed):
            return None
        clock, enable, test, out = (pins[key] for key in needed)
        ports = [f"  input  {clock}", f"  input  {enable}", f"  input  {test}", f"  output {out}"]
        body += [
            "  reg enable_latched;",
            f"  always_latch if (!{clock}) enable_latched <= {enable} | {test};",
            f"  assign {out} = {clock} & enable_latched;",
        ]
    elif cell.next_state and state:
        events = [edge(cell.clocked_on)]
        branches = []
        if cell.clear and cell.preset:
            both = {"L": "1'b0", "H": "1'b1"}.get(cell.clear_preset)
            if both is None:
                return None
            branches.append((f"{verilog(cell.clear)} & {verilog(cell.preset)}", both))
        for control, value in ((cell.clear, "1'b0"), (cell.preset, "1'b1")):
            if control:
                events.append(edge(control))
                branches.append((verilog(control), value))
        if None in events:
            return None
        body += [
            f"  reg {state};",
            f"  wire next_state = {verilog(cell.next_state)};",
            f"  always @({' or '.join(events)})",
        ]
        for number, (condition, value) in enumerate(branches):
            body.append(f"    {'if' if number == 0 else 'else if'} ({condition}) {state} <= {value};")
        body.append(f"    {'else ' if branches else ''}{state} <= next_state;")
    elif cell.latch_data and state:
        body += [
            f"  reg {state};",
            f"  always_latch if ({verilog(cell.latch_enable)}) {state} <= {verilog(cell.latch_data)};",
        ]

    if state and any(re.search(rf"\\b{inverse}\\b", function) for function in cell.functions.values()):
        body.insert(1, f"  wire {inverse} = ~{state};")
    if not cell.gating:
        for pin in cell.outputs:
            if pin not in cell.functions:
                return None
            body.append(f"  assign {pin} = {verilog(cell.functions[pin])};")
    return f"module {cell.name} (\n" + ",\n".join(ports) + "\n);\n" + "\n".join(body) + "\nendmodule\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--models", action="append", default=[], help="own models that stand before Liberty's")
    parser.add_argument("--cell-models", required=True, help="where to write the Liberty models")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--level", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    modules = {}
    try:
        for path in arguments.netlist:
            read_netlist(path, modules)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        chains = trace_module(arguments.top, modules, cells, {}, {})
    except NetlistError as error:
        print(f"SCAN ERROR {error}")
        return 1

    # CELL MODELS
    modelled = set()
    for path in arguments.models:
        with open(path) as stream:
            modelled.update(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.M))
    masters = {master for module in modules.values() for master, _, _ in module.instances} - set(modules)
    missing = []
    with open(arguments.cell_models, "w") as stream:
        for master in sorted(masters - modelled):
            model = cell_model(cells[master]) if master in cells else None
            if model is None:
                missing.append(master)
            else:
                stream.write(model)
    if missing:
        print(f"SCAN ERROR no simulation model for {', '.join(missing)}")
        return 1

    # CHAIN TABLE
    with open(arguments.plusargs, "w") as stream:
        for number, chain in enumerate(chains):
            if not chain.error:
                stream.write(f"+length{number}={chain.length} +invert{number}={int(chain.invert)}\n")
    for number, chain in enumerate(chains):
        segments = " ".join(f"{where}:{flops}" for where, flops in chain.segments)
        state = f"error: {chain.error}" if chain.error else f"length {chain.length} invert {int(chain.invert)} latches {chain.latches}"
        print(f"TRACE {arguments.level} chain {number} {state} segments {segments}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
