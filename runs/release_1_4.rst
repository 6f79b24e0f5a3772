Release 1.4
===========

Release 1.4 is release 1.3 with spare cells, so that a late logic fix can be made in the metal
layers alone. Its RTL (0c6efef), testbench, vectors, model, constraints, ports, pins, pin order
and outline are release 1.3's, and the functional clock is 666 ps with the shift clock at 5 ns.
The layout is made anew from synthesis with the spares placed, and the clock tree stage hangs
the macros on the tree in a new way, which takes release 1.3's rise in clock skew back.

What changed
------------

The spare cells and their plan are described in the implementation plan (Spare cells). In
short:

* 113 groups of 17 LVT cells stand on a 15 um grid over the core, clear of the macros, their
  halos and pin faces and the core's edge: 1,921 cells and 229 um\ :sup:`2`, 2.2% of the placed
  cells and 1.7% of the cell area. Each group has a ``TIELOx1`` that ties the group's inputs, a
  ``TIEHIx1``, nine kinds of gate and one scan register. Every output is open.
* ``flow/spare_cells.tcl`` places them at the end of placement, after timing repair, and fixes
  them with the database's do-not-touch flag. The scan ordering skips them, and no later stage
  moves, sizes or removes them.
* The spare registers are not in the chains, and their clocks are tied low.
* The targets check holds each spare to its recorded place, its group's tie net and an open
  output, and reports the largest distance from a logic cell to a complete group (20.4 um,
  against the plan's 22 um) and the spare registers within reach of each unit (at least 5,
  against 4). CI runs it on the routed design and sees it fail on a moved spare, and ``make
  own-checks-bad`` shows five spare faults caught.
* ``make metal-eco`` (``flow/metal_eco.tcl``) makes a metal-only change on the routed database,
  and ``spare_trial.rst`` records a trial of it on this layout.

The first layout with spares signed off with every check passing, but its clock skew at SS rose
to 56 ps (``scripts/clock_sinks.tcl`` on its SPEF), against 42.3 ps in release 1.3, and its
clock tree stage padded 1,248 hold paths. ``clock_skew.rst`` gives the cause of both rises: the
tree builder skewed register clocks on purpose for setup, and the macros' clock buffers stood at
the macros, so the wire to each macro loaded the tree net that it tapped. The tree builder now
keeps the skew within 20 ps, and each register file's buffer stands beside the leaf buffer that
it taps, with a second buffer at the macro (859a192, 08e0c78). The sign-off reads a skew of
22.0 ps at SS on the release layout.

Development build
-----------------

The tree of 08e0c78 was built by ``make final`` in the development folder. Its final DEF has
the SHA-256 c7dfc4bdbf0a2bb2... On that layout:

* The whole ``signoff run --record`` ended in SIGNOFF PASS with 29 checks (the record check
  wrote ``signoff.csv`` in place of a comparison), and its figures were committed in the next
  commit.
* ``make own-checks`` passed: scan shift through all 32 chains (longest 494), the four-state
  reset check (9 runs), the targets (73 items, SLVT 22.4%, every spare row) and 91 shift mode
  hold buffers against the limit of 300.
* The equivalence proof of the routed netlist against the RTL, with the spares in it, ended in
  a proof.
* ``make own-checks-bad`` missed none of its 11 bad inputs.

Targets of the release
----------------------

==============================================  ==============================  ========================================
Target                                          Held by                         Release 1.4
==============================================  ==============================  ========================================
Setup at or above zero at SS at 666 ps, func    goal ``setup_slack_ns``, slack  +18.3 ps
                                                check
Hold at or above zero at FF, both modes         goal ``hold_slack_ns``, slack   +6.1 ps in both modes
                                                check
Period at most 0.666 ns and the locked goals    goals check                     0.666 ns, 7 of 7 goals
SLVT at most 32% of cells, spares counted       targets check                   22.4%
Static IR drop within 3% per rail               ir check                        1.55% VDD, 1.35% VSS
Pins and outline equal to release 1.3's         frozen check, against release   release 1.3's pins and outline, 4 of 4
                                                1.1's pins, which 1.2 and 1.3
                                                keep
32 chains of at most 500 flops                  scan shift check                32 chains, longest 494
Shift mode hold buffers at most 300             shift hold check                91
Every check of the whole sign-off               ``make signoff``                SIGNOFF PASS, OWN CHECKS PASS
==============================================  ==============================  ========================================

The slack check already fails any negative slack. The two slack goals state the release's bar in
the configuration too, with the specification's uncertainty and derates and the flow's own
margins (10 ps of setup and 5 ps of hold at the stages, 7.5 ps of hold at the ECO stage) left
as they were.

