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
