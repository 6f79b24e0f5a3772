Constraints
===========

Goppingen-AMC has one clock, ``clk``, entering on the west edge, and two timing modes. The
functional mode runs the clock at the specification's 709 ps (1.41 GHz). The scan shift mode
runs it at 5 ns with ``scan_en`` free, so that both the shift paths and the functional paths
are timed at the slower clock. Each mode has its own SDC in ``constraints/``, written in ps and
fF as the ASAP7 libraries are.

=========  =================================  ======  ================================
Mode       SDC                                Period  ``scan_en``
=========  =================================  ======  ================================
``func``   ``goppingen_amc_func.sdc``         709 ps  held at 0 by case analysis
``shift``  ``goppingen_amc_shift.sdc``        5 ns    timed as an input (40% budget)
=========  =================================  ======  ================================

Both files set the same clock margins, derates, drivers and loads, and differ in the period,
the port budgets and the case analysis. The functional SDC takes its period from a Tcl variable
``PERIOD`` where one is set before it is read. ``PERIOD`` = 666 times a layout at the 666 ps
(1.50 GHz) grade of releases 1.3 to 1.7, as ``signoff/goppingen_amc_666.toml`` and
``signoff/goppingen_amc8_666.toml`` do. That grade is an open goal, for the reason that Clock
margins and derates gives.

Clock margins and derates
-------------------------

===========================================  ===========================================
Setting                                      Value
===========================================  ===========================================
Setup uncertainty                            21 ps
Hold uncertainty                             8 ps
Derate on every cell and net                 0.95 early, 1.05 late
Derate on ``fakeregfile_128x64`` and         0.90 early, 1.10 late (cell delays), on
``fakeram_256x64``                            their slow and fast views
===========================================  ===========================================

The platform ships a single, typical Liberty view for each of the two macros. The flow and the
sign-off time them at the slow and fast corners by views of their own, which
``flow/corner_ratios.py`` and ``flow/macro_liberty.py`` write into the build's ``lib/`` folder:
the typical view with its delays and output slews, its setup times and its hold times each
multiplied by the kit's own ratio from TT to that corner. The ratios come from a short LVT path
of the kit (``DFFHQNx1``, ``NAND2x1``, ``XOR2x1``, ``AO22x1``, ``DFFHQNx1``), timed at TT, SS
and FF with no wires:

======  ====================  ============  ===========  =============================
Corner  Path delay            Setup time    Hold time    Register file at the corner
======  ====================  ============  ===========  =============================
TT      84.31 ps              9.19 ps       3.30 ps      218 ps out, 50 ps setup/hold
SS      120.62 ps (x 1.4307)  16.17 ps      5.91 ps      312 ps out, 88.0 ps setup,
                              (x 1.7601)    (x 1.7905)   89.5 ps hold
FF      63.75 ps (x 0.7562)   10.03 ps      8.07 ps      165 ps out, 54.6 ps setup,
                              (x 1.0910)    (x 2.4471)   122.4 ps hold
======  ====================  ============  ===========  =============================

A memory's own paths need not scale as logic does, so the 10% derate on the macros' cell
delays stays on top of their corner views. The macros' timing checks take the views' values.
Note that the fast view's hold time is larger than the typical one, as the kit's flop's is, so
the macro inputs need their clock early rather than more hold buffers (Clocking in the plan).

The two views leave the register files' write data and mask pins no room for hold padding at
666 ps, between the slow view's 88 ps setup and the fast view's 122 ps hold.

Drivers and loads
-----------------

Every input, the clock included, is driven by ``BUFx4_ASAP7_75t_R``. The ``retune`` outputs
carry 10 fF because the loop controller sits farther away, and every other output carries 5 fF.

Port budgets
------------

A port budget is the part of the period spent outside the block. It is counted from the mean
arrival of ``clk`` at the registers, not from the clock port, so that the clock tree's
insertion delay drops out on both sides of the port and the budget does not move when the
tree changes. The SDC gets this reference from the sign-off command's procedure ``at_mean_arrival``.
Before the tree is built the procedure returns the ideal clock, and after it a register whose clock
arrives at the mean. If you read the SDC in a flow of your own, read it again once the tree
exists, with ``clock_tree_built`` set to 1.

What is left inside the block is the period minus the budget and the setup uncertainty. It
must cover the port buffer, the wire to or from the port register, and the register's setup
time or clock-to-output delay. For ``s_axis`` you get 709 - 320 - 21 = 368 ps, for example.
The budgets are the same number of picoseconds at the 666 ps grade, so there the 43 ps come
out of what is left inside.

