Functional hold buffers
=======================

This record breaks the functional and macro-pin hold buffers of release 1.2's first layout
down by cause, and follows the flow changes that came of it to the release layout. The first
layout is the development build of d6f6913 (flow of 04d8fbc), final DEF SHA-256
6e3bcb60ed32baea..., read with the sign-off's FF parasitics of that build. The tables were
written by::

    python3 scripts/hold_causes.py --release <folder with flow/results, flow/lib and
      signoff/goppingen_amc> --commit d6f6913 --work <scratch folder> --threads 4

``scripts/hold_causes.py`` takes the hold buffers and their classes from
``scripts/hold_buffers.py``, and ``scripts/hold_causes.tcl`` times each buffer's worst hold
path at FF, once on the final layout and once on the clock tree stage's database, with the
launch and capture clock paths. A buffer is then given one cause:

==============  ===========================================================================
Cause           Rule
==============  ===========================================================================
(a) skew        the path between two registers is short of the hold requirement mainly
                because the capture clock arrives later (nominal skew and derates on the
                unshared clock path)
(b) macro pin   the path ends on a register file or template RAM input, with its 50 ps
                library hold time
(d) data port   the path starts at an input port, whose minimum input delay of 0 counts from
                the mean clock arrival
(e) not needed  the path still meets the 5 ps margin at sign-off without this buffer
==============  ===========================================================================

No buffer fell into the short path class (c), in which the path would fail with equal clocks.

By cause
--------

=============  ========  =============  =============  ==============  =====
Unit           (a) skew  (b) macro pin  (d) data port  (e) not needed  Total
=============  ========  =============  =============  ==============  =====
u_sequencer    79        515            0              116             710
lane           0         286            0              87              373
several        0         141            0              0               141
u_west_port    0         0              100            0               100
top            0         49             18             20              87
u_cumulant     2         0              0              71              73
u_east_port    17        0              0              34              51
u_input_stage  0         0              0              48              48
u_header       26        0              0              21              47
total          124       991            118            397             1630
=============  ========  =============  =============  ==============  =====

Means over the buffers of each cause, in ps:

==============  =======  =====  ================  ============  ========  ============  ======  ======  ============  =========
Cause           Buffers  Paths  Path w/o buffers  Library hold  Short by  Nominal skew  Derate  Needed  Buffer delay  Slack now
==============  =======  =====  ================  ============  ========  ============  ======  ======  ============  =========
(a) skew        124      73     39.4              5.8           -20.6     9.2           16.5    5.0     23.1          23.0
(b) macro pin   991      192    61.1              50.0          1.9       28.7          13.2    43.8    70.7          31.9
(d) data port   118      41     17.5              5.7           1.2                             23.2    41.1          22.9
(e) not needed  397      294    59.5              16.1          -30.5     5.7           15.4    -9.2    19.0          33.2
==============  =======  =====  ================  ============  ========  ============  ======  ======  ============  =========

The stage that placed each buffer:

==============  ==========  =====  ===
Cause           Clock tree  Route  ECO
==============  ==========  =====  ===
(a) skew        102         22     0
(b) macro pin   980         11     0
(d) data port   104         14     0
(e) not needed  110         287    0
==============  ==========  =====  ===

The 1,630 buffers are 1,249 of the functional class and 381 of the macro-pin class of
``hold_buffers.py``. The macro-pin cause takes 991, more than the macro-pin class, because a
functional buffer whose worst path ends on a macro pin counts there too.

Causes in the flow
------------------

* Template RAM clocks. The two template RAMs are clocked at 202.0 and 207.0 ps at FF, 32 and
  37 ps after the mean of the registers that drive their inputs (170.1 ps), because their
  clock buffer hangs behind their clock gate on a leaf of the register tree. With their
  50 ps hold time, the write data from ``u_sequencer.buffer_data`` alone takes 599 buffers on
  84 paths, and the address from ``u_sequencer.step`` and ``buffer_bin`` 84 more.
* Register file clocks. Eleven of the sixteen register files are clocked 42 to 85 ps before
  their input registers and need no hold buffer. Five (lanes 4, 7, 8, 10 and 15) are clocked
  6 to 15 ps after them, at 180 to 192 ps, and take 7 to 31 buffers each. The flow hangs each
  macro on the input of its nearest leaf buffer, so its clock arrival follows that leaf's
  branch.
