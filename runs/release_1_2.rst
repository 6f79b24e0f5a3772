Release 1.2
===========

Release 1.2 is release 1.1's function laid out anew from synthesis. Its RTL and testbench are
release 1.1's, folded into the sources at 0c6efef, and its outline, pins, constraints and
targets are unchanged. The flow orders the scan chains by clock leaf once the clock tree is
built and before hold repair (``flow/scan_order.tcl``), places the signal pins from release
1.1's final DEF (``flow/release_1_1_pins.def``), clocks each macro from the tree level that
its input hold calls for (``flow/macro_clock.tcl``), and repairs hold after the tree once, on
the extracted wires, from a list timed with the fast corner alone
(``flow/hold_endpoints.tcl``). The estimate that came first is ``scan_estimate.rst``, and
the breakdown of the functional hold buffers that led to the last two changes is
``functional_hold.rst``.

Clean run
---------

The tree of bf29c20, the last commit before the release commit that changes an input of the
layout or of a check, was built in a fresh clone beside the project's own checkout, so that the
sign-off's lock check ran, with ``build/`` linked to an empty folder, by ``make signoff``. It
took 20 min 46 s on 8 threads and ended in SIGNOFF TARGET PASS:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 255 s
   PASS  frozen       4 of 4 items passed, 255 s
   PASS  gatesim      24 of 24 items passed, 684 s
   PASS  mutants      2 of 2 items passed, 807 s
   PASS  rtl          7 of 7 items passed, 999 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS goppingen_amc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan shift: PASS, 32 chains, 15802 flops, longest 494 (limit 500)
   xcheck: PASS, 9 runs, outputs defined from reset edge + 3 and reset registers the same after every start
   targets: PASS, 11 items
   shift hold buffers: PASS, 136 in the scan shift, scan enable and scan out classes, limit 300
   OWN CHECKS PASS
   SIGNOFF TARGET PASS

Its final DEF has the SHA-256 8bfa491e9cc6b353..., the same as the development build of
4bb263f whose sign-off run renewed ``signoff.csv`` (bf29c20), so the record was judged on the
layout it was taken from. The goals check held the die area, latency, throughput, cell area
(13,018.7 um2, goal 13,335.8) and power (85.72 mW, goal 87.33). The runs of the release
commit itself are listed below.

Before and after
----------------

Release 1.1's figures are those of its record (``release_1_1.rst``). The first layout is the
flow of 04d8fbc, with the clock tree and hold repair of release 1.0's flow; its figures come
from its clean ``make signoff``, run once on the machine of the time (28 min 14 s) and again
on this one (19 min 56 s, the same final DEF, SHA-256 6e3bcb60ed32baea..., SIGNOFF PASS and
OWN CHECKS PASS). Release 1.2's come from the clean run above. The hold buffers come from
``scripts/hold_buffers.py`` on each routed netlist.

===============================  ==================  ==================  ==================
Figure                           Release 1.1         First layout        Release 1.2
===============================  ==================  ==================  ==================
Hold buffers, scan shift         2,898               132                 82
Hold buffers, scan enable        34                  54                  54
Hold buffers, functional         1,393               1,249               579
Hold buffers, macro pins         295                 381                 124
Hold buffers, mixed              32                  0                   0
Hold buffers, total              4,652               1,816               839
Placed cells                     89,232              85,631              84,403
Cell area                        13,447.8 um2        13,107.2 um2        13,018.7 um2
Utilization                      67.66%              66.48%              66.17%
Power at the workload            87.58 mW            85.95 mW            85.72 mW
Wire length                      734,702 um          707,035 um          698,511 um
Setup at SS (func)               +22.8 ps            +26.6 ps            +26.6 ps
Hold at FF (func)                +7.1 ps             +9.3 ps             +6.7 ps
Hold at FF (shift)               +7.1 ps             +9.3 ps             +6.7 ps
Static IR drop                   2.24%               1.45%               1.42%
Clock skew, latency at SS        32.0 ps, 260.4 ps   34.5 ps, 272.8 ps   31.5 ps, 272.4 ps
Mutants caught                   29 of 30, 18 of 20  29 of 30, 19 of 20  29 of 30, 19 of 20
Lines, branches covered          99.7%, 99.6%        99.7%, 99.6%        99.7%, 99.6%
===============================  ==================  ==================  ==================

The shift mode keeps 136 hold buffers against the estimate of about 250 and the goal of 300.
The chains of the first layout had 732 links between leaves, 96 of them between parents of
the tree. The shift classes are mostly the links from the scan inputs, whose minimum input
delay counts from the mean clock arrival, and the ``scan_en`` tree. Against release 1.1 the
saving in cell area is 429.1 um2 and in power 1.86 mW, larger than the estimate (224 um2 and
0.49 mW) because the whole layout is new; the macro clock levels and the single hold repair
account for 88.5 um2 and 0.23 mW of it. Hold at FF reads +6.7 ps, against +9.3 ps on the first
layout, whose route stage padded beyond the margin, and +7.1 ps in release 1.1; the flow aims
at 5 ps in the sign-off's terms. The static drop reads 1.42% against 2.24%. Its cause was not
looked into.

