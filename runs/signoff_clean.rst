Clean make signoff
==================

This run is ``make signoff`` exactly as committed, from a fresh clone of commit 8e53390 (RTL
a4ffe8a, flow f6174f3 with the renewed ``signoff.csv``), made away from the project's own
checkout, with ``build/`` a new link to an empty folder (``<build folder>``)::

    git clone <repository> clone-so && cd clone-so
    mkdir <build folder> && ln -s <build folder> build
    make signoff

It ran synthesis to GDS, the whole sign-off and the own checks with no hand step, in 35 min
38 s (15:45 to 16:21 UTC), and ended in SIGNOFF PASS, OWN CHECKS PASS and SIGNOFF TARGET PASS.
The record check was applicable and passed 16 of 16 items, so every recorded figure is within
2% of ``runs/signoff.csv``, and goals passed 4 of 4 (the die area of the frozen outline among
them).

Verdict lines
-------------

The lock check was not applicable in that clone, which had no lock folder beside it, and its
line is left out below.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 99 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  size         2 of 2 items passed, 130 s
    PASS  bench        14 of 14 items passed, 132 s
    PASS  grid         7 of 7 items passed, 136 s
    PASS  macros       11 of 11 items passed, 160 s
    PASS  structure    6 of 6 items passed, 168 s
    PASS  coverage     3 of 3 items passed, 233 s
    PASS  equiv        6 of 6 items passed, 487 s
    PASS  crossings    4 of 4 items passed, 491 s
    PASS  electrical   13 of 13 items passed, 691 s
    PASS  parasitics   3 of 3 items passed, 704 s
    PASS  slack        36 of 36 items passed, 732 s
    PASS  corners      11 of 11 items passed, 734 s
    PASS  lvs          7 of 7 items passed, 997 s
    PASS  gatesim      22 of 22 items passed, 1293 s
    PASS  routing      6 of 6 items passed, 1364 s
    PASS  exceptions   3 of 3 items passed, 1382 s
    PASS  constrained  19 of 19 items passed, 1385 s
    PASS  clocks       10 of 10 items passed, 1386 s
    PASS  sdc          20 of 20 items passed, 1386 s
    PASS  power        3 of 3 items passed, 1478 s
    PASS  drc          3 of 3 items passed, 1483 s
    PASS  mutants      2 of 2 items passed, 1518 s
    PASS  ir           2 of 2 items passed, 1608 s
    PASS  rtl          7 of 7 items passed, 1700 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS goppingen_amc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF TARGET PASS

Own checks, from the targets report::

    utilization                        66.9% (13429 + 5899 of 28884 um2)          <= 75%       PASS
    SLVT share of cells                23.1% (20577 of 89076)                     <= 32%       PASS
    clock latency ss (min/mean/max)    241.6 / 258.8 / 275.8 ps                   reported     reported
    clock skew ss                      34.2 ps over 15781 registers               reported     reported
    clock latency tt (min/mean/max)    182.2 / 196.3 / 208.7 ps                   reported     reported
    clock skew tt                      26.5 ps over 15781 registers               reported     reported
    clock pin slew tt, registers       28.9 ps, 0 of 15781 over                   <= 60 ps     PASS
      worst at u_cumulant.sample_i[6]$_DFF_P_/CLK
    clock pin slew tt, macros          43.2 ps, 0 of 18 over                      <= 60 ps     PASS
      worst at g_lane[13].u_lane.u_hist.u_macro/rclk
    clock pin slew tt, clock gates     49.3 ps, 0 of 60 over                      <= 60 ps     PASS
      worst at g_lane[0].u_lane.u_gate.u_icg/CLK
    port registers ss (worst)          -13.8 ps from the mean, 0 of 135 over      +-30 ps      PASS
      worst at u_west_port.beat_data[21]$_DFF_P_/CLK
    port registers tt (worst)          -10.7 ps from the mean, 0 of 135 over      +-30 ps      PASS
      worst at u_west_port.beat_config$_SDFF_PP0_/CLK
    targets: PASS, 11 items
    OWN CHECKS PASS
    SIGNOFF TARGET PASS

Figures
-------

The layout is the same as that of ``signoff_eco.rst``: 78,059 synthesized and 89,076 placed
cells, setup +22.9 ps at SS, hold +7.1 ps at FF, 87.5 mW at the workload (26.1 mW of it
macros, an estimate) and 2.24% static IR drop.

Notes
-----

* The clone stood outside the folder that holds the locked limits, so the lock check had
  nothing to compare (N/A). The lock check passed in the run of ``signoff_eco.rst``, in the
  project's own checkout, against the same limits file.
* Paths into and out of the register files and template RAMs rest on typical-only macro
  timing, and power and IR on the specification's macro powers, so those figures are
  estimates.