* Route stage padding. 287 of the 397 buffers that sign-off does not need were placed by the
  route stage's repair, before the ECO stage's repair on the extracted wires. At sign-off their
  paths meet the margin without them. Why the route stage read those paths short was not
  looked into.
* Skew between leaves. 124 buffers sit on 73 register paths between distant leaves, whose
  registers lie 3.2 um apart on average, with 9 ps of nominal skew and 17 ps of derate on the
  unshared clock path.
* Input ports. 100 buffers sit on ``s_axis_tdata`` into ``u_west_port.beat_data``, from the
  port budget's minimum input delay of 0. The constraints set this, and the layout cannot
  remove it.

Two flow changes follow: clock the template RAMs and the five late register files from a
tree level above their leaves, where the macros' input setup paths keep their slack, and
leave hold repair after the clock tree to the ECO stage's repair on the extracted wires. Both
were made for release 1.2 and are described below.

Flow changes
------------

Macro clock level (6635455, e7039cc)
    ``flow/macro_clock.tcl``, sourced by the clock tree stage once the macros hang on the
    register tree, times each macro's clock buffer on up to six nets above its leaf, all
    macros together, one level at a time. It keeps for each macro the lowest level at which
    the hold slack of its inputs at the fast corner reaches the 5 ps margin, or else the level
    with the most, among the levels that keep the setup slack of its inputs at the slow
    corner 20 ps above the 10 ps setup margin and the clock slew on the loads of the net that
    it taps at 65 ps or less at the slow corner on the placement's estimates. Cells that chose
    one net are stepped down while they break that limit together. The template RAMs' clock
    buffers hang straight after their own clock gates, so there the gate's clock input moves,
    and its enable counts with the RAM's inputs. The stage writes its table to
    ``reports/4_cts_macro_clock.txt``.

    The first version had no slew limit. It moved five register files two levels up and the
    template RAMs' gates three, and cut the hold buffers from 1,816 to 851, but the own
    targets check of a clean ``make signoff`` of its tree failed: lane 8's clock gate, on the
    net that lane 10's register file then tapped, read 61.9 ps of clock slew at TT, over the
    60 ps limit, and lane 10's gate 60.0 ps. A limit of 70 ps put lane 4's gate at 72.4 ps at
    TT, since the estimates at the clock tree stage read the net of the template RAMs' gates
    at 68.1 ps; a limit of 65 ps passed, with the worst clock gate at 57.6 ps. The levels
    kept:

    ==========================  =====  =================================
    Macro                       Level  Input hold at FF, at that stage
    ==========================  =====  =================================
    template RAM 0 (its gate)   2      -47.8 to -9.2 ps
    template RAM 1 (its gate)   2      -55.3 to -18.9 ps
    register files 7, 8, 15     2      -24.9, -15.3, -19.4 to +11.4,
                                       +19.5, +5.8 ps
    register file 4             1      -22.7 to -1.1 ps
    register file 10            0      -19.6 ps (level 1 breaks the slew limit)
    other 11 register files     0      +34.1 to +81.6 ps
    ==========================  =====  =================================

Hold repair on the extracted wires (b4d9418, 4bb263f)
    The route stage no longer repairs hold on the global routes' estimates; the 321 buffers
    that it placed on the first layout with macro clock levels were all above the ECO stage's
    7.5 ps on the extracted wires. The ECO stage now takes its hold endpoints from a session
    with the fast corner alone (``flow/hold_endpoints.tcl``), which reads the extracted
    parasitics before the constraints. The constraints' port budgets take as reference the
    register nearest the mean clock arrival of the corners loaded, picked when the
    constraints are read. With both corners loaded that register sat 8.6 ps after the fast
    corner's pick; read before the parasitics, the fast corner alone picked one 9 ps after
    the sign-off's. Either way the flow read the hold of paths from input ports some 9 ps too
    high, and the sign-off found ``scan_in[30]`` to ``u_header.bank_b[31][8]`` at +3.8 ps and
    then at +1.9 ps where the flow had read over 7.5 ps. With the parasitics first, the flow
    read that path at 1.1 ps and the ECO stage buffered it among 14 endpoints.

