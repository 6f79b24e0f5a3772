Routed design with buffered macro clocks
========================================

This run rebuilds the design from synthesis to GDS with ``make signoff`` (RTL a4ffe8a, flow
d5d0341), which cleans the build folder, runs ``make final``, the whole sign-off and the own
checks. It decides how the macros hang on the clock tree. The layout is the same byte for
byte at 2 and at 8 threads, and RTL a4ffe8a gives the same netlist as cb9cf48, from which
only its assertions differ.

Outline
-------

======================  ==========================================
Item                    Value
======================  ==========================================
Cell area, scan flops   12,262 um2
Macro area              5,899 um2 (16 register files, 2 RAMs)
Core                    214.812 x 134.460 um, 498 rows
Die                     216.972 x 136.620 um
Utilization             62.9% at the floorplan, 66.9% routed
======================  ==========================================

Stages
------

==========================  ====================  ========  ==============================
Stage                       Setup at SS (worst)   Cells     Notes
==========================  ====================  ========  ==============================
Placement                   +22.6 ps              82,872    18.2% SLVT, 199 port buffers
Clock tree and repair       +19.9 ps              87,090    3,326 hold buffers
Global route                -8.5 ps (TNS -19.9)   87,090    before repair
Global route, repaired      +15.4 ps              89,061    1,410 more hold buffers
Detailed route, extracted   +13.5 ps              89,061    hold +4.6 ps FF, +15.3 ps SS
==========================  ====================  ========  ==============================

Cells are counted without taps, fillers and macros, and 23.1% of the final ones are SLVT
(13,428 um2). The tree has 822 buffers and eight levels for 15,783 sinks, with 260 to 281 ps
of latency and 21 ps of skew. Global routing leaves 88 gcell edges over the adjusted capacity
by 88 tracks, all with free tracks left. Detailed routing ends with no violation, 732,213 um
of wire and 956,199 vias, and no net breaks a slew, load or fanout limit. Setup TNS is 0
from placement on, but for the global route before its repair.

From a clean checkout with an empty ``HOME``, ``make place`` took 111 s, ``make route``
284 s and ``make final`` 414 s on 8 threads.

Cause and fix
-------------

The own layout check failed the clock pin slew at TT (limit 60 ps) on five macros. After
the tree, each macro's clock pins were hung on a new buffer of the same master as the
nearest leaf buffer of their clock, and at lanes 5, 6 and 7 that leaf was a ``BUFx4``, which
drives the register file's two clock pins (50 fF) at 87 to 89 ps. The template RAMs have no
tree below the clock gate of their wrapper, so they were connected back to it, and its
``ICGx2`` drove the 25 fF clock pin at 77 and 78 ps.

The clock tree stage now gives every macro a buffer of one master, ``MACRO_CLOCK_BUFFER``
(``BUFx12f``), beside the nearest leaf buffer or, for the template RAMs, right after the
clock gate. The RTL stays as it is.

==================================  ======================  ======================
Clock pin slew at TT                Before (RTL 081a909)    This run
==================================  ======================  ======================
Register files, lanes 5 to 7        87.3 to 89.4 ps         41.0 to 43.1 ps
Register files, other lanes         under 60 ps             40.6 to 43.2 ps
Template RAMs                       77.0 and 78.3 ps        20.9 ps
Clock gates, worst                  44.1 ps                 49.3 ps
Flops, worst                        31.2 ps                 28.9 ps
==================================  ======================  ======================

Sign-off
--------

The sign-off run that ``make signoff`` started stopped after 17 minutes, when lock, design,
bench, coverage, size, structure, placement, grid, macros, equiv, crossings, parasitics,
electrical, slack, corners and lvs had passed. A second whole run on a copy of the same files, byte for byte, ended SIGNOFF PASS (Whole
sign-off at RTL freeze): every check passed, with frozen, antenna, rebuilt, levels, faults and
record not applicable.

==============================  ==============  ==============
Figure                          Value           Limit
==============================  ==============  ==============
Setup at SS, functional         +22.9 ps        0
Hold at FF, functional          +4.2 ps         0
Hold at SS and TT               +14.7, +8.6 ps  0
Clock skew                      32.1 ps
Port registers from the mean    16.7 ps         30 ps
Clock pin slew at TT            28.2 ps         60 ps
DRC and router violations       0 and 0
IR drop                         2.24%           3%
Power                           87.5 mW
==============================  ==============  ==============

Own checks and equivalence
--------------------------

``make own-checks`` on this layout ends OWN CHECKS PASS: all 32 scan chains shift (longest
494 flops), the nine reset runs agree, and the 11 layout targets pass, among them 66.9%
utilization, 23.1% SLVT and port registers within 13.8 ps of the mean arrival.

The equivalence check (``tools/README.rst``, Equivalence) proved the routed netlist equal to
the RTL in 86 s on 2 threads (45 s on 8). Its bad-input run found the changed gate
(``_2448_`` turned from ``AND2x2`` into ``OR2x2``) as a difference at ``m_axis_tuser[11]``
after 9 minutes.

Not checked
-----------

The ECO stage is not part of this run. On the same layout its timing repair alone adds 398
hold buffers and resizes 31 cells to reach the 5 ps hold margin on the extracted wires, where
sign-off reads +4.2 ps at FF, but its database feeds neither ``final.def`` nor the GDS, so
sign-off would judge the same layout. Hold at FF stays below the flow's margin and is the thinnest
figure of this layout.
