Release 1.2
===========

Release 1.2 is release 1.1's function laid out anew from synthesis. Its RTL and testbench are
release 1.1's, folded into the sources at 0c6efef, and its outline, pins, constraints and
targets are unchanged. The flow orders the scan chains by clock leaf once the clock tree is
built and before hold repair (``flow/scan_order.tcl``), and places the signal pins from
release 1.1's final DEF (``flow/release_1_1_pins.def``). The estimate that came first is
``scan_estimate.rst``.

Clean run
---------

The release commit c932990 was built in a fresh clone under ``/work``, so that the sign-off's
lock check ran, with ``build/`` linked to an empty folder, by ``make signoff``. It took 28 min
14 s on 8 threads, with 27 GB of memory at most, and ended in SIGNOFF TARGET PASS:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 296 s
   PASS  frozen       4 of 4 items passed, 327 s
   PASS  gatesim      24 of 24 items passed, 920 s
   PASS  mutants      2 of 2 items passed, 1074 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS goppingen_amc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan shift: PASS, 32 chains, 15802 flops, longest 494 (limit 500)
   xcheck: PASS, 9 runs, outputs defined from reset edge + 3 and reset registers the same after every start
   targets: PASS, 11 items
   shift hold buffers: PASS, 186 in the scan shift, scan enable and scan out classes, limit 300
   OWN CHECKS PASS
   SIGNOFF TARGET PASS

Its final DEF has the SHA-256 6e3bcb60ed32baea..., the same as the development build of
d6f6913 whose whole sign-off renewed ``signoff.csv`` (04d8fbc), so the frozen start, the goals
and the record were judged on the layout they were set for. The goals check held the die area,
latency, throughput, cell area (13,107.2 um2, goal 13,335.8) and power (85.95 mW, goal 87.33).

Before and after
----------------

Release 1.1's figures are those of its record (``release_1_1.rst``). Release 1.2's come from
the clean run's sign-off, and the hold buffers from ``scripts/hold_buffers.py`` on each routed
netlist.

===============================  ==================  ==================
Figure                           Release 1.1         Release 1.2
===============================  ==================  ==================
Hold buffers, scan shift         2,898               132
Hold buffers, scan enable        34                  54
Hold buffers, functional         1,393               1,249
Hold buffers, macro pins         295                 381
Hold buffers, mixed              32                  0
Hold buffers, total              4,652               1,816
Placed cells                     89,232              85,631
Cell area                        13,447.8 um2        13,107.2 um2
Utilization                      67.66%              66.48%
Power at the workload            87.58 mW            85.95 mW
Wire length                      734,702 um          707,035 um
Setup at SS (func)               +22.8 ps            +26.6 ps
Hold at FF (func)                +7.1 ps             +9.3 ps
Hold at FF (shift)               +7.1 ps             +9.3 ps
Static IR drop                   2.24%               1.45%
Clock skew, latency at SS        32.0 ps, 260.4 ps   34.5 ps, 272.8 ps
Mutants caught                   29 of 30, 18 of 20  29 of 30, 19 of 20
Lines, branches covered          99.7%, 99.6%        99.7%, 99.6%
===============================  ==================  ==================

The shift mode keeps 186 hold buffers against the estimate of about 250 and the goal of 300.
The chains have 732 links between leaves, 96 of them between parents of the tree. The scan
shift class is mostly the 32 links from the scan inputs, whose minimum input delay counts
from the mean clock arrival. The scan enable class grew from 34 to 54, since the ``scan_en``
tree of a new layout differs. The saving in cell area (340.6 um2) and power (1.63 mW) is larger than the estimate (224 um2
and 0.49 mW), because the whole layout is new. It has 3,601 fewer placed cells, 2,836 of them
hold buffers, and 27,667 um less wire, and against release 1.0's power breakdown its clock
power is 0.26 mW and its switching power 0.83 mW lower. The static drop reads 1.45% against
2.24%. Its cause was not looked into.

Worst paths
-----------

``scripts/worst_paths.py`` printed these from the clean run's reports (the ``shift`` mode's
setup paths have the 5 ns period):

Setup at SS, func mode (timing/func/SS/setup.rpt)

==========================================  ========================================  ========  ==========
Start                                       End                                       Unit      Slack (ps)
==========================================  ========================================  ========  ==========
``u_header.window_q[19][5]$_DFFE_PP_``      ``u_header.early_im[14]$_DFFE_PP_``       u_header  +26.6
``u_header.window_i[1][4]$_DFFE_PP_``       ``u_header.early_re[12]$_DFFE_PP_``       u_header  +29.7
``u_header.level1_folded[11][11]$_DFF_P_``  ``u_header.level3_index[2][1]$_DFF_P_``   u_header  +30.2
``u_header.level1_folded[11][11]$_DFF_P_``  ``u_header.level3_folded[2][5]$_DFF_P_``  u_header  +30.4
``u_header.level1_folded[11][11]$_DFF_P_``  ``u_header.level3_folded[2][6]$_DFF_P_``  u_header  +30.4
==========================================  ========================================  ========  ==========

