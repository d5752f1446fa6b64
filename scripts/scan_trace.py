#!/usr/bin/env python3
"""Scan chains of a flat trs netlist, for tb/scan_tb.sv. Usage: scan_trace.py NETLIST OUT_DIR"""

import re
import sys
from pathlib import Path

CHAINS = 24
PCLK_CHAIN = 23
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

problems = []


def cell_kind(cell):
    base = re.sub(r"_ASAP7_75t_(L|SL|R|SRAM)$", "", cell)
    if base.startswith("SDFH"):
        return "scan_flop"
    if base.startswith(("DFF", "SDFL", "DHL", "DLL")):
        return "other_flop"
    if base.startswith("ICG"):
        return "clock_gate"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    return "logic"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression.split()[0]
    return re.sub(r"\s+", "", expression)


def connections(body):
    """Pin connections of one instance, with escaped names kept whole."""
    result = {}
    position = 0
    while True:
        position = body.find(".", position)
        if position < 0:
            return result
        match = re.match(r"\.\s*([A-Za-z_]\w*)\s*\(", body[position:])
        if not match:
            raise ValueError("cannot read the connection at: " + body[position:position + 60])
        position += match.end()
        depth = 1
        start = position
        while depth:
            char = body[position]
            if char == "\\":
                while not body[position].isspace():
                    position += 1
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            position += 1
        result[match.group(1)] = body[start:position - 1]


