Release 1.7
===========

Release 1.7 adds a second block, ``goppingen_amc8``: release 1.6's function at ``LANES`` = 8,
laid out at full size in its own outline and signed off like the base block. The base block
``goppingen_amc`` is unchanged and still rebuilds to release 1.6's final DEF (SHA-256
02bbea99...). The derivative's top wraps ``goppingen_amc`` as ``u_core``, so its views carry
their own cell name. ``BLOCK=goppingen_amc8`` selects it in every make target, with its
settings in ``flow/goppingen_amc8.mk`` and its build in ``build/amc8``.

Unless a run is named, the derivative's figures are those of its development build of 3a516d1
(``make final BLOCK=goppingen_amc8``, final DEF equal to that of the committed settings) and of
``signoff run signoff/goppingen_amc8.toml --record`` on it, which ended in SIGNOFF PASS with 28
checks. The trials below were development builds of the commits named, with the settings
named changed on the command line (``make final BLOCK=goppingen_amc8 BUILD=... NAME=VALUE``).

First synthesis
---------------

``make synth BLOCK=goppingen_amc8`` gave 62,844 cells (``reports/synth_units.txt``), against
the specification's estimate of about 58,000. The lanes scale as planned, but the shared units
keep most of their size:

=====================  ===============  ==============  ======
Unit                   16 lanes         8 lanes         Flops
=====================  ===============  ==============  ======
lanes (per lane)       31,607 (1,975)   15,566 (1,945)  3,048
header decoder         14,829           14,759          2,559
cumulant engine        13,958           14,192          1,641
sequencer              10,721           9,814           2,860
input stage            6,403            6,312           1,461
east port, west port   1,416            1,405           639
top level and wrapper  1,172            796             0
total                  80,106           62,844          12,208
=====================  ===============  ==============  ======

The plan now gives about 63,000 synthesized cells for the derivative.

Outline
-------

``make outline BLOCK=goppingen_amc8`` (``scripts/outline.tcl``) applies the base block's rule:
9,708.0 um\ :sup:`2` of cells with scan flops and 3,651.6 um\ :sup:`2` of macros over 0.63
give 21,205.9 um\ :sup:`2`, so 3,412 sites by 427 rows (184.248 x 115.290 um, 1.598:1) and
with four rows of margin a die of 186.408 x 117.450 um. The settings hold it from the first
layout on, and the sign-off goal ``die_area_um2`` (21,893 to 21,894) and the floorplan check
hold it too.

Floorplan
---------

=====================================  ===================  ==========  ========  ==============================
Trial                                  Run                  Skew at SS  Hold      Result
                                                                        buffers
=====================================  ===================  ==========  ========  ==============================
register files laid flat, pins facing  def989c              not timed   not       2,421 router violations at the
the band                                                                counted   files' pin edges, 1,431 against
                                                                                  their supply pins
upright files, RAMs under the files,   def989c with the     19.7 ps     491       review faults D1 and D2
30 um channel                          upright floorplan                          (``doc/design_review.rst``),
                                                                                  3 spare registers at a RAM
RAMs in the columns between the        4be429c              31.6 ps     472
files, lane flops fenced, sequencer                         (tree)
fenced between the RAMs
as above, macro clocks without the     c0ddb02              41.5 ps     318       sign-off hold -2.3 ps before
20 ps setup reserve, ECO neighbours                                               the ECO neighbour rule, spare
                                                                                  reach 27.1 um
as above, spares join the sequencer's  c0ddb02              40.7 ps     332       spare reach 17.9 um
fence                                                       (flow)
sequencer unfenced                     c0ddb02,             26.5 ps     494
                                       ``SEQUENCER_FENCE_
                                       DENSITY=``
sequencer unfenced, tree buffers up    3a516d1 (release)    21.7 ps     310       SIGNOFF PASS
to BUFx12f
=====================================  ===================  ==========  ========  ==============================

Skew figures are the sign-off's where the run was signed off, else the spread of
``scripts/clock_sinks.tcl`` on the final SPEF (flow), or the tree builder's (tree).

Laid flat, a register file's M4 supply pins run north and south and end 48 nm from its signal
pins, and the router could not reach the pins without meeting them. The files stand upright at
the core edges, 33.6 um tall, which leaves 48.09 um between the rows for the 42 um template
RAMs. The review moved the RAMs into the columns between the lane tiles' files (48.98 to 65.70
um and 140.99 to 157.71 um), where no file lies above or below them, and kept each lane's
flops in its fence through the scan swap (``FENCE_SCAN_FLOPS``).

