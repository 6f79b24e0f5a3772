Release sign-off of the clean layout
====================================

This run judges the layout that the clean ``make signoff`` of ``signoff_clean.rst`` built
(commit 8e53390) with the release bars, from the project's own checkout, so that the lock
was compared too. ``<clean build>`` is the build folder of that clean run::

    signoff run signoff/goppingen_amc.toml -D results=<clean build>/flow/results \
      -D lib=<clean build>/flow/lib --release --out build/release-a4ffe8a-8e53390 -j 8

It took 33 minutes 49 seconds and ended in SIGNOFF PASS with 29 checks passing, the lock and
the record check among them, and nothing open.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 67 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  size         2 of 2 items passed, 87 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  structure    6 of 6 items passed, 100 s
    PASS  crossings    4 of 4 items passed, 293 s
    PASS  electrical   13 of 13 items passed, 442 s
    PASS  parasitics   3 of 3 items passed, 442 s
    PASS  slack        36 of 36 items passed, 450 s
    PASS  corners      11 of 11 items passed, 450 s
    PASS  macros       11 of 11 items passed, 473 s
    PASS  equiv        6 of 6 items passed, 498 s
    PASS  lvs          7 of 7 items passed, 550 s
    PASS  coverage     3 of 3 items passed, 649 s
    PASS  bench        14 of 14 items passed, 652 s
    PASS  exceptions   3 of 3 items passed, 1186 s
    PASS  constrained  19 of 19 items passed, 1188 s
    PASS  clocks       10 of 10 items passed, 1188 s
    PASS  sdc          20 of 20 items passed, 1188 s
    PASS  routing      6 of 6 items passed, 1390 s
    PASS  gatesim      22 of 22 items passed, 1512 s
    PASS  power        3 of 3 items passed, 1600 s
    PASS  rtl          7 of 7 items passed, 1723 s
    PASS  drc          3 of 3 items passed, 1783 s
    PASS  ir           2 of 2 items passed, 1828 s
    PASS  mutants      2 of 2 items passed, 2009 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS goppingen_amc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off views of this layout and the release commit itself are not part of this run.

Release commit's layout
-----------------------

The release bars were judged again on the layout of the release commit ce629fd, which
the clean ``make signoff`` of ``release.rst`` built in a fresh clone. ``<release build>`` is
that clone's build folder::

    signoff run signoff/goppingen_amc.toml -D results=<release build>/flow/results \
      -D lib=<release build>/flow/lib --release --out build/release-v1.0 -j 8

It took 36 minutes 26 seconds and ended in SIGNOFF PASS with the same 29 checks passing::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 599 s
    PASS  drc          3 of 3 items passed, 1894 s
    PASS  ir           2 of 2 items passed, 2040 s
    PASS  mutants      2 of 2 items passed, 2161 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS goppingen_amc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
