Own checks
==========

Goppingen-AMC's sign-off judges the routed ASAP7 block's timing, layout and function from the
project's files. Four checks of the project's own cover what it does not
measure: the scan chains of the routed netlist, the reset from an unknown state, the layout
targets of the physical plan and the hold buffers of the shift mode. You run them from the project's root with make.

=========================  ========================================================  ========
Target                     Check                                                     Run time
=========================  ========================================================  ========
``make scan-check``        shift through all 32 chains of the routed netlist         15 s
``make xcheck``            reset from unknown state, RTL and routed netlist          40 s
``make targets``           utilization, SLVT share, clock tree, ports, spare cells   45 s
``make shift-holds``       hold buffers, at most 300 in the shift mode, 460 in all   5 s
``make own-checks``        all four, then one OWN CHECKS PASS, OPEN or FAIL line     2 min
``make own-checks-bad``    each check on bad inputs, which must fail                 3 min
=========================  ========================================================  ========

The checks read copies of the flow's results in ``build/checks/flow``, so a layout run in
progress cannot change their input halfway. A missing copy is taken from ``build/flow`` when
a check needs it, and ``make checks-copy`` takes fresh copies of all of them. Each check
prints its progress, a table and a last line with PASS or FAIL, and exits non-zero on a failure
or when it cannot run. The simulator's command lines are in ``tools/sim.mk``, and the layout
report runs in the flow's layout tool. Every check uses at most three threads
(``SIM_THREADS``, ``CHECK_THREADS``).

Simulation of the netlist
-------------------------

Both simulations of the routed netlist (``6_final.v``) run without delays, on cell models that
``scripts/cell_models.py`` writes into the build folder from the slow-corner Liberty files.
Combinational cells take their Liberty function, and scan flops their ``next_state``. The
register file and template RAM models are those of ``sim/``.

The clock gate model treats an unknown enable as closed. In four states an unknown enable
would otherwise give an unknown gated clock, whose rising edge still clocks the registers
behind it, and a gate that reset does not open would pass unseen. The RTL runs take the same
model for the clock gate cell of ``amc_clock_gate``.

Scan shift
----------

``scripts/scan_shift/check.py`` holds ``scan_en`` at 1 and shifts 1,100 cycles of random bits
into all 32 ``scan_in`` ports at once, from a netlist whose flops start unknown. For each
chain it takes the first cycle in which ``scan_out`` is known as the chain's length, and then
requires every later bit to be the input bit of that many cycles before, inverted or not
throughout. It compares the length with the stitch record of the flow (``scan_chains.txt``)
and, with the polarity, with the chain that it traces through the netlist from ``scan_in`` to
``scan_out`` over buffers and inverters. A chain fails if any of these differ, if its output
carries another chain's data, or if it is longer than ``SCAN_CHAIN_MAX`` (500).

Because every chain gets its own random bits, a cut chain shows as an output that stays
unknown, and two chains crossed at equal positions show as data from the wrong ``scan_in``
even though both lengths still agree.

Reset from unknown state
------------------------

``scripts/xcheck/check.py`` runs ``scripts/xcheck/xcheck_tb.sv`` on the RTL and on the routed
netlist in four states, with every register and memory unknown at the start. Reset follows
the interface description (Goppingen-AMC interface, Reset): with *a* the first edge at which
``rst_n`` is sampled low, the testbench requires from edge *a* + 3 on, and through 300 idle
cycles after reset, that ``m_axis_tvalid``, ``retune_valid``, ``m_axis_tdata``,
``m_axis_tuser`` and ``retune_data`` are known and 0. The inputs carry random data with
``s_axis_tvalid`` at 0. The design's own assertions are switched on once reset has acted.

Outputs alone do not show a register that reset missed, because the design clears its
valid bits through the count enable before anything reaches a port. The check therefore also
prints, just after edge *a* + 3, every register that the RTL clears when ``reset_local_n`` is
low (found by ``scripts/xcheck/reset_registers.py`` from the RTL, and in the netlist by the
flop names that synthesis keeps). These must all be known, and equal to the values of the
first run in every later run.

==================  ============================================================================
Run                 Start and reset
==================  ============================================================================
reset               unknown state, ``rst_n`` low from the start for 4 cycles
short reset         the same with a reset pulse of one cycle
scan                ``scan_en`` at 1 for 600 cycles with random ``scan_in``, then ``scan_en`` at
                    0 and ``rst_n`` low on the same edge, for 4 cycles
random scan 1, 2    RTL only: the scan run from a random two-state start of the whole block,
                    with a reset of 4 and of 1 cycle
scan 1, 2           netlist only: the scan run with two seeds, with a reset of 4 and of 1 cycle
==================  ============================================================================

