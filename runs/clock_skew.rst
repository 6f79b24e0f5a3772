Clock skew at SS, releases 1.2 and 1.3
======================================

The clock of Goppingen-AMC enters at ``clk`` and reaches 15,802 registers, 60 clock gates and
the clock pins of 18 macros. The clock tree stage (``flow/cts.tcl``) builds the tree for the
registers and clock gates alone. It then hangs each register file on that tree through a
``BUFx12f`` buffer on the input net of the leaf buffer nearest to the macro, and
``flow/macro_clock.tcl`` moves each buffer, or a template RAM's clock gate, up the tree to the
level that the macro's input hold calls for. The sign-off's clocks check reads a skew of
31.5 ps at SS on release 1.2 (a5c31f2, 709 ps) and 42.3 ps on release 1.3 (bd0c97e, 666 ps),
while the mean latency fell from 272.4 to 245.3 ps. This record names the sinks and branches
that set both figures and the step of the flow that added the 10.8 ps.

What the sign-off counts
------------------------

The clocks check of sign-off 1.6d takes, in each mode and corner, every register clock pin that
the clock reaches, at its active edge (the rising edge for every register here), and leaves out
the macros' clock pins and the clock gates (cells whose output is a clock). Each pin's latency
is taken midway between its early and late arrival. The latency figure is the mean over those
pins, and the skew figure is the latest minus the earliest, so the skew is the whole spread of
the register sinks and not a register-to-register figure over launching and capturing pairs. The
figure in the record is the largest over the sessions, which is SS. Both layouts have 15,802
such sinks. The 34 macro clock pins and the 60 clock gate inputs do not count.

The sign-off runs below listed every sink with its latency in ``timing/func/CORNER/sta.tsv``.
The shift mode gives the same figures as the functional mode.

=======  =====================  =====================
Corner   Release 1.2, a5c31f2   Release 1.3, bd0c97e
=======  =====================  =====================
SS       31.48 ps, 272.41 ps    42.27 ps, 245.27 ps
TT       25.76 ps, 206.94 ps    36.26 ps, 185.29 ps
FF       23.24 ps, 170.73 ps    35.54 ps, 152.64 ps
=======  =====================  =====================

Each cell gives the skew and then the mean latency.

How it was read
---------------

Release 1.2 was rebuilt in a clone of its own, with ``build/`` linked to an empty folder, by
``make final`` on the release's 8 threads. Its final DEF has the SHA-256 ``8bfa491e9cc6b353...``
that the Release 1.2 record gives. Release 1.3 was read from a routed build whose final DEF has
the release's SHA-256 ``7c87abd8d67998ad...``. A rebuild of that build from the clock tree
stage on, by ``make final THREADS=4``, gave the same final DEF, so the thread count does not
change this layout. The clocks check ran alone on each layout, one run at a time, each from a
clone at its own commit:

.. code-block:: text

   signoff run signoff/goppingen_amc.toml -D results=<build>/flow/results -D lib=<build>/flow/lib \
     --only clocks --out <clocks run> -j 4

Both ended in SIGNOFF PARTIAL with the clocks check passed (10 of 10 items).

``scripts/clock_sinks.tcl`` walks the tree from ``clk`` and times every register and macro
clock pin and every tree cell at SS, with the functional constraints, as the sign-off times the
sinks. You run it through the layout tool in the flow's settings, with ``BUILD`` naming the
build whose macro libraries it reads:

.. code-block:: text

   SINKS_DESIGN=<build>/flow/results/6_final.odb SINKS_SPEF=<clocks run>/parasitics/SS.spef \
     SINKS_SDC=constraints/goppingen_amc_func.sdc SINKS_OUT=<folder> \
     make run SCRIPT=scripts/clock_sinks.tcl BUILD=<build>/flow THREADS=4