Hold at FF, func mode (timing/func/FF/hold.rpt)

==================================================  ===================================================  =============  ==========
Start                                               End                                                  Unit           Slack (ps)
==================================================  ===================================================  =============  ==========
``u_cumulant.c40_im[9]$_DFF_P_``                    ``u_sequencer.snap_c40_im[9]$_DFFE_PP_``             u_sequencer    +9.3
``u_input_stage.symbol_pipe[7][14]$_DFF_P_``        ``u_input_stage.symbol_pipe[8][2]$_DFF_P_``          u_input_stage  +9.5
``u_input_stage.bc_i[6]$_DFF_P_``                   ``u_cumulant.sample_i[6]$_DFF_P_``                   u_cumulant     +9.9
``u_header.window_q[9][6]$_DFFE_PP_``               ``u_header.window_i[12][6]$_DFFE_PP_``               u_header       +10.4
``u_input_stage.g_threshold[12].value[0]$_DFF_P_``  ``u_input_stage.g_threshold[13].value[14]$_DFF_P_``  u_input_stage  +10.6
==================================================  ===================================================  =============  ==========


Setup at SS, shift mode (timing/shift/SS/setup.rpt)

===========  ========================================================  ================  ==========
Start        End                                                       Unit              Slack (ps)
===========  ========================================================  ================  ==========
``scan_en``  ``g_lane[8].u_lane.u_gate.u_icg``                         g_lane[8].u_lane  +1965.6
``scan_en``  ``g_lane[8].u_lane.g_template[3].distance[1]$_DFFE_PP_``  g_lane[8].u_lane  +2069.9
``scan_en``  ``g_lane[8].u_lane.accumulator_low[1]$_DFFE_PP_``         g_lane[8].u_lane  +2070.0
``scan_en``  ``g_lane[8].u_lane.offset[0]$_DFFE_PP_``                  g_lane[8].u_lane  +2070.0
``scan_en``  ``g_lane[8].u_lane.read_bin[1]$_DFFE_PP_``                g_lane[8].u_lane  +2070.0
===========  ========================================================  ================  ==========

Hold at FF, shift mode (timing/shift/FF/hold.rpt)

==================================================  ===================================================  =============  ==========
Start                                               End                                                  Unit           Slack (ps)
==================================================  ===================================================  =============  ==========
``u_cumulant.c40_im[9]$_DFF_P_``                    ``u_sequencer.snap_c40_im[9]$_DFFE_PP_``             u_sequencer    +9.3
``u_input_stage.symbol_pipe[7][14]$_DFF_P_``        ``u_input_stage.symbol_pipe[8][2]$_DFF_P_``          u_input_stage  +9.5
``u_input_stage.bc_i[6]$_DFF_P_``                   ``u_cumulant.sample_i[6]$_DFF_P_``                   u_cumulant     +9.9
``u_header.window_q[9][6]$_DFFE_PP_``               ``u_header.window_i[12][6]$_DFFE_PP_``               u_header       +10.4
``u_input_stage.g_threshold[12].value[0]$_DFF_P_``  ``u_input_stage.g_threshold[13].value[14]$_DFF_P_``  u_input_stage  +10.6
==================================================  ===================================================  =============  ==========


The worst hold paths of both modes are functional paths, since the shift mode's own paths
are no longer the tightest. The sequencer's candidate registers, which held the worst hold
path of release 1.1 (+7.1 ps), are no longer among the five.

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

Not run or open
---------------

* Functional hold repair was not changed in this release. Its causes are recorded in
  ``functional_hold.rst``.
* ``signoff run --release`` on the clean run's layout (its own ``--out``) ended in SIGNOFF
  PASS with 30 checks, in 29 min 57 s.
* ``make release-views`` in the same clone wrote the views of the new layout and every
  read-back check passed (exit 0).
* ``.ci/run`` in a fresh clone of c932990 with an empty ``HOME`` ended in CI PASSED in 26 min
  48 s, beside the ``--release`` run.
* ``make own-checks-bad`` on copies of the development build of d6f6913 missed none of its
  bad inputs, the new ``shift-holds-tight`` case (limit set below the count) among them.
* ``scripts/test_views.sh`` was started on the clean clone's views, but the machine was
  replaced before it ended, and its result was lost. It is recorded below if it was run again.