The netlist's scan runs shift longer than the longest chain, so every flop holds random data
when reset comes. A clock gate that stays closed during reset, where the plan has every gate
open (Goppingen-AMC implementation plan, Reset and modes), then leaves registers at values
other than their reset values. The RTL has no chains, so its random scan runs start
from random register values instead, which is what a shift leaves behind.

Layout targets
--------------

``scripts/report_targets.tcl`` reads the final database (or a DEF, with ``TARGETS_DESIGN``)
with its parasitics and the libraries of the SS and TT corners, and the spare cell record of
the place stage (``spare_cells.txt``, or another with ``SPARE_RECORD``). It reports the items
below. ``TARGET_LIMITS`` changes a limit (for example ``TARGET_LIMITS=slvt_share=0.10``), and
the spare limits are named ``spare_distance`` and ``spare_registers_per_unit``.

========================  ===============================================================  =========
Item                      Measure                                                          Limit
========================  ===============================================================  =========
utilization               cell and macro area over the core area, without taps and         75%
                          fillers
SLVT share                SLVT cells over all cells, without taps, fillers and macros      32%
clock latency and skew    clock arrival at the flops, midway between early and late, at    reported
                          SS and TT
clock pin slew            greatest slew at TT at the clock pins of flops, macros and       60 ps
                          clock gates
port registers            clock arrival of the registers on the paths of ``s_axis``,       ±30 ps
                          ``retune``, ``rst_n`` and ``m_axis``, from the mean arrival
spare record              lines of the record that cannot be read                          none
spare groups complete     recorded groups whose cells are all in the design with their     all
                          recorded masters, which must be those of ``SPARE_TIES`` and
                          ``SPARE_GROUP``
spare cells by type       spares in the design for each master, and in the record          reported
spares in tile            whole groups, spare cells and spare registers in each lane tile  reported
spare distance            greatest Manhattan distance from a logic cell to the centre of   22 um
                          the nearest whole group
spare registers           spare registers within ``spare_distance`` of each unit's cells   4 or more
spare places and status   spares more than 1 nm from their recorded place, or not fixed    none
spare pins                inputs off the group's tie net, outputs on a net with another    none
                          pin, and tie nets with a pin other than the group's inputs and
                          its TIELO output
========================  ===============================================================  =========

The latency figures are the minimum, mean and maximum over the flops. The macros and clock
gates hang off the tree and are left out of them, as the port budgets' mean arrival leaves
them out. The scan ports are left out of the port registers because the shift mode times them
at 5 ns.

The spare rows measure the groups that the place stage laid over the core (Goppingen-AMC
implementation plan, Spare cells). Logic cells are the standard cells other than spares,
taps, fillers, decaps and macros, each taken at its centre. The centre of a group is the
centre of its cells' bounding box, and only whole groups count. The distance row names the
logic cell that sets the figure and the group nearest to it, and prints the first cells over
the limit.

The lane tiles are those of the floorplan. The core is cut into eight columns of equal width
and into north and south halves, so north column N holds the register file of lane N and south
column N that of lane N + 8. A group counts in the tile of its centre, a cell in that of its
own.

The units are the first part of the instance names (``g_lane[0]`` to ``g_lane[15]``,
``u_header``, ``u_cumulant``, ``u_input_stage``, ``u_sequencer``, ``u_west_port`` and
``u_east_port``), and the two template RAM wrappers (``u_sequencer.g_template_ram[0]`` and
``[1]``) count apart from the sequencer. A spare register counts for a unit when the Manhattan
distance from its centre to the bounding box of the unit's cells is at most ``spare_distance``.

A missing record, a line that cannot be read and a recorded spare that the design lacks each
fail the check. The first few spares that fail a row are printed above it.

Shift hold buffers
------------------

``scripts/hold_buffers.py`` reads the routed netlist, takes every instance that hold repair
named (``hold*``, ``eco_hold*``) as a hold buffer, follows it to the pins where its chain of
buffers ends and sorts it by those pins (``runs/hold_buffers.rst``). ``make shift-holds``
fails when the scan shift class (scan inputs), the scan enable class (the ``scan_en`` tree)
and the scan out class together hold more than ``SHIFT_HOLD_MAX`` buffers, 300 for release
1.2, whose goal it is, or when all hold buffers number more than ``HOLD_BUFFER_MAX``, release
1.3's 460, which release 1.6 set as its bar. The chains are ordered by clock leaf after the tree is built
(``flow/scan_order.tcl``), so these classes hold the scan input links and the crossings
between clock branches. Buffers that serve a shift path and a functional path are counted as
mixed and stay out of the figure.