It writes ``sinks.tsv`` (every sink with its leaf, clock gate, unit, depth and the tree cells
above it), ``paths.tsv`` (the tree path of the earliest and latest register and macro pin, with
each cell's master, level, fanout and delay), ``groups.tsv`` (the registers by the tree cell
above them at each level, by clock gate, unit, leaf and depth) and ``tree.tsv``. With
``SINKS_SPEF=placement`` it times a stage before the route on the placement's estimates, and
``SINKS_RESIZE`` names a file of instance and master pairs that it resizes in place first, for a
what-if without legalization or routing. It
stops with a failure when a variable is missing, the SPEF cannot be read, a tree net has no
parasitics in the SPEF (a SPEF of the other release gave 804 such nets) or no register hangs on
the tree. On the sign-off's SS parasitics it reads a spread of 31.51 and 42.27 ps and a mean of
272.53 and 245.30 ps, with the same earliest and latest sinks as the sign-off, within 0.1 ps.

To see which step of the clock tree stage adds the spread, the stage was run again on a copy of
each release's placed database, with the stage script of its own commit and a measurement of
the registers' latency at SS after each step (the sign-off's sinks, on the placement's
estimates). Both runs wrote a ``4_cts.def`` equal to their build's, at 4 threads. After the
stage had saved its database, the run took the macro cells off one tapped net at a time, then
moved every cell back to level 0, then took them all off the tree.

Earliest and latest sinks
-------------------------

``paths.tsv`` on the sign-off's SS parasitics gives these paths, each cell with its input
arrival, its delay and its output arrival in ps.

Release 1.2:

.. code-block:: text

   earliest 1  clkbuf_0_clk                            BUFx16f    4.88  23.59  28.46
   earliest 2  clkbuf_1_0__f_clk                       BUFx16f   40.51  34.88  75.39
   earliest 3  clkbuf_2_0__f_clk                       BUFx12f   88.69  36.05 124.74
   earliest 4  clkbuf_leaf_1_clk                       BUFx12f  140.44  34.22 174.66
   earliest 5  g_lane[1].u_lane.u_gate.u_icg           ICGx8DC  176.93  24.38 201.31
   earliest 6  clkbuf_2_2__f_g_lane_1__u_lane__0426_   BUFx12f  204.85  23.24 228.08
   earliest 7  clkbuf_leaf_15_g_lane_1__u_lane__0426_  BUFx12f  230.00  23.63 253.64
   earliest 8  g_lane[1].u_lane.data_bin[8]$_DFFE_PP_/CLK       254.23
   latest   4  clkbuf_leaf_2_clk                       BUFx16f  129.73  32.49 162.22
   latest   5  clkbuf_4_3_0_clk                        BUFx8    163.36  41.06 204.42
   latest   6  clkbuf_5_10__f_clk                      BUFx12f  208.35  31.50 239.85
   latest   7  clkbuf_leaf_129_clk                     BUFx8    245.56  38.24 283.80
   latest   8  u_sequencer.group_template_word[184]$_DFFE_PP_/CLK  285.74

Release 1.3:

.. code-block:: text

   earliest 1  clkbuf_0_clk                            BUFx16f    4.44  23.21  27.65
   earliest 2  clkbuf_1_0__f_clk                       BUFx16f   34.18  28.31  62.49
   earliest 3  clkbuf_2_0__f_clk                       BUFx16f   65.66  32.71  98.36
   earliest 4  clkbuf_leaf_2_clk                       BUFx12f  108.77  30.68 139.45
   earliest 5  clkbuf_4_2__f_clk                       BUFx12f  144.62  24.78 169.39
   earliest 6  clkbuf_leaf_14_clk                      BUFx12f  171.55  27.14 198.69
   earliest 7  u_input_stage.g_threshold[3].u_gate.u_icg  ICGx8DC  201.40  23.10 224.50
   earliest 8  u_input_stage.g_threshold[3].value[13]$_DFF_P_/CLK  224.90
   latest   4  clkbuf_leaf_3_clk                       BUFx16f  108.39  35.12 143.51
   latest   5  clkbuf_4_3_0_clk                        BUFx4    145.83  46.84 192.68
   latest   6  clkbuf_5_8__f_clk                       BUFx12f  193.85  30.58 224.43
   latest   7  clkbuf_leaf_104_clk                     BUFx8    228.37  37.32 265.68
   latest   8  u_sequencer.status_word[13]$_SDFFE_PP0P_/CLK  267.17

