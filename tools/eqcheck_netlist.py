#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist for eqcheck: drop the cells "
                                     "without connections (fill, taps, decaps) and turn the named "
                                     "ports into wires.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--fault", help="OLD=NEW: the first cell of master OLD becomes NEW")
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
    if args.fault:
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
