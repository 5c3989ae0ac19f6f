#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import re
import sys

TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>.)",
    re.S,
)

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
LATCH = re.compile(r"^sg13g2_dl[lh]")
DIRECTIONS = ("input", "output", "inout")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    # Return the bit names of a port or wire, most significant first
    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group()


# Split a module body into statements of tokens
def statements(text):
    statement = []
    for kind, value in tokens(text):
        if value == ";" and kind == "symbol":
            yield statement
            statement = []
        elif kind == "name" and value == "endmodule":
            if statement:
                yield statement
            yield [(kind, value)]
            statement = []
        else:
            statement.append((kind, value))
    if statement:
        yield statement


# Read a range such as [7:0] at position i, returning (range, next position)
def read_range(statement, i):
    if i < len(statement) and statement[i][1] == "[":
        high = int(statement[i + 1][1])
        if statement[i + 2][1] == ":":
            low = int(statement[i + 3][1])
            return (high, low), i + 5
        return (high, high), i + 3
    return None, i


# Turn a connection expression into bit names, most significant first
def expression_bits(module, statement, i):
    kind, value = statement[i]
    if value == "{":
        bits = []
        i += 1
        while statement[i][1] != "}":
            part, i = expression_bits(module, statement, i)
            bits.extend(part)
            if statement[i][1] == ",":
                i += 1
        return bits, i + 1
    if kind == "number":
        return number_bits(value), i + 1
    name = value
    if i + 1 < len(statement) and statement[i + 1][1] == "[":
        selected, next_i = read_range(statement, i + 1)
        high, low = selected
        step = -1 if high >= low else 1
        return [f"{name}[{k}]" for k in range(high, low + step, step)], next_i
    return module.bits(name), i + 1


# Turn a constant such as 8'h0f into bit names, unknown digits as 0
def number_bits(value):
    if "'" not in value:
        return ["1'b1" if int(value) else "1'b0"]
    size, rest = value.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = re.sub(r"[xXzZ?]", "0", rest[1:].replace("_", ""))
    number = int(digits, base)
    width = int(size) if size else 32
    return [f"1'b{(number >> k) & 1}" for k in range(width - 1, -1, -1)]


def parse_netlist(path, modules):
    with open(path) as file:
        text = file.read()
    module = None
    for statement in statements(text):
        if not statement:
            continue
        head = statement[0][1]
        if head == "module":
            module = Module(statement[1][1])
            modules[module.name] = module
            ports = [value for kind, value in statement[2:] if kind in ("name", "escaped")]
            module.ports = [port for port in ports if port not in DIRECTIONS + ("wire", "logic", "reg")]
            declare(module, statement[2:])
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in DIRECTIONS or head in ("wire", "tri", "supply0", "supply1"):
            declare(module, statement)
        elif head == "assign":
            left, i = expression_bits(module, statement, 1)
            right, _ = expression_bits(module, statement, i + 1)
            module.assigns.extend(zip(left, right))
        else:
            read_instance(module, statement)
    return modules


# Note widths and directions from a declaration, or from an ANSI port list
def declare(module, statement):
    direction = None
    width = None
    i = 0
    while i < len(statement):
        kind, value = statement[i]
        if value in DIRECTIONS:
            direction = value
            width = None
        elif value in ("wire", "tri", "logic", "reg", "supply0", "supply1"):
            if direction is None:
                direction = "wire"
        elif value == "[":
            width, i = read_range(statement, i)
            continue
        elif kind in ("name", "escaped") and direction is not None:
            if width is not None:
                module.widths[value] = width
            if direction in DIRECTIONS:
                module.directions[value] = direction
        i += 1


def read_instance(module, statement):
    cell = statement[0][1]
    i = 1
    if statement[i][1] == "#":
        depth = 0
        i += 1
        while True:
            depth += {"(": 1, ")": -1}.get(statement[i][1], 0)
            i += 1
            if depth == 0:
                break
    name = statement[i][1]
    pins = {}
    i += 2
    while i < len(statement) and statement[i][1] != ")":
        if statement[i][1] == ",":
            i += 1
            continue
        if statement[i][1] != ".":
            raise ChainError(f"{module.name}: positional connections of {name} are not read")
        pin = statement[i + 1][1]
        i += 3
        if statement[i][1] == ")":
            bits = []
        else:
            bits, i = expression_bits(module, statement, i)
        pins[pin] = bits
        i += 1
    module.instances[name] = (cell, pins)


