Functional hold buffers
=======================

This record breaks the functional and macro-pin hold buffers of the release 1.2 layout down
by cause. It reads the development build of d6f6913, whose final DEF equals the release
commit's (SHA-256 6e3bcb60ed32baea...), with the sign-off's FF parasitics of that build. The
tables were written by::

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

A flow change could clock the template RAMs and the five late register files from a tree
level above their leaves, some 30 to 50 ps earlier, which removes most of the macro-pin cause
if the macros' input setup paths keep their slack, and could leave hold repair at the route
stage to the ECO stage's repair on the extracted wires. Neither change was made or tried in
release 1.2. The release was signed off with the clock tree and hold repair of the release
1.0 flow, and each change moves the layout, so each is open for a later release, with these
figures as its starting point.

Not run
-------

The cause of each buffer rests on its own worst path alone. A buffer counted as not needed
may still be needed together with other buffers of its chain, so the 397 are an upper bound
of what could be removed. Six buffers were traced with ``scan_en`` left free, because no
functional path reached them.
