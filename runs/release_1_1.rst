Release 1.1
===========

Release 1.1 adds the sweep state to status word 0 bits 3:1 as a functional ECO on the routed
release 1.0 database (final DEF SHA-256 10790fe2...), which ``make final`` still rebuilds from
the release's RTL, flow and constraints. The RTL, model, generator and testbench changes are
``eco/status_state.patch``. ``make eco-final`` applies it, synthesizes the patched RTL alone as
the equivalence reference, synthesizes the added logic (``eco/status_state.v``) on its own,
and runs the layout stages of ``eco/``: placement of the new cells in free sites with every
release cell held, clocks from the nearest leaf, scan stitching, hold padding and incremental
routing, then the timing on the sign-off's extraction and a hold repair.

ECO
---

The estimate before the layout script was 130 cells and 160 nets (``eco/README.rst``). The
layout stage added 156 cells, and the repair on the sign-off's extraction found no endpoint
below the hold margin of 5 ps, so it added none. The sign-off's ``frozen`` check counted:

=================  ======  ========  =================================================
Figure             ECO     Goal      Content
=================  ======  ========  =================================================
``cells_added``    156     <= 260    114 cells of logic (21 scan flops), 25 buffers
                                     that isolate the tapped release flops, 17 hold
                                     buffers
``cells_removed``  0       0
``cells_moved``    0       0
``cells_resized``  0       none
``nets_rerouted``  229     <= 320
=================  ======  ========  =================================================

The buffers on the taps were added after a first trial read the new logic straight from the
release flops: the extra wire on ``u_west_port.cfg_write``'s output took a sequencer path to
-1.4 ps at SS. With a buffer beside each tapped flop the release paths keep their slack. A
first placement left to the legalizer alone spread the settle counter over 25 um and missed
setup on its carry by up to 39 ps on placement wires, because the rows by its inputs are full;
the script now gathers the logic in the nearest free 8 um window (28 to 34 um east, 92 to 103
um north).

The 21 new flops went into chains 4 to 7, now 499, 500, 500 and 498 flops long, each after
the nearest flop of a chain with room. Their clocks come from the nearest leaves of the root
clock's tree.

Development run
---------------

The ECO's sign-off (``signoff run signoff/goppingen_amc_eco.toml --record``) on the working
tree of the ECO scripts, before the release commit, ended in SIGNOFF FAIL with 28 checks
passing and one failing:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 640 s
   PASS  equiv        6 of 6 items passed, 483 s
   PASS  mutants      2 of 2 items passed, 2325 s
   PASS  goals        8 of 8 items passed, 0 s
   FAIL  gatesim      0 of 24 items passed, 1926 s
           fail synth/test=workload,cases=cases: fails from ones: BENCH FAIL, after: ERROR cycle 0 stat
   SIGNOFF FAIL goppingen_amc_eco (not signed off): 28 passed; failed: gatesim

The new testbench check judged the status words of cycle 0, before reset had acted, and the
gate simulation from all ones gives such words. The check now waits for the cycles that the
testbench compares (``doc/verification.rst``). That run wrote the ECO's rows of
``runs/signoff.csv``. With the mended testbench, ``signoff run signoff/goppingen_amc_eco.toml
--only bench,gatesim`` passed both checks on the same layout:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 69 s
   PASS  gatesim      24 of 24 items passed, 634 s
   SIGNOFF PARTIAL goppingen_amc_eco (not signed off): 2 passed; not run: lock, design, ...

Before and after
----------------

From the sign-off runs of the clean run below, whose figures equal those of the release 1.0
record (``runs/release.rst``) and of the development run above, but for the mutants, whose
undecided proofs vary from run to run:

==========================  ==================  ==================
Figure                      Release 1.0         Release 1.1 ECO
==========================  ==================  ==================
Setup at SS (func)          +22.9 ps            +22.8 ps
Hold at FF (func)           +7.1 ps             +7.1 ps
Hold at FF (shift)          +7.1 ps             +7.1 ps
Power at the workload       87.51 mW            87.58 mW
Static IR drop              2.2427%             2.2427%
Placed cells                89,076              89,232
Utilization                 67.59%              67.66%
Registers                   15,781              15,802
Clock skew, latency at SS   32.1 ps, 260.3 ps   32.0 ps, 260.4 ps
Mutants caught              29 of 30, 19 of 20  29 of 30, 18 of 20
Lines, branches covered     99.7%, 99.6%        99.7%, 99.6%
==========================  ==================  ==================

Worst paths
-----------

``scripts/worst_paths.py`` prints the five worst paths of each sign-off run's functional
timing from its reports.