# Read the output pins of every cell model
def cell_outputs(model_paths):
    outputs = {}
    for path in model_paths:
        with open(path, errors="replace") as file:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
                body = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", declaration.group(1))
                names.update(part.strip() for part in body.split(",") if part.strip())
            outputs[match.group(1)] = names
    return outputs


class Level:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = dict(outputs)
        for module in modules.values():
            self.outputs[module.name] = {port for port, direction in module.directions.items() if direction == "output"}
        self.loads = {}
        self.chains = {}

    # Map each net of a module to the instance pins that it drives
    def loads_of(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = {}
        for name, (cell, pins) in module.instances.items():
            outputs = self.outputs.get(cell, set())
            child = self.modules.get(cell)
            for pin, bits in pins.items():
                if pin in outputs:
                    continue
                pin_bits = child.bits(pin) if child else [pin]
                for pin_bit, net in zip(pin_bits, bits):
                    loads.setdefault(net, []).append((name, pin_bit))
        for left, right in module.assigns:
            loads.setdefault(right, []).append((None, left))
        self.loads[module.name] = loads
        return loads

    def output_net(self, module, instance, pin):
        cell, pins = module.instances[instance]
        child = self.modules.get(cell)
        if child:
            base = pin.split("[")[0]
            bits = pins.get(base, [])
            return dict(zip(child.bits(base), bits)).get(pin)
        bits = pins.get(pin, [])
        return bits[0] if bits else None

    # Follow a net through buffers and inverters to the scan elements that it feeds
    def next_elements(self, module, net):
        loads = self.loads_of(module)
        scan_outputs = {bit for port in module.ports if port.startswith("scan_out") for bit in module.bits(port)}
        found = []
        seen = set()
        stack = [(net, False)]
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_outputs:
                found.append(("port", net, None, inverted))
            for instance, pin in loads.get(net, []):
                if instance is None:
                    stack.append((pin, inverted))
                    continue
                cell, pins = module.instances[instance]
                if BUFFER.match(cell) or INVERTER.match(cell):
                    output = sorted(self.outputs[cell])[0]
                    next_net = self.output_net(module, instance, output)
                    if next_net:
                        stack.append((next_net, inverted != bool(INVERTER.match(cell))))
                elif pin == "SCD":
                    found.append(("flop", instance, "Q", inverted))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("latch", instance, "Q", inverted))
                elif cell in self.modules and re.match(r"scan_in\[\d+\]$", pin):
                    found.append(("partition", instance, pin, inverted))
        return found

    # Walk one chain from a scan input to its scan output
    def walk(self, module, chain, used):
        net = f"scan_in[{chain}]"
        expected = f"scan_out[{chain}]"
        segments = []
        order = []
        flops = 0
        latches = 0
        inverted = False
        while True:
            found = self.next_elements(module, net)
            if not found:
                raise ChainError(f"{module.name} chain {chain} stops at net {net}: it reaches no scan element")
            if len(found) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found[:4])
                raise ChainError(f"{module.name} chain {chain} forks at net {net} into {names}")
            kind, name, pin, flip = found[0]
            inverted = inverted != flip
            if kind == "port":
                if name != expected:
                    raise ChainError(f"{module.name} chain {chain} leaves at {name}, not {expected}")
                break
            key = name if kind != "partition" else f"{name}/{pin}"
            if key in used:
                raise ChainError(f"{module.name} chain {chain} meets {key} a second time")
            used.add(key)
            order.append((kind, key))
            if kind == "flop":
                flops += 1
                if segments and segments[-1][0] == module.name:
                    segments[-1][1] += 1
                else:
                    segments.append([module.name, 1])
                net = self.output_net(module, name, pin)
            elif kind == "latch":
                latches += 1
                net = self.output_net(module, name, pin)
            else:
                inner = int(re.search(r"\d+", pin).group())
                child = self.modules[module.instances[name][0]]
                result = self.level_chains(child)[inner]
                flops += result["flops"]
                latches += result["latches"]
                inverted = inverted != result["inverted"]
                segments.append([name, result["flops"]])
                net = self.output_net(module, name, f"scan_out[{inner}]")
            if net is None:
                raise ChainError(f"{module.name} chain {chain} stops at {name}: its output is open")
        return {"flops": flops, "latches": latches, "inverted": inverted, "segments": segments, "order": order}

    # Walk every chain of a module and see that each scan flop and partition chain is on one
    def level_chains(self, module):
        if module.name in self.chains:
            return self.chains[module.name]
        used = set()
        chains = [self.walk(module, chain, used) for chain in range(len(module.bits("scan_in")))]
        missed = sorted(scan_flops(module) - used)
        if missed:
            raise ChainError(f"{module.name}: {len(missed)} scan flops are on no chain, {', '.join(missed[:3])} among them")
        for name, (cell, pins) in module.instances.items():
            if cell in self.modules:
                for pin in self.modules[cell].bits("scan_in"):
                    if f"{name}/{pin}" not in used:
                        raise ChainError(f"{module.name}: no chain enters {name} at {pin}")
        self.chains[module.name] = chains
        return chains


