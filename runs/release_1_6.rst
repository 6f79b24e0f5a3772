Release 1.6
===========

Release 1.6 is release 1.5's function laid out anew. Release 1.5 stopped the three packet error
counters of status word 8 at 255 in the metal layers alone, with the sources kept at release
1.4 and the change as a patch beside them. Release 1.6 takes that patch into the repository's
RTL, model and test case generator, synthesizes the block again and lays it out at 666 ps
behind release 1.5's abstract: the same outline, pins, pin order and macro places, the same
constraints, uncertainty (21 ps setup, 8 ps hold) and port budgets. The clock tree stage is
reworked, which removes the cause of release 1.4's rise in hold buffers and lowers the tree's
power and skew.

Function
--------

``release_1_5/counters.patch`` is applied to ``rtl/amc_west_port.sv``, ``model/amc_model.py``
and ``model/gen_cases.py``, and every run's vectors were generated again from the model (c7ae416).
The vectors equal the sign-off's locked ones, and its lock check passes with 0 of 31 files
changed. ``scripts/fold_compare.sh`` unpacks 525e9e3, lets its own ``make r15-src`` write
release 1.5's patched copy, and compares every file of ``rtl/``, ``tb/``, ``model/`` and
``tests/cases/`` with the repository's:

.. code-block:: text

   fold compare: PASS, 45 files of rtl, tb, model and tests/cases equal release 1.5's patched copy (525e9e3)

It was seen to fail on an RTL file with one trailing blank (1 of 45 files differ). The RTL is
frozen for release 1.6 at c7ae416. The hand-made mutants of the counters now run against the
repository's own sources (``make counter-mutants``, 18 of 18 caught by the ``packets`` run),
and CI runs them with the inert mutant that must survive.

Equivalence
-----------

* ``make equivalence`` (``scan_en`` at 0, spares included) proves the routed netlist equal to
  the RTL in 21 s on 8 threads. The sign-off's equivalence check passes (6 of 6 items).
