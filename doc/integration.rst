Goppingen-AMC integration notes
===============================

Goppingen-AMC is delivered as a hard block for the chip top: GDS, an abstract (LEF), timing
views (Liberty) at SS, TT and FF, the routed netlist, parasitics (SPEF) and the constraints
of both modes. The receiver carries four instances, one per channelizer output, and each is
the same layout. This guide says what the top must provide and what it may assume. Figures
come from the clean ``make signoff`` of release 1.0 (``runs/release.rst``) unless another run
is named.

Release 1.8
-----------

Release 1.8 lays both blocks, ``goppingen_amc`` and ``goppingen_amc8``, out anew. For the top:

* The functional clock is the specification's 709 ps (1.41 GHz), and the top must time the
  block at 709 ps, because the 666 ps grade of releases 1.3 to 1.7 is not met (the constraints
  guide, Clock margins and derates). Scan shift stays at 5 ns. The port budgets keep their
  picoseconds, and the reset and scan ports get half the period, 354.5 ps.
* The register files and template RAMs are timed at SS and FF by slow and fast views that scale
  their typical Liberty by the kit's corner ratios (Timing views).
* Each cumulant part in words 3 to 7 of the status report is *C* >> 25 (the implementation plan,
  Cumulant engine), and the settle time after a transfer runs to its end whatever is written
  during it (Goppingen-AMC interface, Sweep state). Software that scales the cumulants must take
  the new shift.
* The base block's abstract (LEF) is byte for byte release 1.5's, with its comment lines left
  out, so its outline, pins and pin order stand. The derivative's abstract keeps its outline
  (186.408 x 117.450 um) and its 201 signal pins on the same edges and layers. It was not
  compared with release 1.7's file.
* Everything else is new and must be taken again: the GDS, the netlist, the SPEF, the timing
  views at SS, TT and FF, the hand-off constraints of both modes and the scan chain record. The
  wider cumulant sum adds six flops, so the base block has 15,808 scan flops and the derivative
  12,214, and the patterns must be generated again from the new records.
* The mean clock arrival at the registers reads 293.6, 214.7 and 170.3 ps at SS, TT and FF in the
  base block (286.1 ps at SS in release 1.6) and 266.1, 197.8 and 159.1 ps in the derivative
  (247.5, 184.4 and 149.2 ps in release 1.7). Balance the top's tree again to the new views.

The views were written by ``make release-views`` and ``make release-views BLOCK=goppingen_amc8``
on the clean ``make signoff`` builds of the release commit c50ea90. Every read-back check passed
on both blocks. The timing views agree with the flat timing within 2.6 ps (base) and 3.8 ps
(derivative, against the check's 4 ps), and the hand-off constraints read back with slacks equal
to those of the committed constraints to 0.01 ps. ``scripts/test_views.sh`` caught all ten of
its spoiled inputs on both blocks. ``runs/release_1_8.rst`` gives the runs and figures.

Release 1.6
-----------

Release 1.6 is release 1.5's function, with the packet error counters stopping at 255, laid out
anew from its RTL behind release 1.5's abstract. The constraints (666 ps functional, 5 ns
shift), the uncertainty and the port budgets are release 1.5's. For the top:

* The abstract (LEF) is byte for byte release 1.5's, with its comment lines left out, and so are
  the pins, their order, the outline and the instance floorplan, which ``make release-views``
  checks against ``flow/release_1_5.lef``.
* Everything else is new and must be taken again: the GDS, the netlist (a new synthesis and
  placement, with the 1,921 spares placed again on the same grid), the SPEF, the timing views
  at SS, TT and FF, the hand-off constraints of both modes and the scan chain record. The scan
  chains were ordered again, so the patterns must be generated again from the new record.
* The clock latency at SS rose from 249.4 to 286.1 ps, because the tree uses smaller buffers.
  The hand-off constraints count the port budgets from each corner's mean clock arrival, so a
  top that times the block with its own views sees the new latency.
* The static IR drop inside the block rose from 1.55% to 1.80% of VDD, and the power at the
  workload fell from 92.99 to 89.90 mW.

``runs/release_1_6.rst`` gives the runs and figures.

Release 1.5
-----------

Release 1.5 stops the three packet error counters of status word 8 at 255 until reset
(Goppingen-AMC interface, Status report). It is a metal-only change on release 1.4's routed
layout: seven spare cells beside the counters are wired in, and 24 nets are routed again. No
cell was added, removed, resized or moved, so the base layers, the fill, the pins, the outline
and the power grid are release 1.4's, which the sign-off's frozen check holds.

The top keeps these from release 1.4:

* the abstract (LEF), which is byte for byte release 1.4's, and with it the pins, their order,
  the outline, the obstructions and the floorplan of the instances;