In both releases the two paths share the first three levels and part at level 4. Every register
of both layouts sits seven tree cells below the port, clock gates included, so no branch has an
extra level. The earliest registers of release 1.3 hang right below a clock gate of
``u_input_stage``, whose 23.1 ps is faster than a leaf buffer. In release 1.3 the latest 133
registers (126 of them in ``u_sequencer``, 253.2 to 267.2 ps) hang below ``clkbuf_4_3_0_clk``, a
``BUFx4`` whose 46.8 ps is the slowest delay at its level. Its net also carries the clock gates
of both template RAMs, which ``flow/macro_clock.tcl`` moved two levels up from
``clknet_leaf_108_clk`` and ``clknet_leaf_109_clk``. Next come the 1,758 registers below
``clkbuf_leaf_6_clk`` (251.8 to 265.4 ps, 558 in ``u_header`` and 1,140 in lanes 8 to 10), whose
input net is the subject of the next section. In release 1.2 the latest registers hang below
``clknet_5_10__f_clk``, which also carries the buffer of lane 10's register file.

Where the spread grows
----------------------

The registers' spread at SS after each step of the clock tree stage, on the placement's
estimates, and at the end of the flow:

==========================================  ===========  ===========
Step                                        Release 1.2  Release 1.3
==========================================  ===========  ===========
Tree built, macros not yet hung             25.08 ps     21.81 ps
Macro clock buffers hung                    35.70 ps     43.24 ps
Macro clock levels chosen                   34.36 ps     43.24 ps
End of the stage (``4_cts``)                34.37 ps     42.91 ps
End of the stage, macro cells taken off     25.95 ps     21.49 ps
Final, the flow's SPEF                      33.34 ps     42.45 ps
Final, the sign-off's SS parasitics         31.51 ps     42.27 ps
==========================================  ===========  ===========

The tree that the tree builder made for the registers was tighter in release 1.3 than in
release 1.2, as its own log says (``Latency 240.6 - 263.4 ps, skew 22.8 ps`` against
``262.1 - 288.0 ps, skew 25.9 ps``). Hanging the macros on it added 21.4 ps in release 1.3
against 10.6 ps in release 1.2. In release 1.3 the earliest register moved from 233.41 to
235.17 ps and the latest from 255.22 to 278.41 ps, so the rise is on the late side. The
levels, the scan order, the repairs, the route and the ECO stage then narrowed the spread by
0.8 ps in release 1.3 and 2.4 ps in release 1.2, up to the flow's final SPEF. The tree holds
only tree buffers, clock gates and the 18 macro clock cells in both layouts, and no hold buffer,
so the hold buffers that release 1.3 removes in the ECO stage do not touch it.

``flow/cts.tcl`` places each register file's buffer at the macro's clock pin, although its
comment says beside the leaf buffer, so the wire from the tapped tree net to the macro hangs on
that tree net. In release 1.3 five register files on the bottom edge (lanes 8, 9, 11, 12 and 13)
took their level 0 on ``clknet_leaf_0_clk``. Its driver stands near (75, 49) um and the net
now runs along the bottom row from x = 28 to 163 um. On the sign-off's parasitics its loads
read:

.. code-block:: text

   clkbuf_leaf_0_clk  level 3  output 100.14 ps, 9 loads, wire 6.53 to 30.74 ps
     106.67 clkbuf_leaf_7_clk               (61.8, 61.2)
     109.10 u_cumulant.u_symbol_gate.u_icg  (119.3, 64.4)
     124.15 macro_clock_buffer_15           (55.0, 3.4)
     126.08 macro_clock_buffer_14           (28.2, 3.4)
     126.39 clkbuf_leaf_6_clk               (29.2, 13.6)
     127.22 macro_clock_buffer_2            (109.0, 2.6)
     127.28 clkbuf_leaf_5_clk               (110.0, 2.6)
     129.77 macro_clock_buffer_3            (135.8, 3.1)
     130.88 macro_clock_buffer_4            (162.5, 3.6)

