#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class ScanError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ScanError(f"netlist: expected {expected} at token {self.position}, found {token}")
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return ["const"] * int(token.split("'")[0])
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        width = module.widths.get(token)
        if width:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return [token]

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    token = self.take()
                    if token != ",":
                        module.ports.append(token)
                self.take(")")
            self.take(";")
            self.body(module)
            modules[module.name] = module
        return modules

    def body(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                width = self.range()
                while True:
                    name = self.take()
                    if width:
                        module.widths[name] = width
                    if token != "wire":
                        module.directions[name] = token
                    if self.take() == ";":
                        break
                continue
            if token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.aliases += list(zip(target, source))
                continue
            cell = token
            if self.peek() == "#":
                raise ScanError(f"netlist: parameters on an instance of {cell} are not read")
            name = self.take()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.take() == ",":
                    continue
                pin = self.take()
                self.take("(")
                bits = self.expression(module) if self.peek() != ")" else []
                self.take(")")
                pins[pin] = bits
            self.take(")")
            self.take(";")
            module.instances.append((cell, name, pins))


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith("INV")


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.chains = {}
        self.flop_counts = {}

    def port_bits(self, module, port):
        width = module.widths.get(port)
        if not width:
            return [port]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]

    def load_map(self, module):
        if module.name in self.loads:
            return self.loads[module.name]
        loads = {}
        for cell, name, pins in module.instances:
            block = self.modules.get(cell)
            for pin, bits in pins.items():
                if block:
                    if block.directions.get(pin.split("[")[0]) != "input":
                        continue
                    port_bits = [pin] if "[" in pin else self.port_bits(block, pin)
                    if len(port_bits) != len(bits):
                        raise ScanError(f"{module.name}: {name}.{pin} has {len(bits)} bits for {len(port_bits)}")
                    for port_bit, net in zip(port_bits, bits):
                        loads.setdefault(net, []).append(("block", cell, name, port_bit, pins))
                elif len(bits) == 1:
                    loads.setdefault(bits[0], []).append(("cell", cell, name, pin, pins))
        for target, source in module.aliases:
            loads.setdefault(source, []).append(("alias", None, None, target, None))
        self.loads[module.name] = loads
        return loads

    # A chain passes through buffers, inverters, scan flops (SI to QN, so each
    # flop inverts) and blocks whose netlist was read, traced the same way.
    def hops(self, module, net, invert, seen):
        if net in seen:
            return []
        seen.add(net)
        found = []
        if module.directions.get(net.split("[")[0]) == "output" and net.startswith("scan_out"):
            found.append(("port", net, invert))
        for kind, cell, name, pin, pins in self.load_map(module).get(net, []):
            if kind == "alias":
                found += self.hops(module, pin, invert, seen)
            elif kind == "block":
                if pin.startswith("scan_in"):
                    found.append(("block", (cell, name, pin, pins), invert))
            elif is_scan_flop(cell) and pin == "SI":
                found.append(("flop", (name, pins), invert))
            elif (is_buffer(cell) or is_inverter(cell)) and pin == "A" and len(pins.get("Y", [])) == 1:
                found += self.hops(module, pins["Y"][0], invert ^ is_inverter(cell), seen)
        return found

    def trace(self, module, start):
        key = (module.name, start)
        if key in self.chains:
            return self.chains[key]
        net = start
        length = 0
        invert = False
        visited = set()
        where = f"{module.name} {start}"
        while True:
            found = self.hops(module, net, invert, set())
            if not found:
                raise ScanError(f"{module.name}: the chain from {start} ends after {where} without reaching a scan_out port")
            if len(found) > 1:
                names = ", ".join(str(item[1][0] if item[0] != "port" else item[1]) for item in found)
                raise ScanError(f"{module.name}: the chain from {start} forks after {where} into {names}")
            kind, target, invert = found[0]
            if kind == "port":
                self.chains[key] = (length, invert, target)
                return self.chains[key]
            if kind == "flop":
                name, pins = target
                if name in visited:
                    raise ScanError(f"{module.name}: the chain from {start} loops at {name}")
                visited.add(name)
                length += 1
                invert = not invert
                where = name
                net = pins["QN"][0] if len(pins.get("QN", [])) == 1 else None
                if net is None:
                    raise ScanError(f"{module.name}: scan flop {name} drives no QN net")
                continue
            cell, name, pin, pins = target
            block = self.modules[cell]
            inner_length, inner_invert, end = self.trace(block, pin)
            if (name, pin) in visited:
                raise ScanError(f"{module.name}: the chain from {start} enters {name}.{pin} twice")
            visited.add((name, pin))
            length += inner_length
            invert ^= inner_invert
            where = f"{name}.{end}"
            if end in pins:
                net = pins[end][0] if len(pins[end]) == 1 else None
            else:
                bits = pins.get(end.split("[")[0], [])
                port_bits = self.port_bits(block, end.split("[")[0])
                net = bits[port_bits.index(end)] if len(bits) == len(port_bits) else None
            if net is None or net == "const":
                raise ScanError(f"{module.name}: {name}.{end} is not connected")

    def flop_count(self, module):
        if module.name not in self.flop_counts:
            count = 0
            for cell, _, _ in module.instances:
                if is_scan_flop(cell):
                    count += 1
                elif cell in self.modules:
                    count += self.flop_count(self.modules[cell])
            self.flop_counts[module.name] = count
        return self.flop_counts[module.name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("include")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    if args.top not in modules:
        sys.exit(f"scan trace: no module {args.top} in {' '.join(args.netlists)}")
    top = modules[args.top]
    tracer = Tracer(modules)

    try:
        starts = tracer.port_bits(top, "scan_in") if "scan_in" in top.directions else []
        ends = tracer.port_bits(top, "scan_out") if "scan_out" in top.directions else []
        if not starts or len(starts) != len(ends):
            raise ScanError(f"{args.top}: {len(starts)} scan_in and {len(ends)} scan_out bits")
        chains = []
        for start in sorted(starts, key=lambda bit: int(bit.split("[")[1].rstrip("]"))):
            length, invert, end = tracer.trace(top, start)
            if end != start.replace("scan_in", "scan_out"):
                raise ScanError(f"{args.top}: the chain from {start} ends at {end}")
            chains.append((start, length, invert))
        chained = sum(length for _, length, _ in chains)
        total = tracer.flop_count(top)
        if chained != total:
            raise ScanError(f"{args.top}: {chained} of {total} scan flops are on a chain")
    except ScanError as error:
        sys.exit(f"scan trace: {error}")

    for start, length, invert in chains:
        print(f"scan trace: {args.top} {start} {length} flops, {'inverting' if invert else 'not inverting'}")
    print(f"scan trace: {args.top} {len(chains)} chains, {total} scan flops")

    with open(args.include, "w") as handle:
        handle.write("// generated by scripts/scan_trace.py, do not edit\n")
        handle.write(f"localparam int CHAIN_COUNT = {len(chains)};\n\n")
        handle.write("function automatic int chain_length(int chain);\n  case (chain)\n")
        for index, (_, length, _) in enumerate(chains):
            handle.write(f"    {index}: return {length};\n")
        handle.write("    default: return 0;\n  endcase\nendfunction\n\n")
        handle.write("function automatic bit chain_invert(int chain);\n  case (chain)\n")
        for index, (_, _, invert) in enumerate(chains):
            handle.write(f"    {index}: return 1'b{int(invert)};\n")
        handle.write("    default: return 1'b0;\n  endcase\nendfunction\n")

if __name__ == "__main__":
    main()