* the power grid and its connections, and the IR drop budget (1.55% inside the block);
* the scan chain record and the patterns, since the chains and their order did not change.

The top takes these again, since the metal layers changed:

* the GDS, whose M2 to M7 and V1 to V6 differ from release 1.4's, and no other layer; for a
  chip already taped out these are the twelve masks to cut again;
* the netlist, for the top's LVS, in which the seven spares now drive and read functional nets;
* the SPEF and the timing views at SS, TT and FF, to time the instances again;
* the hand-off constraints of both modes. Their port budgets are release 1.4's, but the new
  wires move the mean clock arrival by less than 0.1 ps, so the register that the budgets count
  from is another one at each corner.

Setup (+18.3 ps at SS), hold (+6.1 ps at FF), power (92.99 mW) and the clock arrivals are
release 1.4's to the figures given there, so a top that closed with release 1.4 should close
with release 1.5 as it is. ``runs/release_1_5.rst`` gives the runs.

Release 1.4
-----------

Release 1.4 is release 1.3 with spare cells for metal-only changes. The function, RTL,
constraints, ports, pins, pin order and outline are release 1.3's, and the functional clock is
666 ps. For the top, it changes this:

* The netlist holds 1,921 spare cells in 113 groups (``spare_g000_*`` to ``spare_g112_*``),
  each group with its own ``TIELOx1`` driving every spare input on the net
  ``spare_gNNN_low``, and every spare output open. The implementation plan (Spare cells) gives
  the mix and places. The top's LVS must take the block's netlist with the spares, and the
  top's own ECOs must not use the block's spares, which belong to the block's metal-only
  changes.
* The spare registers are not in the scan chains and their clock pins are tied low, so the
  chains and their order are the flow's as before, with a new order because the layout is new.
  Take the scan chain record of release 1.4 and generate the patterns again.
* The timing views, netlist, SPEF, hand-off constraints and GDS are new. The mean clock arrival
  at the registers reads 249.4 ps at SS, 190.6 ps at TT and 158.6 ps at FF (sign-off of the
  development build), against 245.3, 185.3 and 152.6 ps in release 1.3, and the skew at SS
  fell from 42.3 to 22.0 ps. Balance the top's tree again to the new views.
* Hold inside the block has +6.1 ps left at FF, against +6.4 ps in release 1.3. Time the
  instances flat at FF as the Clock section says.
* Power at the sustained workload is 92.99 mW against 91.41 mW, most of the rise in the larger
  buffers of a better balanced clock tree, and leakage is 0.294 mW against 0.288 mW. The spares
  leak 2 uW at TT and switch nothing. The static drop inside the block is 1.55% (10.9 mV, VDD),
  so the top's grid may drop at most 1.45% under each instance.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A late logic fix in the block is made on release 1.4's routed database by ``make metal-eco``
(``flow/metal_eco.tcl``). It takes a list of changes, picks the nearest free spare of each kind,
moves their pins off the tie nets onto the nets of the change, and routes only the touched nets.
It places, moves, resizes and removes no cell and no filler, and it stops with an error if any
cell's master, place or orientation differs afterwards. The sign-off's frozen check then holds
the base layers, ports, pins, pin order and outline to release 1.4's final DEF
(``runs/spare_trial.rst`` shows a trial).

The router works on M2 to M7 and reaches the cells' M1 pins through V1, so a metal-only change
can alter M1 to M7 and V1 to V6. Every base layer (active, gate, implants, threshold-voltage
layers and the cells' own drawing), the M8 and M9 supply straps and the cuts to them stay. The
block's abstract does not change, because its pins, outline and obstructions stay. After such a
change, the block delivers again the GDS, the netlist, the SPEF, the timing views and the
hand-off constraints of both modes, and the scan chain record if the change threads a register
into a chain.

Release 1.3
-----------

Release 1.3 runs release 1.2's function at 666 ps (1.50 GHz) behind release 1.2's abstract.
For the top, it changes this:

* The functional clock is 666 ps. The port budgets keep their picoseconds (320 ps into
  ``s_axis``, 285 ps out of ``m_axis``, 355 ps each way on ``retune``), so the top's side of
  each port is as before. The reset and scan ports get half the period, 333 ps, in
  functional mode. Scan shift stays at 5 ns.
* The timing views, netlist, SPEF, hand-off constraints and GDS are new, and the hand-off
  constraints are written at 666 ps. The mean clock arrival at the registers reads 245.3 ps at
  SS, 185.3 ps at TT and 152.6 ps at FF (sign-off of the development build), against 272.4,
  206.9 and 170.7 ps in release 1.2, so balance the top's tree again to the new views.
* Hold inside the block has +6.4 ps left at FF, against +6.7 ps in release 1.2. Time the
  instances flat at FF as the Clock section says.
* Power at the sustained workload is 91.41 mW against 85.72 mW, with the macros at the same
  estimated 26.1 mW. The static drop inside the block is 1.52% (10.6 mV, VDD), against 1.42%
  in release 1.2, so the top's grid may drop at most 1.48% under each instance.
* The scan chain order is new, since the layout is new. Take it from release 1.3's scan chain
  record and generate the patterns again.

The ports, pin shapes and order and the outline are release 1.2's (and 1.1's), which the
sign-off's frozen check holds. The function, latency of 13 cycles, tag, retune command and
status report do not change. The same layout meets release 1.2's 709 ps timing as well
(setup +57.0 ps at SS), so one set of release 1.3 views serves a top at either clock, timed
with the constraints of the clock it runs. The functional hand-off constraints take their
period from a Tcl variable ``PERIOD`` where one is set before they are read, so set it to
709 to time a top at 1.41 GHz. Release 1.2 remains the release signed off at 709 ps.

