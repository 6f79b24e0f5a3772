#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import gzip
import re
import sys

LIBERTY_LINE = re.compile(r'^[ \t]*(?:(cell|pin|bus|ff|latch)[ \t]*\([ \t]*"?([^")]*?)"?[ \t]*\)'
                          r'|(direction|function)[ \t]*:[ \t]*"?([^";]*?)"?[ \t]*;)', re.M)


def flip_flop(text, bit):
    # A flip-flop is named REGISTER$... or REGISTER[I]$... in the netlist, with its pins in one statement
    pattern = re.compile(r"^[ \t]*\w+[ \t]+\\" + re.escape(bit) + r"\$\S*\s*\((.*?)\);", re.M | re.S)
    cells = list(pattern.finditer(text))
    if len(cells) != 1:
        sys.exit(f"eqcheck_netlist: {len(cells)} flip-flops named {bit}, where one was due")
    pin = re.search(r"\.D\(([^()]*)\)", cells[0].group(0))
    if pin is None:
        sys.exit(f"eqcheck_netlist: flip-flop {bit} has no D pin")
    return cells[0], pin


def tie_register(text, target, source):
    cell, pin = flip_flop(text, target)
    _, source_pin = flip_flop(text, source)
    if pin.group(1).strip() == source_pin.group(1).strip():
        sys.exit(f"eqcheck_netlist: {target} and {source} load one net already")
    start = cell.start() + pin.start(1)
    text = text[:start] + source_pin.group(1) + text[cell.start() + pin.end(1):]
    print(f"eqcheck_netlist: fault planted, {target} loads the next state of {source} "
          f"({source_pin.group(1).strip()} in place of {pin.group(1).strip()})")
    return text


def read_liberty(paths):
    # Pins, output functions and whether a cell holds state, which is all the gate's choice needs
    masters = {}
    for path in paths:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as source:
            library = source.read()
        master = pin = None
        for line in LIBERTY_LINE.finditer(library):
            group, name, key, value = line.groups()
            if group == "cell":
                master = masters.setdefault(name, {"outputs": {}, "inputs": set(), "register": False})
                pin = None
            elif master is None:
                continue
            elif group in ("pin", "bus"):
                pin = name
            elif group in ("ff", "latch"):
                master["register"] = True
            elif key == "direction" and pin and value == "output":
                master["outputs"][pin] = None
            elif key == "direction" and pin and value == "input":
                master["inputs"].add(pin)
            elif key == "function" and pin in master["outputs"]:
                master["outputs"][pin] = value
    return masters


def connections(text, masters):
    # Cells with a Liberty view, each pin on one net or on a {bus} of nets
    cells = {}
    statement = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell in statement.finditer(text):
        master, name, pins = cell.groups()
        if master not in masters:
            continue
        nets = {}
        for pin in re.finditer(r"\.(\w+)\((\{[^{}]*\}|[^()]*)\)", pins):
            nets[pin.group(1)] = [net.strip() for net in pin.group(2).strip("{} \n").split(",") if net.strip()]
        cells[name.strip()] = (master, nets, cell)
    drivers, sinks = {}, {}
    for name, (master, nets, _) in cells.items():
        for pin, bits in nets.items():
            for net in bits:
                if pin in masters[master]["outputs"]:
                    drivers[net] = (name, pin)
                else:
                    sinks.setdefault(net, []).append((name, pin))
    return cells, drivers, sinks


