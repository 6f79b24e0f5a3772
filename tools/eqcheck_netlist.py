#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import re
import sys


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


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist for eqcheck: drop the cells "
                                     "without connections (fill, taps, decaps) and turn the named "
                                     "ports into wires.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--fault", help="OLD=NEW: the first cell of master OLD becomes NEW, or "
                        "FLOP=OTHER, with hierarchical flip-flop names such as u_port.count[0]: FLOP loads "
                        "the next state of OTHER")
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
        cell = re.search(rf"^([ \t]*){re.escape(old)}([ \t]+)(\S+)", text, flags=re.M)
        if cell is None:
            sys.exit(f"eqcheck_netlist: no cell of master {old}")
        text = text[:cell.start()] + cell.group(1) + new + cell.group(2) + cell.group(3) + text[cell.end():]
        print(f"eqcheck_netlist: fault planted, {cell.group(3)} turned from {old} to {new}")

    with open(args.out, "w") as out:
        out.write(text)
    print(f"eqcheck_netlist: {args.out}, {dropped} cells without connections dropped, "
          f"ports removed: {' '.join(args.remove_port) or 'none'}")


if __name__ == "__main__":
    main()