* ``make containment`` checks the routed netlist against release 1.4's RTL, which
  ``scripts/rtl_before_patch.py`` writes by taking the RTL part of the counters patch back (it
  gave release 1.4's twelve RTL files byte for byte). With the three counters observed, the
  check found a difference at the short counter's next state in 54 s, with that counter at
  255, and the watched registers beside them (``mode``, ``remaining``, ``word_position``) did
  not differ.
  With the counters held, it ended in a proof in 28 s.
* Two bad inputs must fail the containment check. In ``make containment-bad``, bit 0 of
  ``word_position`` loads bit 1's next state, and the check fails with the difference placed
  at ``word_position``'s next state. In ``make containment-no-answer`` the held run gets 5 s,
  and the check fails because it had no answer. CI runs all three (about 3.5 minutes).

The equivalence check's own messages are kept in ``tools/logs/equivalence.txt``, and
``tools/README.rst`` describes the cut.

Abstract
--------

The floorplan takes release 1.1's pins DEF (``flow/release_1_1_pins.def``) as before, and the
sign-off's frozen check holds the ports, pins, pin order and outline to it: 4 of 4 items with
0 changes. ``make release-views`` compares the new LEF with release 1.5's
(``flow/release_1_5.lef``, written by ``make r15-views`` at 525e9e3 and equal to release 1.4's),
and no byte differs besides the writer's comment line.

The 113 spare groups are placed again by ``flow/spare_cells.tcl`` on the same grid. The largest
distance from a logic cell to a complete group is 20.0 um (limit 22 um), and each unit has at
least 4 spare registers within reach (the template RAMs' clock gates 4, the lanes 10 or more).
``make spare-trial`` made the trial of ``spare_trial.rst`` on the new layout. It took
``spare_g031_sdfh_0`` and ``spare_g032_xor2_0`` (9.5 and 7.9 um from the cells they serve),
routed 7 nets again with no router violation and moved no cell, and its paths kept setup
+76.0 ps and hold +40.3 ps. The sign-off's frozen check of the trial against this layout's final
DEF passed 5 of 5 items, with routing 6 of 6 and slack 36 of 36.

The clock tree
--------------

With the new RTL and release 1.5's flow unchanged, the layout kept hold (+5.6 ps) and setup
(+24.2 ps) and had 370 hold buffers, but its skew at SS read 33.0 ps and its power 93.32 mW,
above both of this release's bars. The rise in hold buffers of release 1.4 was gone from that
layout by chance: its tree clocked the snapshot registers early enough. Each of the three
problems was traced before the flow changed.

Skew
~~~~

``scripts/clock_sinks.tcl`` read a register spread of 32.7 ps on that layout (sign-off 33.0 ps).
The register file buffers of lanes 4 to 7 all hung on one tree net, ``clknet_4_11__f_clk``,
whose ``BUFx8`` driver then had 62 ps of slew and 57 ps of delay, so the registers of those
lanes came 20 ps after the rest. ``flow/macro_clock.tcl`` allowed that, because a macro buffer
may always stay on its nearest leaf's input net. It now resizes the driver of such a net up the
clock buffer list while the slew at its loads breaks the 65 ps limit. On its own this moved the
spread by 0.7 ps, since the next branch then set the late end.

The tree builder's own log reads a skew of 20.0 ps, the bound it is given, and 26.8 ps remained
after the macros hung on it at the clock tree stage. A bound of 10 ps gave 21.8 ps on the routed
layout but 768 hold buffers. The tree of smaller buffers (below) reads 28.0 ps at sign-off. Its
early end is a set of clock gates that drive 16 or 24 registers of ``u_input_stage`` directly
(``ICGx8DC`` and ``ICGx5p33DC``), about 14 ps ahead of the mean, and its late end is spread over
several lanes. ``flow/gate_trim.tcl`` steps each such gate down the ``ICG*DC`` sizes while its
registers stay ahead of the median and its clock slew within 65 ps. It trimmed 13 of the
gates, and the sign-off then read 24.2 ps.

Power
~~~~~

The tree's cells (tree buffers, macro clock buffers and own leaves) drew 16.03 mW at the
workload on that layout, against 15.82 mW in release 1.5 and 13.88 mW in release 1.3, which
the sign-off's per-cell power gives. In release 1.4 the tree builder picked ``BUFx12f`` and
``BUFx16f`` to balance the tree within its bound. With ``BUFx4``, ``BUFx6f`` and ``BUFx8`` below
the ``BUFx16f`` root, the tree's cells draw 12.2 mW and the block 89.90 mW. Adding
``BUFx12f`` back gave a wider spread (30.6 ps by ``scripts/clock_sinks.tcl``), so the smaller
tree was kept.

Snapshot registers
~~~~~~~~~~~~~~~~~~

``hold_buffers.rst`` traced release 1.4's 135 extra hold buffers to the 161 snapshot registers
of ``u_sequencer``, clocked after the ``u_cumulant`` result registers that feed them through
one gate. ``flow/own_leaf.tcl`` now times these paths at the clock tree stage, share by share
of each leaf. A share keeps its old leaf where its hold slack into it reaches 10 ps and its
functional hold slack out of it 5 ps at the fast corner. Any other share gets a buffer of its
own (a copy of the leaf) at the level that meets both or comes closest, where that beats the old
leaf, within the setup and slew bounds and no more than 8 ps ahead of the old leaf. The first tries hung them a whole level up, as ``hold_buffers.rst`` proposed, but
a level on this tree is 12 to 46 ps, and two shares that went up widened the spread to 62.5 ps
by ``scripts/clock_sinks.tcl``, so the advance bound was added. On the release layout 3 of 21
shares took an own leaf on their old leaf's input net, which gained them 3 to 6 ps of hold, and 18 kept
their old leaf. The snapshot registers end with 16 hold buffers, 15 of them from the clock tree stage, against
172 in releases 1.4 and 1.5 by the same count (``scripts/hold_pairs.py``).

Fixes tried
~~~~~~~~~~~

Each try ran the whole flow from synthesis on the new RTL. Spread and hold buffers come from
``scripts/clock_sinks.tcl`` and ``scripts/hold_buffers.py`` on each build, power and skew from
``signoff run --only power,clocks,slack`` where one ran:

==================================================  ========  ========  =======  =========  ========
Try                                                 Spread    Skew      Power    Hold       Snapshot
                                                    (ps)      SS (ps)   (mW)     buffers    buffers
==================================================  ========  ========  =======  =========  ========
Release 1.5's flow                                  32.7      33.0      93.32    370        1
Own leaves a level up, no advance bound             62.5      not run   not run  307        0
Macro net drivers resized                           32.0      not run   not run  370        1
Skew bound of 10 ps                                 21.8      not run   not run  768        60
Buffers up to ``BUFx8``                             25.9      28.0      89.87    433        23
Up to ``BUFx12f``, own leaves with the bound        30.6      not run   not run  289        35
Up to ``BUFx8``, own leaves with the bound          23.6      25.9      89.83    378        15
The same, gates trimmed to 10 ps of the median      22.6      not run   not run  408        15
The same, gates trimmed to 5 ps (release)           21.8      24.2      89.90    406        16
==================================================  ========  ========  =======  =========  ========

From the row of the resized drivers on, every try has them. The snapshot column counts the hold
buffers whose chains end at the snapshot registers' D pins.

Targets
-------

Every figure is from the whole sign-off of the development build of c53441e (``signoff run
signoff/goppingen_amc.toml --record``, SIGNOFF PASS with 29 checks, 13 min 39 s) and the own
checks of the same layout (``make own-checks``, OWN CHECKS PASS), unless the row says otherwise:

==============================================  ==============================  ==========================================
Target                                          Limit                           Release 1.6
==============================================  ==============================  ==========================================
Setup at SS, functional mode                    >= 0                            +18.7 ps
Hold at FF, both modes                          >= 0                            +4.7 ps
Latency and rate                                13 cycles, 1 symbol a cycle     13 cycles, 1 symbol a cycle
Macros                                          18                              18 (macros check 11 of 11)
Cell area                                       <= 13,504 um2                   13,430.9 um2
SLVT share of cells                             <= 32%                          25.3% (22,508 of 88,970)
Static IR drop                                  <= 3% per rail                  1.80% VDD, 1.60% VSS
Scan chains                                     32, <= 500 flops                32, longest 494, shift check passes
Reset from unknown states                       every run                       9 runs pass
Kit DRC on the command's windows                0                               passes (62 of 308 windows)
Layout targets with the spare rows              all                             73 items pass
Hold buffers                                    <= 460, <= 300 in scan shift    406, 83 in scan shift
Skew at SS                                      <= 25 ps                        24.2 ps
Power at the workload                           <= 92.99 mW                     89.90 mW
Timed at 709 ps (``--only timing``)             setup, hold >= 0                setup +61.7 ps, hold +4.7 ps
==============================================  ==============================  ==========================================

The skew, power and cell area bars are goals of ``signoff/goppingen_amc.toml`` from this release
on. The hold buffer bars are held by ``make shift-holds``, which now also counts all hold
buffers against 460 and was seen to fail on a limit of 0.

Against release 1.5
-------------------

Release 1.5's figures are those of its release run (``signoff run --release`` of 525e9e3).
Power by group is the sign-off's split of the workload's power. The tree row is the sign-off's
per-cell power of the tree's cells, as in release 1.4's record.

==============================  ======================  ======================
Figure                          Release 1.5             Release 1.6
==============================  ======================  ======================
Setup at SS                     +18.3 ps                +18.7 ps
Hold at FF                      +6.1 ps                 +4.7 ps
Placed cells                    88,772                  88,970
Spares                          1,921, 7 in use         1,921, none in use
Hold buffers, total             590                     406
Hold buffers, functional        432                     288
Hold buffers, macro pins        67                      35
Hold buffers, scan shift        91                      83
Cell area                       13,504.1 um2            13,430.9 um2
Utilization (sign-off)          67.85%                  67.60%
SLVT                            22.4%                   25.3%
Power                           92.99 mW                89.90 mW
Clock group                     16.20 mW                12.53 mW
Tree's cells                    15.82 mW                12.2 mW
Registers                       33.48 mW                33.43 mW
Combinational logic             17.23 mW                17.80 mW
Macros                          26.07 mW                26.15 mW
Leakage                         0.294 mW                0.313 mW
Static IR drop (VDD)            1.55%                   1.80%
Wire                            694,113 um              727,287 um
Skew, latency at SS             22.0 ps, 249.4 ps       24.2 ps, 286.1 ps
==============================  ======================  ======================

* Placed cells rose by 198 and cell area fell by 73 um2. Synthesis gave 80,088 cells in both
  releases. Timing repair remapped 2,348 gates against 1,541, and the smaller tree buffers and
  184 fewer hold buffers take area out.
* Hold buffers fell by 184, most of them the snapshot registers' (172 to 16) and the other
  functional paths of ``u_sequencer`` and ``u_cumulant``. Chains that end at gate inputs of
  ``u_sequencer`` rose from 51 to 112, and those were not broken down.
* SLVT rose by 2.9 points. Release 1.5's flow on the new RTL already gave 25.9% at the flow's
  final report, so the rise comes with the new synthesis and placement, not with the tree. It
  was not traced further.
* Power fell by 3.08 mW, 3.6 mW of it in the tree's smaller buffers, while the logic drew
  0.57 mW more. Leakage rose by 19 uW with the SLVT share.
* The static drop rose by 0.25 points. The worst VDD node now lies at a clock buffer of
  ``u_cumulant``'s gated tree (12.6 mV at 153.7, 65.6 um). It was not traced further.
* Wire rose by 4.8%. Release 1.5's flow on the new RTL gave 706,733 um at the router's report,
  and the smaller tree 723,236 um, so about half the rise comes with the tree and half with the
  new placement. It was not broken down by net.
* The mean latency rose by 36.7 ps, since smaller buffers are slower. The port budgets count
  from each corner's mean clock arrival, so the ports keep their margins (port skew 12.0 ps at
  SS against the 33.3 ps limit).

Runs of the development build
-----------------------------

Each ran on the development build of c53441e, whose final DEF has the SHA-256 02bbea99...:

* ``signoff run signoff/goppingen_amc.toml --record``: SIGNOFF PASS, 29 checks passed, 5 not
  applicable, 13 min 39 s. It wrote the figures of ``signoff.csv``.
* ``make own-checks``: scan shift (32 chains, longest 494), reset from unknown states (9 runs),
  layout targets (73 items) and hold buffers pass, OWN CHECKS PASS.
* ``scripts/test_own_checks.sh``: 0 of 14 bad inputs missed, with the new total hold buffer case
  and the spares-in-use cases on the spare trial's layout.
* ``signoff run signoff/goppingen_amc_709.toml --only timing``: parasitics, electrical, slack,
  corners, exceptions, clocks and constrained pass, with setup +61.7 ps and hold +4.7 ps. The
  sdc check fails its one target item by design, since design.json's target is 0.666 ns.
* ``make spare-trial`` and ``signoff run signoff/goppingen_amc_spare_trial.toml --only
  frozen,routing,slack``: frozen 5 of 5, routing 6 of 6, slack 36 of 36.
* ``make release-views``: every view (GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF, the
  SDC of each mode and corner and the scan chain record) was written and read back, and the
  abstract equals release 1.5's byte for byte with the comment lines left out (23 min 25 s).
  The scan chain record differs from release 1.5's, as the chains were ordered again.
  ``scripts/test_views.sh`` then missed none of its 10 bad inputs.
* ``make equivalence``: a proof in 21 s. ``make containment``, ``containment-bad`` and
  ``containment-no-answer``: pass, in 3 min 45 s together on 4 threads.

Runs of the release commit
--------------------------

Release 1.6 is commit 532eb9c. Each run below ran in a fresh clone of it beside the checkout:

* ``make signoff``: the layout rebuilt from a clean build to the development build's final DEF
  (02bbea99...), SIGNOFF PASS with 30 checks (lock 0 of 31 files changed, frozen 4 of 4, goals
  10 of 10 with skew 24.2 ps, power 89.90 mW and cell area 13,431 um2, record 16 of 16), OWN
  CHECKS PASS and SIGNOFF TARGET PASS, in 20 min 8 s.
* ``signoff run signoff/goppingen_amc.toml --release``: SIGNOFF PASS with 30 checks, in 14 min
  44 s. Mutants 29, 93 and 112 survive, as in release 1.5.
* ``make release-views``: every view written and read back, and the abstract equal to release
  1.5's (``views compare: PASS``), in 27 min 34 s. The scan chain record equals the development
  build's.
* ``scripts/test_views.sh`` on those views: 0 of 10 bad inputs missed.
* CI (``.ci/run``): passed on 2980940, the commit before the release, in 22 min 32 s, and on
  532eb9c itself in 25 min 28 s at 4 and 3 threads beside the clean sign-off.

``make equivalence-bad`` ran again on the development build with 4 threads and was stopped
after 29 minutes without an answer.

Pictures
--------

``scripts/layout_map.py``, now reading every placed component of the DEF, drew both from the
development build's final GDS and DEF:

.. image:: ../doc/layout_1_6.png
   :width: 600
   :alt: Routed layout of release 1.6

.. image:: ../doc/spares_1_6.png
   :width: 600
   :alt: Placed cells of release 1.6 with the 113 spare groups marked

Not run or left open
--------------------

* The own leaves were tried one and three levels up and at the old leaf's input net. A share
  whose hold could only be met a whole level up would now stay short and be padded by hold
  repair, because a level is 12 to 46 ps on this tree.
* The gate trim and the own leaves judge the clock on the placement's estimates at the clock
  tree stage, with the late arrival at the slow corner, not on the sign-off's extraction.
* ``make equivalence-bad`` (a gate turned from AND2 into OR2) had no answer on this netlist
  after 10 minutes on 8 threads and after 29 minutes on 4 threads, and was stopped both times, so that bad input was not seen to fail on release
  1.6. CI does not run it. The containment check's two bad inputs did fail.
* Carried over: mutants 29 and 112 survive the whole sign-off; 647 of 50,000 rtl points rest on
  random cycles; DRC ran on 62 of 308 windows; macro timing and power are estimates; only
  ``LANES`` = 16 was built; no chip top.