Release 1.2
-----------

Release 1.2 is release 1.1's function laid out anew from synthesis, with the scan chains
ordered by clock leaf once the clock tree is built and the macros clocked from the tree level
that their input hold calls for. For the top, it changes only this:

* The scan chain order is new. Each chain keeps its ports and its place among the 32, but it
  holds other flops in another order, so a test program for release 1.0 or 1.1 does not fit
  release 1.2. Take the new order from release 1.2's scan chain record, which now lists every
  flop of every chain in shift order, and generate the patterns again from it and the netlist.
* The ports, pin shapes and order and the outline are release 1.1's, which the sign-off's
  frozen check holds, so a top placed and routed around release 1.1 takes release 1.2 at the
  same pins. The supply straps and blockages are drawn by the same flow.
* The timing views, netlist, SPEF, hand-off constraints and GDS are new. Use release 1.2's
  views together, and time the top again with them.
* The register files and template RAMs are clocked from other levels of the block's tree, and
  hold is repaired on the extracted wires alone. Hold inside the block has +6.7 ps left at
  FF, against +7.1 ps in release 1.1, so time the instances flat at FF as the Clock section
  says. The mean clock arrival at the registers reads 272.4 ps at SS, 206.9 ps at TT
  and 170.7 ps at FF (sign-off of the release run), against 260.3, 198.0 and 163.6 ps in
  release 1.0; the hand-off constraints take it as their reference as before.

Nothing else changes for the top: the function, ports, latency, tag, retune command and status
report are release 1.1's.

Release 1.1
-----------

Release 1.1 adds the sweep state to status word 0 bits 3:1 (Goppingen-AMC interface, Sweep
state) by an ECO on the routed release 1.0 layout. For the top, it changes only this:

* Software that reads the status report finds bits 3:1 of word 0 set during a sweep, while a
  retune command waits for its transfer and during the settle time after it. Release 1.0
  always reads them as 0. Every port, latency, tag, retune command and every other status bit
  behaves as in release 1.0.
* The ports, pin shapes and order, outline, supply straps and blockages are those of release
  1.0: the two abstracts are equal, so a top placed and routed around release 1.0 takes
  release 1.1 unchanged.
* The timing views, netlist, SPEF, hand-off constraints and GDS are new. Use release 1.1's
  views together, and time the top again with them.
* Scan chains 4 to 7 carry the 21 new flops and are now 499, 500, 500 and 498 flops long,
  15,802 flops in all. A test program for release 1.0 does not fit release 1.1: generate the
  patterns again from release 1.1's netlist and scan chain record.

The figures below are release 1.0's. Those of release 1.1 are in its record
(``runs/release_1_1.rst``): its slacks and clock figures lie within 0.1 ps of these, the
static drop is the same, and its power is 0.07 mW higher.

Connections
-----------

=====================  =====================================================================
Interface              What the top must provide
=====================  =====================================================================
``clk``                the core clock, 709 ps in functional mode and 5 ns in scan shift,
                       on the west edge
``rst_n``              a synchronous active-low reset on the west edge
``s_axis_*``           the channelizer output, on the west edge within the 320 ps budget
``retune_*``           the upstream loop controller, on the west edge within the 355 ps
                       budget both ways
``m_axis_*``           the demodulator input, on the east edge within the 285 ps budget
``scan_*``             the chip's scan controller, on the north edge: 32 chains and
                       ``scan_en``
=====================  =====================================================================

Every input is timed as if driven by ``BUFx4_ASAP7_75t_R``. The ``retune`` outputs are timed
with 10 fF of load and every other output with 5 fF. A heavier load or a weaker driver at the
top uses up part of the port's budget, so time those ports flat or buffer them next to the
pin.

Clock
-----

The block has one clock, ``clk``, and builds its own tree from the pin. The register files
and template RAMs hang on the register tree. The top sees the tree as insertion delay in
the timing views' arcs.