def scan_flops(module):
    return {name for name, (cell, pins) in module.instances.items() if "SCD" in pins}


def write_wrapper(path, module, clocks):
    lines = [
        "// Scan shift wrapper",
        "",
        "module scan_shift_dut (",
        "  input  logic       clock,",
        "  input  logic       test_mode,",
        "  input  logic       scan_en,",
        "  input  logic [7:0] scan_in,",
        "  output logic [7:0] scan_out",
        ");",
        "",
        f"  {module.name} dut (",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in clocks:
            connections.append(f"    .{port}(clock)")
        elif port in ("test_mode", "scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "output":
            connections.append(f"    .{port}()")
        elif port.endswith("_n"):
            connections.append(f"    .{port}('1)")
        else:
            connections.append(f"    .{port}('0)")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as file:
        file.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell models, for pin directions")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports that the shift clock drives")
    parser.add_argument("--wrapper", required=True, help="wrapper to write")
    parser.add_argument("--plusargs", required=True, help="chain lengths for the bench")
    parser.add_argument("--order", help="order of the chain elements to write")
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then its partitions")
    arguments = parser.parse_args()

    # Read the netlists, the level's module first
    modules = {}
    top_name = None
    for path in arguments.netlists:
        before = set(modules)
        try:
            parse_netlist(path, modules)
        except (ChainError, IndexError, ValueError) as error:
            print(f"scan chains: FAIL {path} could not be read: {error}")
            return 1
        if top_name is None:
            new = [name for name in modules if name not in before]
            if not new:
                print(f"scan chains: {path} holds no module")
                return 1
            top_name = new[0]
    top = modules[top_name]
    level = Level(modules, cell_outputs(arguments.models))
    print(f"scan chains: {top_name}, {len(top.instances)} instances, {len(scan_flops(top))} scan flops")

    # Walk every chain
    try:
        chains = level.level_chains(top)
    except ChainError as error:
        print(f"scan chains: FAIL {error}")
        return 1

    # Report each chain and hand the lengths to the bench
    plusargs = []
    for chain, result in enumerate(chains):
        segments = ", ".join(f"{name} {count}" for name, count in result["segments"])
        polarity = ", inverted" if result["inverted"] else ""
        print(f"scan chains: chain {chain}: {result['flops']} flops, {result['latches']} lockup latches{polarity} ({segments})")
        plusargs.append(f"+length{chain}={result['flops']} +inverted{chain}={int(result['inverted'])}")
    with open(arguments.plusargs, "w") as file:
        file.write("\n".join(plusargs) + "\n")
    write_wrapper(arguments.wrapper, top, arguments.clocks)

    # List every chain element in order
    if arguments.order:
        with open(arguments.order, "w") as file:
            for chain, result in enumerate(chains):
                for position, (kind, name) in enumerate(result["order"]):
                    file.write(f"{chain} {position} {kind} {name}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