Its loads lie 24.2 ps apart. No other tree net of release 1.3 spreads its loads by more than 9.7
ps, and the widest of release 1.2 (``clknet_leaf_2_clk``) by 13.1 ps. The level table of
``4_cts_macro_clock.txt`` reads 133.8 ps of slew at SS on the loads of this net, which the slew
limit of 65 ps does not judge, since the level where a buffer first hangs is always allowed. The
worst level 0 of release 1.2 read 90.1 ps.

At the end of release 1.3's stage, taking only these five buffers off made the 5,369 registers
below ``clkbuf_leaf_0_clk`` up to 25.7 ps earlier (13.6 ps on average) and brought the spread
from 42.91 to 36.79 ps. Taking only the two template RAM gates off ``clknet_4_3_0_clk`` made the
133 registers below it 19.0 ps earlier, but left the spread as it was, since on the placement's
estimates the ``clknet_leaf_0_clk`` branches were the later ones. Taking all 18 macro cells off
brought the spread to 21.49 ps.

Cause
-----

The rise comes from the macro clock cells that the clock tree stage hangs on the register tree
after it is balanced. Their load, mostly the wire from the tapped net to the buffer at the
macro's clock pin, delays the branches that share the tapped net and leaves the others alone.
It added 10.6 ps to release 1.2's tree and 21.4 ps to release 1.3's, where five register files
on the bottom edge load one level 3 net and delay the ``clkbuf_leaf_5_clk`` and
``clkbuf_leaf_6_clk`` branches, and the template RAMs' clock gates load the ``BUFx4`` above the
latest registers. The new synthesis at 666 ps changed the placement and with it the tree, so it
decided which nets the macros tap, but the tree that it gave was tighter before the macros were
hung. The removed hold buffers and the route play no part.

Fix tried
---------

Two changes were tried in a clone of 8585ebb, whose ``flow/cts.tcl`` and
``flow/macro_clock.tcl`` are those of bd0c97e. A was built first and A with C after it, each
from a copy of release 1.3's build (synthesis to placement unchanged) by
``make final THREADS=4``:

* A places each register file's buffer at the location of the leaf buffer whose input net it
  taps, as the comment in ``flow/cts.tcl`` says, so that the wire to the macro hangs on the
  buffer's own net (``flow/cts.tcl``, three lines).
* C adds a step at the end of ``flow/macro_clock.tcl`` that sizes the tree buffer driving each
  net that macro cells tap, from ``CLOCK_BUFFERS``, so that the tree's own loads on that net
  arrive as they did with the macro cells off, keeping the tree's size unless another comes at
  least 1 ps closer (60 lines). On release 1.3 it took ``clkbuf_4_3_0_clk`` from ``BUFx4`` to
  ``BUFx8`` and two buffers from ``BUFx16f`` to ``BUFx12f``. C alone, run on the clock tree
  stage only, left the stage's spread at 43.38 ps, because the largest buffer already drives
  ``clknet_leaf_0_clk``.

The spread and mean are those of ``scripts/clock_sinks.tcl`` on each layout's ``6_final.spef``.
Setup and hold come from ``6_final_timing.txt`` and ``6_final_hold_fast.txt``, and the macro
clock pin slew from ``make targets`` after ``make checks-copy``.

================================  ============  ============  ============
Figure                            Release 1.3   A             A and C
================================  ============  ============  ============
Register spread at SS             42.45 ps      45.05 ps      31.03 ps
Mean register latency at SS       243.82 ps     241.25 ps     242.54 ps
Setup at SS, worst                +10.3 ps      +11.5 ps      +1.0 ps
Hold at FF, worst                 +7.6 ps       +3.3 ps       +7.5 ps
Clock tree stage hold buffers     811           1,160         1,086
Macro clock pin slew at TT        47.8 ps       not run       72.5 ps
Targets check                     PASS          not run       FAIL
================================  ============  ============  ============

On A alone the wire of ``clknet_leaf_0_clk`` fell to 7.35 to 17.34 ps on the flow's SPEF, and
the ``clkbuf_4_3_0_clk`` branch alone stood out, with the latest register at 270.94 ps. With C
as well the spread fell to 31.03 ps, about release 1.2's. But the long wire on each buffer's
own net left 8 of the 18 macro clock pins over the targets check's 60 ps at TT, and the worst
setup path at SS (``u_cumulant.iq[14]`` to ``u_cumulant.cc_mixed[22]``) went from +13.3 to
+1.0 ps. Its clocks moved in its favour by 2.2 ps and its data path after the route grew by
14.8 ps. The later macro clocks also made hold at the macro inputs harder, which the clock tree
stage paid for with more hold buffers. Neither change is proposed. A change at this cause must
keep the macro's wire off the tree net and still drive the macro pin within the slew limit, for
example by balancing the tree with the macro cells' load in place.