===========================  ===============  ===============  ============
Figure                       SS               TT               FF
===========================  ===============  ===============  ============
Mean clock arrival           260.3 ps         198.0 ps         163.6 ps
Earliest and latest arrival  241.6, 275.8 ps  182.2, 208.7 ps  not measured
Skew at the registers        34.2 ps          26.5 ps          not measured
===========================  ===============  ===============  ============

The mean arrival is the sign-off's figure, and the hand-off constraints of ``make views`` on
the same layout take a register at that arrival as their reference (260.3, 198.0 and 163.6
ps). The spread and the skew come from the own checks, over all 15,781 registers, which time
the flow's own extraction. The sign-off's clock check reads 32.1 ps of skew at SS.

Port budgets are counted from the mean clock arrival at the block's registers, not from the
``clk`` pin. To give a neighbour register the budget that the port promises, deliver ``clk``
to the block's pin earlier than to that neighbour by the block's mean insertion delay, about
260 ps at SS. The delay falls by about 97 ps from SS to FF, so balance the top's tree at the
corner that binds your paths and time hold at FF with the FF view.

Time the top with a propagated clock. With an ideal clock the timer takes the block's
insertion delay out of the views' arcs.

Hold inside the block has +7.1 ps left at FF, with ``clk`` driven by ``BUFx4_ASAP7_75t_R``
at the pin (sign-off of the release run). A slower edge at the pin from the top's tree moves
the block's arrivals, and the timing views do not show paths inside the block, so time the
instances flat at FF, with the hand-off netlist and SPEF, before you sign off the top.

Reset
-----

``rst_n`` is synchronous and active low. It is sampled by one register on the west edge,
and every register of the block enters and leaves reset on the same edge, three edges after
``rst_n`` is sampled. Let edge *r* be the first edge at which ``rst_n`` is sampled high after
a low. Beats sampled up to edge *r* + 2 are ignored, and the first beat that the block
accepts is the one sampled at edge *r* + 3. A reset of one cycle is enough, and the clock
must run during it. ``rst_n`` is timed as an ordinary input with half the period outside
the block (354.5 ps), with no false path. The interface specification gives the whole reset
sequence.

Hold the block in reset after any scan operation, because shifting leaves every register,
the sequencer's state included, with arbitrary data. The template RAMs are not cleared by
reset and hold whatever was last written, so reload the templates after a scan test too.

Scan
----

Every flop of the block is a scan flop, in 32 chains of at most 494 flops (15,808 in all).
From release 1.2 on, the chains are ordered by clock leaf: the flops of one leaf of the clock
tree follow each other, and a chain steps from later to earlier clock arrivals, so its shift
paths need few hold buffers. ``scan_in`` and ``scan_out`` are 32 bits wide, one bit a chain,
on the north edge. The scan flops have only an inverted output, so a chain inverts or not
depending on its number of flops. ``goppingen_amc_scan_chains.txt`` among the views gives
each chain's length and its first and last flop, then every flop of every chain in shift
order with its clock leaf.

=========  ======  ===========  =========================================================
Mode       Period  ``scan_en``  What the top must do
=========  ======  ===========  =========================================================
``func``   709 ps  0            hold ``scan_en`` at 0, which the views assume
``shift``  5 ns    1 to shift   drive ``scan_en``, ``scan_in`` and the clock at 200 MHz
=========  ======  ===========  =========================================================

In shift mode the scan ports get 40% of the period outside the block (2 ns), and every other
port gets half. ``scan_en`` reaches every flop and every clock gate's test enable through a
buffer tree of its own, which is timed only at the shift period. Change ``scan_en`` a whole
shift cycle ahead of the next edge, and run the capture cycles at the shift clock as well,
because no path from ``scan_en`` is timed at the functional period. The timing views hold ``scan_en`` at 0,
so time the scan paths at the top with the shift mode's hand-off constraints, the netlist and
the SPEF.

Power
-----

The block's supply pins are ``VDD`` and ``VSS`` on its M8 and M9 straps, 1.6 um wide, which
carry power only. M9 runs north to south and M8 west to east, each at a pitch of 21.6 um per
net. In the block's own coordinates the ``VSS`` straps are centred at 5.08 + 21.6 *n* um
and the ``VDD`` straps at 8.28 + 21.6 *n* um, in x on M9 and in y on M8. Connect the top's
grid to every M9 strap of the block, because the static drop below was measured with each net
fed along all of its M9 straps.

===============================  ========================  ==========================
Figure                           Value                     Run
===============================  ========================  ==========================
Power at the sustained workload  87.5 mW (26.1 mW macros)  sign-off at TT
Static IR drop, worst rail       2.24% (15.7 mV)           sign-off at TT, fed on M9
===============================  ========================  ==========================

