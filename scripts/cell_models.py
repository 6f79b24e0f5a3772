#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import re
import sys

# An unknown clock gate enable is taken as closed. With the usual model an unknown enable
# gives an unknown gated clock, whose rising edge still clocks a register in four states and
# hides a gate that reset does not open.
GATE_TEMPLATE = """module {name} ({clock}, {enable}, {test}, {out});
  input {clock};
  input {enable};
  input {test};
  output {out};
  reg open;
  always @({clock} or {enable} or {test})
    if (!{clock})
      open = {enable} | {test};
  assign {out} = {clock} & (open === 1'b1);
endmodule
"""


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    raise ValueError("unbalanced group")


def top_groups(body, kind):
    # Yield (argument, body) of each group of a kind one level inside body
    inner = body[body.index("{") + 1:body.rindex("}")]
    position = 0
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(inner, position)
        if not match:
            return
        end = group_end(inner, match.end() - 1)
        if match.group(1) == kind:
            yield match.group(2).strip().strip('"'), inner[match.start():end]
        position = end


def attribute(body, name):
    inner = body[body.index("{") + 1:]
    depth = 0
    for line in inner.split("\n"):
        if depth == 0:
            match = re.match(r'\s*' + name + r'\s*:\s*"?([^";]*)"?\s*;', line)
            if match:
                return match.group(1).strip()
        depth += line.count("{") - line.count("}")
    return None


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def cell_model(name, body):
    pins = {}
    for pin, pin_body in top_groups(body, "pin"):
        pins[pin] = pin_body
    ports = [p for p in pins if attribute(pins[p], "direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]

    # Clock gate cells
    if attribute(body, "clock_gating_integrated_cell"):
        roles = {}
        for pin, pin_body in pins.items():
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                         "clock_gate_out_pin"):
                if attribute(pin_body, role) == "true":
                    roles[role] = pin
        return GATE_TEMPLATE.format(name=name, clock=roles["clock_gate_clock_pin"],
                                    enable=roles["clock_gate_enable_pin"],
                                    test=roles["clock_gate_test_pin"],
                                    out=roles["clock_gate_out_pin"])

    for pin in ports:
        lines.append(f"  {attribute(pins[pin], 'direction')} {pin};")

    # Edge-triggered state
    flops = list(top_groups(body, "ff"))
    if len(list(top_groups(body, "latch"))) or len(list(top_groups(body, "statetable"))):
        raise ValueError(f"{name}: latch or state table cells are not modelled")
    for variables, flop_body in flops:
        state, inverse = [v.strip() for v in variables.split(",")]
        clock = attribute(flop_body, "clocked_on")
        if attribute(flop_body, "clear") or attribute(flop_body, "preset"):
            raise ValueError(f"{name}: set and reset flops are not modelled")
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({edge} {clock.lstrip('!')})")
        lines.append(f"    {state} <= {expression(attribute(flop_body, 'next_state'))};")

    # Outputs
    for pin in ports:
        if attribute(pins[pin], "direction") == "output":
            function = attribute(pins[pin], "function")
            if function is None:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def netlist_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.?)", re.M)
    text = open(path).read()
    for match in pattern.finditer(text):
        kind = match.group(1)
        if kind in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        connected = match.group(3) not in (")", "")
        cells[kind] = cells.get(kind, False) or connected
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--cell", action="append", default=[])
    parser.add_argument("--skip", action="append", default=[], help="modules modelled elsewhere")
    parser.add_argument("libs", nargs="+")
    options = parser.parse_args()

    # Collect the cells to model
    wanted = {cell: True for cell in options.cell}
    for netlist in options.netlist:
        wanted.update(netlist_cells(netlist))
    for module in options.skip:
        wanted.pop(module, None)

    # Find each cell in the first library that has it
    found = {}
    for lib in options.libs:
        text = read_text(lib)
        for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            if cell in wanted and cell not in found:
                found[cell] = text[match.start():group_end(text, match.end() - 1)]
        print(f"cell models: {lib.split('/')[-1]}, {len(found)} of {len(wanted)} found so far")

    # Write the models, with empty ones for unconnected physical cells
    missing = []
    with open(options.out, "w") as out:
        out.write("// Cell models for zero-delay simulation\n\n`timescale 1ns / 1ps\n\n")
        for cell in sorted(wanted):
            if cell in found:
                out.write(cell_model(cell, found[cell]) + "\n")
            elif not wanted[cell]:
                out.write(f"module {cell} ();\nendmodule\n\n")
            else:
                missing.append(cell)
    if missing:
        print(f"cell models: FAIL, no Liberty for connected cells {' '.join(missing)}")
        return 1
    print(f"cell models: {len(wanted)} written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
