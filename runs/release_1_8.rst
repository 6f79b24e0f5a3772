Release 1.8
===========

Release 1.8 mends two faults of the design and times the register files and template RAMs at
the slow and fast corners, then lays out both blocks anew. A configuration write no longer ends
the settle time after a retune command, and the cumulant engine's report words 3 to 7 hold
every value with its sign (``C >> 25``). The macros are timed by slow and fast views scaled from
their typical view by the kit's own ratios, and both blocks meet timing at the specification's
709 ps. Release 1.8 is not signed off: both sign-offs end in SIGNOFF OPEN and the own checks in
OWN CHECKS OPEN. The 666 ps grade of releases 1.3 to 1.7 is not met with these views and stays
open, as do the hold buffer counts and the base block's register spread and cell area.

Unless a run is named, the figures are those of the development builds of be63eb9 (``make
final`` and ``make final BLOCK=goppingen_amc8``) and of ``signoff run ... --record`` on them.
The trials were development builds of the working tree between 0e5e4b0 and be63eb9, with the
changes named.

Function
--------

The sequencer set its start count to the restart count on a configuration write made with no
command pending, which replaced the settle time that a transfer had loaded, and the write also
cleared the settle flag. Every write now keeps the larger of the running count and the restart
count, and the flag runs out. The cumulant engine reported bits 2k+45 to 2k+22 of the finished
sum, which holds only magnitudes below 2\ :sup:`45`. The parts reach 2\ :sup:`47`, so the window is
now bits 2k+48 to 2k+25, and the accumulator is 81 bits wide.

The generator adds four sweeps with a 2,100-cycle settle time to the ``state`` run (writes in
the transfer cycle, five cycles later, in the issue cycle and late enough that *w* + 1024 sets
the start) and three full-scale dwells with 8-word reports to the ``saturation`` run. Every
vector file of both blocks was generated again from the mended model.

=====================  ================================================  ==================
Bench run              Release 1.7's RTL with the new vectors            Mended RTL
=====================  ================================================  ==================
``state``              fails at cycle 90614: bit 2 reads 0 after a       passes
                       write in the transfer cycle
``saturation``         fails at cycle 140406: word 3 reads +60,338       passes
                       for -2,089,610
all 12 runs, 16, 8     12 of 12 fail (words 3 to 7 change in every       12 of 12 pass
and 18 lanes           run)
=====================  ================================================  ==================

The hand-made state mutants replace the two that no longer apply with "a write ends the settle
time" and "a write without a command cuts the count" (13 of 13 caught), and the counter
mutants are all caught (18 of 18), on both blocks.

Macro corner views
------------------

``flow/corner_ratios.py`` times a short LVT path of the kit (``DFFHQNx1``, ``NAND2x1``,
``XOR2x1``, ``AO22x1``, ``DFFHQNx1``) at TT, SS and FF. Its output on this machine:

.. code-block:: text

   corner_ratios: TT path 84.31 ps, setup 9.19 ps, hold 3.30 ps
   corner_ratios: SS path 120.62 ps, setup 16.17 ps, hold 5.91 ps
   corner_ratios: slow ratios 1.4307 1.7601 1.7905
   corner_ratios: FF path 63.75 ps, setup 10.03 ps, hold 8.07 ps
   corner_ratios: fast ratios 0.7562 1.0910 2.4471

``flow/macro_liberty.py`` scales the typical view's delays and slews, setup and hold times by
these ratios. The register file reads out in 312 ps and needs 88 ps of setup at SS, and needs
122 ps of hold at FF. On release 1.7's layouts (``signoff run --only slack``) the views read:

===============  ==================  ==================================
Block            Setup at SS         Hold at FF
===============  ==================  ==================================
goppingen_amc    -53.0 ps            -67.7 ps, 1,957 endpoints
goppingen_amc8   -5.6 ps             -63.5 ps, 1,284 endpoints
===============  ==================  ==================================

Layout trials
-------------

The trials below ran at 666 ps, the clock of releases 1.3 to 1.7, until the 709 ps rows.
Slacks are the sign-off's (``--only slack``) where given, else the flow's final report.

==============================================  ==============================  ==============================
Trial                                           goppingen_amc                   goppingen_amc8
==============================================  ==============================  ==============================
T1: the corner views in the flow                setup -7.4, hold -18.1 ps,      setup -19.7, hold -9.5 ps,
                                                5,501 hold buffers              3,438 hold buffers
