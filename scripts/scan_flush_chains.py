#!/usr/bin/env python3
"""Scan chain list and netlist trace for the scan flush simulation."""

import argparse
import re
import sys

CHAIN_COUNT = 16
CONTROL_INPUTS = {"clk", "rst_n", "scan_en", "test_mode", "scan_in"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|\S+)\s*;", re.M)


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_chain_list(path):
    chains = {}
    seen = {}
    errors = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                errors.append(f"{path}:{number}: not 'chain position flop'")
                continue
            chain, position, flop = int(fields[0]), int(fields[1]), fields[2]
            if flop in seen:
                errors.append(f"{path}:{number}: {flop} already in chain {seen[flop]}")
            seen[flop] = chain
            chains.setdefault(chain, []).append((position, flop))

    ordered = {}
    for chain, entries in chains.items():
        entries.sort()
        if [position for position, _ in entries] != list(range(len(entries))):
            errors.append(f"chain {chain}: positions are not 0 to {len(entries) - 1}")
        ordered[chain] = [flop for _, flop in entries]
    if sorted(ordered) != list(range(CHAIN_COUNT)):
        errors.append(f"expected chains 0 to {CHAIN_COUNT - 1}, found {len(ordered)}: {sorted(ordered)}")
    return ordered, errors


def read_netlist(text):
    cells = {}
    sinks = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), plain(match.group(2))
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3)) if net.strip()}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            sinks.setdefault(net, []).append((name, pin))

    # Assignments pass a net on unchanged
    for target, source in ASSIGN.findall(text):
        sinks.setdefault(plain(source), []).append((None, plain(target)))

    ports = []
    for direction, msb, lsb, name in PORT.findall(text):
        ports.append((direction, plain(name), abs(int(msb) - int(lsb)) + 1 if msb else 1))
    return cells, sinks, ports


def kind(master):
    if master.startswith("SDFH"):
        return "stage"
    if re.match(r"(BUF|HB|CKBUF)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    return None


def trace(index, cells, sinks):
    """Follows scan_in[index] through stages, buffers and inverters to scan_out[index]."""
    stages = []
    buffers = 0
    inverters = 0
    net = f"scan_in[{index}]"
    visited = set()
    while True:
        found = []
        pending = [(net, 0, 0)]
        while pending:
            current, inverting, buffering = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current.startswith("scan_out["):
                found.append(("port", current, inverting, buffering))
                continue
            for name, pin in sinks.get(current, []):
                if name is None:
                    pending.append((pin, inverting, buffering))
                    continue
                master, pins = cells[name]
                role = kind(master)
                if role == "stage" and pin == "SI":
                    found.append(("stage", name, inverting, buffering))
                elif role == "buffer" and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inverting, buffering + 1))
                elif role == "inverter" and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"], inverting + 1, buffering))
        if len(found) != 1:
            where = stages[-1] if stages else f"scan_in[{index}]"
            targets = ", ".join(target for _, target, _, _ in found) or "nothing"
            return stages, buffers, inverters, f"after {where} the chain reaches {targets}"
        role, target, inverting, buffering = found[0]
        inverters += inverting
        buffers += buffering
        if role == "port":
            if target != f"scan_out[{index}]":
                return stages, buffers, inverters, f"chain ends on {target}"
            return stages, buffers, inverters, None
        stages.append(target)
        net = cells[target][1].get("QN")
        if net is None:
            return stages, buffers, inverters, f"{target} has no QN net"


def swap_scan_inputs(text, first, second):
    """Exchanges the SI nets of two flops, which drops the first one out of its chain."""
    nets = []
    spans = []
    for flop in (first, second):
        escaped = re.escape("\\" + flop + " ") + "|" + re.escape(flop) + r"(?=\s*\()"
        head = re.search(r"\s(" + escaped + r")\s*\(", text)
        if head is None:
            sys.exit(f"scan_flush: {flop} not in netlist")
        end = text.index(");", head.end())
        pin = re.compile(r"\.SI\(\s*(\\\S+\s|[^()]*?)\s*\)").search(text, head.end(), end)
        nets.append(pin.group(1))
        spans.append(pin.span(1))
    for (start, stop), net in sorted(zip(spans, reversed(nets)), reverse=True):
        text = text[:start] + net + text[stop:]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_list")
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--ports-out", required=True)
    parser.add_argument("--swap", nargs=2, type=int, metavar=("CHAIN", "POSITION"))
    parser.add_argument("--swap-out")
    options = parser.parse_args()

    chains, errors = read_chain_list(options.chain_list)
    with open(options.netlist) as handle:
        text = handle.read()

    # Negative run
    if options.swap:
        chain, position = options.swap
        if position + 1 >= len(chains.get(chain, [])):
            sys.exit(f"scan_flush: chain {chain} has no position {position + 1}")
        first, second = chains[chain][position], chains[chain][position + 1]
        text = swap_scan_inputs(text, first, second)
        with open(options.swap_out, "w") as handle:
            handle.write(text)
        print(f"negative run: SI of {first} and {second} (chain {chain}, positions {position} and {position + 1}) exchanged")

    cells, sinks, ports = read_netlist(text)
    if not cells:
        errors.append(f"{options.netlist}: no cells")

    # Trace against the list
    invert = {}
    path_buffers = 0
    path_inverters = 0
    for index in range(CHAIN_COUNT):
        stages, buffers, inverters, problem = trace(index, cells, sinks)
        path_buffers += buffers
        path_inverters += inverters
        invert[index] = (len(chains.get(index, [])) + inverters) % 2
        if problem:
            errors.append(f"chain {index}: trace stops at stage {len(stages)}, {problem}")
            continue
        listed = chains.get(index, [])
        if stages != listed:
            where = next((n for n, (a, b) in enumerate(zip(stages, listed)) if a != b), min(len(stages), len(listed)))
            errors.append(f"chain {index}: netlist has {len(stages)} stages, list has {len(listed)}, first difference at position {where}")
        if inverters:
            print(f"chain {index}: {inverters} inverters between stages")

    # Testbench settings
    with open(options.chains_out, "w") as handle:
        for index in range(CHAIN_COUNT):
            handle.write(f"chain_length[{index}] = {len(chains.get(index, []))};\n")
            handle.write(f"chain_invert[{index}] = {invert[index]};\n")
        handle.write(f"chain_count = {len(chains)};\n")

    # Every other input held low
    with open(options.ports_out, "w") as handle:
        for direction, name, width in ports:
            if direction == "input" and name not in CONTROL_INPUTS:
                handle.write(f".{name}({{{width}{{1'b0}}}}),\n")

    for error in errors:
        print(f"trace: {error}")
    print(f"trace: {sum(len(c) for c in chains.values())} flops listed in {len(chains)} chains, "
          f"{path_buffers} buffers and {path_inverters} inverters between stages, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
