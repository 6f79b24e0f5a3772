Release 1.3
===========

Release 1.3 is the 1.50 GHz speed grade of release 1.2's function: the functional clock is
666 ps, at the same corner, uncertainty and port budgets in picoseconds. Its RTL, testbench,
vectors, pins, pin order and outline are release 1.2's. The estimate that came first is
``period_estimate.rst``.

What changed
------------

Timed at 666 ps, release 1.2's layout read -16.4 ps of setup on 296 endpoints inside
``u_header``, ``u_cumulant`` and ``u_input_stage`` (``period_estimate.rst``). Thirteen of the
100 worst paths were SLVT throughout, most of them in ``u_header``, so sizing and threshold
voltage alone could not close them on that netlist. The first attempt was the flow alone, with
the synthesis and every stage run for 666 ps and no change to the RTL. Synthesis at 666 ps
mapped the header's correlator sum and Hadamard adders to faster structures (79,892 cells
against 78,287), placement met 666 ps with +22.1 ps on ideal clocks, and the sign-off's slack
check on that layout passed with setup +20.5 ps at SS and hold +7.1 ps at FF. No path report
of a 666 ps layout shows a path that the flow cannot close, so the RTL was not changed and
stays at 0c6efef. No fence or placement change was needed either.

Two flow changes followed, each with a development build and a sign-off slack run:

* Every session after the clock tree reads the constraints once its parasitics are in, and
  counts the port budgets from each corner's own reference register (``read_constraints`` in
  ``flow/setup.tcl``, fe940f6). The clock tree, route, ECO and final stages used to read the
  SDC before their wires were estimated or extracted, and with both corners loaded
  ``at_mean_arrival`` took one register for both corners. Now the ``-max`` budgets count from
  the register nearest the slow corner's mean and the ``-min`` budgets from the one nearest
  the fast corner's, as the sign-off picks them one corner a session. The stages print their
  picks, each within 0.01 ps of its corner's mean.
* The ECO stage removes the clock tree stage's hold buffers that the extracted wires do not
  need (``flow/hold_endpoints.tcl``, c0eb37c). In the fast-corner session a buffer goes where
  the worst hold path through it keeps the ECO margin of 7.5 ps without the buffer's own
  delay, and buffers whose worst paths end at one endpoint share that endpoint's slack. The
  session removes them, lists the endpoints that fall below the margin with the merged nets
  unextracted, and the ECO stage removes the same buffers, routes their nets again and pads
  the listed endpoints. On this layout 375 of the 811 clock tree stage buffers went and 24
  endpoints were padded. The sign-off read hold +6.4 ps at FF, against +7.1 ps on the first
  attempt's layout, which kept them.

No hold buffer sits on any of the 100 worst setup paths at SS, on release 1.2's layout or on
release 1.3's (``scripts/period_estimate.py``), so the removal gains area and power, not
setup.

Development build
-----------------

The tree of 03ee9cd was built by ``make final`` in the development folder, and its final DEF
(SHA-256 7c87abd8d67998ad...) equals that of the development build made just before the
constraints took the period variable. On that layout:

* ``signoff run --only size,placement,routing,power,slack,constrained,exceptions,bench,clocks,electrical,goals --record``
  passed all 11 checks, the goals among them (period 0.666 ns), and renewed ``signoff.csv``
  (9f89f00).
* ``signoff run --only power,ir`` passed both checks. The static drop is 1.52% on VDD and 1.38%
  on VSS.
* ``make own-checks`` passed: scan shift through all 32 chains (longest 494), the four-state
  reset check (9 runs), the targets (11 items, SLVT 22.6%) and 70 shift mode hold buffers
  against the limit of 300.
* ``.ci/run`` on a fresh clone of 9f89f00 with an empty ``HOME`` passed in 12 min 1 s, the
  equivalence proof of the routed netlist among its steps.

Before and after
----------------

Release 1.2's figures are those of its record (``release_1_2.rst``), from the clean run of
a5c31f2 at 709 ps. Release 1.3's come from the development build's sign-off runs above. The
hold buffers come from ``scripts/hold_buffers.py`` on each routed netlist.

