#!/usr/bin/env python3
"""Traces the scan chains of a routed netlist from scan_in to scan_out."""
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"\d*'")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_(s?lgcp_\d+)$")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_cell_directions(path):
    outputs = {}
    module = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs[module] = set()
                continue
            match = re.match(r"\s*output\s+(.*);", line)
            if match and module:
                outputs[module].update(name.strip() for name in match.group(1).split(","))
    if not outputs:
        raise TraceError(f"no cell models in {path}")
    return outputs


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse_netlists(paths):
    modules = {}
    for path in paths:
        tokens = tokens_of(path)
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                raise TraceError(f"{path}: unexpected end of file")
            token = tokens[position]
            if expected is not None and token != expected:
                raise TraceError(f"{path}: expected '{expected}' but read '{token}' at token {position}")
            position += 1
            return token

        def peek():
            return tokens[position] if position < len(tokens) else None

        def expression(module):
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits += expression(module)
                    if take() == "}":
                        return bits
            if CONSTANT.match(token):
                width, _, value = token.partition("'")
                return [token] * (int(width) if width else 1)
            name = token
            if peek() == "[":
                take("[")
                msb = int(take())
                if peek() == ":":
                    take(":")
                    lsb = int(take())
                    take("]")
                    step = -1 if msb >= lsb else 1
                    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                take("]")
                return [f"{name}[{msb}]"]
            if name in module.widths:
                msb, lsb = module.widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [name]

        while position < len(tokens):
            take("module")
            module = Module(take())
            while take() != ";":
                pass
            while peek() != "endmodule":
                keyword = take()
                if keyword in ("input", "output", "inout", "wire"):
                    msb = lsb = None
                    if peek() == "[":
                        take("[")
                        msb = int(take())
                        take(":")
                        lsb = int(take())
                        take("]")
                    while True:
                        name = take()
                        if msb is not None:
                            module.widths[name] = (msb, lsb)
                        if keyword != "wire":
                            module.ports[name] = (keyword, msb, lsb)
                        if take() == ";":
                            break
                    continue
                if keyword == "assign":
                    raise TraceError(f"{path}: assign statements are not traced")
                instance = take()
                if instance == "#":
                    raise TraceError(f"{path}: parameterized instance of {keyword} is not traced")
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    bits = expression(module) if peek() != ")" else []
                    take(")")
                    pins[pin] = bits
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[instance] = (keyword, pins)
            take("endmodule")
            modules[module.name] = module
    return modules


