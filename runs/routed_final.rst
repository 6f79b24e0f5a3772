Routed design
=============

This run takes the design from placement to GDS with ``make final`` (RTL b771a91, flow
1aec24e) and decides how the register files stand to the tracks and how the repairs after
the tree are ordered. Timing is the flow's own, on extracted wires for the final stage, with
the functional constraints at SS for setup and at SS and FF for hold. Sign-off has not timed
this layout yet.

Stages
------

==========================  ====================  ========  ============================
Stage                       Setup at SS (worst)   Cells     Notes
==========================  ====================  ========  ============================
Placement                   +24.9 ps              82,747    17.3% SLVT
Clock tree and repair       +21.6 ps              87,519    3,754 hold buffers
Global route                -7.2 ps               87,519    before repair
Global route, repaired      +13.5 ps              89,379    1,244 more hold buffers
Detailed route, extracted   +18.0 ps              89,379    hold +2.7 ps FF, +12.0 ps SS
==========================  ====================  ========  ============================

Cells are counted without taps, fillers and macros; 20.0% of the final ones are SLVT. The
tree has 805 buffers and eight levels for 15,783 sinks, with 244 to 269 ps of latency and
25 ps of skew, and the 16 register files hang beside the leaf buffers of their own clock.
The clock gates sit higher in the tree, about 130 ps ahead of the flops, which their enable
paths meet. The route has no violation left, 735,000 um of wire and 963,000 vias, and no
net breaks a slew, load or fanout limit. ``final.gds`` merges the cells' drawings, and the
register files and template RAMs stay empty cells, as they have no drawing.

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

==========================  ===============  ===============
Item                        Before           After
==========================  ===============  ===============
Router violations           1,274            0
Setup at SS, extracted      -37.8 ps         +18.0 ps
Hold at FF, extracted       +7.6 ps          +2.7 ps
Slew faults                 1                0
==========================  ===============  ===============

Not checked
-----------

Sign-off's own slack, electrical, DRC, LVS, IR and power checks were not run on this layout,
and the KLayout DRC deck was not run on the GDS. The equivalence of the routed netlist to
the RTL was not proved; the repairs rebuilt about 2,100 cones of logic, which makes that proof
longer.