Fenced between the RAMs, the sequencer's 2,860 flops hung on a branch of the tree whose level-3
buffer, a ``BUFx4`` with four loads, took 47.7 ps, and its candidate registers clocked 25 ps
after the mean. Neither the tree builder's skew limit (10 and 54 ps tried) nor a trim of the
leaf buffers at the clock tree stage (5 and 8 ps, spread 46.6 and 45.9 ps) helped. The
sequencer is left unfenced, which puts three quarters of it west of the west RAM and the
cumulant engine between the RAMs, and the tree may use ``BUFx12f`` below the root. With the
base block's tree buffers the spread stayed at 26.5 ps; with ``BUFx12f`` and a fenced
sequencer it was 29.7 ps.

Clock and hold
--------------

The macro clock buffers tap nets up to the flow's setup margin at the macro inputs
(``MACRO_CLOCK_SETUP_RESERVE`` = 0, against 20 in the base block): at 20, the lanes' register
files and the template RAMs clocked 15 to 20 ps after the registers that write them, and their
50 ps library hold took 190 buffers. The ECO stage first left two write-data pins of lane 3's
register file at -2.3 ps at sign-off: a buffer in front of two of the four pins that one AND2
drives sped the AND2 for the other two. One ECO buffer now takes every pin of the net that
enters the same cell (``ECO_HOLD_SIBLINGS``).

The release has 310 hold buffers, against 313 at release 1.6's share (406 in 15,802 flops) of
its 12,208 flops, and 92 of them in the shift mode (limit 231). ``scripts/hold_causes.py
--block goppingen_amc8`` traced the 218 functional and macro-pin buffers with the sign-off's
FF parasitics:

==============  =======  ===================================================================
Unit            Buffers  Cause
==============  =======  ===================================================================
west port       98       ``s_axis_tdata`` into ``beat_data``: the minimum input delay of 0 counts
                         from the mean clock arrival, 7.1 ps short on average
sequencer       96       88 on the snapshot registers, which capture the cumulant engine's
                         results one gate away on another branch (7.1 ps nominal skew, 16.8 ps
                         of derates), and 8 not needed at sign-off
top level       12       port paths, as for the west port
others          12       6 skew in the east port, 3 at register file pins, 3 not needed
==============  =======  ===================================================================

The west port and the sequencer are above their share of flops (5.0 and 73.5), as in release
1.6 (88 and 164). Both causes are fixed in number: the west port's by the port budget, and
the snapshot registers' by the sequencer's capture of the cumulant results, which the own
leaves of ``flow/own_leaf.tcl`` move by at most 8 ps. The other 92 are chain heads and links
of the scan shift.

Before and after
----------------

Release 1.6's figures are those of ``runs/release_1_6.rst``.

=============================  ========================  ========================
Figure                         Release 1.6 (16 lanes)    Release 1.7 (8 lanes)
=============================  ========================  ========================
Die                            216.972 x 136.620 um      186.408 x 117.450 um
Synthesized, placed cells      80,088, 88,970            62,834, 69,085
Cell area, utilization         13,430.9 um2, 67.6%       10,518.7 um2, 67.3%
Setup at SS, hold at FF        +18.7 ps, +4.7 ps         +29.9 ps, +7.0 ps
Timing at 709 ps               +61.7 ps, +4.7 ps         +72.9 ps, +7.0 ps
Skew, latency at SS            24.2 ps, 286.1 ps         21.7 ps, 247.5 ps
Power at the workload          89.90 mW                  67.79 mW
Clock group                    12.53 mW                  10.62 mW
IR drop                        1.80%                     1.51%
SLVT share                     25.3%                     23.6%
Wire                           727,287 um                373,215 um
Hold buffers (shift mode)      406 (83)                  310 (92)
Spare groups, worst distance   113, 20.0 um              90, 18.0 um
Scan chains, longest           32, 494                   32, 382
=============================  ========================  ========================

