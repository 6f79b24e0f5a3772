Whole sign-off at RTL freeze
============================

This run is the whole sign-off of the frozen RTL (a4ffe8a) through the flow as of 38215ae
(its last layout change is 302f148, which hangs every macro on the clock tree through its own
buffer). The layout was built by ``make final`` from a clean build folder, saved, and judged
with::

    signoff run signoff/goppingen_amc.toml -D results=build/final-a4ffe8a-38215ae -D lib=build/final-a4ffe8a-38215ae/lib -j 10 --record

It took 37 minutes and ended in SIGNOFF PASS. The run wrote ``runs/signoff.csv``, so its own
record check had nothing to compare; later runs are held to those figures.

Verdict lines
-------------

::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        14 of 14 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  power        3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS goppingen_amc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

==============================  ====================================================
Figure                          Value
==============================  ====================================================
cells                           78,059 synthesized, 89,061 placed (taps and fill left out)
registers                       15,781, in 32 scan chains of at most 494
die, core                       216.972 x 136.620 um, 214.812 x 134.460 um
utilization                     67.6% (cells and macros over the core)
setup slack, func               +22.9 ps at SS (every mode and corner met)
hold slack                      +4.2 ps at FF
shift mode setup at SS          +2,149 ps
clock                           260 ps insertion, 32 ps skew, 17 ps port skew, 28 ps slew
power at the workload           87.5 mW, of which 26.1 mW in the macros (estimate)
static IR drop                  2.24% (limit 3%)
router and DRC violations       0 and 0
coverage                        99.7% of lines, 99.6% of branches
mutants                         29 of 30 over all modules, 19 of 20 in control logic
bench                           1.0 symbol a cycle, 13 cycles of latency
==============================  ====================================================

The project's own checks (``make own-checks``) ran on copies of the same layout and passed:
32 chains shift with the right length and data (longest 494), every control output is
defined and zero from reset edge + 3 in nine four-state runs on the RTL and the netlist, and
the layout targets hold (66.9% utilization without taps, 23.1% SLVT cells, clock-pin slew at
TT at most 28.9 ps on registers, 43.2 ps on macros and 49.3 ps on clock gates, port registers
within 13.8 ps of the mean arrival).

Left out or estimated
---------------------

* Paths into and out of the register files and template RAMs rest on the platform's
  typical-only macro views with a 10% derate, and the macro power is the specification's
  assumption, so those timing, power and IR figures are estimates.
* The DRC deck ran on 62 of the die's 308 windows, a sampled subset, and the IR analysis took
  the supplies as ideal at the 10 M9 pin shapes of each rail.
* LVS traced metal and vias to the cells' pins, since the kit has no LVS deck, and the
  macros are black boxes without layout. The kit has no antenna rules.
* The equivalence checks compared the design with ``scan_en`` at 0 and left the scan outputs
  out; the scan path is covered by the own scan shift check.
* Two mutants survive: ``rank_lane[4]`` stuck at 0, which cannot change at 16 lanes, and a
  lost reset of one lane's count-enable copy, whose effect is cleared before it reaches an
  output (see the testbench guide).