A miss of this check can be listed in ``signoff/pending`` under the key
``own_checks:BLOCK:hold_buffers``. ``scripts/listed_miss.sh`` then runs the check as usual and
reports the miss as open instead of failing, and it fails when the check passes while the row is
still there. ``make own-checks`` ends with OWN CHECKS OPEN while such a row stands, and CI runs
the check the same way. The check's bad inputs call it directly, so they still fail.

Bad inputs
----------

``scripts/test_own_checks.sh`` (``make own-checks-bad``) plants one fault at a time in a copy
of the input and passes only if the matching item fails. Flops are counted from 0 along each
chain.

======================  ==========================================  ================================
Case                    Bad input                                   Failure seen
======================  ==========================================  ================================
scan-cut                chain 5 cut in the middle (``SI`` of its    chain 5: ``scan_out`` stays
                        flop 247 left open)                         unknown
scan-swap               flop 200 of chains 7 and 8 take each        chains 7 and 8 carry the other's
                        other's ``SI``                              ``scan_in``
xcheck-lane-gate        RTL copy whose lane clock gate enable       16 reset registers differ
                        lacks reset                                 (``u_lane.active``)
targets-tight-limit     SLVT limit set to 10%                       SLVT share 17.7% fails
targets-slvt-def        ``INVx1`` and ``AO32x1`` turned to SLVT     SLVT share 43.9% fails
                        in a DEF copy
targets-spare-moved     ``spare_g040_nand2_0`` moved four sites     spare places fails, 1 moved
                        east in a DEF copy
targets-spare-output    its output ``Y`` added to net ``_0001_``    spare outputs fails, 1 driving
                        in a DEF copy                               a net
targets-spare-input     its input ``A`` taken off the tie net in a  spare inputs fails, 1 pin off
                        DEF copy                                    the tie net
targets-spare-distance  spare distance limit set to 8 um            spare distance fails
targets-spare-record    record copy naming ``spare_g040_inv_7``     spare groups complete fails,
                        for ``spare_g040_inv_1``                    group 40 lacks a cell
targets-used-short      the spare trial's record of spares in use   spares used fails
                        without its first spare
targets-used-extra      that record with a free XOR2 added          spares used fails
shift-holds-tight       shift hold limit set to 0                   the netlist's shift hold
                                                                    buffers fail the limit
hold-total-tight        hold buffer limit set to 0                  all hold buffers fail the limit
======================  ==========================================  ================================

The lane gate fault passes the four-state reset run, in which the lanes' busy signal happens
to be known and opens the gate, and fails the scan runs.

Latest results
--------------

The checks were run by ``make own-checks`` on the development build of release 1.6 (RTL
c7ae416, flow c53441e, run record ``runs/release_1_6.rst``), the layout that its whole
sign-off judged.

===================================  ======================================  ==========  ======
Item                                 Figure                                  Limit       Result
===================================  ======================================  ==========  ======
scan chains                          32 chains, 15,802 flops, longest 494    500         pass
reset, RTL and routed netlist        9 runs, outputs known and 0 from a + 3              pass
utilization                          66.9% (13,431 + 5,899 of 28,884 um²)    75%         pass
SLVT share                           25.3% (22,508 of 88,970 cells)          32%         pass
clock pin slew at TT, flops          39.7 ps                                 60 ps       pass
clock pin slew at TT, clock gates    48.3 ps                                 60 ps       pass
clock pin slew at TT, macros         42.9 ps, 0 of 18 pins over              60 ps       pass
port registers at SS                 worst -6.2 ps, 135 registers            ±30 ps      pass
port registers at TT                 worst -5.5 ps                           ±30 ps      pass
spare distance                       20.0 um, worst cell                     22 um       pass
hold buffers                         406, 83 in the shift mode               460, 300    pass
===================================  ======================================  ==========  ======

``scripts/test_own_checks.sh`` missed none of its 14 bad inputs on the same layout.

An earlier layout (RTL 081a909, flow 19208c2) missed the clock-pin slew on five macro clock
pins (89.4 ps at TT), because the register files of lanes 5 to 7 hung on a ``BUFx4`` and the
template RAMs' clock gate drove their clock pins directly. The flow now gives every macro a
``BUFx12f`` of its own (``runs/macro_clocks.rst``).

Not checked
-----------

The simulations run without delays, so they show neither hold nor shift timing, which the
shift mode of sign-off times. The spare rows read places and connections only, and do not
check the spares' power pins or whether the router can reach them. The scan check shifts only and never captures. The reset check
idles after reset and runs no traffic. The reset registers of the threshold table sit in a
generate block and are probed in the netlist but not in the RTL.