def output_bits(text):
    header = re.search(r"module\s+\w+\s*\([^;]*\);", text)
    bits = []
    for port in re.finditer(r"^[ \t]*output\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", text[header.end():], re.M):
        high, low, name = port.groups()
        if high is None:
            bits.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            bits += [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
    return sorted(bits, key=lambda bit: (bit.split("[")[0], int(bit[:-1].split("[")[1]) if "[" in bit else -1))


def output_register_gate(text, old, masters):
    # Find the cell of master OLD in front of the register of the first output bit that has one.
    # Only buffers and inverters may lie between the cell, the register's D pin and the port, and
    # neither the cell nor the register may reach anything else. A changed function then shows at
    # that port one clock later and nowhere else, so no other logic can mask it.
    if old not in masters:
        sys.exit(f"eqcheck_netlist: no Liberty view of {old}")
    cells, drivers, sinks = connections(text, masters)

    def follows(master):
        # One input and one output that passes it on, inverted or not
        view = masters[master]
        functions = list(view["outputs"].values())
        return (len(view["inputs"]) == 1 and len(functions) == 1 and functions[0] is not None
                and functions[0].replace("!", "").strip("() ") in view["inputs"])

    def source(net):
        # The first cell behind a net that is no buffer or inverter
        while net in drivers:
            name, pin = drivers[net]
            master, nets, _ = cells[name]
            if not follows(master):
                return name, pin
            net = next(bits[0] for pin, bits in nets.items() if pin in masters[master]["inputs"])
        return None, None

    def ahead(name, pins):
        # The nets and the sinks ahead of a cell's output pins, through buffers and inverters
        nets = cells[name][1]
        reached, ends = set(), set()
        for net in (bit for pin in pins for bit in nets.get(pin, [])):
            reached.add(net)
            for sink, pin in sinks.get(net, []):
                if follows(cells[sink][0]):
                    more_nets, more_ends = ahead(sink, masters[cells[sink][0]]["outputs"])
                    reached |= more_nets
                    ends |= more_ends
                else:
                    ends.add((sink, pin))
        return reached, ends

    ports = output_bits(text)
    for port in ports:
        register, _ = source(port)
        if register is None or not masters[cells[register][0]]["register"] or "D" not in cells[register][1]:
            continue
        gate, output = source(cells[register][1]["D"][0])
        if gate is None or cells[gate][0] != old:
            continue
        nets, ends = ahead(gate, [output])
        if ends != {(register, "D")} or nets & set(ports):
            continue
        # Scan inputs may read the register too, since the scan enable is held at 0
        nets, ends = ahead(register, masters[cells[register][0]]["outputs"])
        if nets & set(ports) != {port} or any(pin != "SI" for _, pin in ends):
            continue
        return gate, register, port, cells[gate][2]
    sys.exit(f"eqcheck_netlist: no {old} lies alone in front of an output register, among {len(ports)} output bits")


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist for eqcheck: drop the cells "
                                     "without connections (fill, taps, decaps) and turn the named "
                                     "ports into wires.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--fault", help="OLD=NEW: the cell of master OLD that lies alone in front of the "
                        "register of the first output port with one becomes NEW, or FLOP=OTHER, with "
                        "hierarchical flip-flop names such as u_port.count[0]: FLOP loads the next state of OTHER")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files, which OLD=NEW needs")
    parser.add_argument("--fault-port", help="file that gets the output port where an OLD=NEW fault shows")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Drop the physical cells, which have no Liberty view
    text, dropped = re.subn(r"^[ \t]*[A-Za-z_]\w*[ \t]+\S+[ \t]*\(\);[ \t]*\n", "", text, flags=re.M)

    # Take the ports off the module header and declare them as wires
    for port in args.remove_port:
        header = re.search(r"module\s+\w+\s*\(([^;]*)\);", text)
        if header is None:
            sys.exit("eqcheck_netlist: no module header")
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"eqcheck_netlist: no port {port}")
        names.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
        text, count = re.subn(rf"^([ \t]*)(?:input|output|inout)(\b[^;]*\b{re.escape(port)}[ \t]*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_netlist: no declaration of port {port}")

    # Plant a fault for the bad-input test
    if args.fault and args.fault.count("=") != 1:
        sys.exit(f"eqcheck_netlist: fault {args.fault} is not OLD=NEW or FLOP=OTHER")
    if args.fault and re.search(r"[.\[]", args.fault):
        text = tie_register(text, *args.fault.split("="))
    elif args.fault:
        old, new = args.fault.split("=")
        masters = read_liberty(args.lib)
        if new not in masters:
            sys.exit(f"eqcheck_netlist: no Liberty view of {new}")
        gate, register, port, cell = output_register_gate(text, old, masters)
        text = text[:cell.start(1)] + new + text[cell.end(1):]
        print(f"eqcheck_netlist: fault planted, {gate} turned from {old} to {new}, in front of "
              f"register {register} of output {port}")
        if args.fault_port:
            with open(args.fault_port, "w") as out:
                out.write(port + "\n")

    with open(args.out, "w") as out:
        out.write(text)
    print(f"eqcheck_netlist: {args.out}, {dropped} cells without connections dropped, "
          f"ports removed: {' '.join(args.remove_port) or 'none'}")


if __name__ == "__main__":
    main()
