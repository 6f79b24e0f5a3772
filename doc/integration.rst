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
layout. It does not run the layout again, so run it after every layout that you hand off.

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
``goppingen_amc_func.sdc``,                     the constraints of both modes, as the block
``goppingen_amc_shift.sdc``                     was built to them
==============================================  ==============================================

Each timing view is written in a session of its own, which reads only that corner's cell
libraries, the macros' typical Liberty and the extracted parasitics. The kit has one set of
extraction rules, so every corner reads the same SPEF. The views come from the functional
constraints without the port drivers, which name a slow-corner cell and which a timing model can
count into every arc. ``scan_en`` is held at 0 in that mode, so it has no arcs in the views.

The setup and hold of the inputs include the block's on-chip variation derates, and the
clock-to-output arcs do not, so the top's cell derates apply to those arcs. Time the top with a
propagated clock, because with an ideal clock the timer takes the block's insertion delay out of
its arcs.

After writing the views, ``make views`` reads the abstract back with the technology LEF and
reads the three timing views into one timing session, a corner each. Every view must carry the
abstract's signal pins, each with arcs except ``scan_en``, and the clock-to-output of
``m_axis_tvalid`` at FF must be below that at SS. The target prints that clock-to-output and the
setup and hold of ``s_axis_tvalid`` at every corner, and fails where a check does not hold.