Release 1.0 (``build/release-v1.0``, the ``--release`` run on the layout of the release 1.0
commit, ``runs/signoff_release.rst``):

Setup at SS

====================================  ======================================  ==========  ==========
Start                                 End                                     Unit        Slack (ps)
====================================  ======================================  ==========  ==========
``u_cumulant.step[0]$_DFFE_PP_``      ``u_cumulant.x_operand[42]$_DFFE_PP_``  u_cumulant  +22.9
``u_cumulant.y_operand[57]$_DFF_P_``  ``u_cumulant.partial[50]$_DFF_P_``      u_cumulant  +25.0
``u_cumulant.step[0]$_DFFE_PP_``      ``u_cumulant.x_operand[32]$_DFFE_PP_``  u_cumulant  +25.9
``u_cumulant.step[0]$_DFFE_PP_``      ``u_cumulant.x_operand[33]$_DFFE_PP_``  u_cumulant  +26.6
``u_cumulant.step[0]$_DFFE_PP_``      ``u_cumulant.x_operand[35]$_DFFE_PP_``  u_cumulant  +27.5
====================================  ======================================  ==========  ==========

Hold at FF

==============================================  ==============================================  ===========  ==========
Start                                           End                                             Unit         Slack (ps)
==============================================  ==============================================  ===========  ==========
``u_sequencer.candidate[6][8]$_SDFFE_PP0P_``    ``u_sequencer.candidate[38][20]$_SDFFE_PP0P_``  u_sequencer  +7.1
``u_sequencer.even_half[13]$_DFFE_PP_``         ``u_sequencer.even_half[16]$_DFFE_PP_``         u_sequencer  +7.5
``u_header.bank_b[2][14]$_DFF_P_``              ``u_header.bank_b[2][12]$_DFF_P_``              u_header     +7.6
``u_sequencer.candidate[14][20]$_SDFFE_PP0P_``  ``u_sequencer.candidate[1][12]$_SDFFE_PP0P_``   u_sequencer  +7.6
``u_header.bank_b[16][7]$_DFF_P_``              ``u_header.bank_b[16][13]$_DFF_P_``             u_header     +7.7
==============================================  ==============================================  ===========  ==========

Release 1.1 ECO (development run):

Setup at SS

=====================================  ======================================  ==========  ==========
Start                                  End                                     Unit        Slack (ps)
=====================================  ======================================  ==========  ==========
``u_cumulant.step[0]$_DFFE_PP_``       ``u_cumulant.x_operand[42]$_DFFE_PP_``  u_cumulant  +22.8
``u_cumulant.y_operand[57]$_DFF_P_``   ``u_cumulant.partial[50]$_DFF_P_``      u_cumulant  +25.0
``u_header.window_q[8][8]$_DFFE_PP_``  ``u_header.early_re[12]$_DFFE_PP_``     u_header    +25.5
``u_cumulant.step[0]$_DFFE_PP_``       ``u_cumulant.x_operand[32]$_DFFE_PP_``  u_cumulant  +26.1
``u_cumulant.step[0]$_DFFE_PP_``       ``u_cumulant.x_operand[33]$_DFFE_PP_``  u_cumulant  +26.5
=====================================  ======================================  ==========  ==========

Hold at FF

=================================================  =================================================  =============  ==========
Start                                              End                                                Unit           Slack (ps)
=================================================  =================================================  =============  ==========
``u_sequencer.candidate[6][8]$_SDFFE_PP0P_``       ``u_sequencer.candidate[38][20]$_SDFFE_PP0P_``     u_sequencer    +7.1
``u_sequencer.even_half[13]$_DFFE_PP_``            ``u_sequencer.even_half[16]$_DFFE_PP_``            u_sequencer    +7.5
``u_header.bank_b[2][14]$_DFF_P_``                 ``u_header.bank_b[2][12]$_DFF_P_``                 u_header       +7.6
``u_sequencer.candidate[14][20]$_SDFFE_PP0P_``     ``u_sequencer.candidate[1][12]$_SDFFE_PP0P_``      u_sequencer    +7.6
``u_input_stage.g_threshold[6].value[4]$_DFF_P_``  ``u_input_stage.g_threshold[1].value[4]$_DFF_P_``  u_input_stage  +7.7
=================================================  =================================================  =============  ==========

The worst hold paths are those of release 1.0 with the same slacks, but for the fifth. The
third setup path, in the header, is new among the five. The counter's flops hang on the
header's clock leaves beside them, which can move that path's slack; its slack at release 1.0
was not read.

Other checks of the development build
-------------------------------------

* ``make eco-equivalence``: the equivalence check proved the ECO's routed netlist equal to the patched RTL
  (``scan_en`` at 0) in 39 s, exit 0.
