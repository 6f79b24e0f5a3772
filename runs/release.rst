Release 1.0
===========

This record holds the runs behind release 1.0: a clean ``make signoff`` of commit b921675
(RTL a4ffe8a), the hand-off views of its layout with ``make views``, and the views' bad-input
test. The clone stood beside the project's own checkout, so that the sign-off command found
the locked limits and compared them. ``<build folder>`` is a new folder outside the clone::

    git clone <repository> rel && cd rel
    mkdir <build folder> && ln -s <build folder> build
    make signoff
    make views -j 4
    scripts/test_views.sh

Clean make signoff
------------------

``make signoff`` ran synthesis to GDS, the whole sign-off and the own checks with no hand step
in 40 min 35 s and ended in SIGNOFF PASS, OWN CHECKS PASS and SIGNOFF TARGET PASS. Unlike the
clean run of ``signoff_clean.rst``, which stood where no lock could be found, the lock check
was applicable and passed, so 29 checks passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 604 s
    PASS  corners      11 of 11 items passed, 606 s
    PASS  lvs          7 of 7 items passed, 847 s
    PASS  routing      6 of 6 items passed, 1243 s
    PASS  clocks       10 of 10 items passed, 1307 s
    PASS  drc          3 of 3 items passed, 1480 s
    PASS  power        3 of 3 items passed, 1568 s
    PASS  mutants      2 of 2 items passed, 1569 s
    PASS  ir           2 of 2 items passed, 1780 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS goppingen_amc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    targets: PASS, 11 items
    OWN CHECKS PASS
    SIGNOFF TARGET PASS