===============================  ======================  ======================
Figure                           Release 1.2 (709 ps)    Release 1.3 (666 ps)
===============================  ======================  ======================
Setup at SS (func)               +26.6 ps                +14.0 ps
Setup at SS (shift)              +1,934.0 ps             +2,126.9 ps
Hold at FF (func)                +6.7 ps                 +6.4 ps
Hold at FF (shift)               +6.7 ps                 +6.4 ps
Hold buffers, scan shift         82                      67
Hold buffers, scan enable        54                      3
Hold buffers, functional         579                     333
Hold buffers, macro pins         124                     57
Hold buffers, total              839                     460
Synthesized cells                78,287                  79,892
Placed cells                     84,403                  86,434
Cell area                        13,018.7 um2            13,209.2 um2
Utilization                      66.17%                  66.83%
SLVT share of cells              17.5%                   22.6%
Power at the workload            85.72 mW                91.41 mW
Static IR drop                   1.42%                   1.52%
Wire length                      698,511 um              710,494 um
Clock skew, latency at SS        31.5 ps, 272.4 ps       42.3 ps, 245.3 ps
===============================  ======================  ======================

Causes of the increases:

* Power rose by 5.69 mW. The clock runs 6.5% faster, which raises the cells' 59.6 mW to 63.4
  mW with the same workload energy, and the macros stay at the specification's fixed 26.1 mW.
  The rest comes from combinational logic (17.49 mW against 16.44 mW scaled) and the clock
  tree (14.23 mW against 13.56 mW scaled). Leakage rose from 0.24 to 0.29 mW with the SLVT
  share.
* Cell area rose by 190.5 um2 and utilization by 0.66 points, because synthesis for 666 ps
  gave 1,605 more cells and timing repair swapped and sized more of them. The 379 fewer hold
  buffers take about 35 um2 off.
* The SLVT share rose by 5.1 points, from synthesis and repair at the shorter period. It stays
  under the limit of 32%.
* Wire length rose by 1.7% with the cells.
* The static drop rose by 0.10 points. Its worst VDD node is the one of release 1.2, in the top
  row where two macro clock buffers stand between the register files of lanes 6 and 7
  (``scripts/ir_map.py``: 10.61 mV against 9.93 mV), and it follows the power. The register
  file of lane 6 draws 1.5 of the 2.1 mW within 25 um.
* Skew at SS rose from 31.5 to 42.3 ps while the latency fell by 27 ps. The tree is built
  anew on a new netlist, and its cause was not looked into. The own check holds the port
  registers within 17.7 ps of the mean at TT and SS against the limit of 30.

Worst paths
-----------

``scripts/worst_paths.py`` printed these from the record run's reports. The deepest paths of
the estimate no longer lead: the SOF correlator's sum in ``u_header`` is off the list, and the
Hadamard adders lead at +14.0 ps.

Setup at SS, func mode (timing/func/SS/setup.rpt)

=======================================  ========================================  =============  ==========
Start                                    End                                       Unit           Slack (ps)
=======================================  ========================================  =============  ==========
``u_header.addend[0]$_DFF_P_``           ``u_header.bank_b[9][19]$_DFF_P_``        u_header       +14.0
``u_header.soft_even[1]$_DFFE_PP_``      ``u_header.addend_other[14]$_DFFE_PP_``   u_header       +14.3
``u_header.addend[0]$_DFF_P_``           ``u_header.bank_b[10][18]$_DFF_P_``       u_header       +14.5
``u_input_stage.u_phase.y4[0]$_DFF_P_``  ``u_input_stage.u_phase.x6[20]$_DFF_P_``  u_input_stage  +15.0
``u_input_stage.u_phase.y4[0]$_DFF_P_``  ``u_input_stage.u_phase.x6[19]$_DFF_P_``  u_input_stage  +15.1
=======================================  ========================================  =============  ==========

Hold at FF, func mode (timing/func/FF/hold.rpt)