def read_netlist(path):
    text = strip_comments(Path(path).read_text())
    match = re.search(r"\bmodule\s+trs\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise ValueError("no module trs in " + str(path))

    instances = {}
    aliases = {}
    for statement in match.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        head = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
        if not head:
            raise ValueError("cannot read the statement: " + statement[:80])
        cell, name, body = head.groups()
        pins = {pin: net_name(net) for pin, net in connections(body).items()}
        instances[name] = (cell, pins)
    return instances, aliases


def build_drivers(instances, aliases):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append((name, pin))
    for left, right in aliases.items():
        drivers.setdefault(left, []).append(("assign", right))
    return drivers


def single_driver(drivers, net):
    found = drivers.get(net, [])
    if len(found) != 1:
        return (None, None), "net %s has %d drivers" % (net, len(found))
    return found[0], None


def clock_root(instances, drivers, net, memo):
    """Clock port behind a clock pin, through clock gates and buffers."""
    path = []
    root = None
    while root is None:
        if net in memo:
            root = memo[net]
            break
        if net in ("clk", "pclk"):
            root = net
            break
        path.append(net)
        if len(path) > 200:
            root = "loop at " + net
            break
        (name, pin), error = single_driver(drivers, net)
        if error:
            root = error
            break
        if name == "assign":
            net = pin
            continue
        cell, pins = instances[name]
        kind = cell_kind(cell)
        if kind == "clock_gate" and pin == "GCLK":
            net = pins["CLK"]
        elif kind == "buffer":
            net = pins["A"]
        else:
            root = "clocked through %s %s" % (cell, name)
    for visited in path:
        memo[visited] = root
    return root


def trace_chain(instances, drivers, index):
    """Flops of one chain in shift order, the inverters on its path, and its scan_in port."""
    net = "scan_out[%d]" % index
    flops = []
    inverters = 0
    seen = set()
    while True:
        if net in seen:
            return flops, inverters, None, "loop at " + net
        seen.add(net)
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            flops.reverse()
            return flops, inverters, int(port.group(1)), None
        (name, pin), error = single_driver(drivers, net)
        if error:
            flops.reverse()
            return flops, inverters, None, error
        if name == "assign":
            net = pin
            continue
        cell, pins = instances[name]
        kind = cell_kind(cell)
        if kind == "scan_flop" and pin == "QN":
            flops.append(name)
            net = pins.get("SI", "")
        elif kind in ("buffer", "inverter"):
            if kind == "inverter":
                inverters += 1
            net = pins["A"]
        else:
            flops.reverse()
            return flops, inverters, None, "path runs through %s %s" % (cell, name)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_trace.py NETLIST OUT_DIR")
    netlist, out = sys.argv[1], Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)

    instances, aliases = read_netlist(netlist)
    drivers = build_drivers(instances, aliases)

    # Flops by clock domain
    memo = {}
    domain = {}
    for name, (cell, pins) in instances.items():
        kind = cell_kind(cell)
        if kind == "other_flop":
            problems.append("%s %s is not a scan flop" % (cell, name))
        if kind == "scan_flop":
            domain[name] = clock_root(instances, drivers, pins.get("CLK", ""), memo)
    counts = {}
    for root in domain.values():
        counts[root] = counts.get(root, 0) + 1
    for root, count in counts.items():
        if root not in ("clk", "pclk"):
            problems.append("%d scan flops have no clock port: %s" % (count, root))

    # Chains
    lengths = []
    parities = []
    order = []
    owner = {}
    lines = ["chain clock flops inverters parity first last"]
    for index in range(CHAINS):
        clock = "pclk" if index == PCLK_CHAIN else "clk"
        flops, inverters, start, error = trace_chain(instances, drivers, index)
        if error:
            problems.append("chain %d: %s, after %d flops" % (index, error, len(flops)))
        elif start != index:
            problems.append("chain %d starts at scan_in[%d]" % (index, start))
        for flop in flops:
            if flop in owner:
                problems.append("%s is on chains %d and %d" % (flop, owner[flop], index))
            owner[flop] = index
        wrong = [flop for flop in flops if domain.get(flop) != clock]
        if wrong:
            problems.append("chain %d has %d flops off %s, for example %s" % (index, len(wrong), clock, wrong[0]))
        traced = not error and start == index
        lengths.append(len(flops) if traced else -1)
        parities.append((len(flops) + inverters) % 2)
        order.extend(flops if traced else [])
        lines.append("%d %s %d %d %d %s %s" % (index, clock, len(flops), inverters, parities[-1],
                                                flops[0] if flops else "-", flops[-1] if flops else "-"))

    # Every scan flop on one chain
    loose = [name for name in domain if name not in owner]
    if loose:
        problems.append("%d scan flops are on no chain, for example %s" % (len(loose), loose[0]))
    for clock in ("clk", "pclk"):
        chained = sum(1 for flop, index in owner.items() if (index == PCLK_CHAIN) == (clock == "pclk"))
        lines.append("domain %s: %d scan flops, %d on its chains" % (clock, counts.get(clock, 0), chained))

    (out / "scan_chains.txt").write_text("\n".join(lines + ["problem: " + text for text in problems]) + "\n")

    # Testbench tables
    svh = ["localparam int CLK_FLOPS = %d;" % counts.get("clk", 0),
           "localparam int PCLK_FLOPS = %d;" % counts.get("pclk", 0),
           "localparam int FLOPS = %d;" % max(len(order), 1),
           "",
           "function automatic int traced_length(input int chain);",
           "  case (chain)"]
    svh += ["    %d: return %d;" % (index, length) for index, length in enumerate(lengths)]
    svh += ["    default: return -1;",
            "  endcase",
            "endfunction",
            "",
            "function automatic bit traced_parity(input int chain);",
            "  case (chain)"]
    svh += ["    %d: return 1'b%d;" % (index, parity) for index, parity in enumerate(parities)]
    svh += ["    default: return 1'b0;",
            "  endcase",
            "endfunction"]
    (out / "scan_chains.svh").write_text("\n".join(svh) + "\n")
    pins = []
    for number, name in enumerate(order):
        reference = "dut.%s%s" % (name, " " if name.startswith("\\") else "")
        for pin in ("D", "SI", "SE", "QN"):
            pins.append("flop_%s[%d] = %s.%s;" % (pin.lower(), number, reference, pin))
    (out / "scan_flops.svh").write_text("\n".join(pins) + "\n")

    print("\n".join(lines))
    for text in problems[:20]:
        print("scan_trace: " + text)
    if problems:
        print("scan_trace: FAIL, %d problems" % len(problems))
        sys.exit(1)
    print("scan_trace: %d chains, %d scan flops" % (CHAINS, len(order)))


if __name__ == "__main__":
    main()
