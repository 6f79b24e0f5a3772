First full synthesis
====================

This run is the first synthesis of the complete top, with every unit in place, and it sets
``LANES``. The RTL was that of commit a46dfc5 at ``LANES`` = 16, synthesized by ``make synth``
with the flow of commit f8234c5: slow-corner LVT and SLVT libraries, every register kept with
its polarity, no flip-flop without a scan twin, the instantiated clock gates kept and the
functional constraints of ``constraints/goppingen_amc_func.sdc``. Units are kept apart in
names only, so the counts below come from the flat netlist (``flow/unit_cells.py``,
``build/flow/reports/synth_units.txt``).

Cells by unit
-------------

=====================  ======  ========  ========  ======  ======
Unit                   Copies  Cells     Per copy  Flops   Macros
=====================  ======  ========  ========  ======  ======
``g_lane[*].u_lane``   16      30,748    1,921     6,096   16
``u_header``           1       14,279    14,279    2,559   0
``u_cumulant``         1       13,577    13,577    1,641   0
``u_sequencer``        1       10,603    10,603    3,385   2
``u_input_stage``      1       6,094     6,094     1,461   0
top level              1       1,144     1,144     0       0
``u_east_port``        1       860       860       446     0
``u_west_port``        1       552       552       193     0
Total                          77,857              15,781  18
=====================  ======  ========  ========  ======  ======

The top-level cells are the buffers and gates that synthesis left between the units. Of the
cells, 82.2% are LVT and 17.8% SLVT. The estimate met 709 ps with 8 ps to spare.

Lane count
----------

The first placement of this netlist held 81,049 cells, taps and macros left out. Each further
lane adds about 1,920 synthesized cells and some 2,000 placed ones, so 17 lanes would place
about 83,000 cells and 18 about 85,000. Sixteen lanes is nearest 80,000, and ``LANES`` stays 16.

The 15,781 flops fill the 32 scan chains to 494 of the 500 flops allowed. A design that grows
by more than 1.4% in flops needs longer chains or more of them.
