Estimate at 666 ps
==================

This record times release 1.2's routed layout at 666 ps (1.50 GHz), before any layout run at
that clock, to find which paths the flow can close by sizing and threshold voltage and which
call for a change in the RTL. It reads the layout of the clean ``make signoff`` of release commit
a5c31f2 (final DEF SHA-256 8bfa491e), that run's slow-corner parasitics (sign-off extraction,
``parasitics/SS.spef``) and a copy of the functional constraints with only ``set period``
changed. Corner, derates, uncertainty (21 ps setup), port budgets and drivers are the committed
ones. The tables were written by::

    python3 scripts/period_estimate.py --release <release build> --period 666 --work <folder> \
      --paths 100 --threads 8

The script times the layout twice in openroad, side by side: at the committed period (709 ps),
where it must read the sign-off's setup slack within 0.05 ps, and at the new one. At 709 ps it
read +26.59 ps, the sign-off report's figure. Then at 666 ps:

====================================  ===================================
Figure                                At 666 ps, functional mode, SS
====================================  ===================================
Worst setup slack                     -16.41 ps
Total negative slack                  -1,520.6 ps
Failing endpoints                     296
Hold buffers on the 100 worst paths   0
====================================  ===================================

Failing endpoints by unit
-------------------------

==================  ==================  =========  ==========  ===========
Start unit          End unit            Endpoints  Worst (ps)  Total (ps)
==================  ==================  =========  ==========  ===========
``u_header``        ``u_header``        149        -16.18      -834.66
``u_cumulant``      ``u_cumulant``      89         -16.41      -382.32
``u_input_stage``   ``u_input_stage``   54         -13.28      -297.73
``u_sequencer``     ``u_sequencer``     1          -4.69       -4.69
``u_sequencer``     a lane              2          -0.86       -0.88
a lane              a lane              1          -0.32       -0.32
==================  ==================  =========  ==========  ===========

No port path, no macro pin and no path between units fails. Each failing path starts and ends
inside one of three units.

The worst paths
---------------

Depth counts the cell arcs of the data path after the launching register. The data path is
the delay from the register's output to the endpoint; wire is the part of it spent between a
driver and its load. Cells are named without their library suffix; L is LVT, SL is SLVT.

==========  =====  =========  ======  =======================================================  =========
Slack (ps)  Depth  Data (ps)  Wire    Path                                                     LVT cells
==========  =====  =========  ======  =======================================================  =========
-16.41      17     536.2      0.8%    ``u_cumulant``: ``vc_bottom[10]`` to ``sum_13[23]``      8 of 17
-16.18      18     542.5      0.7%    ``u_header``: ``window_q[2][2]`` to ``early_re[14]``     0 of 18
-15.36      22     533.0      1.1%    ``u_header``: ``addend[0]`` to ``bank_b[16][19]``        0 of 22
-15.10      23     538.2      1.2%    ``u_header``: ``addend[0]`` to ``bank_b[4][19]``         4 of 23
-13.28      19     540.9      0.5%    ``u_input_stage.u_phase``: ``mag_i1[5]`` to              8 of 19
                                      ``x_scaled3[12]``
==========  =====  =========  ======  =======================================================  =========

Their cells, in path order:

1. ``FAx1:SL OA22x2:SL AND3x1:SL AO221x1:SL OA21x2:SL OAI21x1:SL AO21x2:SL OA21x2:SL FAx1:L
   FAx1:L FAx1:L FAx1:L FAx1:L INVx1:SL AOI21x1:L AOI21x1:L OA21x2:L``
2. ``FAx1:SL FAx1:SL FAx1:SL FAx1:SL INVx2:SL FAx1:SL FAx1:SL FAx1:SL INVx1:SL OR2x2:SL MAJx2:SL
   OAI21x1:SL AOI21x1:SL INVx1:SL AO21x1:SL AO21x2:SL XNOR2x1:SL OAI21x1:SL``
3. ``INVx4:SL INVx4:SL XOR2x2:SL FAx1:SL FAx1:SL FAx1:SL FAx1:SL AOI21x1:SL MAJx2:SL MAJx2:SL
   OAI21x1:SL AOI21x1:SL AOI21x1:SL AOI21x1:SL AO32x1:SL AOI21x1:SL MAJx2:SL AOI21x1:SL MAJx2:SL
   MAJx2:SL MAJx2:SL XNOR2x1:SL``
4. ``INVx4:SL INVx2:SL AO32x1:SL FAx1:L FAx1:L INVx1:SL MAJx2:SL MAJx2:SL MAJx2:SL MAJx2:SL
   MAJx2:SL AOI22x1:SL AOI21x1:SL AOI21x1:SL OAI21x1:SL AOI21x1:SL OAI21x1:SL AOI21x1:SL OAI21x1:SL
   MAJx2:SL MAJx2:SL MAJx2:L XNOR2x1:L``
5. ``AO32x1:SL AO221x1:SL OA21x2:SL OA21x2:SL AO32x1:L FAx1:L FAx1:L MAJx2:L FAx1:L FAx1:L
   INVx1:SL MAJx2:L NOR2x1:SL OA21x2:SL OAI21x1:SL AOI21x1:SL OAI21x1:SL NAND2x1:SL AO32x1:L``

Over the 100 worst endpoints the paths are 20.6 cells deep on average (21.6 in ``u_header``,
18.7 in ``u_cumulant``, 20.0 in ``u_input_stage``), and wire is 0.9% of their data path delay.
These are arithmetic paths: adder trees of full adders (``FAx1``, the kit's only full adder)
ending in a carry chain. Their launch registers' outputs arrive 235 to 255 ps after the
capture clock, that is the launch clock's latency and clock to output less the capture
clock's latency.

Threshold voltage and power
---------------------------

The layout holds 84,403 cells (taps, fill and macros left out): 69,659 LVT and 14,744 SLVT,
17.5%. The limit of 32% leaves room for about 12,200 more SLVT cells.

The sign-off's power at 709 ps is 85.72 mW, 0.24 mW of it leakage, over a workload of
22,387 ns. The same workload at 666 ps takes 709/666 as many cycles a second, so its dynamic
power scales by 1.065 and leakage stays: about **91.2 mW** at 666 ps before any change to the
layout. Threshold swaps and upsizing add leakage and switched capacitance on top of that.

What the flow can fix and what needs the RTL
--------------------------------------------

- 87 of the 100 worst paths still hold LVT cells (up to 9 of 19). Swapping those to SLVT and
  upsizing are the flow's repair moves, and the slack needed is 16.4 ps plus the flow's 10 ps
  setup margin, about 5% of the data path. Release 1.2 was synthesized for 709 ps, and its
  repair stopped once 709 ps was met.
- 13 of the 100 worst paths are SLVT throughout, 11 of them in ``u_header``: the SOF
  correlator's 21-term sum (``window_*`` to ``early_re`` and ``early_im``, 17 bits, -16.18 ps)
  and the Hadamard accumulators (``addend`` to ``bank_b``, a 20-bit add of the pair into each
  bank, -15.36 ps), and the ``level1_folded`` to ``level3_folded`` maximum tree (-10.01 ps).
  ``FAx1`` has one size, so neither threshold voltage nor sizing can shorten these paths. A
  synthesis for 666 ps may map them to a faster adder; where it does not, the correlator's
  sum is the first change for the RTL: splitting it over one more beat, as its newest places
  are already split off.