============================================  =========================================  ===========  ==========
Start                                         End                                        Unit         Slack (ps)
============================================  =========================================  ===========  ==========
``u_cumulant.c42[16]$_DFF_P_``                ``u_sequencer.snap_c42[16]$_DFFE_PP_``     u_sequencer  +6.4
``u_cumulant.g_result[1].value[9]$_DFF_P_``   ``u_cumulant.c40_im[9]$_DFF_P_``           u_cumulant   +6.4
``u_cumulant.c40_im[18]$_DFF_P_``             ``u_sequencer.snap_c40_im[18]$_DFFE_PP_``  u_sequencer  +6.6
``u_cumulant.g_result[1].value[5]$_DFF_P_``   ``u_cumulant.c40_im[5]$_DFF_P_``           u_cumulant   +6.7
``u_cumulant.g_result[1].value[11]$_DFF_P_``  ``u_cumulant.c40_im[11]$_DFF_P_``          u_cumulant   +6.7
============================================  =========================================  ===========  ==========

Setup at SS, shift mode (timing/shift/SS/setup.rpt)

==========================================  =================================  ================  ==========
Start                                       End                                Unit              Slack (ps)
==========================================  =================================  ================  ==========
``scan_en``                                 ``g_lane[9].u_lane.u_gate.u_icg``  g_lane[9].u_lane  +2126.9
``u_east_port.m_axis_tuser[2]$_SDFF_PP0_``  ``m_axis_tuser[2]``                top               +2219.5
``scan_en``                                 ``g_lane[0].u_lane.u_gate.u_icg``  g_lane[0].u_lane  +2222.9
``scan_en``                                 ``g_lane[8].u_lane.u_gate.u_icg``  g_lane[8].u_lane  +2223.5
``u_east_port.m_axis_tvalid$_SDFF_PP0_``    ``m_axis_tvalid``                  top               +2233.0
==========================================  =================================  ================  ==========

Hold at FF, shift mode (timing/shift/FF/hold.rpt)

============================================  =========================================  ===========  ==========
Start                                         End                                        Unit         Slack (ps)
============================================  =========================================  ===========  ==========
``u_cumulant.c42[16]$_DFF_P_``                ``u_sequencer.snap_c42[16]$_DFFE_PP_``     u_sequencer  +6.4
``u_cumulant.g_result[1].value[9]$_DFF_P_``   ``u_cumulant.c40_im[9]$_DFF_P_``           u_cumulant   +6.4
``u_cumulant.c40_im[18]$_DFF_P_``             ``u_sequencer.snap_c40_im[18]$_DFFE_PP_``  u_sequencer  +6.6
``u_cumulant.g_result[1].value[5]$_DFF_P_``   ``u_cumulant.c40_im[5]$_DFF_P_``           u_cumulant   +6.7
``u_cumulant.g_result[1].value[11]$_DFF_P_``  ``u_cumulant.c40_im[11]$_DFF_P_``          u_cumulant   +6.7
============================================  =========================================  ===========  ==========

Both grades
-----------

The same layout was timed at 709 ps by ``signoff run signoff/goppingen_amc_709.toml --only
timing``, with its own ``--out``. That configuration sets the functional constraints' period
to 709 ps through the mode's ``PERIOD`` and reads the same files:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 414 s
   PASS  electrical   13 of 13 items passed, 414 s
   PASS  slack        36 of 36 items passed, 416 s
   PASS  corners      11 of 11 items passed, 416 s
   PASS  exceptions   3 of 3 items passed, 721 s
   PASS  constrained  19 of 19 items passed, 722 s
   PASS  clocks       10 of 10 items passed, 722 s
   FAIL  sdc          19 of 20 items passed, 722 s
           fail target/clk: 0.709 ns (at most 0.666), the shortest period of any mode, against the design's target_ns
   figures: period_ns=0.709 setup_slack_ns=0.056974 hold_slack_ns=0.006377

Setup at SS is +57.0 ps and hold at FF +6.4 ps, so this layout meets release 1.2's grade. The
sdc item fails because the design's target is 666 ps, as expected. Power, IR drop and the rest
of the sign-off were not run at 709 ps, so release 1.2 (a5c31f2) stays the release signed off
at 1.41 GHz.

Runs of the release commit
--------------------------

Each ran in a fresh clone of the release commit bd0c97e beside the project's own checkout:

* ``make signoff`` with ``build/`` linked to an empty folder, in 21 min 50 s on 8 threads, on
  the development build's final DEF (SHA-256 7c87abd8d67998ad...), so every figure above
  stands:

  .. code-block:: text

     PASS  lock         3 of 3 items passed, 0 s
     PASS  frozen       4 of 4 items passed, 263 s
     PASS  slack        36 of 36 items passed, 289 s
     PASS  sdc          20 of 20 items passed, 620 s
     PASS  mutants      2 of 2 items passed, 660 s
     PASS  gatesim      24 of 24 items passed, 692 s
     PASS  ir           2 of 2 items passed, 804 s
     PASS  rtl          7 of 7 items passed, 984 s
     PASS  goals        5 of 5 items passed, 0 s
     PASS  record       16 of 16 items passed, 0 s
     SIGNOFF PASS goppingen_amc: 30 passed; not applicable: antenna, rebuilt, levels, faults
     scan shift: PASS, 32 chains, 15802 flops, longest 494 (limit 500)
     xcheck: PASS, 9 runs, outputs defined from reset edge + 3 and reset registers the same after every start
     targets: PASS, 11 items
     shift hold buffers: PASS, 70 in the scan shift, scan enable and scan out classes, limit 300
     OWN CHECKS PASS
     SIGNOFF TARGET PASS

  The goals check held the period (0.666 ns), die area, latency and throughput. Mutants read
  29 of 30 and 19 of 20 (survivors 29 and 112), lines 99.7% and branches 99.6%.
* ``signoff run --release`` on that build's layout, with its own ``--out``: SIGNOFF PASS with
  30 checks, in 20 min 13 s. Counting the design's own bench alone, as the release bar does,
  mutant 93 (bit 9 of ``u_sequencer.published_count`` stuck at 0 in its reset mux) survives
  too, as in release 1.2's release run. The counters run of ``[[extra_bench]]``, which takes
  the counts past bit 9, catches it in the whole sign-off.
* ``make release-views`` on the same build: exit 0 in 14 min 36 s, and every read-back check
  passed. The timing views' port figures lie 0.0 to 2.8 ps from flat timing, and the hand-off
  constraints are written at 666 ps and take registers at the mean arrivals of 245.3, 185.3
  and 152.6 ps as their reference.
* ``scripts/test_views.sh`` on those views: 0 missed, each of its 10 faulty views failed its
  read-back check.
* ``make own-checks-bad`` on the development build of the same layout: 0 missed, each of the
  six bad inputs (a cut chain, crossed chains, reset taken out of the lane clock gate's
  enable, a tight targets limit, an SLVT cell planted in the DEF, a shift hold limit of 0)
  failed its check.
* ``.ci/run`` in another fresh clone with an empty ``HOME``: CI PASSED in 11 min 1 s, the
  equivalence proof of the routed netlist with ``scan_en`` at 0 among its steps.

Summary as first published
--------------------------

Release 1.3's corner is release 1.2's: SS, 0.63 V, 100 C, 5% OCV and 10% on the macros. With
the same pins, pin order and outline, a top built around release 1.2 takes release 1.3 in its
place. The locked limits keep 709 ps as the longest period, and the goal ``period_ns`` at most
0.666 in ``signoff/goppingen_amc.toml`` makes the speed grade a bar of this configuration.

The 296 endpoints that failed at 666 ps on release 1.2's layout lay on arithmetic paths 17 to
23 cells deep. Synthesis for 666 ps and the flow's repair closed them with no change to the
RTL, so the routed netlist is proved equal to the RTL of 0c6efef. Release 1.2 stays the
release signed off at 1.41 GHz, and it is rebuilt from a5c31f2.

Not run or open
---------------

* The RTL was not changed, so the unit tests, bench, coverage and mutants ran on release 1.2's
  RTL, in CI and in the whole sign-off.
* The removal of hold buffers judges each buffer on its own worst path, with the shared slack
  of its endpoint. A removal that the merged net's real wire would have allowed may be padded
  again, and the sign-off is what judges the result.
* The cause of the larger skew was not looked into.
* Only ``LANES`` = 16 was built and simulated. No chip top was built with the views.