No sign-off check flags the spares. Their open outputs are not unloaded ports, the tie nets
drive inputs only, and the spare registers, whose clocks are tied, are not timed and not
compared by the equivalence checks, so no ``tool:`` row was needed.

Before and after
----------------

Release 1.3's figures are those of its record. Release 1.4's come from the whole sign-off of the
development build above, and the hold buffers from ``scripts/hold_buffers.py`` on each routed
netlist.

===============================  ======================  ======================
Figure                           Release 1.3             Release 1.4
===============================  ======================  ======================
Setup at SS (func)               +14.0 ps                +18.3 ps
Setup at SS (shift)              +2,126.9 ps             +1,886.1 ps
Hold at FF (func)                +6.4 ps                 +6.1 ps
Hold at FF (shift)               +6.4 ps                 +6.1 ps
Placed cells                     86,434                  88,772
Spare cells                      0                       1,921 in 113 groups
Cell area                        13,209.2 um2            13,504.1 um2
Utilization                      66.83%                  67.18%
SLVT share of cells              22.6%                   22.4%
Power at the workload            91.41 mW                92.99 mW
Leakage                          0.288 mW                0.294 mW
Static IR drop                   1.52%                   1.55%
Wire length                      710,494 um              693,990 um
Clock skew, latency at SS        42.3 ps, 245.3 ps       22.0 ps, 249.4 ps
Hold buffers, scan shift         67                      85
Hold buffers, scan enable        3                       6
Hold buffers, functional         333                     432
Hold buffers, macro pins         57                      67
Hold buffers, total              460                     590
===============================  ======================  ======================

Causes of the changes:

* Setup at SS gained 4.3 ps. The worst paths are the header's correlator sums, now at +18.3 ps,
  with the skew halved. The shift mode's worst setup path is ``scan_en`` into lane 9's clock
  gate, at 1,886 ps of a 5 ns period.
* Hold at FF lost 0.3 ps. The worst path runs into template RAM 1's write data, which the flow
  holds to its 5 ps and 7.5 ps margins.
* Placed cells rose by 2,338: the 1,921 spares, 16 second macro clock buffers, 21 more tree
  cells and 130 more hold buffers, the rest from synthesis's netlist placed and repaired anew.
* Cell area rose by 294.9 um2, of which the spares take 229 um2. The tree's buffers are larger
  (766 ``BUFx12f`` against 389, and 18 ``BUFx8`` against 382), since the tree builder balances
  with size where it used to skew.
* Utilization rose by 0.35 points with the cell area. Release 1.4 has no area or power bar.
* Power rose by 1.58 mW. The tree's cells, the macro clock buffers among them, draw 15.83 mW against 13.88 mW (the sign-off's
  per-cell power at TT), because they are larger, and the logic draws about as before. The
  spares switch nothing and leak 2 uW, so leakage rose by 6 uW, mostly in the tree.
* The static drop rose by 0.03 points with the power. The worst VDD node is in the top row
  between the register files of lanes 6 and 7, as in releases 1.2 and 1.3, now under the second
  clock buffer of lane 6's register file (10.9 mV).
* Wire length fell by 2.3% on the new placement. It was not broken down by cause.
* The skew fell by 20.3 ps at its cause, and the mean latency rose by 4.1 ps.
* Hold buffers rose by 130, most of them functional ones in ``u_sequencer`` (222 against 106),
  on paths from ``u_cumulant`` into the sequencer's snapshot registers and into the template
  RAMs' write data. The clock tree stage found 430 endpoints short of hold, against 429 in
  release 1.3, and padded them with 917 buffers, of which the ECO stage removed 345. Why
  ``u_sequencer`` takes more of them was not looked into.

Worst paths
-----------

``scripts/worst_paths.py`` printed these from the development build's sign-off reports.

Setup at SS, func mode (timing/func/SS/setup.rpt)

==========================================  ============================================  =============  ==========
Start                                       End                                           Unit           Slack (ps)
==========================================  ============================================  =============  ==========
``u_header.window_i[22][1]$_DFFE_PP_``      ``u_header.correlation_re[15]$_DFF_P_``       u_header       +18.3
``u_header.window_i[22][1]$_DFFE_PP_``      ``u_header.correlation_re[13]$_DFF_P_``       u_header       +19.0
``u_input_stage.u_phase.turn6[0]$_DFF_P_``  ``u_input_stage.u_phase.theta6[19]$_DFF_P_``  u_input_stage  +20.2
``u_header.level5_folded[1]$_DFF_P_``       ``u_header.header_field[5]$_DFFE_PP_``        u_header       +20.5
``u_header.window_q[24][1]$_DFFE_PP_``      ``u_header.correlation_im[16]$_DFF_P_``       u_header       +20.8
==========================================  ============================================  =============  ==========