T2: the kit's hold cells in the hold repair,    flow setup -99.7 ps (one BUFx2  flow setup -13.2 ps,
one ECO buffer for a group of pins              on 16 mask pins), 3,524         2,061
T3: groups up to 4 pins, no setup reserve at    flow setup -10.7 ps, 3,170      as T2
the macro inputs
T4: a BUFx4 for a group                         flow setup -9.0 ps              flow setup +6.6 ps
T5: macro clock level balancing input and       setup +11.7, hold -30.1 ps (60  no change
output setup                                    endpoints), 2,870, skew 32.7
                                                ps, 90.42 mW
T6: a hold cell for far-short ECO endpoints     setup -71.5, hold -13.2 ps      setup +12.1, hold -0.7 ps
                                                (a hold cell on 4 pins)         (1 endpoint)
T6b: a BUFx3 for a group, the driver sized      not run                         setup -8.4, hold -2.6 ps
down where setup allowed no buffer (dropped)
T7: 709 ps, each pin of a group buffered on     setup +9.3, hold -7.8 ps (33    setup +16.1, hold -4.0 ps
its own                                         endpoints)                      (18 endpoints)
T8: listed hold corrected for the ECO's setup   setup +2.9, hold -6.7 ps (50    setup +15.6, hold -5.2 ps
repair, macro inputs to 17.5 ps                 endpoints)                      (22 endpoints)
T8b: a hold cell by each pin's own shortfall    setup -10.1, hold -5.6 ps (29   setup -10.1, hold -0.7 ps
                                                endpoints)
T9: a second ECO pass on the routed changes     setup -10.1, hold +1.4 ps       setup -10.1, hold -0.7 ps
                                                                                (a port path)
T10: hold cells only with 150 ps of setup       setup +21.9, hold +0.2 ps       setup +16.2, hold +6.3 ps
slack, port paths to 9 ps more (be63eb9)
==============================================  ==============================  ==============================

One more run between T7 and T8 stopped in the ECO stage at an output port that the longer
list of endpoints held, and the stage now leaves ports out of its first pass.

The hold buffers come from the fast view's 122 ps of hold at about 1,500 macro input pins. The
kit's hold cells (``HB1xp67`` to ``HB4xp67``, 16 to 37 ps at FF against 13 ps for a ``BUFx2``)
took the count from 5,501 to 3,524, and earlier macro clocks to 2,870 (T5), but the macro clock
can move up only as far as the setup of its inputs allows. At the register files' write data
and mask pins the path through the bypass increment sets the setup, and the path from
``merge_increment`` or ``merge_bin`` sets the hold, and at 666 ps the window between the slow
view's setup and the fast view's hold left no room for the padding (T5, T6). The ECO stage read
the mask pins' hold up to 38 ps above what its own routed result gave, after hold buffers that
the route stage had placed were removed and the pins were buffered, so a second pass now times
the routed changes (T9). A hold cell on a long read address wire took up to 165 ps at SS (T9),
hence the 150 ps bound (T10).

The register spread at SS read 31.7, 32.5 and 34.1 ps on T1, T2 and T5
(``scripts/clock_sinks.tcl``), against 24.2 ps in release 1.6. The sign-off reads 30.2 ps on
the release layout. No layout aimed at the spread itself was tried.

On the release layout (``scripts/clock_sinks.tcl`` on the SS parasitics of the release commit's
clean sign-off), 15,660 of the 15,808 registers lie between 282.5 and 307.5 ps. Of the rest, 64
lie later, on five leaves: ``clkbuf_leaf_229_clk`` (21 registers of u_sequencer, u_header and
lane 6, 309.4 to 311.0 ps), three leaves behind lane 7's clock gate and ``clkbuf_leaf_162_clk``.
The 84 earlier ones lie on u_header's leaves ``clkbuf_leaf_143_clk`` and ``clkbuf_leaf_139_clk``
(280.8 to 282.1 ps), a leaf behind the cumulant engine's gate and eight leaves of the
sequencer and the ports, 16 leaves in all.

A what-if on that layout resized those 16 leaf drivers in place (``runs/skew_whatif_1_8.txt``,
read by ``scripts/clock_sinks.tcl`` as ``SINKS_RESIZE``, on the same SS parasitics, without
legalization, routing or new extraction). Each size had first been tried on one leaf at a time.
Together they brought the spread to 26.62 ps (282.14 to 308.76 ps), not below 25 ps. The late
end is lane 7's clock-gate branch as a whole: its gate is the latest of the 16 lane gates (243.9
ps at its output, against 229.9 ps for lane 13), and the three larger leaf drivers load the
branch's buffers, so its other leaves moved later. A change must therefore reach the branch
above the leaves. It was not tried in a layout, so the layout's timing with it is not known.

