#!/usr/bin/env python3
# Registers cut out of an equivalence check's inputs

import argparse
import re
import sys


def net(text):
    # An escaped name ends at white space, which must stay before the next token
    text = text.strip()
    return text + " " if text.startswith("\\") else text


def port_name(register, kind):
    return f"cut_{kind}_" + re.sub(r"\W", "_", register)


def add_ports(text, ports, declarations, assignments):
    # Declare the ports after the header and assign them at the end, after every wire
    header = re.search(r"module\s+\w+\s*\(([^;]*)\);", text)
    if header is None or text.count("endmodule") != 1:
        sys.exit("eqcheck_cut: not one flat module")
    names = header.group(1).rstrip() + "".join(f",\n    {port}" for port in ports)
    text = text[:header.start(1)] + names + text[header.end(1):]
    end = text.index(";", header.start()) + 1
    text = text[:end] + "\n" + "\n".join(declarations) + text[end:]
    last = text.rindex("endmodule")
    return text[:last] + "\n".join(assignments) + "\n" + text[last:]


def cut_reference(text, register, hold):
    # The reference holds each register as one word-level $dff whose Q is the register's wire
    pattern = re.compile(r"^[ \t]*\\\$(\w+)\s+#\((?P<params>[^;]*?)\)\s+\S+\s+\((?P<pins>[^;]*?)\);[ \t]*\n",
                         re.M | re.S)
    found = []
    for cell in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*(?:\([^()]*\))?[^()]*)\)", cell.group("pins")))
        if pins.get("Q", "").strip() == "\\" + register:
            found.append((cell, pins))
    if len(found) != 1:
        sys.exit(f"eqcheck_cut: {len(found)} cells drive register {register} in the reference, where one was due")
    cell, pins = found[0]
    if cell.group(1) != "dff":
        sys.exit(f"eqcheck_cut: register {register} is a ${cell.group(1)}, not a $dff")
    width = int(re.search(r"\.WIDTH\(32'd(\d+)\)", cell.group("params")).group(1))
    if hold:
        # Load the register with its own state, so that it keeps its power-up value
        old_d = re.search(r"\.D\(([^()]*)\)", cell.group(0))
        body = cell.group(0)[:old_d.start(1)] + "\\" + register + " " + cell.group(0)[old_d.end(1):]
        return text[:cell.start()] + body + text[cell.end():], width
    state, next_state = port_name(register, "q"), port_name(register, "d")
    text = text[:cell.start()] + text[cell.end():]
    declarations = [f"  input [{width - 1}:0] {state};", f"  output [{width - 1}:0] {next_state};"]
    assignments = [f"  assign \\{register}  = {state};", f"  assign {next_state} = {net(pins['D'])};"]
    return add_ports(text, [state, next_state], declarations, assignments), width


def cut_netlist(text, register, hold):
    # Each bit is a flip-flop named REGISTER[i]$..., with D and QN (or Q)
    pattern = re.compile(r"^[ \t]*(\w+)[ \t]+\\" + re.escape(register) + r"\[(\d+)\]\$\S*\s*\((.*?)\);[ \t]*\n",
                         re.M | re.S)
    bits = {}
    held = port_name(register, "hold")
    for cell in reversed(list(pattern.finditer(text))):
        index = int(cell.group(2))
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3)))
        if "D" not in pins or not ({"Q", "QN"} & set(pins)) or index in bits:
            sys.exit(f"eqcheck_cut: {register}[{index}] is no flip-flop with D and Q or QN")
        bits[index] = pins
        if hold:
            # Load the flip-flop with its own state through a new wire
            body = re.sub(r"\.D\([^()]*\)", f".D({held}[{index}])", cell.group(0), count=1)
            text = text[:cell.start()] + body + text[cell.end():]
        else:
            text = text[:cell.start()] + text[cell.end():]
    if not bits or sorted(bits) != list(range(len(bits))):
        sys.exit(f"eqcheck_cut: the bits of {register} in the netlist are {sorted(bits)}")
    width = len(bits)
    if hold:
        header = re.search(r"module\s+\w+\s*\([^;]*\);", text)
        last = text.rindex("endmodule")
        assignments = [f" assign {held}[{index}] = " + (f"~{net(pins['QN'])}" if pins.get("QN", "").strip()
                                                       else net(pins["Q"])) + ";" for index, pins in sorted(bits.items())]
        text = text[:last] + "\n".join(assignments) + "\n" + text[last:]
        return text[:header.end()] + f"\n wire [{width - 1}:0] {held};" + text[header.end():], width
    state, next_state = port_name(register, "q"), port_name(register, "d")
    declarations = [f" input [{width - 1}:0] {state};", f" output [{width - 1}:0] {next_state};"]
    assignments = []
    for index, pins in sorted(bits.items()):
        assignments.append(f" assign {next_state}[{index}] = {net(pins['D'])};")
        if pins.get("QN", "").strip():
            assignments.append(f" assign {net(pins['QN'])} = ~{state}[{index}];")
        if pins.get("Q", "").strip():
            assignments.append(f" assign {net(pins['Q'])} = {state}[{index}];")
    return add_ports(text, [state, next_state], declarations, assignments), width


def main():
    parser = argparse.ArgumentParser(description="Cut registers out of an equivalence check's reference or "
                                     "netlist. An observed register's state becomes an input port cut_q_NAME and "
                                     "its next state an output port cut_d_NAME, so that a difference in its next "
                                     "state shows there. A held register loads its own state, so it keeps its "
                                     "power-up value and its next state is left out, with the ports as they were.")
    parser.add_argument("kind", choices=["reference", "netlist"])
    parser.add_argument("file", help="rewritten in place")
    parser.add_argument("--observe", nargs="*", default=[], help="hierarchical register names, such as u_port.count")
    parser.add_argument("--hold", nargs="*", default=[], help="hierarchical register names")
    args = parser.parse_args()
    if not args.observe + args.hold or set(args.observe) & set(args.hold):
        sys.exit("eqcheck_cut: name each register once, to observe or to hold")

    text = open(args.file).read()
    cut = cut_reference if args.kind == "reference" else cut_netlist
    for register in args.observe + args.hold:
        hold = register in args.hold
        text, width = cut(text, register, hold)
        print(f"eqcheck_cut: {args.kind} register {register}, {width} bits, "
              + ("held at its power-up value" if hold else "observed"))
    with open(args.file, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