Not run or open
---------------

* The sign-off's clocks check was not run on either fix. It was started once on A and C beside
  another sign-off run and stopped within seconds, so its figure is missing.
* The sign-off's slack check was not run on either fix, so setup and hold there are the flow's
  own readings.
* The template RAMs' clock gates were not built at a lower level. At the end of the clock tree
  stage with A and C, whose spread there read 29.36 ps on the placement's estimates, moving both
  back to level 0 read 29.97 ps.
* Release 1.2's layout was not searched for a fix.

Release 1.4 candidate and fixes tried
-------------------------------------

The release 1.4 candidate is 42dfbcf, with the spare cells placed at the end of the placement
stage. Its layout was read from a routed development build of that commit. On the sign-off's
SS parasitics ``scripts/clock_sinks.tcl`` reads a register spread of 56.16 ps, from
``g_lane[2].u_lane.accumulator_high[3]`` at 217.81 ps to ``g_lane[5].u_lane.mark_phase[11]``
at 273.98 ps. Both hang below ``clknet_2_1__f_clk``, a level 2 net with eight loads:

.. code-block:: text

   level 4  clkbuf_leaf_1_clk  BUFx12f  input 108.05 ps, wire  6.27 ps, delay 30.85 ps (earliest)
   level 4  clkbuf_leaf_2_clk  BUFx16f  input 128.64 ps, wire 26.86 ps, delay 42.58 ps (latest)

Two causes add up on this layout. The tree builder skews the registers' clocks on purpose for
setup when no skew limit is given, so the tree it builds for the registers alone already has
28.50 ps of spread at SS on the placement's estimates, and its paths run 6 to 8 cells deep. The
register files' buffers then load the tree nets that they tap, as in release 1.3, but here the
nearest leaf buffers of seven register files drive lane clock gates, so the buffers tap level
2 nets: lanes 3, 4 and 5 on ``clknet_2_1__f_clk`` (104.8 ps of slew at SS on its loads) and
lanes 9 to 12 on ``clknet_2_0__f_clk`` (94.0 ps). The macro clock step does not judge these
nets, since the level where a buffer first hangs is always allowed.

Each try ran in a clone of 42dfbcf with a copy of the routed build, from the clock tree stage
on, by ``make final THREADS=4``. A new file under ``tools/hooks`` changes every stage's stamp,
so the tries with the skew limit were run with ``PNR_HOOK_FILES=`` on the command line, which
kept the synthesis and placement of the copy. The placement stamp of the copied build names
another ``flow/spare_cells.tcl`` than that of 42dfbcf, so the tries reuse a placement that
42dfbcf might not give exactly. The changes were:

* D limits the tree builder's skew to 20 ps, through a settings hook of the clock tree stage
  (``tools/hooks/cts_settings.tcl``, with the option named in ``tools/README.rst``). The
  builder then balances the tree, 8 to 9 cells deep, with no skew on purpose. Limits of 10, 15
  and 20 ps gave the same tree, and a limit of 0 gave another one with 24.41 ps.
* E places each register file's buffer beside the leaf buffer whose input net it taps and adds
  a second ``BUFx12f`` (``macro_clock_driver_N``) at the macro's clock pins, so the long wire
  runs between the two buffers and loads neither the tree net nor the clock pins. When
  ``flow/macro_clock.tcl`` moves a buffer up a level, it also moves it beside the tree cell
  below the net it then taps. The template RAMs keep their single buffer after the clock gate.

The spread at each step of the clock tree stage, on the placement's estimates, came from the
stage script of each try stopped after the macro levels were chosen:

