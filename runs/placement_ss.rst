Placement at the slow corner
============================

This run decides the floorplan and the placement stage. You repeat it with ``make place``,
which leaves the reports named below in ``build/flow/reports``. Timing is read at SS with the
functional constraints as committed: 709 ps, 21 ps of setup uncertainty, 5% derates and 10%
on the macros, scan flops and clock gates in, the clock still ideal and wires estimated from
the placement.

Outline
-------

The core is sized from the synthesized netlist with every flop counted as its scan twin
(SDFH in place of DFFHQN), so that cells and macros fill 63% of it at an aspect ratio of 1.6.

======================  ==========================================
Item                    Value
======================  ==========================================
Cell area, scan flops   12,273 um2
Macro area              5,899 um2 (16 register files, 2 RAMs)
Core                    214.866 x 134.460 um, 498 rows
Die                     217.026 x 136.620 um
Utilization             62.9% at the floorplan, 64.4% placed
======================  ==========================================

The register files stand at the east end of each 26.9 um lane tile, pins facing west, the
north row in R0 and the south row mirrored (MX). Each lane's cells are fenced in the tile west
of its register file's pins, and each template RAM's wrapper in front of its own pins between
the two RAMs. The floorplan and scan check of ``scripts/check_floorplan.tcl`` passes all 25 of
its items on ``3_place.def``.

Cause and fix
-------------

The first placement missed by 43.8 ps, and the fences made the miss worse, because they
leave the central units in 75% of their rows. The worst paths were not deep logic but weak
drivers on long wires: in the cumulant engine, a full adder of the 12 x 12 square drove 4.7
fF of wire to an SDFHx4 27 um away (151 ps), and ``square_i`` fans out to three products and
two 40-bit sums. The buffering for limits leaves such nets alone, since they break no slew or
load limit.

The placement stage now repairs setup on the placed wires after legalizing, and the design
then meets with 15.9 ps to spare. The paths that needed the repair are listed for their
units below; they set the margin for the clock tree and routing.

=============================  ========  ==================  ======  ==========  ========
Run                            RTL       Flow                Fences  WNS (ps)    TNS (ps)
=============================  ========  ==================  ======  ==========  ========
Limits repaired only           a46dfc5   f8234c5             none    -43.8       -101.4
Setup repaired                 a46dfc5   f8234c5 and repair  none    met, +23.7  0
Limits repaired only           b771a91   7577798             70%     -129.0      -9,885
Setup repaired (this record)   b771a91   7577798             70%     met, +15.9  0
=============================  ========  ==================  ======  ==========  ========

The placed design holds 82,494 cells (taps and macros left out), 16.2% of them SLVT, and
no net breaks a slew, load or fanout limit (``3_place_limits.txt`` is empty).

Paths behind the repair
-----------------------

The worst endpoints before the repair, by unit (``3_3_resized_timing.txt``):

=================================  ==========  ========  ==========================================
From, to                           Endpoints   Worst     Cause
=================================  ==========  ========  ==========================================
``u_cumulant``                     194         -129 ps   ``square_i`` to ``sum_a``, 17 levels behind a wide fan-out
``u_sequencer`` to lanes 0 and 8   19 each     -53 ps    template word over 100 um, then 16 levels
``g_lane[0]``                      21          -44 ps    12-bit ripple of the phase accumulator
``u_header``                       109         -34 ps    ``pls_index`` to ``soft_value``, loaded adder
``u_input_stage``                  28          -21 ps    two CORDIC iterations in one stage
=================================  ==========  ========  ==========================================

After the repair the worst paths are ``u_header.window_q`` to ``early_im`` (+15.9 ps),
``u_cumulant.step`` to ``x_operand`` (+16.2 ps) and ``u_cumulant.square_i`` to ``uu_low``
(+16.3 ps).

Early sign-off
--------------

``make early`` on the placed DEF of the first placement passed lock, placement (taps),
sdc, constrained and exceptions in both modes, with 84,227 timed endpoints and one
exception, and ended SIGNOFF PARTIAL as an early run does. It was not repeated on this
record's DEF.