Every figure equals that of ``signoff_clean.rst``, because the layout's inputs have not
changed since 8e53390 (the final DEF's SHA-256 begins 10790fe2aee03963):

=================================  =================================
Figure                             Value
=================================  =================================
Setup, SS                          +22.851 ps
Hold, FF / TT / SS                 +7.129 / +12.616 / +17.016 ps
Mean clock arrival, SS / TT / FF   260.3 / 198.0 / 163.6 ps
Clock skew, port skew (SS)         32.1, 16.7 ps
Cells, synthesized and placed      78,059, 89,076
Utilization                        67.6%
Power at the workload (TT)         87.5 mW, 26.1 mW of it macros
Static IR drop                     2.24% (15.7 mV)
Wire length                        732,291 um, 0 router violations
=================================  =================================

The notes of the sign-off run that the README carries as estimates or unrun items: paths
through the register files and template RAMs rest on typical-only views, macro power on the
specification's figures, DRC ran on 62 of the die's 308 windows, the kit has no LVS deck and
no antenna rules, and 647 of the 49,937 compare points of the sign-off's equivalence check
rest on random simulation.

Hand-off views
--------------

The first ``make views`` on this layout (commit b921675 as it stood) passed every read-back
check, but its port slacks differed from the sign-off's by up to 5.2 ps, for example the
setup of ``m_axis_tvalid`` in shift mode at TT (2,272.3 ps against the sign-off's 2,277.5). The
views then timed the flow's own SPEF, whose extraction differs from the sign-off's
(``hold_correlation.rst``). Extracted again from the final DEF in openroad, with the kit's
rules and via resistances, the SPEF equals the sign-off's ``parasitics/SS.spef`` except for
its date line. The views now time that SPEF (commit 5546b28), and ``make views`` ran again in
the same clone with that change, in 14 min 56 s on ``-j 4``. Every read-back check passed::

    abstract: PASS, size 216.972 x 136.620 um, equal to the outline and to the DEF's die
    abstract: PASS, 201 signal pins as the DEF places them, 86 west and 50 east on M4, 65 north on M5
    abstract: PASS, supply pins VDD and VSS on M8 and M9
    abstract: PASS, every metal that the block uses (M1 M2 M3 M4 M5 M6 M7 M8 M9) blocked over the whole outline
    timing views: PASS, SS clock-to-output of m_axis_tvalid 521.6 ps, flat 521.4, 0.2 apart
    timing views: PASS, FF clock-to-output of m_axis_tvalid 321.5 ps, flat 319.1, 2.5 apart
    timing views: PASS, clock-to-output at FF below that at SS
    handoff sdc: PASS, func SS
    handoff sdc: PASS, shift FF

The hand-off constraints took as reference the registers at the sign-off's mean arrivals
(260.3, 198.0 and 163.6 ps), and the port slacks that they give agree with the sign-off's own
figures for the same paths:

======================================  ============  ============
Path                                    Hand-off SDC  Sign-off
======================================  ============  ============
``m_axis_tuser[1]`` setup, func SS      119.239 ps    119.24 ps
``m_axis_tuser[10]`` hold, func SS      83.724 ps     83.724 ps
``m_axis_tvalid`` setup, shift TT       2,277.49 ps   2,277.5 ps
``retune_ready`` setup, shift TT        2,328.33 ps   2,328.3 ps
``m_axis_tvalid`` setup, shift FF       2,316.80 ps   2,316.8 ps
``retune_ready`` setup, shift FF        2,362.95 ps   2,362.9 ps
======================================  ============  ============

The two rows of the functional mode were timed in a separate openroad session that read the
hand-off file of ``func`` at SS, the SS libraries and the hand-off SPEF, and the others are
lines of the read-back check. The sign-off prints its slack to five significant digits.

Bad-input test
--------------

``scripts/test_views.sh`` spoiled the views one fault at a time and reported ``bad-input
test: 0 missed`` over its 10 faults, on the first views (4 min 17 s) and again on the views
timed from the new SPEF.

The release commit from clean checkouts
---------------------------------------

The release commit ce629fd was then built twice more, each time from a fresh
clone with ``build/`` linked to an empty folder and an empty ``HOME``:

=====================  ============  ======================================================
Run                    Time          Result
=====================  ============  ======================================================
``.ci/run``            44 min 14 s   CI PASSED: unit, design, flow, early, floorplan,
                                     routed, route, route-bad, equivalence and views
``make signoff``       34 min 25 s   SIGNOFF PASS, 29 passed (lock, goals 4 of 4, record 16
                                     of 16), OWN CHECKS PASS, SIGNOFF TARGET PASS
``make views -j 4``    13 min 48 s   every read-back check passed
=====================  ============  ======================================================

The final DEF's SHA-256 again begins 10790fe2aee03963, and the sign-off's figures equal those
above to the last digit (setup 0.022851 ns, hold 0.007129 ns, 89,076 placed cells, 87.5099 mW,
2.2427% drop). The abstract, the three timing views and the scan chain record are the same
files as in the first clone. The hand-off constraints differ only in their header, which names
the commit and the SPEF's digest, and the SPEF only in its date line.

Worst paths
-----------

The five worst functional paths of the release commit's layout, as the sign-off's reports
give them (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``), printed by
``scripts/worst_paths.py`` from the folder of the ``--release`` run on that layout
(``build/release-v1.0``, ``signoff_release.rst``):

Setup at SS:

====================================  ======================================  ==========  ==========
Start                                 End                                     Unit        Slack (ps)
====================================  ======================================  ==========  ==========
``u_cumulant.step[0]$_DFFE_PP_``      ``u_cumulant.x_operand[42]$_DFFE_PP_``  u_cumulant  +22.9
``u_cumulant.y_operand[57]$_DFF_P_``  ``u_cumulant.partial[50]$_DFF_P_``      u_cumulant  +25.0
``u_cumulant.step[0]$_DFFE_PP_``      ``u_cumulant.x_operand[32]$_DFFE_PP_``  u_cumulant  +25.9
``u_cumulant.step[0]$_DFFE_PP_``      ``u_cumulant.x_operand[33]$_DFFE_PP_``  u_cumulant  +26.6
``u_cumulant.step[0]$_DFFE_PP_``      ``u_cumulant.x_operand[35]$_DFFE_PP_``  u_cumulant  +27.5
====================================  ======================================  ==========  ==========

Hold at FF:

==============================================  ==============================================  ===========  ==========
Start                                           End                                             Unit         Slack (ps)
==============================================  ==============================================  ===========  ==========
``u_sequencer.candidate[6][8]$_SDFFE_PP0P_``    ``u_sequencer.candidate[38][20]$_SDFFE_PP0P_``  u_sequencer  +7.1
``u_sequencer.even_half[13]$_DFFE_PP_``         ``u_sequencer.even_half[16]$_DFFE_PP_``         u_sequencer  +7.5
``u_header.bank_b[2][14]$_DFF_P_``              ``u_header.bank_b[2][12]$_DFF_P_``              u_header     +7.6
``u_sequencer.candidate[14][20]$_SDFFE_PP0P_``  ``u_sequencer.candidate[1][12]$_SDFFE_PP0P_``   u_sequencer  +7.6
``u_header.bank_b[16][7]$_DFF_P_``              ``u_header.bank_b[16][13]$_DFF_P_``             u_header     +7.7
==============================================  ==============================================  ===========  ==========

Summary as first published
--------------------------

Release 1.0 is the release commit ce629fd. From b921675 it changes no input of the layout,
only the scripts of the hand-off views, the documents and CI. ``make signoff`` builds the
block to GDS through the ECO stage, and the 29 applicable checks passed in both modes at SS, TT
and FF. After these runs ``signoff/pending`` listed no open item.

``make views`` writes the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
the constraints of both modes at each corner and the scan chain record) and reads each of them
back. The hand-off constraints give the sign-off's port slacks within 0.05 ps. The integration
notes say what the chip top must provide and may assume.

At this release the RTL was frozen at commit a4ffe8a, and any later RTL change needed a reason
from a report, a review or a failing test, written in its commit. The outline is fixed in the
flow's settings: a die of 216.972 x 136.620 um around a core of 214.812 x 134.460 um (498
rows), aspect ratio 1.60, long side west to east, derived once from the first synthesis
(Goppingen-AMC implementation plan, Floorplan). Cells with scan flops and macros fill 62.9% of
the core at the floorplan and 67.6% after routing.