Worst paths
-----------

``scripts/worst_paths.py`` printed these from the clean run's reports (the ``shift`` mode's
setup paths have the 5 ns period):

Setup at SS, func mode (timing/func/SS/setup.rpt)

===========================================  ===============================================  =============  ==========
Start                                        End                                              Unit           Slack (ps)
===========================================  ===============================================  =============  ==========
``u_cumulant.vc_bottom[10]$_DFF_P_``         ``u_cumulant.sum_13[23]$_DFF_P_``                u_cumulant     +26.6
``u_header.window_q[2][2]$_DFFE_PP_``        ``u_header.early_re[14]$_DFFE_PP_``              u_header       +26.8
``u_header.addend[0]$_DFF_P_``               ``u_header.bank_b[16][19]$_DFF_P_``              u_header       +27.6
``u_header.addend[0]$_DFF_P_``               ``u_header.bank_b[4][19]$_DFF_P_``               u_header       +27.9
``u_input_stage.u_phase.mag_i1[5]$_DFF_P_``  ``u_input_stage.u_phase.x_scaled3[12]$_DFF_P_``  u_input_stage  +29.7
===========================================  ===============================================  =============  ==========

Hold at FF, func mode (timing/func/FF/hold.rpt)

======================================  =========================================  ===========  ==========
Start                                   End                                        Unit         Slack (ps)
======================================  =========================================  ===========  ==========
``u_header.level1_second$_DFF_P_``      ``u_header.level3_second$_DFF_P_``         u_header     +6.7
``u_cumulant.result_count[4]$_DFF_P_``  ``u_cumulant.symbol_count[4]$_DFF_P_``     u_cumulant   +7.4
``u_cumulant.result_power[1]$_DFF_P_``  ``u_cumulant.power_mean[1]$_DFF_P_``       u_cumulant   +7.5
``u_cumulant.c42[8]$_DFF_P_``           ``u_sequencer.snap_c42[8]$_DFFE_PP_``      u_sequencer  +7.5
``u_cumulant.symbol_count[8]$_DFF_P_``  ``u_sequencer.snap_symbols[8]$_DFFE_PP_``  u_sequencer  +7.6
======================================  =========================================  ===========  ==========


Setup at SS, shift mode (timing/shift/SS/setup.rpt)

===========  =================================================  ================  ==========
Start        End                                                Unit              Slack (ps)
===========  =================================================  ================  ==========
``scan_en``  ``g_lane[8].u_lane.u_gate.u_icg``                  g_lane[8].u_lane  +1934.0
``scan_en``  ``g_lane[8].u_lane.accumulator_low[1]$_DFFE_PP_``  g_lane[8].u_lane  +2051.1
``scan_en``  ``g_lane[8].u_lane.offset[11]$_DFFE_PP_``          g_lane[8].u_lane  +2051.3
``scan_en``  ``g_lane[8].u_lane.offset[0]$_DFFE_PP_``           g_lane[8].u_lane  +2051.4
``scan_en``  ``g_lane[8].u_lane.offset[3]$_DFFE_PP_``           g_lane[8].u_lane  +2051.4
===========  =================================================  ================  ==========

Hold at FF, shift mode (timing/shift/FF/hold.rpt)

======================================  =========================================  ===========  ==========
Start                                   End                                        Unit         Slack (ps)
======================================  =========================================  ===========  ==========
``u_header.level1_second$_DFF_P_``      ``u_header.level3_second$_DFF_P_``         u_header     +6.7
``u_cumulant.result_count[4]$_DFF_P_``  ``u_cumulant.symbol_count[4]$_DFF_P_``     u_cumulant   +7.4
``u_cumulant.result_power[1]$_DFF_P_``  ``u_cumulant.power_mean[1]$_DFF_P_``       u_cumulant   +7.5
``u_cumulant.c42[8]$_DFF_P_``           ``u_sequencer.snap_c42[8]$_DFFE_PP_``      u_sequencer  +7.5
``u_cumulant.symbol_count[8]$_DFF_P_``  ``u_sequencer.snap_symbols[8]$_DFFE_PP_``  u_sequencer  +7.6
======================================  =========================================  ===========  ==========


The worst hold paths of both modes are functional register paths; the scan input paths, which
the ECO stage now reads as the sign-off does, are no longer among them.

Development builds
------------------

* The first build let the pin placer choose the pins, and the frozen check found 140 pins
  moved. The flow now places them from release 1.1's record.