========================  ========  ========  ========
Step                      42dfbcf   D         D and E
========================  ========  ========  ========
Tree built                28.50 ps  12.54 ps  12.54 ps
Macro cells hung          43.75 ps  24.71 ps  15.52 ps
Macro levels chosen       43.75 ps  27.88 ps  16.41 ps
========================  ========  ========  ========

With D and E the largest slew on a tapped tree net at SS was 47.6 ps, within the 65 ps limit,
so no level had to step down. The routed results, with the spread and mean latency of
``scripts/clock_sinks.tcl`` on each layout's ``6_final.spef`` and on ``4_cts.odb`` with the
placement's estimates, setup and hold from ``6_final_timing.txt`` and
``6_final_hold_fast.txt``, the hold buffers of the clock tree stage from
``5_hold_endpoints.log``, and the macro clock pin slew and port registers from
``make checks-copy && make targets CHECK_THREADS=4``:

==================================  ===========  ===========  ===========  ===========
Figure                              42dfbcf      D            E            D and E
==================================  ===========  ===========  ===========  ===========
Register spread at SS, final SPEF   54.11 ps     30.31 ps     48.17 ps     21.21 ps
Mean register latency at SS         245.07 ps    251.90 ps    242.04 ps    248.43 ps
Register spread at SS, ``4_cts``    45.43 ps     27.96 ps     41.63 ps     15.92 ps
Setup at SS, worst                  +10.4 ps     +12.0 ps     +18.1 ps     +13.6 ps
Hold at FF, worst                   +6.7 ps      +1.8 ps      +6.4 ps      +6.7 ps
Clock tree stage hold buffers       1,248        1,213        820          917
Endpoints repaired for hold         728          489          364          430
Macro clock pin slew at TT          47.4 ps      46.9 ps      50.5 ps      45.4 ps
Port registers at SS, worst         -12.2 ps     +14.9 ps     -12.7 ps     -7.5 ps
Targets check                       PASS         PASS         PASS         PASS
==================================  ===========  ===========  ===========  ===========

The hold buffers are those that ``5_hold_endpoints.log`` counts as placed by the clock tree
stage, and the endpoints are those of the stage's main hold repair. The spread that
``make targets`` reports at SS equals the first row within 0.1 ps.

D alone halves the spread but leaves hold at FF at +1.8 ps, below the flow's +5 ps. E alone
trims 6 ps, because the tree's own skew is left. D and E together bring the spread to 21.21 ps,
below release 1.2's 31.5 ps, and keep setup, hold, the targets check and the spare cells
(none moved, all fixed) within their limits. With D and E the earliest register is
``u_header.window_i[15][0]`` at 240.25 ps and the latest ``u_cumulant.sum_c[3]`` at 261.46 ps,
below ``u_cumulant.u_second_gate``. A second run of D and E, after its scripts were tidied,
wrote the same ``4_cts.def`` and ``final.def``.

Not run:

* The sign-off's clocks and slack checks were not run on any try, so the spread on the
  sign-off's parasitics and the sign-off's setup and hold are missing.
* The slew limit was not applied at the first level, and no limit was put on the buffers that
  share a tapped net. With E no tapped net breaks the limit, so neither would change this
  layout.
* The tries were not repeated on a layout placed from 42dfbcf's own spare cell script.

Release 1.4
-----------

Commits 859a192 (E, and the flow's side of D) and 08e0c78 (the settings hook of D, in
``tools/``) took both changes into the flow. The development build of 08e0c78 was made from
synthesis on, so its placement is that of the committed spare cell script. Its whole sign-off
(``signoff run --record``, SIGNOFF PASS) reads a clock skew of 22.0 ps and a mean latency of
249.4 ps, the largest over its sessions, with setup +18.3 ps at SS and hold +6.1 ps at FF.
``scripts/clock_sinks.tcl`` on that run's SS parasitics reads a register spread of 20.39 ps,
from ``u_header.window_i[15][0]`` at 241.29 ps to ``u_cumulant.sum_c[3]`` at 261.68 ps. The
tree builder's own log reads ``Latency 256.3 - 268.2 ps, skew 11.9 ps``. The clock tree stage
padded 917 hold paths, of which the ECO stage removed 345, and the routed block has 590 hold
buffers in all, against 460 in release 1.3.
