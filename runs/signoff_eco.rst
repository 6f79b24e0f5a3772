Whole sign-off with the ECO stage
=================================

This run is the whole sign-off of the frozen RTL (a4ffe8a) through flow f6174f3, the first
flow whose build ends in the ECO stage (``runs/hold_correlation.rst``) and places from the
fixed outline. The layout was built by ``make final`` into an empty build folder, copied with
its macro libraries to ``build/final-a4ffe8a-f6174f3``, and judged with::

    signoff run signoff/goppingen_amc.toml -D results=build/final-a4ffe8a-f6174f3 \
      -D lib=build/final-a4ffe8a-f6174f3/lib -j 8 --record

It took 30 minutes and ended in SIGNOFF PASS, with goals 4 of 4 (the die area among them).
The ECO stage moved the hold figure, so the run renewed ``runs/signoff.csv`` and its own record
check had nothing to compare.

Verdict lines
-------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 47 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  design       14 of 14 items passed, 79 s
    PASS  crossings    4 of 4 items passed, 189 s
    PASS  equiv        6 of 6 items passed, 314 s
    PASS  lvs          7 of 7 items passed, 361 s
    PASS  electrical   13 of 13 items passed, 367 s
    PASS  parasitics   3 of 3 items passed, 370 s
    PASS  slack        36 of 36 items passed, 374 s
    PASS  corners      11 of 11 items passed, 374 s
    PASS  coverage     3 of 3 items passed, 416 s
    PASS  macros       11 of 11 items passed, 684 s
    PASS  bench        14 of 14 items passed, 833 s
    PASS  power        3 of 3 items passed, 1094 s
    PASS  exceptions   3 of 3 items passed, 1123 s
    PASS  constrained  19 of 19 items passed, 1124 s
    PASS  clocks       10 of 10 items passed, 1124 s
    PASS  sdc          20 of 20 items passed, 1125 s
    PASS  routing      6 of 6 items passed, 1178 s
    PASS  ir           2 of 2 items passed, 1254 s
    PASS  gatesim      22 of 22 items passed, 1334 s
    PASS  rtl          7 of 7 items passed, 1385 s
    PASS  drc          3 of 3 items passed, 1510 s
    PASS  mutants      2 of 2 items passed, 1782 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS goppingen_amc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

==============================  ====================================================
Figure                          Value
==============================  ====================================================
cells                           78,059 synthesized, 89,076 placed (taps and fill left out)
die, core                       216.972 x 136.620 um, 214.812 x 134.460 um
utilization                     67.6% (cells and macros over the core)
setup slack                     +22.9 ps at SS (func), +2,149 ps at SS (shift)
hold slack                      +7.1 ps at FF, +12.6 ps at TT, +17.0 ps at SS
clock                           260 ps insertion at SS, 32 ps skew, 16.7 ps port skew
power                           87.5 mW at the workload (26.1 mW macros, estimate)
static IR drop                  2.24% (15.7 mV)
wire length                     732,291 um, 0 router violations
==============================  ====================================================

Against the run of ``signoff_final.rst`` (flow 38215ae), hold at FF rose from +4.2 to
+7.1 ps, and setup, power, area and wire length moved by under 0.1%.

Notes
-----

* Paths into and out of the register files and template RAMs rest on the platform's
  typical-only macro timing with a 10% derate, and the power and IR figures on the
  specification's macro powers, so these figures are estimates.
* The own checks did not run in this run. The clean ``make signoff`` of
  ``signoff_clean.rst`` runs both.
