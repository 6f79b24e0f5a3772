Goppingen-AMC integration notes
===============================

Goppingen-AMC is delivered as a hard block for the chip top: GDS, an abstract (LEF), timing
views (Liberty) at SS, TT and FF, the routed netlist, parasitics (SPEF) and the constraints
of both modes. The receiver carries four instances, one per channelizer output, and each is
the same layout.

Connections
-----------

=====================  =====================================================================
Interface              What the top must provide
=====================  =====================================================================
``clk``                the core clock, 709 ps in functional mode and 5 ns in scan shift,
                       entering on the west edge
``rst_n``              a synchronous active-low reset, held at least one cycle. Hold the block
                       in reset after any scan operation.
``s_axis_*``           the channelizer output, registered no further than the 320 ps budget
``retune_*``           the upstream loop controller, within the 355 ps budget both ways
``m_axis_*``           the demodulator input, within the 285 ps budget
``scan_*``             the chip's scan controller: 32 chains, ``scan_en`` timed in shift mode
=====================  =====================================================================

Port budgets are counted from the mean clock arrival at the block's registers, so the top's
clock tree should deliver ``clk`` to the block's pin as it does to its own registers, less the
block's insertion delay (about 250 ps at SS).

Power
-----

The block's supply pins are its M8 and M9 straps. The block's own static IR drop is part of
the specification's 3% per rail, so the top must leave room for it. The macro powers behind
the power figures are the specification's estimates (1.5 mW a register file, 1.0 mW a template
RAM), not measured values.

Views
-----

``make views`` writes the views into ``build/handoff/`` from the final database of the
layout, and then reads every view back. It does not run the layout again, so run it after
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
``goppingen_amc.spef``                          the parasitics of the routed wires
``goppingen_amc_func_SS.sdc`` and the other     the hand-off constraints of each mode and
five of ``func`` and ``shift`` at ``SS``,       corner, resolved on this layout
``TT`` and ``FF``
==============================================  ==============================================

Timing views
~~~~~~~~~~~~

Each timing view is written in a session of its own, which reads only that corner's cell
libraries, the macros' typical Liberty and the extracted parasitics. The kit has one set of
extraction rules, so every corner reads the same SPEF. The views come from the functional
constraints without the port drivers, which name a slow-corner cell and which a timing model can
count into every arc. ``scan_en`` is held at 0 in that mode, so it has no arcs in the views.

The setup and hold of the inputs include the block's on-chip variation derates, and the
clock-to-output arcs do not, so the top's cell derates apply to those arcs. Time the top with a
propagated clock, because with an ideal clock the timer takes the block's insertion delay out of
its arcs.

The register files and template RAMs have a typical Liberty view only, which the SS and FF
sessions read as well. Any SS or FF figure whose path passes through one of these macros is
therefore an estimate, and the read-back check marks it as one.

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