.. code-block:: text

   SINKS_RESIZE=runs/skew_whatif_1_8.txt SINKS_DESIGN=build/flow/results/6_final.odb \
     SINKS_SPEF=build/signoff/goppingen_amc/parasitics/SS.spef \
     SINKS_SDC=constraints/goppingen_amc_func.sdc SINKS_OUT=<folder> \
     make run SCRIPT=scripts/clock_sinks.tcl BUILD=build/flow THREADS=2
   clock sinks: 16 tree cells resized in place from runs/skew_whatif_1_8.txt
   clock sinks: register  15808 pins, earliest 282.14 ps, mean 293.52 ps, latest 308.76 ps, spread 26.62 ps

The script stops with a failure on a resize line that names no instance or master, as it did on
a copy of the list with an unknown master.

Sign-off
--------

The base block's ``signoff run signoff/goppingen_amc.toml --record`` on the development build
of be63eb9 ended in SIGNOFF OPEN with 28 checks passed and the goals open:

.. code-block:: text

   OPEN  goals        7 of 10 items passed, 0 s
           fail period_ns: 0.709 (at most 0.666) [open: ...]
           fail clock_skew_ns: 0.030161 (at most 0.025) [open: ...]
           fail cell_area_um2: 13601 (at most 13504) [open: ...]
   figures: ... power_mw=85.454 period_ns=0.709 setup_slack_ns=0.021946 hold_slack_ns=0.000172 ...
   SIGNOFF OPEN goppingen_amc (not signed off): 28 passed; open: goals; ...

The derivative's ``signoff run signoff/goppingen_amc8.toml --record`` ended in SIGNOFF OPEN
with 27 checks passed and one goal open:

.. code-block:: text

   OPEN  goals        7 of 8 items passed, 0 s
           fail period_ns: 0.709 (at most 0.666) [open: ...]
   figures: ... power_mw=61.909 period_ns=0.709 setup_slack_ns=0.016208 hold_slack_ns=0.006343 ...
   SIGNOFF OPEN goppingen_amc8 (not signed off): 27 passed; open: goals; ...

``make own-checks`` ended in OWN CHECKS OPEN on both blocks: the scan shift (32 chains, longest
494 and 382), the reset from unknown state and the 73 layout targets pass, and the hold buffers
(4,790 and 2,091 against 460 and 313) are the listed misses. The shift mode's hold buffers are
81 and 78, within 300 and 231.

=============================  ====================  ====================  ====================  ====================
Figure                         goppingen_amc 1.6     goppingen_amc 1.8     goppingen_amc8 1.7    goppingen_amc8 1.8
=============================  ====================  ====================  ====================  ====================
Functional clock               666 ps                709 ps                666 ps                709 ps
Setup at SS, hold at FF        +18.7, +4.7 ps        +21.9, +0.2 ps        +29.9, +7.0 ps        +16.2, +6.3 ps
Synthesized, placed cells      80,088, 88,970        78,510, 91,333        62,844, 69,085        61,372, 68,829
Cell area                      13,430.9 um2          13,601.3 um2          10,518.7 um2          10,400.3 um2
SLVT share                     25.3%                 20.6%                 23.6%                 17.2%
Register spread at SS          24.2 ps               30.2 ps               21.7 ps               20.8 ps
Power at the workload          89.90 mW              85.45 mW              67.79 mW              61.91 mW
Static IR drop                 1.80%                 1.56%                 1.51%                 1.86%
Hold buffers (shift mode)      406 (83)              4,790 (81)            310 (92)              2,091 (78)
Coverage, lines and branches   99.7%, 99.6%          99.7%, 99.8%          99.7%, 99.6%          99.7%, 99.8%
=============================  ====================  ====================  ====================  ====================

The functional clock is longer, so the power at the workload is lower despite the hold buffers.

Release runs
------------

The release commit c50ea90 was cloned afresh, and ``make signoff`` and then ``make signoff
BLOCK=goppingen_amc8`` ran there one after the other at the default 8 threads. Both rebuilt the
development builds' final DEF exactly (sha256 9b351098b34a5478... and 15daf5c9c452248d...), so
every figure above holds for the release commit.