def connect(modules, outputs):
    for module in modules.values():
        for name, (direction, msb, lsb) in module.ports.items():
            for bit in module.port_bits(name):
                if direction == "input":
                    module.driver[bit] = ("port", bit)
                else:
                    module.loads[bit].append(("port", bit))
        for name, (cell, pins) in module.instances.items():
            sub = modules.get(cell)
            for pin, bits in pins.items():
                if sub is not None:
                    if pin not in sub.ports:
                        raise TraceError(f"{module.name}: {name} has no port {pin}")
                    pin_bits = sub.port_bits(pin)
                    if len(pin_bits) != len(bits):
                        raise TraceError(f"{module.name}: {name}.{pin} has {len(bits)} bits, not {len(pin_bits)}")
                    is_output = sub.ports[pin][0] == "output"
                else:
                    pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                    is_output = pin in outputs.get(cell, ())
                for pin_bit, net in zip(pin_bits, bits):
                    if CONSTANT.match(net):
                        continue
                    if is_output:
                        if net in module.driver:
                            raise TraceError(f"{module.name}: net {net} has two drivers")
                        module.driver[net] = (name, pin_bit)
                    else:
                        module.loads[net].append((name, pin_bit))


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.chains = {}
        self.sources = {}

    def pin_net(self, module, instance, pin):
        cell, pins = module.instances[instance]
        bits = pins.get(pin)
        if not bits:
            raise TraceError(f"{module.name}: {instance} ({cell}) has no net on {pin}")
        return bits[0]

    def instance_pin_net(self, module, instance, pin_bit):
        cell, pins = module.instances[instance]
        sub = self.modules[cell]
        name = pin_bit.split("[")[0]
        bits = pins[name]
        return bits[sub.port_bits(name).index(pin_bit)]

    def source(self, module, net, through_gates):
        """The input port behind a net, through buffers, inverters and, for clocks, clock gates."""
        key = (module.name, net, through_gates)
        if key in self.sources:
            return self.sources[key]
        inverted = 0
        seen = set()
        while True:
            if CONSTANT.match(net):
                raise TraceError(f"{module.name}: tied to {net}")
            if net in seen:
                raise TraceError(f"{module.name}: loop through {net}")
            seen.add(net)
            driver = module.driver.get(net)
            if driver is None:
                raise TraceError(f"{module.name}: net {net} has no driver")
            instance, pin = driver
            if instance == "port":
                result = (pin, inverted)
                break
            cell = module.instances[instance][0]
            if BUFFER.match(cell):
                net = self.pin_net(module, instance, "A")
            elif INVERTER.match(cell):
                inverted ^= 1
                net = self.pin_net(module, instance, "A")
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.pin_net(module, instance, "CLK")
            else:
                raise TraceError(f"{module.name}: net {net} is driven by {instance} ({cell})")
        self.sources[key] = result
        return result

    def sinks(self, module, net):
        """Scan inputs reached from a net through buffers and inverters, with their polarity."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in module.loads.get(net, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        found.append((instance, pin, inverted))
                    continue
                cell = module.instances[instance][0]
                if cell in self.modules:
                    if pin.startswith("scan_in["):
                        found.append((instance, pin, inverted))
                elif SCAN_FLOP.match(cell):
                    if pin == "SCD":
                        found.append((instance, pin, inverted))
                elif BUFFER.match(cell):
                    pending.append((self.pin_net(module, instance, "X"), inverted))
                elif INVERTER.match(cell):
                    pending.append((self.pin_net(module, instance, "Y"), inverted ^ 1))
        return found

    def clock_of(self, module, instance, pin):
        port, inverted = self.source(module, self.pin_net(module, instance, pin), True)
        if inverted:
            raise TraceError(f"{module.name}: {instance} is clocked by inverted {port}")
        return port

    def check_enable(self, module, instance, pin):
        port, inverted = self.source(module, self.pin_net(module, instance, pin), False)
        if port != "scan_en" or inverted:
            raise TraceError(f"{module.name}: {instance}.{pin} comes from {'inverted ' if inverted else ''}{port}, not scan_en")

    def trace_module(self, module):
        """Each chain of a module as (scan_in bit, scan_out bit, length, clocks, segments)."""
        if module.name in self.chains:
            return self.chains[module.name]
        if "scan_in" not in module.ports or "scan_out" not in module.ports:
            raise TraceError(f"{module.name} has no scan ports")
        chains = {}
        on_chain = set()
        for start in module.port_bits("scan_in"):
            net = start
            length = 0
            clocks = set()
            segments = []
            while True:
                sinks = self.sinks(module, net)
                where = segments[-1][0] if segments else start
                if not sinks:
                    raise TraceError(f"{module.name}: chain from {start} breaks after {where}")
                if len(sinks) > 1:
                    names = ", ".join(f"{instance}.{pin}" for instance, pin, _ in sinks[:4])
                    raise TraceError(f"{module.name}: chain from {start} forks after {where} into {names}")
                instance, pin, inverted = sinks[0]
                if inverted:
                    raise TraceError(f"{module.name}: chain from {start} is inverted into {instance}.{pin}")
                if instance == "port":
                    end = pin
                    break
                cell = module.instances[instance][0]
                visit = (instance, pin) if cell in self.modules else instance
                if visit in on_chain:
                    raise TraceError(f"{module.name}: chain from {start} reaches {instance}.{pin} a second time")
                on_chain.add(visit)
                if cell in self.modules:
                    sub = self.modules[cell]
                    sub_chain = self.trace_module(sub)[pin]
                    enable, enable_inverted = self.source(module, self.instance_pin_net(module, instance, "scan_en"), False)
                    if enable != "scan_en" or enable_inverted:
                        raise TraceError(f"{module.name}: {instance}.scan_en comes from {enable}")
                    for clock in sub_chain["clocks"]:
                        top_clock, clock_inverted = self.source(module, self.instance_pin_net(module, instance, clock), True)
                        if clock_inverted:
                            raise TraceError(f"{module.name}: {instance}.{clock} is inverted {top_clock}")
                        clocks.add(top_clock)
                    length += sub_chain["length"]
                    segments.append((instance, f"{cell} chain {pin} to {sub_chain['end']}, {sub_chain['length']} flops"))
                    net = self.instance_pin_net(module, instance, sub_chain["end"])
                else:
                    self.check_enable(module, instance, "SCE")
                    clocks.add(self.clock_of(module, instance, "CLK"))
                    length += 1
                    if not segments or not segments[-1][1].startswith("flops"):
                        segments.append((instance, "flops"))
                    else:
                        segments[-1] = (instance, "flops")
                    net = self.pin_net(module, instance, "Q")
            chains[start] = {"end": end, "length": length, "clocks": clocks, "segments": segments}

        # spare flops stay off the chains, with their scan pins tied
        flops = [name for name, (cell, _) in module.instances.items()
                 if SCAN_FLOP.match(cell) and not name.startswith("spare_")]
        missing = [name for name in flops if name not in on_chain]
        if missing:
            raise TraceError(f"{module.name}: {len(missing)} scan flops on no chain, first {missing[0]}")
        self.chains[module.name] = chains
        return chains


def bit_ranges(text):
    bits = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        bits += range(int(first), int(last or first) + 1)
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="Verilog models of the standard cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=BITS",
                        help="scan bits whose chain must be clocked by PORT alone, such as clk=0-19")
    parser.add_argument("--serve", action="append", default=[], metavar="INSTANCE=BITS",
                        help="scan bits whose chain must pass through INSTANCE")
    parser.add_argument("--out", required=True, help="chain list for the testbench")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        outputs = read_cell_directions(args.cells)
        modules = parse_netlists(args.netlists)
        if args.top not in modules:
            raise TraceError(f"no module {args.top} in {' '.join(args.netlists)}")
        connect(modules, outputs)
        tracer = Tracer(modules)
        chains = tracer.trace_module(modules[args.top])
    except (TraceError, OSError, ValueError) as error:
        print(f"SCAN TRACE FAIL {args.top}: {error}")
        return 1

    expected_clock = {}
    for entry in args.clock:
        port, _, bits = entry.partition("=")
        for bit in bit_ranges(bits):
            expected_clock[bit] = port
    expected_instance = {}
    for entry in args.serve:
        instance, _, bits = entry.partition("=")
        for bit in bit_ranges(bits):
            expected_instance[bit] = instance

    failures = []
    lines = []
    for start, chain in sorted(chains.items(), key=lambda item: int(item[0][8:-1])):
        bit = int(start[8:-1])
        clocks = sorted(chain["clocks"])
        instances = [instance for instance, kind in chain["segments"] if kind != "flops"]
        where = ", ".join(kind if kind != "flops" else "own flops" for _, kind in chain["segments"])
        print(f"chain {bit}: {start} to {chain['end']}, {chain['length']} flops on {'+'.join(clocks)} ({where})")
        if len(clocks) > 1:
            failures.append(f"chain {bit} mixes clocks {' and '.join(clocks)}")
        if chain["end"] != f"scan_out[{bit}]":
            failures.append(f"chain {bit} ends at {chain['end']}")
        if chain["length"] == 0:
            failures.append(f"chain {bit} holds no flop")
        if bit in expected_clock and clocks != [expected_clock[bit]]:
            failures.append(f"chain {bit} runs on {'+'.join(clocks)}, not {expected_clock[bit]}")
        if bit in expected_instance and instances != [expected_instance[bit]]:
            failures.append(f"chain {bit} passes through {instances or 'no block'}, not {expected_instance[bit]}")
        lines.append(f"chain {bit} length {chain['length']} clock {clocks[0] if clocks else 'none'}\n")
    missing = sorted(set(expected_clock) - {int(start[8:-1]) for start in chains})
    if missing:
        failures.append(f"no chain for scan bits {missing}")

    total = sum(chain["length"] for chain in chains.values())
    if failures:
        for failure in failures:
            print(f"error: {failure}")
        print(f"SCAN TRACE FAIL {args.top}: {failures[0]}")
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"SCAN TRACE PASS {args.top}: {len(chains)} chains, {total} flops, "
          f"lengths {min(c['length'] for c in chains.values())} to {max(c['length'] for c in chains.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