Hold at FF, func mode (timing/func/FF/hold.rpt)

=================================================  ===============================================  ===========  ==========
Start                                              End                                              Unit         Slack (ps)
=================================================  ===============================================  ===========  ==========
``u_sequencer.buffer_data[10]$_DFFE_PP_``          ``u_sequencer.g_template_ram[1].u_ram.u_macro``  u_sequencer  +6.1
``u_cumulant.c41_im[12]$_DFF_P_``                  ``u_sequencer.snap_c41_im[12]$_DFFE_PP_``        u_sequencer  +6.5
``u_sequencer.buffer_data[11]$_DFFE_PP_``          ``u_sequencer.g_template_ram[1].u_ram.u_macro``  u_sequencer  +6.6
``s_axis_tdata[17]``                               ``u_west_port.beat_data[17]$_DFF_P_``            u_west_port  +6.7
``u_input_stage.g_threshold[1].value[9]$_DFF_P_``  ``u_east_port.stage_data[5][27]$_DFF_P_``        u_east_port  +7.0
=================================================  ===============================================  ===========  ==========

Setup at SS, shift mode (timing/shift/SS/setup.rpt)

===========  ==============================================  ================  ==========
Start        End                                             Unit              Slack (ps)
===========  ==============================================  ================  ==========
``scan_en``  ``g_lane[9].u_lane.u_gate.u_icg``               g_lane[9].u_lane  +1886.1
``scan_en``  ``g_lane[9].u_lane.bypass_bin[3]$_DFFE_PP_``    g_lane[9].u_lane  +2015.5
``scan_en``  ``g_lane[9].u_lane.merge_near_hit$_SDFF_PP0_``  g_lane[9].u_lane  +2015.5
``scan_en``  ``g_lane[9].u_lane.data_bin[8]$_DFFE_PP_``      g_lane[9].u_lane  +2015.6
``scan_en``  ``g_lane[9].u_lane.bypass_bin[7]$_DFFE_PP_``    g_lane[9].u_lane  +2015.6
===========  ==============================================  ================  ==========

Hold at FF, shift mode (timing/shift/FF/hold.rpt)

=========================================  ===============================================  ================  ==========
Start                                      End                                              Unit              Slack (ps)
=========================================  ===============================================  ================  ==========
``u_sequencer.buffer_data[10]$_DFFE_PP_``  ``u_sequencer.g_template_ram[1].u_ram.u_macro``  u_sequencer       +6.1
``u_cumulant.c41_im[12]$_DFF_P_``          ``u_sequencer.snap_c41_im[12]$_DFFE_PP_``        u_sequencer       +6.5
``u_sequencer.buffer_data[11]$_DFFE_PP_``  ``u_sequencer.g_template_ram[1].u_ram.u_macro``  u_sequencer       +6.6
``s_axis_tdata[17]``                       ``u_west_port.beat_data[17]$_DFF_P_``            u_west_port       +6.7
``scan_en``                                ``g_lane[4].u_lane.mark_phase[4]$_DFFE_PP_``     g_lane[4].u_lane  +6.8
=========================================  ===============================================  ================  ==========

Pictures
--------

``scripts/layout_map.py`` drew both from the development build's final GDS and DEF with
KLayout: the routed layout with M2 to M7 and the macros, and the placed cells with each spare
group boxed in red.

.. image:: ../doc/layout_1_4.png
   :width: 600
   :alt: Routed layout of release 1.4

.. image:: ../doc/spares_1_4.png
   :width: 600
   :alt: Placed cells of release 1.4 with the 113 spare groups boxed

Both grades
-----------

The layout was timed at 709 ps by ``signoff run signoff/goppingen_amc_709.toml --only
timing``, with its own ``--out``, on the development build. That configuration sets the
functional constraints' period to 709 ps through the mode's ``PERIOD`` and reads the same
files:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 209 s
   PASS  electrical   13 of 13 items passed, 209 s
   PASS  slack        36 of 36 items passed, 210 s
   PASS  corners      11 of 11 items passed, 210 s
   PASS  exceptions   3 of 3 items passed, 466 s
   PASS  constrained  19 of 19 items passed, 467 s
   PASS  clocks       10 of 10 items passed, 467 s
   FAIL  sdc          19 of 20 items passed, 468 s
           fail target/clk: 0.709 ns (at most 0.666), the shortest period of any mode, against the design's target_ns
   figures: period_ns=0.709 setup_slack_ns=0.061306 hold_slack_ns=0.006083

