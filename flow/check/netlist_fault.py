#!/usr/bin/env python3
"""Writes a copy of a routed netlist with one known fault, to see the gate-level checks fail."""
import argparse
import re
import sys

from scan_trace import (BUFFER, CLOCK_GATE, INVERTER, SCAN_FLOP, TraceError, Tracer, connect, parse_netlists,
                        read_cell_directions)


def statement_span(text, instance):
    """Start and end of an instance statement in the netlist text."""
    match = re.search(r"(?m)^\s*\w+\s+" + re.escape(instance) + r"\s+\(", text)
    if not match:
        raise TraceError(f"instance {instance} not found in the text")
    end = text.index(";", match.end())
    return match.start(), end + 1


def tie_pin(text, instance, pin, value):
    start, end = statement_span(text, instance)
    statement = text[start:end]
    # an escaped name ends at white space
    if value.startswith("\\"):
        value += " "
    changed, count = re.subn(r"\." + pin + r"\((?:[^()]*)\)", lambda match: f".{pin}({value})", statement)
    if count != 1:
        raise TraceError(f"{instance} has no single connection on {pin}")
    return text[:start] + changed + text[end:]


def flops_behind(module, net):
    """Flops clocked from a net through buffers and inverters."""
    count = 0
    pending = [net]
    while pending:
        for instance, pin in module.loads.get(pending.pop(), []):
            if instance == "port":
                continue
            cell, pins = module.instances[instance]
            if SCAN_FLOP.match(cell) and pin == "CLK":
                count += 1
            elif BUFFER.match(cell) or INVERTER.match(cell):
                pending.append(pins["X" if "X" in pins else "Y"][0])
    return count


def driving_flop(module, port):
    net = port
    while True:
        driver = module.driver.get(net)
        if driver is None or driver[0] == "port":
            raise TraceError(f"no flop drives {port}")
        instance, pin = driver
        cell, pins = module.instances[instance]
        if SCAN_FLOP.match(cell):
            return instance
        if not BUFFER.match(cell):
            raise TraceError(f"{port} is driven through {instance} ({cell}), not a buffer")
        net = pins["A"][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="Verilog models of the standard cells")
    parser.add_argument("--top", required=True, help="module to change, which must be alone in its file")
    parser.add_argument("--case", required=True, choices=["swap-scan-inputs", "cut-chain", "cross-clock-link", "close-clock-gate", "drop-reset"])
    parser.add_argument("--bits", default="0,1", help="scan bits to swap (swap-scan-inputs)")
    parser.add_argument("--port", help="output whose flop loses its reset (drop-reset)")
    parser.add_argument("--register", help="register, by its name in the design, whose flops lose their reset (drop-reset)")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
        modules = parse_netlists([args.netlist])
        if args.top not in modules or len(modules) != 1:
            raise TraceError(f"{args.netlist} must hold module {args.top} alone")
        module = modules[args.top]
        connect(modules, read_cell_directions(args.cells))
        flops = sorted(name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell))

        if args.case == "swap-scan-inputs":
            first, second = args.bits.split(",")
            names = {f"scan_in[{first}]": f"scan_in[{second}]", f"scan_in[{second}]": f"scan_in[{first}]"}
            pattern = re.compile(r"(?<![\w\\$.])(" + "|".join(re.escape(name) for name in names) + r")")
            header, _, body = text.partition(";")
            body, count = pattern.subn(lambda match: names[match.group(1)], body)
            if count < 2:
                raise TraceError(f"found {count} uses of {' and '.join(names)}")
            text = header + ";" + body
            fault = f"scan_in[{first}] and scan_in[{second}] swapped at their loads"

        elif args.case == "cut-chain":
            # the first flop, by name, whose scan input comes straight from another flop
            victim = None
            for name in flops:
                source = module.driver.get(module.instances[name][1]["SCD"][0])
                if source and source[0] != "port" and SCAN_FLOP.match(module.instances[source[0]][0]):
                    victim = name
                    break
            if victim is None:
                raise TraceError("no flop-to-flop scan link found")
            text = tie_pin(text, victim, "SCD", "1'b0")
            fault = f"scan input of {victim} tied low"

        elif args.case == "cross-clock-link":
            # the scan inputs of a clk flop and a pclk flop traded, so that two chains mix clocks
            tracer = Tracer(modules)
            picked = {}
            for name in flops:
                scan_net = module.instances[name][1]["SCD"][0]
                source = module.driver.get(scan_net)
                if not source or source[0] == "port" or not SCAN_FLOP.match(module.instances[source[0]][0]):
                    continue
                clock = tracer.clock_of(module, name, "CLK")
                if clock in ("clk", "pclk") and clock not in picked:
                    picked[clock] = (name, scan_net)
            if len(picked) != 2:
                raise TraceError("no flop-to-flop scan link on both clk and pclk")
            (first, first_net), (second, second_net) = picked["clk"], picked["pclk"]
            text = tie_pin(text, first, "SCD", second_net)
            text = tie_pin(text, second, "SCD", first_net)
            fault = f"scan inputs of {first} (clk) and {second} (pclk) traded"

        elif args.case == "close-clock-gate":
            # the clock gate that drives the most flops, with its test enable tied low
            gates = {}
            for name, (cell, pins) in module.instances.items():
                if CLOCK_GATE.match(cell):
                    gates[name] = flops_behind(module, pins["GCLK"][0])
            if not gates:
                raise TraceError("no clock gate found")
            victim = max(sorted(gates), key=lambda name: gates[name])
            text = tie_pin(text, victim, "SCE", "1'b0")
            fault = f"test enable of clock gate {victim}, ahead of {gates[victim]} flops, tied low"

        elif args.register:
            prefix = "\\" + args.register
            victims = [name for name in flops if name.startswith(prefix + "[") or name.startswith(prefix + "$")]
            if not victims:
                raise TraceError(f"no flops of register {args.register}")
            for victim in victims:
                text = tie_pin(text, victim, "RESET_B", "1'b1")
            fault = f"reset of register {args.register} ({len(victims)} flops) tied off"

        elif args.port:
            victim = driving_flop(module, args.port)
            text = tie_pin(text, victim, "RESET_B", "1'b1")
            fault = f"reset of {victim}, which drives {args.port}, tied off"

        else:
            raise TraceError("drop-reset needs --port or --register")
    except (TraceError, OSError, ValueError) as error:
        print(f"NETLIST FAULT FAIL {args.top}: {error}")
        return 1

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"fault in {args.out}: {fault}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