The specification's targets against release 1.0's figures, from the runs above and, where
marked, the own checks of the same layout:

========================================  =============================  ============================================
Target (specification)                    Limit                          Release 1.0
========================================  =============================  ============================================
Core clock at SS with OCV, 5% derates     709 ps (1.41 GHz)              setup +22.9 ps, hold +7.1 ps at FF
Uncertainty                               21 ps setup, 8 ps hold         applied in both modes
Port budgets (west in, east out, retune)  320, 285, 355 ps               met from the mean clock arrival
West-to-east latency                      at most 13 cycles              13 cycles
Throughput                                1 symbol a cycle               1.0 symbol a cycle
Size                                      about 80,000 cells, 18 macros  78,059 synthesized, 89,076 placed, 18 macros
Utilization at floorplan                  63% starting figure            62.9% (67.6% routed)
Outline                                   1.6:1, long side west-east     214.812 x 134.460 um core
SLVT share                                at most 32% of cells           23.1% (own check)
Static IR drop                            within 3% per rail             2.24%
Power at the workload                     reported                       87.5 mW (26.1 mW macros, estimate)
Clock-pin slew at TT                      at most 60 ps                  28.9 ps registers, 43.2 ps macros (own check)
Port registers                            within 30 ps of mean           13.8 ps (own check)
Skew, insertion delay at SS               reported                       32 ps, 260 ps
Scan                                      32 chains, at most 500 flops   32 chains, longest 494 (own check)
Routing layers                            signals M2 to M7               M2 to M7, 0 router violations
Coverage                                  90% lines and branches         99.7% lines, 99.6% branches
========================================  =============================  ============================================

Not run here
------------

* The sign-off's release bars (``--release``) were judged on the layout of 8e53390 and on
  the layout of the release commit's ``make signoff`` (``signoff_release.rst``), not on the
  first clone's.
* No chip top was built with the views, so nothing here times the four instances together.