=====================================  =========  ==========  ==========  ===========
Ports (functional mode)                Direction  Max budget  Min budget  Left inside
=====================================  =========  ==========  ==========  ===========
``s_axis_*``                           in         320 ps      0           368 ps
``retune_ready``                       in         355 ps      0           333 ps
``retune_valid``, ``retune_data``      out        355 ps      0           333 ps
``m_axis_*``                           out        285 ps      0           403 ps
``rst_n``, ``scan_en``, ``scan_in``    in         354.5 ps    0           333.5 ps
``scan_out``                           out        354.5 ps    0           333.5 ps
=====================================  =========  ==========  ==========  ===========

The stream budgets follow the neighbours. The channelizer on the west and the demodulator on
the east sit next to the block, while the loop controller is farther away, so the ``retune``
port gives up the most time outside. Every other port gets half the period.

In shift mode the scan ports get 40% of 5 ns (2 ns), which leaves about 3 ns for the
``scan_en`` buffer tree that reaches every flop and for the chain ends at the north edge.
Every other port gets half the period (2.5 ns). The minimum budget is 0 everywhere, so hold is
checked against an outside path with no delay of its own.

``rst_n`` is synchronous. It enters one west port register and is timed like any other
input, with no exception.

Exceptions
----------

The constraints hold one exception. In functional mode ``scan_en`` is held at 0 by case
analysis, because it is 0 in normal operation, and the shift paths through the scan flops and
the clock gates' test enable would otherwise be timed at the functional period. The line carries this reason
as a comment. The shift mode leaves ``scan_en`` free, so that its own paths are timed there.

There are no false paths, multicycle paths or clock groups. The flow reads the functional SDC
as it is, and lifts the case analysis only around hold repair, so that the shift paths also get
hold padding while setup repair is not steered by ``scan_en``.

Scan in sign-off
----------------

The scan ports stand in the RTL from the start, with ``scan_out`` tied to 0. The flop swap and
the chains are made in the layout, so the sign-off configuration lists ``scan_in`` and
``scan_out`` as inserted ports and compares the layout with the RTL with ``scan_en`` at 0.

Floorplan and scan check
------------------------

``scripts/check_floorplan.tcl`` holds a placed design and the flow settings to the physical
plan. It reads the DEF named by ``CHECK_DEF`` and the settings in ``flow/config.mk``::

    CHECK_DEF=build/flow/results/3_place.def openroad -exit -no_splash scripts/check_floorplan.tcl

It prints one PASS or FAIL line for each item and exits with 1 if any item fails.

=========================  ===============================================================
Item                       Rule
=========================  ===============================================================
``settings/*``             ``DIE_AREA`` and ``CORE_AREA`` equal to the frozen outline,
                           signal routing M2 to M7, 32 scan chains of at most 500 flops,
                           a halo
``outline/die``, ``core``  the DEF's die and core boxes equal to the frozen outline (die
                           0 0 216.972 136.620, core 1.08 1.08 215.892 135.540 um) to the
                           nanometre
``utilization``            cell and macro area over the core area, reported, at most 75%
``macros/legal``           inside the die, on the 1 nm grid, fixed, not overlapping
``macros/halo``            no other instance within ``MACRO_HALO`` of a macro
``macros/register_files``  lanes 0 to 7 in the north row (R0) and 8 to 15 in the south row
                           (MX), in order from west to east, pins facing west and the
                           lane's own logic west of them
``macros/template_rams``   pins facing the centre of the sequencer's cells
``pins/sides``             86 west pins and 50 east pins in the middle third of their
                           edges, 65 scan pins on the north edge clear of the register
                           files, all on M2 to M7
``routing/layers``         no signal wire above M7, once the design is routed
``supply/*``               every supply pin on a supply net, each net in one piece and
                           reaching every instance
``scan/*``                 every flop a scan flop, ``scan_en`` reaching every scan enable,
                           32 chains from ``scan_in[i]`` to ``scan_out[i]`` of at most 500
                           flops, every scan flop on a chain, no chain ending on the first
                           reset register, and every spare register (``spare_g*``) on no
                           chain and off ``scan_en``
=========================  ===============================================================

The 63% figure applies to the first netlist with scan flops, which sizes the core. Placement
adds taps, buffers and the clock tree, so the placed figure is reported against a ceiling of
75%, above which routing becomes doubtful.

``scripts/test_check_floorplan.sh`` shows that the check catches bad input. It writes five
faulty copies of the placed design (a register file turned to face east, ``s_axis_tvalid``
moved to the north edge, a buffer beside a macro with no rail, a die one site wider, and a
spare register's scan enable put on ``scan_en``) and expects the matching item to fail in
each. You give it the placed DEF to spoil::

    scripts/test_check_floorplan.sh build/flow/results/3_place.def
