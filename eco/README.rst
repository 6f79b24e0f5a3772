Release 1.1 ECO
===============

Release 1.1 adds the sweep state to status word 0 bits 3:1 (Goppingen-AMC interface, Status
report) as a functional ECO on the routed release 1.0 layout. The release's RTL, testbench,
flow scripts, settings and constraints stay as they are, and ``make final`` still rebuilds the
release database. Everything that release 1.1 changes stands in this folder:

=========================  ==================================================================
File                       Content
=========================  ==================================================================
``status_state.patch``     RTL, model, test case generator and testbench changes, applied by
                           ``make eco-src`` to a copy under ``build/eco/src``
``design.json``            the patched design, for synthesis and the sign-off of the ECO
``status_state.v``         the logic that the ECO adds, written against the release netlist's
                           flop outputs, with its timing constraints in ``status_state.sdc``
``cells_tcl.py``           turns the synthesized logic into the layout script's cell list
``layout.tcl``             the layout stage: places, clocks, stitches, pads and routes the
                           logic on the release database
``extract.tcl``            parasitics of a stage's DEF, extracted as the sign-off does
``repair.tcl``             timing on those parasitics with hold repair, and the final check
``mutants.py``             hand-made mutants of the added logic against the patched
                           testbench (``make eco-mutants``)
``eco.mk``                 make rules of the ECO
=========================  ==================================================================

The patched RTL is synthesized on its own (``make eco-ref``) as the reference for equivalence
and to list the registers that the change adds. It is never laid out.

Estimate
--------

The change adds 21 registers to the sequencer: the retune valid delayed twice, a 16-bit settle
counter with its open flag and output register, and the sweep flag. Mapped alone to the
release's cells (``make eco-logic``), the logic takes 114 cells: 21 flops, 37 inverters, most
of them on the inverted flop outputs that it reads, and 56 other gates, three of which (AO21)
turn the snapshot flops' constant zero into the new bits. About 15 hold buffers can be
expected where the new flops read flops of the same clock leaf directly, so the ECO should add
about 130 cells.

The nets routed again are the 114 new output nets, about 30 release nets that the logic taps
(flop outputs, the packet start, the snapshot flops' inputs), the clock leaf and scan enable
nets of the new flops, and the scan chain nets where the new flops are stitched in: about 160
nets. The sign-off of the ECO holds ``cells_added`` and ``nets_rerouted`` to twice these
estimates, 260 and 320.

The layout stage then added 156 cells, 26 more than the estimate: 114 of logic, 17 hold
buffers and 25 buffers that isolate the tapped release flops from the new wiring, which the
estimate did not foresee. The sign-off counted 229 nets routed again (``runs/release_1_1.rst``).
