First whole sign-off
====================

This run is the first whole sign-off of the routed design, in both modes at SS, TT and FF,
taken on a saved copy of the routed layout from RTL 081a909 and flow 1aec24e (before every
port was buffered). It was started with::

    signoff run signoff/goppingen_amc.toml -D results=build/final-081a909-1aec24e -D lib=build/final-081a909-1aec24e/lib -j 8

and took 46 minutes. Its verdict was SIGNOFF FAIL, with two checks failing and every other
check passing or not applicable.

Result
------

============================  ======================================================================
Check                         Result
============================  ======================================================================
electrical                    FAIL: ``s_axis_tuser`` and ``s_axis_tvalid`` reach logic without a port
                              buffer (12 of 13 items passed)
record                        ERROR: ``runs/signoff.csv`` had no row yet
slack                         36 of 36 items; setup +28.5 ps (func, SS), hold +4.1 ps (FF)
clocks                        10 of 10; latency 256 ps, skew 37 ps, port skew 19 ps, slew 28 ps
gatesim, bench, rtl, equiv    pass; the bench figures are 1.0 symbol a cycle and 13 cycles
coverage, mutants             99.7% of lines, 99.6% of branches; 28 of 30 and 16 of 20 mutants
drc, lvs, routing, grid       pass; 0 router violations, 0 DRC violations
power, ir                     86.7 mW at the workload, 26.1 mW of it in the macros; 1.40% drop
placement, size               88,352 placed cells, 67.3% utilization; 77,957 synthesized cells
============================  ======================================================================

The macro power in the report is the specification's 16 x 1.5 mW + 2 x 1.0 mW, so the
run-time Liberty copies without power groups work as intended (R7).

Cause and fix
-------------

The two unbuffered inputs drove logic straight from the port, because the port buffering
ran before the scan stitch rebuilt their nets. The flow now buffers every port after the
stitch (flow 19208c2), and sign-off's ``--only slack,electrical`` then passed every item on
the new layout (setup +15.5 ps, hold +6.5 ps). The record row is written by the final run
with ``--record``.

Not checked
-----------

The run judged the layout of its own snapshot only. The antenna check had nothing to judge,
because the kit has no antenna rules, and LVS traced metal to the cells' pins without device
extraction, because the kit has no LVS deck.