The specification allows 3% of static drop per rail, and a hierarchy shares that figure out
between its levels, because their drops add. The block uses 2.24%, so the top's grid, from
the bumps to the block's M9 straps, may drop at most 0.76% under each instance. The macro
powers behind these figures are the specification's estimates (1.5 mW a register file, 1.0
mW a template RAM), not measured values, so the power and the drop are estimates as well.

Placement
---------

The block is 216.972 x 136.620 um, with its long side west to east. Its signal pins sit on
M4 on the west edge (stream input, retune port, clock and reset, 86 pins) and the east edge
(stream output, 50 pins), and on M5 on the north edge (scan, 65 pins). The south edge has no
pins.

Place the four instances in a column, each with its west edge facing its channelizer output
and its east edge facing the demodulator. In ``R0`` the scan pins face north. A mirror about
the x axis (``MX``) keeps the stream pins on the west and east and moves the scan pins to the
south edge, so instances that alternate ``R0`` and ``MX`` up the column share one scan
channel between each pair. A mirror about the y axis would turn the stream pins away from
their neighbours, so do not use ``MY`` or ``R180``. The mirror also moves the straps, so take
their places from the abstract as placed. The block's own checks ran in its own coordinates,
and the top's checks cover the orientation that it picks.

Place each instance with its origin on the top's placement grid and its pins on the top's
routing tracks (``place_macro`` snaps it there), so that the M4 and M5 pins meet the top's
wires on track. Keep the top's standard cells at least 2 um from the outline. That is the
halo that the block keeps round its own macros, with which its layout routed with no
violation. Size the west and east channels for the stream and retune buses, and the channels
between instances for the scan nets.

What the abstract blocks
------------------------

The abstract's obstruction covers the whole outline on every metal from M1 to M9, and on the
threshold-voltage layers. The top can therefore route nothing across the block, not even on
M8 and M9, and it reaches the block only at the signal pins and the supply straps. Every
top-level net between two instances, or from the channelizer side to the demodulator side,
must go around the block through the channels.

Views
-----

``make views`` writes the views into ``build/handoff/`` from the final database of the
layout, and then reads every view back. ``make release-views`` does the same for the release
layout. It does not run the layout again, so run it after
every layout that you hand off. Working files and logs go to ``build/handoff-scratch/``. To
keep a trial apart from the hand-off, name other folders::

    make views HANDOFF=build/mine/views HANDOFF_SCRATCH=build/mine/scratch

==============================================  ==============================================
File                                            Contents
==============================================  ==============================================
``goppingen_amc.gds``                           the layout, as merged with the cells' drawings
``goppingen_amc.lef``                           the abstract: signal pins on M4 and M5, ``VDD``
                                                and ``VSS`` on the M8 and M9 straps, and every
                                                layer from M1 to M9 blocked over the outline
``goppingen_amc_SS.lib``, ``_TT.lib``,          timing views of the functional mode
``_FF.lib``
``goppingen_amc.v``                             the routed netlist, fill and tap cells included
``goppingen_amc.spef``                          the parasitics of the routed wires, extracted
                                                as the sign-off extracts them
``goppingen_amc_func_SS.sdc`` and the other     the hand-off constraints of each mode and
five of ``func`` and ``shift`` at ``SS``,       corner, resolved on this layout
``TT`` and ``FF``
``goppingen_amc_scan_chains.txt``               the length, first and last flop of each scan
                                                chain, then each chain's flops in shift order
==============================================  ==============================================

Parasitics
~~~~~~~~~~

The SPEF is extracted again from the final DEF, in openroad with the kit's rules and via
resistances, because that is the extractor that the sign-off runs. The layout flow's own
SPEF differs from it: it reads about 9% more wire capacitance, setup up to 17 ps worse and
hold up to 2.2 ps better (``runs/hold_correlation.rst``), and the hold figure would hide that
much hold at the top. On the release layout the hand-off SPEF equals the sign-off's SPEF
except for its date line (``runs/release.rst``). The timing views and the hand-off
constraints' sessions read the hand-off SPEF.

Timing views
~~~~~~~~~~~~

Each timing view is written in a session of its own, which reads only that corner's cell
libraries, the macros' view of that corner and the extracted parasitics. The kit has one set of
extraction rules, so every corner reads the same SPEF. The views come from the functional
constraints without the port drivers, which name a slow-corner cell and which a timing model can
count into every arc. ``scan_en`` is held at 0 in that mode, so it has no arcs in the views.

The setup and hold of the inputs include the block's on-chip variation derates, and the
clock-to-output arcs do not, so the top's cell derates apply to those arcs. Time the top with a
propagated clock, because with an ideal clock the timer takes the block's insertion delay out of
its arcs.