Hold correlation on the new layout
    On the first build without the route stage's repair, the same 3,000-endpoint comparison
    as in ``hold_correlation.rst`` (``flow/endpoint_slack.tcl`` at the fast corner alone,
    once on the flow's extraction and once on the sign-off's ``FF.spef``, then
    ``scripts/compare_slack.py``) gave flow minus sign-off on 2,895 hold endpoints: min
    -3.73, median +0.31, p95 +0.72, max +2.44 ps. The ECO stage's 7.5 ps still covers the
    5 ps margin plus the largest difference. Both lists of that comparison picked their
    reference register before the parasitics, so paths from input ports were compared on
    one pick, not on the sign-off's.

Release layout
--------------

The release layout (the flow of 4bb263f, final DEF SHA-256 8bfa491e9cc6b353..., the same from
the development build and from the clean run) was broken down by the same script, with
``--commit 4bb263f`` and the FF parasitics of the development build's sign-off run
(``--only ... --record`` of bf29c20). It has 839 hold buffers: 703 in the functional and
macro-pin classes, and 136 in the scan shift and scan enable classes.

=============  ========  =============  =============  ==============  =====
Unit           (a) skew  (b) macro pin  (d) data port  (e) not needed  Total
=============  ========  =============  =============  ==============  =====
u_sequencer    60        177            0              46              283
u_west_port    0         0              131            0               131
lane           0         66             0              40              106
top            0         26             12             13              51
several        0         48             0              0               48
u_east_port    23        0              0              22              45
u_cumulant     3         0              0              20              23
u_header       8         0              0              7               15
u_input_stage  0         0              0              1               1
total          94        317            143            149             703
=============  ========  =============  =============  ==============  =====

The clock tree stage's repair placed 698 of them, the ECO stage 5 (with the 9 of the shift
classes that it placed too), the route stage none. Against the first layout:

==============  ============  ==============
Cause           First layout  Release layout
==============  ============  ==============
(a) skew        124           94
(b) macro pin   991           317
(d) data port   118           143
(e) not needed  397           149
total           1,630         703
==============  ============  ==============

The macros' clock pins at FF against the mean of the registers that drive their inputs (mid
arrival, from the same run): the template RAMs at 163.1 and 166.2 ps, 5.6 and 2.5 ps before
their drivers (32 and 37 ps after them on the first layout), with 41 and 73 buffers on their
clock pins' paths; register files 4 and 10 at 9 ps before and 10 ps after, with 2 and 8;
the other fourteen 18 to 86 ps before, with none.

What remains, and why:

* Macro pins, 317. 248 sit on ``u_sequencer.buffer_data`` into the template RAMs' write
  data, on 88 paths. Their clock now arrives with their drivers, not 50 ps before them as
  their hold time asks: level 3 breaks the slew limit on the net it taps, and level 4 their
  gates' enable setup. Of the other 69, 49 sit on the lanes' register file read and write
  addresses (``read_bin``, ``merge_bin``), and the script puts 20 against the clock pins of
  register files 4 and 10, which the slew limit keeps at levels 1 and 0.
* Data ports, 143. 132 sit on ``s_axis_tdata`` into ``u_west_port.beat_data``. The port
  budget's minimum input delay of 0 from the mean clock arrival sets them, and the layout
  cannot remove them. They rose from 118, since the budget's reference now counts as the
  sign-off counts it.
* Skew, 94, on 66 register paths between leaves 3.7 um apart on average, with 7.6 ps of
  nominal skew and 17.5 ps of derate on the unshared clock path, most of them from the
  cumulant engine's gated leaves into ``u_sequencer.snap_*``. The tree builder clusters by
  location within each gated branch and does not balance neighbouring leaves of different
  branches; this was not changed.
* Not needed, 149. The clock tree stage repairs hold on placement estimates, and these
  buffers' paths meet the margin on the extracted wires without them. Taken out together,
  all 149 leave the worst hold at FF at +5.08 ps, and the 364 that their own paths could
  lose at +5.04 ps, in the flow's timing with the sign-off's parasitics. The flow does not
  take them out: a removal step on the routed layout was not written or tried, and is open.

Not run
-------

The cause of each buffer rests on its own worst path alone. A buffer counted as not needed
may still be needed together with other buffers of its chain, so the 397 are an upper bound
of what could be removed. Six buffers were traced with ``scan_en`` left free, because no
functional path reached them.