===============  ================================  ===========  ========================  ==========
Block            Sign-off                          Own checks   Final DEF                 Time
===============  ================================  ===========  ========================  ==========
goppingen_amc    SIGNOFF OPEN, 29 passed, goals    OPEN         the development build's   23 min 46 s
                 open (period, skew, cell area)
goppingen_amc8   SIGNOFF OPEN, 28 passed, goals    OPEN         the development build's   17 min 30 s
                 open (period)
===============  ================================  ===========  ========================  ==========

.. code-block:: text

   SIGNOFF OPEN goppingen_amc (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   OWN CHECKS OPEN: the misses that signoff/pending lists for goppingen_amc
   SIGNOFF OPEN goppingen_amc8 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
   OWN CHECKS OPEN: the misses that signoff/pending lists for goppingen_amc8

At the release commit ``make signoff`` still ended both runs with ``SIGNOFF TARGET PASS``,
because neither the sign-off nor the own checks exit with an error when they are open. It now
reads the sign-off's verdict and the pending rows, and ends in ``SIGNOFF TARGET OPEN`` with the
open parts named. The release runs passed 29 and 28 checks, where the development builds' runs
with ``--record`` had passed 28 and 27. The release runs pass the ``record`` check (16 of 16
items), and the difference was not traced further.

CI on c50ea90 passed in 31 min 45 s at 3 threads a lane, beside the base block's sign-off, in a
clone of its own. ``signoff run --release`` was not run, since both sign-offs are open.

``make release-views`` (22 min 19 s) and ``make release-views BLOCK=goppingen_amc8`` (13 min 16 s)
then wrote the hand-off views from those builds, and every read-back check passed:

.. code-block:: text

   abstract: PASS, size 216.972 x 136.620 um, equal to the outline and to the DEF's die
   abstract: PASS, 201 signal pins as the DEF places them, 86 west and 50 east on M4, 65 north on M5
   timing views: PASS, SS setup of retune_ready -135.6 ps, flat -133.1, 2.5 apart
   timing views: PASS, FF clock-to-output of retune_valid 266.0 ps, flat 263.4, 2.6 apart
   views compare: PASS, the abstract equals release 1.5's byte for byte (comment lines left out)
   abstract: PASS, size 186.408 x 117.450 um, equal to the outline and to the DEF's die

The base block's timing views agree with the flat timing within 2.6 ps and the derivative's
within 3.8 ps, near the check's 4 ps. Every hand-off constraint file reads back with the
committed constraints' slacks to 0.01 ps. The mean clock arrival at the registers is 293.6,
214.7 and 170.3 ps at SS, TT and FF (base) and 266.1, 197.8 and 159.1 ps (derivative).
``scripts/test_views.sh`` missed 0 of its 10 spoiled inputs on each block.

Not run or left open
--------------------

* The 666 ps grade: at 666 ps the best layouts left hold at -30.1 ps (base, T5) and -0.7 ps
  (derivative, T6). ``signoff/goppingen_amc_666.toml`` and ``goppingen_amc8_666.toml`` time a
  layout at 666 ps, and were not run on the release layouts.
* The hold buffer counts, the base block's register spread and its cell area miss their goals
  and stand in ``signoff/pending``.
* The macros' corner views scale a typical view by the ratios of logic cells. A memory's own
  paths need not scale so, which the 10% derate on the macros covers only in part.
* CI on 6709a0f (27 minutes at 5 threads a lane) failed four steps: the spare trial's frozen
  check and the own checks' bad inputs on both blocks. The metal-only change copied only the
  macros' typical views into its build and timed both corners with them, so the frozen check
  (which reads the slow and fast views) and the own checks' trial copies found no slow view.
  It now copies all three views and times SS and FF with their own. Rerun on both release
  layouts in that clone, the trial took spares ``spare_g032_sdfh_0`` and ``spare_g032_xor2_0``
  (base) and ``spare_g027_*`` (derivative) and routed 6 nets again, and the stage read setup
  +14.3 and +11.8 ps at SS, hold +1.9 and +7.7 ps at FF. The sign-off's ``frozen`` (5 of 5, 0
  cells added, removed, resized or moved), ``routing`` (6 of 6, 0 violations) and ``slack``
  (36 of 36, setup +21.9 and +16.2 ps, hold +0.2 and +6.3 ps, the unchanged layouts' figures)
  passed on both trials, and the own checks' bad inputs missed 0 on both blocks.