Setup at SS is +61.3 ps and hold at FF +6.1 ps, so the layout meets release 1.2's grade as
well. The sdc item fails because the design's target is 666 ps, as expected. Power, IR drop
and the rest of the sign-off were not run at 709 ps, so release 1.2 (a5c31f2) stays the
release signed off at 1.41 GHz.

Runs of the release commit
--------------------------

Each ran on the release commit 1899240:

* ``make signoff`` in a fresh clone with ``build/`` linked to an empty folder, in 18 min 5 s on
  8 threads. Its final DEF has the development build's SHA-256 (c7dfc4bdbf0a2bb2...), so every
  figure above stands:

  .. code-block:: text

     PASS  frozen       4 of 4 items passed, 232 s
     PASS  slack        36 of 36 items passed, 232 s
     PASS  sdc          20 of 20 items passed, 490 s
     PASS  mutants      2 of 2 items passed, 555 s
     PASS  power        3 of 3 items passed, 587 s
     PASS  gatesim      24 of 24 items passed, 591 s
     PASS  ir           2 of 2 items passed, 675 s
     PASS  rtl          7 of 7 items passed, 869 s
     PASS  goals        7 of 7 items passed, 0 s
     PASS  record       16 of 16 items passed, 0 s
     SIGNOFF PASS goppingen_amc: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
     scan shift: PASS, 32 chains, 15802 flops, longest 494 (limit 500)
     xcheck: PASS, 9 runs, outputs defined from reset edge + 3 and reset registers the same after every start
     targets: PASS, 73 items
     shift hold buffers: PASS, 91 in the scan shift, scan enable and scan out classes, limit 300
     OWN CHECKS PASS
     SIGNOFF TARGET PASS

  That clone stood away from the project's own checkout, so the lock check found no locked
  files to compare and read not applicable. The release run below compared them.
* ``signoff run --release`` on that build's layout, from a fresh clone beside the project's own
  checkout and with its own ``--out``: SIGNOFF PASS with 30 checks, the lock (3 of 3 items, the
  RTL among the locked files) and the record (16 of 16) among them, in 18 min 16 s. Counting
  the design's own bench alone, as the release bar does, mutant 93 survives as in releases 1.2
  and 1.3, with 29 and 112.
* ``make release-views`` in the clean run's clone, on its build: no failure in 22 min 17 s, and
  every read-back check passed (the abstract, the hand-off constraints of both modes at SS, TT
  and FF, and the timing views, whose port figures lie 0.1 to 2.9 ps from flat timing). The
  hand-off netlist holds all 1,921 spares, and the constraints are written at 666 ps with
  reference registers at the mean arrivals of 249.4, 190.6 and 158.6 ps.
* ``scripts/test_views.sh`` on those views: 0 missed, each of its 10 faulty views failed its
  read-back check.
* ``make own-checks-bad`` on the development build of the same layout: 0 of its 11 bad inputs
  missed, the five spare faults among them (a spare moved by four sites, a spare output wired
  to a functional net, a spare input taken off its tie net, a spare distance limit of 8 um, a
  record naming a spare that the design lacks).
* ``.ci/run`` in another fresh clone with an empty ``HOME``: CI FAILED in 10 min 58 s, on the
  floorplan check of the placed and the routed design alone. Its ``scan/enable`` and
  ``scan/chains`` items counted the 113 spare registers as scan flops that ``scan_en`` does not
  reach and that lie on no chain. Every other step passed, the targets check with its spare
  rows, its moved-spare bad input and the equivalence proof among them.

The next commit, f47d0f9, counts the spare registers apart in the floorplan check and holds
them out of the chains and off ``scan_en`` (``scan/spares``), and its test of bad inputs puts a
spare register's scan enable on ``scan_en`` and sees that item fail. It changes no input of the
layout or of the sign-off. CI on f47d0f9, in a fresh clone with an empty ``HOME``: CI PASSED in
9 min 38 s.

Not run or open
---------------

* Why ``u_sequencer`` takes 116 more functional hold buffers than in release 1.3 was not looked
  into for this release. ``hold_buffers.rst`` (Releases 1.3 and 1.4) gives the cause, found
  later. The wire length's fall was not broken down.
* A spare register that a change reuses is outside the scan chains unless the change threads it
  into one, and the trial did not.
* The spares were tried by one metal-only change only (``spare_trial.rst``).
* The macro powers are the specification's fixed figures, so power and IR drop are estimates.
* Carried over: mutants 29 and 112 survive; 647 of 50,000 rtl compare points rest on random
  cycles; DRC ran on 62 of 308 windows; only LANES=16 was built and simulated; no chip top was
  built.
