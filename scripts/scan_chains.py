#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}


class ChainError(Exception):
    pass


def tokens_of(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def name_of(token):
    if token.startswith("\\"):
        plain = token[1:]
        return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else token
    return token


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_expression(tokens, position, module):
    """bit nets of one connection, most significant first; None for a constant bit"""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        width = int(token.split("'")[0])
        return [None] * width, position + 1
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        index = tokens[position + 1]
        if tokens[position + 2] == ":":
            low = tokens[position + 3]
            high_index, low_index = int(index), int(low)
            step = -1 if high_index >= low_index else 1
            bits = [f"{name}[{bit}]" for bit in range(high_index, low_index + step, step)]
            return bits, position + 5
        return [f"{name}[{index}]"], position + 3
    return module.bits(name), position


def parse_netlist(path):
    tokens = tokens_of(path)
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(name_of(tokens[position + 1]))
        modules[module.name] = module
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in KEYWORDS:
                end = position
                while tokens[end] != ";":
                    end += 1
                statement = tokens[position:end]
                if word == "assign":
                    left, after = parse_expression(statement, 1, module)
                    right, _ = parse_expression(statement, after + 1, module)
                    module.aliases.extend(zip(left, right))
                else:
                    width = None
                    rest = statement[1:]
                    if rest and rest[0] == "[":
                        width = (int(rest[1]), int(rest[3]))
                        rest = rest[5:]
                    for item in rest:
                        if item != ",":
                            if width:
                                module.widths[name_of(item)] = width
                            if word in ("input", "output", "inout"):
                                module.directions[name_of(item)] = word
                position = end + 1
                continue
            # an instance: MASTER [#(...)] NAME ( .PIN(EXPR), ... );
            master = name_of(word)
            position += 1
            if tokens[position] == "#":
                depth = 0
                while True:
                    position += 1
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                position += 1
            instance = name_of(tokens[position])
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ChainError(f"{path}: connection by order at instance {instance} is not read")
                pin = name_of(tokens[position + 1])
                bits, position = parse_expression(tokens, position + 3, module)
                pins[pin] = bits
                position += 1
            module.instances.append((master, instance, pins))
            position += 2
        position += 1
    return modules


class Graph:
    """the loads of every net of one module, with assigned nets joined"""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            if left and right:
                self.join(left, right)
        self.loads = defaultdict(list)
        self.outputs = {}
        self.module = module
        for name, direction in module.directions.items():
            if direction == "output":
                for bit in module.bits(name):
                    self.outputs[self.find(bit)] = bit

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != net:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def chain_table(module, blocks):
    graph = Graph(module)
    flops = set()
    drivers = {}
    for master, instance, pins in module.instances:
        if SCAN_FLOP.match(master):
            flops.add(instance)
            drivers[(instance, "QN")] = graph.find(pins["QN"][0]) if pins.get("QN") and pins["QN"][0] else None
        for pin, bits in pins.items():
            for bit_index, net in enumerate(bits):
                if net is None:
                    continue
                graph.loads[graph.find(net)].append((master, instance, pin, len(bits) - 1 - bit_index))
    outputs_of = {}
    for master, instance, pins in module.instances:
        if BUFFER.match(master) or INVERTER.match(master):
            outputs_of[instance] = graph.find(pins["Y"][0]) if pins.get("Y") and pins["Y"][0] else None
        if master in blocks:
            for pin, bits in pins.items():
                for bit_index, net in enumerate(bits):
                    if net is not None:
                        outputs_of[(instance, pin, len(bits) - 1 - bit_index)] = graph.find(net)

    # the next link behind a net, through buffers and inverters
    def next_links(net, parity):
        found = []
        pending = [(graph.find(net), parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in graph.outputs and graph.outputs[net].startswith("scan_out["):
                found.append(("port", graph.outputs[net], parity))
            for master, instance, pin, bit in graph.loads[net]:
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, parity))
                elif master in blocks and pin == "scan_in":
                    found.append(("block", (master, instance, bit), parity))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    if outputs_of.get(instance):
                        pending.append((outputs_of[instance], parity ^ bool(INVERTER.match(master))))
        return found

    chains = []
    used_flops = set()
    used_outputs = set()
    inputs = [bit for name, direction in module.directions.items() if name == "scan_in" and direction == "input" for bit in module.bits(name)]
    outputs = [bit for name, direction in module.directions.items() if name == "scan_out" and direction == "output" for bit in module.bits(name)]
    if not inputs or len(inputs) != len(outputs):
        raise ChainError(f"{module.name}: {len(inputs)} scan inputs and {len(outputs)} scan outputs")
    for port in sorted(inputs, key=lambda bit: int(bit[bit.index("[") + 1:-1])):
        net, parity, length, links = port, 0, 0, 0
        while True:
            found = next_links(net, parity)
            if len(found) != 1:
                raise ChainError(f"{module.name}: chain from {port} has {len(found)} next links after {length} flops: {found[:4]}")
            kind, what, parity = found[0]
            if kind == "port":
                used_outputs.add(what)
                chains.append((int(port[port.index("[") + 1:-1]), int(what[what.index("[") + 1:-1]), length, int(parity)))
                break
            if kind == "flop":
                if what in used_flops:
                    raise ChainError(f"{module.name}: chain from {port} reaches {what} twice")
                used_flops.add(what)
                length += 1
                parity ^= 1
                net = drivers[(what, "QN")]
                if net is None:
                    raise ChainError(f"{module.name}: scan flop {what} drives nothing")
            else:
                master, instance, bit = what
                block_out, block_length, block_parity = blocks[master][bit]
                length += block_length
                parity ^= block_parity
                net = outputs_of.get((instance, "scan_out", block_out))
                if net is None:
                    raise ChainError(f"{module.name}: scan_out[{block_out}] of {instance} drives nothing")
            links += 1
            if links > 1000000:
                raise ChainError(f"{module.name}: chain from {port} does not end")
    missing = flops - used_flops
    if missing:
        raise ChainError(f"{module.name}: {len(missing)} scan flops in no chain, such as {sorted(missing)[:3]}")
    if len(used_outputs) != len(outputs):
        raise ChainError(f"{module.name}: {len(outputs) - len(used_outputs)} scan outputs reached by no chain")
    return chains


def main():
    parser = argparse.ArgumentParser(description="scan chains of a netlist, traced from scan_in to scan_out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files; a block's may come first")
    parser.add_argument("--out", required=True, help="one line a chain: in, out, flops, inverting")
    options = parser.parse_args()

    try:
        modules = {}
        for path in options.netlist:
            modules.update(parse_netlist(path))
        if options.top not in modules:
            raise ChainError(f"module {options.top} is in none of {options.netlist}")

        # blocks below the top, as chains indexed by scan input
        blocks = {}
        used = {master for master, _, _ in modules[options.top].instances}
        for name, module in modules.items():
            if name != options.top and name in used and "scan_in" in module.directions:
                table = chain_table(module, {})
                blocks[name] = {entry[0]: (entry[1], entry[2], entry[3]) for entry in table}
                print(f"scan chains of {name}: {len(table)} chains, {sum(entry[2] for entry in table)} flops")
        chains = chain_table(modules[options.top], blocks)
    except (ChainError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL scan chains: {type(error).__name__}: {error}")
        return 1

    with open(options.out, "w") as table:
        for entry in chains:
            table.write(" ".join(str(value) for value in entry) + "\n")
    lengths = [entry[2] for entry in chains]
    inverting = sum(entry[3] for entry in chains)
    print(f"scan chains of {options.top}: {len(chains)} chains, {sum(lengths)} flops, "
          f"{min(lengths)} to {max(lengths)} a chain, {inverting} inverting")
    return 0


if __name__ == "__main__":
    sys.exit(main())