The platform gives the register files and template RAMs a typical Liberty view only. The SS
and FF sessions read the slow and fast views that the flow scales from it by the kit's corner
ratios (the constraints guide, Clock margins and derates). Any SS or FF figure whose path
passes through one of these macros is therefore an estimate, and the read-back check marks it
as one.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The committed constraints count the port budgets from the mean clock arrival at the
registers, through the sign-off command's procedure ``at_mean_arrival`` (see Port budgets in the
constraints guide). A timer without the sign-off command cannot read them, so ``make views`` does not
hand them off as they are. For each mode and corner it reads the final DEF, the SPEF and that
corner's libraries in openroad, sources the committed SDC with the procedure, and writes a copy
in which the procedure's call is replaced by the register clock pin that it picked. The copy
also propagates the clock, as the procedure does once the tree exists.

The procedure picks the register nearest the mean arrival at the corner that the session
loads, and on this layout the pick differs between SS, TT and FF. Read each file with the
libraries of the corner that its name gives. Its first lines name the commit, the first digits
of the SHA-256 of the final DEF, the SPEF and the final stage's stamp that it was written from,
and the script that wrote it. The files are results of the layout and are never committed.

Read-back checks
~~~~~~~~~~~~~~~~

``make views`` fails if any of these checks fails. Each prints a PASS or FAIL line per item.

=====================  ======================================================================
Check                  What must hold
=====================  ======================================================================
Hand-off constraints   Each file names no path of the sign-off command and none of its
                       procedures, and reads in an openroad session without them, with no
                       warning and no object search that matches nothing. The setup and hold
                       slacks of ``s_axis_tvalid`` (west), ``m_axis_tvalid`` (east),
                       ``retune_ready`` and ``retune_valid`` agree within 1 ps with the same
                       paths timed with the committed SDC and the procedure, in the same kind
                       of session.
Abstract               The size equals the frozen outline and the DEF's die (216.972 x
                       136.620 um). Each signal pin has the shape and layer that the final DEF
                       gives it, on the west and east edges in M4 and on the north edge in M5.
                       ``VDD`` and ``VSS`` lie on M8 and M9, and every metal that the DEF's
                       wires use, M1 to M9, is blocked over the whole outline.
Timing views           Every view carries the abstract's signal pins, each with arcs except
                       ``scan_en``. The setup of ``s_axis_tvalid`` and ``retune_ready`` and
                       the clock-to-output of ``m_axis_tvalid`` and ``retune_valid`` agree
                       within 4 ps with the flat timing of the committed SDC at the same
                       corner. The clock-to-output of ``m_axis_tvalid`` at FF is below that
                       at SS.
=====================  ======================================================================

The flat figures for the timing views come from the same sessions as the slacks of the
committed SDC. They are measured from the clock edge at the block's pin, past the port driver
that the SDC names, and the late derate is taken out of the clock-to-output, because the views'
arcs carry none. The views' check drives the ports with 20 ps ramps and the flat session with
``BUFx4_ASAP7_75t_R``. The 4 ps tolerance covers that difference and the model's table
interpolation, and it is far smaller than the step between two corners or the 25 ps of a clock
port driver counted into the arcs.

``scripts/test_views.sh`` shows that each check catches bad input. It spoils copies of the
views (the abstract's size, a west pin, a supply layer and an obstruction, a fast view replaced
by the slow one, missing flat figures, and hand-off constraints that name the procedure, are
missing, move a budget by 5 ps or name a port that does not exist) and expects the matching
item to fail. Give it the same settings as ``make views``::

    scripts/test_views.sh HANDOFF=build/mine/views HANDOFF_SCRATCH=build/mine/scratch

Eight-lane derivative
---------------------

``goppingen_amc8`` is the base block's function with eight hypothesis lanes in place of sixteen,
for a receiver that can accept a slower sweep in return for a smaller block. Its top module has
the base block's ports and holds the base block's RTL as ``u_core`` with ``LANES`` = 8. It is a
hard block of its own, with its own outline, pin positions, views and cell name, so it cannot
take the place of a ``goppingen_amc`` instance without the top being placed and routed again.
This guide holds for the derivative except where this section says otherwise.

The stream path and its latency of 13 cycles, the tag, the configuration packets with their opcodes,
index ranges and error counters, the registers, the 48-entry candidate table, the templates,
the retune command's format and the reset sequence do not change. The clock, the constraints of
both modes, the port budgets, the drivers and loads of the ports and the scan modes are the
base block's as well. Both blocks are timed with the same committed constraint files, because
these name ports only.

The facts on the sweep, the report and the candidates below were read from the sequencer's
RTL (``amc_sequencer`` at ``LANES`` = 8) and the top modules, against the Goppingen-AMC
interface document (Status report, Sweep timing). The layout figures of the derivative come from
``make release-views BLOCK=goppingen_amc8`` on the clean sign-off build of release 1.8's commit
c50ea90, as the first lines of its hand-off constraints record, and those of the base block from
its release 1.8 abstract, which equals release 1.5's.

