#!/usr/bin/env python3
# Scan chains of a netlist

import re
import sys

PASS_CELLS = re.compile(r"^(BUF|HB)")
INVERT_CELLS = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")


def read_netlist(path):
    # Return {instance: (cell, {pin: net})} and {net: [(instance, pin)]} of the loads
    text = open(path).read()
    body = text[text.index(";", text.index("module")):]
    instances = {}
    loads = {}
    statement = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")
    for match in statement.finditer(body):
        cell, name, ports = match.groups()
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in connection.findall(ports):
            pins[pin] = net.strip()
        instances[name] = (cell, pins)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK", "L", "H"):
                continue
            loads.setdefault(net, []).append((name, pin))
    return instances, loads


def next_stop(net, instances, loads, out_ports):
    # Follow buffers and inverters from a net to the scan inputs and ports it reaches
    stops = []
    frontier = [(net, 0, [])]
    seen = set()
    while frontier:
        net, inversions, path = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in out_ports:
            stops.append(("port", net, inversions, path))
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                stops.append(("flop", name, inversions, path))
            elif PASS_CELLS.match(cell) and pin == "A" and "Y" in pins:
                frontier.append((pins["Y"], inversions, path + [name]))
            elif INVERT_CELLS.match(cell) and pin == "A" and "Y" in pins:
                frontier.append((pins["Y"], inversions + 1, path + [name]))
    return stops


def trace(path, chain_count):
    instances, loads = read_netlist(path)
    out_ports = {f"scan_out[{c}]": c for c in range(chain_count)}
    chains = []
    for c in range(chain_count):
        net = f"scan_in[{c}]"
        flops = []
        inversions = 0
        error = None
        while True:
            stops = next_stop(net, instances, loads, out_ports)
            if len(stops) != 1:
                names = ", ".join(stop[1] for stop in stops) or "nothing"
                error = f"after {len(flops)} flops the scan path reaches {names}"
                break
            kind, name, count, _ = stops[0]
            inversions += count
            if kind == "port":
                if out_ports[name] != c:
                    error = f"ends on {name}"
                break
            if name in flops:
                error = f"loops at {name}"
                break
            flops.append(name)
            inversions += 1
            net = instances[name][1].get("QN")
            if net is None:
                error = f"{name} has no QN net"
                break
        chains.append({"chain": c, "flops": flops, "inverting": inversions % 2 == 1, "error": error})
    return chains, instances


if __name__ == "__main__":
    found, _ = trace(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 32)
    for entry in found:
        state = entry["error"] or "ok"
        print(f"chain {entry['chain']}: {len(entry['flops'])} flops, "
              f"{'inverting' if entry['inverting'] else 'not inverting'}, {state}")