The timing at 709 ps ran as ``signoff run signoff/goppingen_amc8_709.toml --only slack``.
Power and cell area by group (``scripts/power_by_unit.py --limits
signoff/goppingen_amc.limits.toml``, on the sign-off's ``power/instances.tsv`` of each
release; the macros at the specification's figures):

===============  ============  ============  ============  ============
Group            1.6 mW        1.6 um2       1.7 mW        1.7 um2
===============  ============  ============  ============  ============
lanes            14.69         4,793.1       7.08          2,381.3
a lane (mean)    0.918         299.6         0.885         297.7
header decoder   12.99         2,160.8       14.15         2,182.4
cumulant engine  7.00          1,920.7       7.20          1,973.5
sequencer        6.51          1,994.3       5.44          1,709.3
input stage      4.30          1,071.0       4.39          1,062.5
ports, top       2.14          352.8         2.24          335.8
clock tree       12.20         137.0         10.33         132.8
hold buffers     0.09          35.8          0.08          26.0
repair buffers   3.84          736.3         2.84          532.7
spare cells      0.00          229.0         0.00          182.4
macros           26.15                       14.03
total            89.90         13,430.9      67.79         10,518.7
===============  ============  ============  ============  ============

The shared units draw about as much as in the base block, so the derivative takes 75% of its
power for half the lanes.

Function and checks
-------------------

The RTL is release 1.6's with the wrapper added. Its bench is the locked bench with only the
instance's module changed (``scripts/derive_bench.py``), and its vectors are the model's at
eight lanes (``tests/cases8``); ``make derivative-check`` regenerates both. The sign-off's bench,
coverage (99.7% lines, 99.6% branches) and mutants (90%) pass, as do the state and counter
mutants on the derivative. The routed netlist is proved equal to the RTL, and the equivalence
check's changed-gate bad input now picks a gate on an output register's next state, which the
check decides on both blocks (a difference at ``m_axis_tuser[1]``). The own checks (scan shift
through all 32 chains, start-up from unknown states, layout targets, hold buffers) pass, and
their bad inputs fail on both blocks. The spare trial is ``runs/spare_trial_amc8.rst``.

Release runs
------------

Each ran in a fresh clone of the release commit c826997 beside the checkout, with an empty
``build/``:

* ``make signoff``: the base block rebuilt to release 1.6's final DEF (02bbea99...), SIGNOFF
  PASS with 30 checks, OWN CHECKS PASS, SIGNOFF TARGET PASS, 21 min 28 s.
* ``make signoff BLOCK=goppingen_amc8``: the derivative to the development build's final DEF
  (1ada3a3e...), SIGNOFF PASS with 29 checks (record 16 of 16), OWN CHECKS PASS, SIGNOFF TARGET
  PASS, 15 min 13 s.
* ``signoff run signoff/goppingen_amc.toml --release``: SIGNOFF PASS, 30 checks, 15 min 41 s
  (survivors 29, 93, 112, as in release 1.6).
* ``signoff run signoff/goppingen_amc8.toml --release``: SIGNOFF PASS, 29 checks, 12 min 4 s
  (survivors 14, 19 and 22 of all the runs, 91 and 102 of the control runs).
* CI (``.ci/run`` with ``CI_THREADS=3 CI_SIDE_THREADS=3``, beside the base block's sign-off):
  CI PASSED in 26 min 52 s. At its default threads, alone, the same CI took 20 min 20 s on
  3a516d1, where it failed only the derivative's spare trial, whose record was not yet
  committed.

``make release-views BLOCK=goppingen_amc8`` and ``scripts/test_views.sh`` ran on the
development build of the release settings (17 min 16 s, every read-back passes, 0 of 10
missed). The base block's views were not made again, since its layout is release 1.6's.

What failed or was not run
--------------------------

* The ``ties`` run at eight lanes has no equal scores of two lanes in one dwell: candidates 7
  and 9 fall in different dwells. The generator is locked, so no run covers a same-dwell tie
  between lanes of the derivative.
* Hold buffers are 3 under their bar, and the count moved by up to 180 between trials that
  changed only the tree, so a later re-layout may cross it.
* The sequencer is not between the template RAMs, as the review asked (``doc/design_review.rst``,
  eight-lane review D2): fencing it there cost 15 to 19 ps of skew.
* Power and IR drop were not run at 709 ps. The macros' power and timing are estimates, as in
  the base block.
* Only the layouts named above were built. The flat-file trial was routed with a grid that had
  not yet joined the flat files' supply pins.

.. image:: ../doc/layout_amc8.png
   :width: 600
   :alt: Routed layout of the eight-lane derivative

.. image:: ../doc/spares_amc8.png
   :width: 600
   :alt: Placed cells of the eight-lane derivative with its 90 spare groups marked