Sweep
~~~~~

A sweep still tests all 48 candidates, but in six dwells instead of three. A dwell is the same
as in the base block. It counts 2\ :sup:`k` data symbols, is published 1024 cycles after its
last counted symbol, and the next dwell of the sweep starts in that cycle (Goppingen-AMC
interface, Sweep timing). The sequencer's publication and restart counts do not depend on the
lane count, so only the number of dwells changes.

A sweep therefore takes twice as long, and the retune commands come at about half the rate. With a
data symbol in every cycle, a sweep takes 6 (2\ :sup:`k` + 1023) cycles from the start of
dwell 0 to the issue of its command, which is 55,290 cycles (39.2 us at 709 ps) at the reset
value *k* = 13, against 27,645 cycles in the base block. The settle time after the transfer is
unchanged. Word 0 bit 3 (sweep in progress) stays set over all six dwells, and a configuration
write cancels a sweep over the whole of that longer time.

Status report
~~~~~~~~~~~~~

The report has *R* = 9 + ``LANES`` = 17 words, so a status read needs a header and 16 payload
words to return all of it, where the base block needs 24. Words 1 to 8 are the base block's.

===================  ===========================  ===========================
Word and bits        ``goppingen_amc``            ``goppingen_amc8``
===================  ===========================  ===========================
0, bits 31:16        rises by 3 each sweep        rises by 6 each sweep
0, bits 7:4          dwell index 0 to 2           dwell index 0 to 5
9 + *l*              lanes 0 to 15, words 9 to    lanes 0 to 7, words 9 to 16
                     24
9 + *l*, bits 30:25  candidate 16 *d* + *l*       candidate 8 *d* + *l*
17 to 24             lanes 8 to 15                always 0
25 and later         0                            0
===================  ===========================  ===========================

Bit 7 of word 0 is always 0 in both blocks, since the dwell index is three bits wide in the
RTL. Because 48 = 6 x 8, no lane slot is ever idle, and every lane word has bit 31 set once the
first dwell is published, as in the base block. Software that serves both blocks must know
which one it reads, because a derivative's words 17 to 24 read 0, which a base block shows only
before its first publication.

Candidate numbering
~~~~~~~~~~~~~~~~~~~

In dwell *d* (0 to 5), lane *l* (0 to 7) tests candidate *m* = 8 *d* + *l*. Candidate *m* is
therefore tested in dwell *m* >> 3 by lane *m* mod 8, and lane *l* tests candidates *l*,
*l* + 8 and so on up to *l* + 40.

=====  =================================  =================================
Dwell  Candidates in ``goppingen_amc8``   Candidates in ``goppingen_amc``
=====  =================================  =================================
0      0 to 7                             0 to 15
1      8 to 15                            16 to 31
2      16 to 23                           32 to 47
3      24 to 31                           no dwell
4      32 to 39                           no dwell
5      40 to 47                           no dwell
=====  =================================  =================================

The sweep's ranking keeps its key of score, then lane, then candidate, then template, lowest
first. The lane of a candidate is its index modulo the lane count, so on an exact tie of scores
the two blocks can pick different winners. If candidates 1 and 8 tie, for example, the base
block sends candidate 1 (lane 1 against lane 8), and the derivative sends candidate 8 (lane 0
against lane 1). Compare the derivative's commands with a model run at eight lanes, never with
the base block's. Bits 40:35 of the command and bits 8:1 of the tag keep their format.

Outline, pins and straps
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has the base block's ports, with the same names, widths and directions, on the
same sides and in the same order along each side, with the same pin shapes and layers. Its
outline and the pin positions are new. The floorplan spreads the west and east pins over the
middle third of their edges and puts the scan pins in four groups on the north edge, one west of
lane 0's register file and one in each gap between the north register files. The figures below
are pin centres, read from the two abstracts.

=======================  ============================  ============================
Item                     ``goppingen_amc``             ``goppingen_amc8``
=======================  ============================  ============================
Outline                  216.972 x 136.620 um          186.408 x 117.450 um
Area                     29,642.7 um\ :sup:`2`         21,893.6 um\ :sup:`2`
West pins, M4 (86)       y = 45.612 to 78.924 um       y = 39.372 to 78.060 um
East pins, M4 (50)       y = 45.612 to 57.036 um       y = 39.564 to 77.916 um
North pins, M5 (65)      x = 3.084 to 203.052 um       x = 4.044 to 171.948 um
M9 straps, each net      10                            9
M8 straps, ``VDD``       6                             6
M8 straps, ``VSS``       7                             6
=======================  ============================  ============================