* The second build (shift mode hold buffers 220) rewired a chain's output path at a
  functional inverter: the walk from ``scan_out`` back to the old last flop went through cells
  that also drove functional loads, and moved them to the new last flop. The sign-off's
  zero-delay workload run on the netlist failed with 6 mismatches in status words, and the
  equivalence proof searched for over 10 minutes without an answer. The walk now stops at the
  first cell whose input net is shared (d6f6913), and the proof passes in 29 s.

* The first build with macro clock levels passed the whole sign-off but failed the own
  targets check: a register file's clock buffer moved up two levels loaded a net that clocks
  three lanes' clock gates, and lane 8's gate read 61.9 ps of clock slew at TT against the
  limit of 60. The levels now keep a slew limit (e7039cc).
* Without the route stage's hold repair, the sign-off read +3.8 ps and then +1.9 ps of hold
  at FF on scan input paths that the flow had read above 7.5 ps, since the flow picked the
  port budgets' reference register otherwise (``functional_hold.rst``). The hold list now
  reads the parasitics before the constraints (4bb263f).

Runs of the release commit
--------------------------

Each ran in a fresh clone of the release commit a5c31f2 beside the project's own checkout:

* ``make signoff`` with ``build/`` linked to an empty folder: SIGNOFF PASS with 30 checks
  (lock 3 of 3, frozen 4 of 4, goals 6 of 6, record 16 of 16, gatesim 24 of 24, mutants,
  equiv and rtl among them), OWN CHECKS PASS (scan shift through all 32 chains, longest 494;
  xcheck 9 runs; targets 11 items; 136 shift mode hold buffers, limit 300) and SIGNOFF
  TARGET PASS, in 19 min 32 s, on the same final DEF (SHA-256 8bfa491e9cc6b353...).
* ``signoff run --release`` on that build's layout, with its own ``--out``: SIGNOFF PASS with
  30 checks, in 15 min 54 s.
* ``make release-views`` on the same build: exit 0, and every read-back check passed (the
  abstract; the timing views at SS, TT and FF, whose port figures lie 0.0 to 2.9 ps from flat
  timing; the hand-off constraints of both modes at each corner). The hand-off constraints
  take registers at the mean arrivals of 272.4, 206.9 and 170.7 ps as their reference.
* ``scripts/test_views.sh`` on those views: 0 missed, each of its 10 faulty views failed its
  read-back check.
* ``.ci/run`` in another fresh clone with an empty ``HOME``: CI PASSED in 12 min 13 s, the
  equivalence proof of the routed netlist with ``scan_en`` at 0 among its steps (EQUIVALENT,
  exit 0).
* ``make own-checks-bad`` in the clean clone of bf29c20, whose scripts and layout the release
  commit keeps: 0 missed, each of the six bad inputs (a cut chain, crossed chains, reset taken
  out of the lane clock gate's enable, a tight targets limit, an SLVT cell planted in the DEF,
  a shift hold limit of 0) failed its check.

Summary as first published
--------------------------

Release 1.0 stitched the scan chains by location at placement, before the clock tree existed,
so neighbouring flops of a chain often hung on different leaves, and hold repair at FF padded
2,932 shift paths and ``scan_en`` branches with buffers (``hold_buffers.rst``). These buffers
cost area and, since they toggle with their flops, power in the functional mode too.

The estimate (``scan_estimate.rst``) was made on the release layout before the first run that
tested it. It found no hold buffer on any link within one leaf and almost none between leaves
of one parent, and predicted about 250 shift mode buffers. Release 1.2's goals follow from it
and sit in ``signoff/goppingen_amc.toml`` with their sources: cell area at most 13,335.8 um2
and power at most 87.33 mW (release 1.1 less half the estimated saving), and at most 300 shift
mode hold buffers, judged by ``make shift-holds`` among the own checks. The sign-off's frozen
check holds the ports, pins, pin order and outline against ``flow/release_1_1_pins.def``.

The first layout kept the clock tree and hold repair of release 1.0's flow, and it passed the
whole sign-off and the own checks with 186 shift mode hold buffers. The breakdown of its 1,630
functional and macro-pin hold buffers by cause (``functional_hold.rst``) found 991 of them at
the inputs of the template RAMs and five register files, whose clocks arrived as late as the
registers that drive them while their inputs hold 50 ps, and 287 placed by the route stage's
repair on global-route estimates that the extracted wires did not need. The flow now clocks
each macro from the tree level that its input hold calls for, within its input setup and the
clock slew limit, and repairs hold after the tree only once, from a list timed with the fast
corner alone as the sign-off times it.

Not run or open
---------------

* 149 hold buffers of the clock tree stage are not needed on the extracted wires, and the
  template RAMs' write data keeps 248; both are open (``functional_hold.rst``).
* The static drop fell from 2.24% to 1.42% between releases 1.1 and 1.2. Its cause was not
  looked into.
* 651 of the 50,000 compare points of the sign-off's equivalence check rest on 20,000 random
  cycles rather than a proof.
* Only ``LANES`` = 16 was built and simulated. No chip top was built with the views.
