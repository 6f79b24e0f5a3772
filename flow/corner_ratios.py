#!/usr/bin/env python3
"""Kit corner ratios for the macros"""

# The register files and template RAMs have a typical view only. Their slow and fast views are
# the typical one scaled by how much a short LVT path of the kit (flop, NAND2, XOR2, AO22, flop)
# and its capture flop's setup and hold times change from TT to each corner. The 10% macro
# derate of the constraints stays on top of this, for the error of the scaling itself.

import argparse
import pathlib
import re
import subprocess
import sys

NETLIST = """module corner_path (clk, a, b, c, d, q);
  input clk, a, b, c, d;
  output q;
  wire q0, n1, n2, n3;
  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(a), .QN(q0));
  NAND2x1_ASAP7_75t_L g1 (.A(q0), .B(b), .Y(n1));
  XOR2x1_ASAP7_75t_L g2 (.A(n1), .B(c), .Y(n2));
  AO22x1_ASAP7_75t_L g3 (.A1(n2), .A2(d), .B1(b), .B2(c), .Y(n3));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(n3), .QN(q));
endmodule
"""

LIBRARIES = ("SEQ_LVT_{}_nldm_220123.lib", "SIMPLE_LVT_{}_nldm_211120.lib.gz",
             "AO_LVT_{}_nldm_211120.lib.gz", "INVBUF_LVT_{}_nldm_220122.lib.gz")

SCRIPT = """{lefs}
{reads}
read_verilog {netlist}
link_design corner_path
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {{a b c d}}]
set_output_delay 0 -clock clk [get_ports q]
report_checks -to capture/D -path_delay max -digits 3
report_checks -to capture/D -path_delay min -digits 3
"""


def figure(pattern, text, name):
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        sys.exit(f"corner_ratios: {name} found {len(found)} times in the timer's report")
    return abs(float(found[0]))


def time_corner(lib_dir, lefs, work, corner):
    reads = "\n".join(f"read_liberty {lib_dir / ('asap7sc7p5t_' + name.format(corner))}" for name in LIBRARIES)
    script = work / f"corner_{corner}.tcl"
    script.write_text(SCRIPT.format(lefs="\n".join(f"read_lef {lef}" for lef in lefs), reads=reads,
                                    netlist=work / "corner_path.v"))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                         capture_output=True, text=True)
    (work / f"corner_{corner}.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        sys.exit(f"corner_ratios: the timer failed at {corner} (exit {run.returncode})")
    number = r"(-?\d+\.\d+)"
    late = run.stdout.split("Path Type: min")[0]
    arrival = figure(r"^\s+(\d+\.\d+)\s+data arrival time", late, "the late arrival")
    setup = figure(rf"^\s+{number}\s+\S+\s+library setup time", run.stdout, "the setup time")
    hold = figure(rf"^\s+{number}\s+\S+\s+library hold time", run.stdout, "the hold time")
    return arrival, setup, hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib_dir", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--lef", nargs="+", required=True, help="the technology LEF, then the cells' LEF")
    args = parser.parse_args()

    work = args.output.parent
    work.mkdir(parents=True, exist_ok=True)
    (work / "corner_path.v").write_text(NETLIST)

    typical = time_corner(args.lib_dir, args.lef, work, "TT")
    print("corner_ratios: TT path %.2f ps, setup %.2f ps, hold %.2f ps" % typical)
    lines = ["# corner, then delay, setup and hold as ratios to TT (written by flow/corner_ratios.py)"]
    for name, corner in (("slow", "SS"), ("fast", "FF")):
        figures = time_corner(args.lib_dir, args.lef, work, corner)
        ratios = [value / base for value, base in zip(figures, typical)]
        print(f"corner_ratios: {corner} path %.2f ps, setup %.2f ps, hold %.2f ps" % figures)
        print(f"corner_ratios: {name} ratios " + " ".join("%.4f" % ratio for ratio in ratios))
        lines.append(f"{name} " + " ".join("%.4f" % ratio for ratio in ratios))
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