* ``make eco-own-checks``: OWN CHECKS PASS. The scan shift passed through all 32 chains
  (15,802 flops, longest 500 of 500); the four-state reset check passed 9 runs; the targets
  report passed 11 items (utilization 67.0%, SLVT 23.1%, clock pin slew 30.1 ps at
  ``u_sequencer.valid_q``, port registers within 14.1 ps of the mean).
* ``make release-views``: every read-back check of both sets of views passed, and the ECO's
  abstract equals release 1.0's byte for byte.
* The ECO layout's own timing on the sign-off's extraction (``build/eco/flow/reports``):
  setup +22.69 ps at SS, hold +7.13 ps at FF in both modes.

Clean run
---------

The release 1.1 commit 654a245 was built in a fresh clone beside the project's own checkout, so
that the sign-off's lock check ran, with ``build/`` linked to an empty folder, by ``make
signoff``. It took 76 min 9 s on 8 threads and ended in SIGNOFF TARGET PASS:

.. code-block:: text

   SIGNOFF PASS goppingen_amc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan shift: PASS, 32 chains, 15781 flops, longest 494 (limit 500)
   xcheck: PASS, 9 runs, outputs defined from reset edge + 3 and reset registers the same after every start
   targets: PASS, 11 items
   OWN CHECKS PASS
   PASS  frozen       5 of 5 items passed, 843 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS goppingen_amc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan shift: PASS, 32 chains, 15802 flops, longest 500 (limit 500)
   xcheck: PASS, 9 runs, outputs defined from reset edge + 3 and reset registers the same after every start
   targets: PASS, 11 items
   OWN CHECKS PASS
   SIGNOFF TARGET PASS

Between the own checks and the last line, the equivalence proof of the routed netlist
against the RTL passed (its own line is left out here, since it names the tool).

Release 1.0's final DEF again has the SHA-256 10790fe2aee03963..., and its figures equal
``runs/release.rst``'s to the last digit, the mutants aside. The ECO's final DEF (SHA-256
81be1251af66250c...) and routed netlist equal the development build's, and so do its figures
but the mutants, its ``frozen`` counts (156 cells added, 229 nets rerouted, none moved,
removed or resized) and the worst paths above. Both record checks compared 16 figures with ``runs/signoff.csv`` and passed.
The mutant checks passed in both configurations. Mutant 103 (``doc/verification.rst``) was
undecided in the ECO's run, as it was once before for release 1.0, so the control mutants of
the ECO read 18 of 20 and those of release 1.0 19 of 20.

In the same clone, ``make views -j 3`` (21 min) and ``make eco-handoff -j 3`` (25 min, beside
the ECO's sign-off) wrote both sets of views. Every read-back check passed, and the ECO's
abstract equals release 1.0's byte for byte.

CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed in 16 min 9 s on the tree of
0d62db5, two commits before the release commit, which adds the hand-made mutants of the sweep
state logic to CI (about 10 s) and the ECO's equivalence proof to ``make signoff``. It passed
again in 20 min 14 s on 71cf84c, which holds the release commit and this record's first text,
with every step of both lanes, the mutants of the sweep state logic among them, and in
22 min 7 s on ae4e707, whose ECO steps after the layout stage run on content stamps. A clean
rebuild of the ECO with those stamps gave the same final DEF (SHA-256 81be1251af66250c...) and
netlist.

Summary as first published
--------------------------

Release 1.1 reports the sweep state in status word 0 bits 3:1: a sweep in progress, a retune
command waiting for its transfer, and the settle time after the transfer (Goppingen-AMC
interface, Sweep state). Release 1.0 reads these bits as 0. Ports, latency, tag, retune
command and every other status bit behave as in release 1.0.

At commit 654a245 the RTL, model, test case and testbench changes stood as a patch, which
``make eco-src`` applied to a copy under ``build/eco``. The main branch has held them as its
own sources since 0c6efef. The ECO adds its cells without moving or removing a release cell,
makes the 21 new registers scan flops on the nearest clock leaves and chains, and routes only
the nets that they touch.

The ECO's sign-off configuration (``signoff/goppingen_amc_eco.toml``) includes the locked
limits unchanged, reads the patched design with the release's constraints, and holds the
release's ports, pins, pin order, outline and placement (``[frozen]``), with ``cells_moved``
and ``cells_removed`` at 0 and ``cells_added`` and ``nets_rerouted`` within twice the ECO's
estimate.

The patched testbench reads bits 3:1 in every state and at each change of state, and 12 of 13
hand-made mutants of the new logic fail it. The thirteenth cannot change an output
(Goppingen-AMC testbench). ``make signoff`` also proves the ECO's routed netlist equal to the
patched RTL.
