Routed design
=============

This run takes the design from placement to GDS with ``make final`` (RTL 081a909, flow
19208c2) and decides how the register files stand to the tracks, how the repairs after the
tree are ordered and where the ports get their buffers. The stage figures are the flow's
own, on extracted wires for the final stage; sign-off then timed the final DEF itself.

Stages
------

==========================  ====================  ========  ============================
Stage                       Setup at SS (worst)   Cells     Notes
==========================  ====================  ========  ============================
Placement                   +22.7 ps              82,751    18.4% SLVT, 199 port buffers
Clock tree and repair       +14.3 ps              86,661    2,919 hold buffers
Global route                +0.5 ps               86,661    before repair
Global route, repaired      +10.4 ps              87,904    1,273 more hold buffers
Detailed route, extracted   +8.4 ps               87,904    hold +6.6 ps FF, +6.9 ps SS
==========================  ====================  ========  ============================

Cells are counted without taps, fillers and macros; 17.7% of the final ones are SLVT. The
tree has 765 buffers and eight levels for 15,783 sinks, with 250 to 281 ps of latency and
31 ps of skew, and the 16 register files hang beside the leaf buffers of their own clock.
The clock gates sit higher in the tree, about 150 ps ahead of the flops, which their enable
paths meet. The route has no violation left, 697,000 um of wire and 898,000 vias, and no
net breaks a slew, load or fanout limit. The worst setup path is ``u_input_stage.power`` to
``above`` and the worst hold path ``u_cumulant.g_result[2].value`` to
``u_sequencer.snap_template``. ``final.gds`` merges the cells' drawings, and the register
files and template RAMs stay empty cells, as they have no drawing.

Sign-off
--------

``signoff run signoff/goppingen_amc.toml --only slack,electrical`` on this final DEF passed
every item of both checks in the functional and shift modes at SS, TT and FF:

==========================  ============  ============
Mode and corner             Setup         Hold
==========================  ============  ============
Functional, SS              +15.5 ps      +16.3 ps
Functional, FF              +209 ps       +6.5 ps
Shift, SS                   +1.74 ns      +16.3 ps
==========================  ============  ============

It ended SIGNOFF FAIL only because three rows of the pending list (setup at SS, one slew
fault and the port buffers) no longer cover a failure and have to be removed. Sign-off
estimates the paths through the macros, whose timing views are typical only.

Causes and fixes
----------------

The first route left 1,274 violations, all at the pin edges of the register files, and the
count followed each file's offset from the M5 tracks: 370 for a pin column on a track, 120
at 36 nm, none at 42 nm. The router put a via on every pin of a column on a track, and the
vias crowded the file's own M4 supply pins. The files now stand 42 nm east of a track.

The first routed design missed setup by 37.8 ps after extraction (``u_input_stage.u_phase``
``y4`` to ``y6``, and the cumulant engine). The hold padding of the scan shift paths after the
tree took the setup slack that the repair had just made, and nothing repaired setup after
it. Each repair round now repairs setup again after hold, then the limits, and keeps 10 ps of
margin for wires still to come.

==========================  ===============  ===============  ===============
Item                        Before           After (1aec24e)  This run
==========================  ===============  ===============  ===============
Router violations           1,274            0                0
Setup at SS, extracted      -37.8 ps         +18.0 ps         +8.4 ps
Hold at FF, extracted       +7.6 ps          +2.7 ps          +6.6 ps
Slew faults                 1                0                0
Ports without a buffer      2                2                0
==========================  ===============  ===============  ===============

Buffering every port after the scan stitch cost some setup margin on the port paths
(+21.6 ps before it, at flow ca9c4ca), and sign-off reads 15.5 ps where the flow reads 8.4.

Not checked
-----------

Sign-off's DRC, LVS, IR, power, clock and grid checks were not run on this layout, nor was
a whole sign-off run. The equivalence of the routed netlist to
the RTL was not proved; the repairs rebuilt about 2,100 cones of logic, which makes that proof
longer.