The straps keep their width, pitch and offsets (``VSS`` at 5.08 + 21.6 *n* um and ``VDD`` at
8.28 + 21.6 *n* um), so the Power section's rules hold on the smaller outline. The orientations
(``R0`` and ``MX``, never ``MY`` or ``R180``), the 2 um keep-out round the outline and the
obstruction over every metal are those of the base block. Size the channels of the top for the
new pin spans.

Macros
~~~~~~

The derivative has ten macros, eight register files and the two template RAMs, against 18 in
the base block. Lane *l*'s register file (``fakeregfile_128x64``) is
``u_core.g_lane[l].u_lane.u_hist.u_macro``, and template RAM *r* (``fakeram_256x64``, even bins
in 0 and odd bins in 1) is ``u_core.u_sequencer.g_template_ram[r].u_ram.u_macro``. The register
files stand upright at the north and south core edges. The template RAMs stand in the columns
between the lane tiles' register files, from x = 48.978 to 65.698 um (RAM 0, pins facing east)
and from 140.994 to 157.714 um (RAM 1, pins facing west), both from y = 37.824 to 79.824 um. The
sequencer is not fenced, and placement puts most of it west of RAM 0 and the cumulant engine
between the RAMs. The final DEF places the macros as follows.

=====================  ====================  ===========
Macro                  Lower left (um)       Orientation
=====================  ====================  ===========
lane 0 register file   36.666, 82.752        ``N``
lane 1 register file   82.458, 82.752        ``N``
lane 2 register file   128.682, 82.752       ``N``
lane 3 register file   174.906, 82.752       ``N``
lane 4 register file   36.666, 1.080         ``FS``
lane 5 register file   82.458, 1.080         ``FS``
lane 6 register file   128.682, 1.080        ``FS``
lane 7 register file   174.906, 1.080        ``FS``
template RAM 0         48.978, 37.824        ``FN``
template RAM 1         140.994, 37.824       ``N``
=====================  ====================  ===========

By the specification's estimates (1.5 mW a register file, 1.0 mW a template RAM), the macros
draw 14.0 mW, and any power or drop figure of the derivative rests on these estimates as the
base block's do.

Hierarchy, scan and clock
~~~~~~~~~~~~~~~~~~~~~~~~~

Every cell of the base design sits one level down, under ``u_core``, so the names in the
netlist, the SPEF, the scan chain record and the hand-off constraints start with ``u_core.``.
The block has the same 32 scan chains on the same ports, which hold 12,214 flops. Chains 0 to 30
have 382 flops each and chain 31 has 372. Generate the patterns from the derivative's netlist
and scan chain record, because the base block's patterns do not fit.

The hand-off sessions of that run read a mean clock arrival at the registers of 266.1 ps at
SS, 197.8 ps at TT and 159.1 ps at FF, against 293.6 ps at SS in the base block, and the hand-off
constraints count the port budgets from a register at that arrival. No sign-off figure of the
derivative (hold at FF, skew, power or IR drop) is given in this guide, and the base block's
figures do not carry over.
Time the instances flat at FF, as the Clock section says, before you sign off the top.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

Give the block to every views target. ``make views BLOCK=goppingen_amc8`` reads the layout in
``build/amc8``, writes the views into ``build/handoff-amc8/`` and its working files into
``build/handoff-amc8-scratch/``, and runs the read-back checks of the Views section. The files
are those of the base block with ``goppingen_amc8`` in place of ``goppingen_amc``:

==============================================  ==============================================
File                                            Contents
==============================================  ==============================================
``goppingen_amc8.gds``, ``.lef``, ``.v``,       the layout, abstract (macro
``.spef``                                       ``goppingen_amc8``), routed netlist and
                                                parasitics
``goppingen_amc8_SS.lib``, ``_TT.lib``,         timing views, libraries ``goppingen_amc8_SS``,
``_FF.lib``                                     ``goppingen_amc8_TT`` and ``goppingen_amc8_FF``
``goppingen_amc8_func_SS.sdc`` to               the hand-off constraints of each mode and
``goppingen_amc8_shift_FF.sdc`` (six files)     corner, written from the shared committed files
``goppingen_amc8_scan_chains.txt``              the scan chain record
==============================================  ==============================================

The derivative has no earlier release to hold its abstract to, so ``make release-views
BLOCK=goppingen_amc8`` is ``make views`` alone, and ``make views-compare`` stops with a failure
for it. ``scripts/test_views.sh BLOCK=goppingen_amc8`` spoils copies of the derivative's views
as the Read-back checks section describes.

In the run named at the start of this section, every read-back check passed. The abstract is
186.408 x 117.450 um with the 201 signal pins where the DEF places them. The three timing views
agree with the flat timing within 3.8 ps, and all six hand-off constraint files read back with
slacks equal to those of the committed constraints to 0.01 ps. The bad-input test caught all
ten of its spoiled inputs.
