Static IR drop, releases 1.0 and 1.2
====================================

Goppingen-AMC is fed from ten VDD and ten VSS straps on M9, 21.6 um apart, which are the
block's supply pins and the sign-off's source points. Below them the grid of
``flow/pdn.tcl`` runs M8 across and M7, M6 and M5 down to the M1 and M2 rails, and stops a
2 um halo short of each register file and template RAM, whose own M5 straps join the macro's
M4 pins. The grid is the same in both layouts. The static drop that the sign-off reports fell
from 2.24% on the layout of release 1.0 (commit ce629fd, which release 1.1's ECO of 156 cells
left at 2.2427%) to 1.42% on the layout of release 1.2 (commit a5c31f2). This record shows
where the worst drop sits in each layout and what draws the current around it.

How it was read
---------------

No build of ce629fd was on disk. You rebuild it in a clone of its own, with ``build/``
linked to an empty folder, and run only the power and IR checks of the sign-off on it:

.. code-block:: text

   git clone -q <repository> r10 && cd r10 && git checkout -q ce629fd
   ln -sfn <empty folder> build
   make final THREADS=4
   signoff run signoff/goppingen_amc.toml --only power,ir -j 4 --out <release 1.0 IR run>

The final DEF's SHA-256 begins ``10790fe2aee03963``, the value that the Release 1.0 record
(``release.rst``) gives for the release layout, so the rebuild is that layout. The sign-off run
ended in SIGNOFF PARTIAL, as ``--only`` does, with both checks passed and the power at
87.51 mW. Release 1.2 was not rerun. Its figures come from the sign-off folder of the clean
``make signoff`` of a5c31f2 that the Release 1.2 record cites. Both runs used sign-off 1.6d,
the same resistances and the same twenty source shapes.

``scripts/ir_map.py`` read each folder with its layout's final DEF. The ``--at`` points ask
for the drop and its feed at the other layout's worst point:

.. code-block:: text

   python3 scripts/ir_map.py <release 1.0 IR run> <release 1.0 build>/flow/results/final.def \
     --at 189.324 133.65 --at 215.649 54
   python3 scripts/ir_map.py <release 1.2 sign-off run> <release 1.2 build>/flow/results/final.def \
     --at 153.252 62.37 --at 153.306 62.1

The script checks its reading against the sign-off's own. The worst drop of each voltage
table must equal the one in ``ir/NET.log``, and the power that the IR run was fed must equal
the log's total. The power of each instance is the one in ``ir/NET.tcl``, which the IR run
used. It equals ``power/instances.tsv`` except on the 18 macros, which carry 26.0 mW more
there, the specification's 1.5 mW for a register file and 1.0 mW for a template RAM.

The reports say::

   ce629fd  drop/VDD  2.2427 % (at most 3), 15.7 mV at u_cumulant._18791_ (153.252, 62.37)
   ce629fd  drop/VSS  2.0597 % (at most 3), 14.4 mV at rebuffer5660 (153.306, 62.1)
   a5c31f2  drop/VDD  1.4189 % (at most 3), 9.93 mV at macro_clock_buffer_12 (189.324, 133.65)
   a5c31f2  drop/VSS  1.3106 % (at most 3), 9.17 mV at output87 (215.649, 54)

Before and after
----------------

The distances are from the worst node to the nearest shape of the same net. Power within a
radius is that of the instances whose supply node lies inside it.

=================================  ==============================  ==============================
Figure (VDD)                       ce629fd, release 1.0 and 1.1    a5c31f2, release 1.2
=================================  ==============================  ==============================
Worst drop                         15.70 mV, 2.2427%               9.93 mV, 1.4189%
Mean drop                          3.60 mV                         3.52 mV
Worst node                         (153.25, 62.37) um              (189.32, 133.65) um
Cell at the node                   ``u_cumulant._18791_``, AND2x2  ``macro_clock_buffer_12``,
                                                                   BUFx12f
Place                              right of template RAM 1         top edge, between the
                                                                   register files of lanes 6
                                                                   and 7
Power within 10 um                 1.170 mW, 1,124 instances       0.220 mW, 304 instances
Power within 25 um                 7.125 mW                        3.575 mW
Nearest M9 source                  5.43 um                         7.44 um
Nearest M8 strap                   9.91 um                         16.57 um
Nearest M7 strap                   1.68 um                         2.20 um, which ends 1.7 um
                                                                   below the node
Nearest M5 strap                   4.26 um                         1.19 um
Drop at the other's worst node     9.04 mV at (189.32, 133.65)     2.31 mV at (153.25, 62.37)
Power of the block                 87.51 mW                        85.72 mW
=================================  ==============================  ==============================

=================================  ==============================  ==============================
Figure (VSS)                       ce629fd, release 1.0 and 1.1    a5c31f2, release 1.2
=================================  ==============================  ==============================
Worst drop                         14.42 mV, 2.0597%               9.17 mV, 1.3106%
Worst node                         (153.31, 62.10) um,             (215.65, 54.00) um, east
                                   ``rebuffer5660``                edge, ``output87``
Power within 10 um                 1.190 mW                        0.934 mW
Nearest M9 source                  2.17 um                         15.37 um, beyond the last
                                                                   strap
Drop at the other's worst node     7.85 mV at (215.65, 54.00)      2.38 mV at (153.31, 62.10)
=================================  ==============================  ==============================

Power within 10 um of the worst VDD node, by unit:

=========================  ==========  ==================================================
Layout                     Power (mW)  Unit or cell group
=========================  ==========  ==================================================
ce629fd                    0.661       ``u_cumulant``, 793 cells
ce629fd                    0.264       rebuffers of the flow, 199 cells
ce629fd                    0.158       clock buffers, among them ``clkbuf_2_3__f_clk`` and
                                       ``clkbuf_0_u_cumulant__01465_`` (BUFx16f)
a5c31f2                    0.104       ``g_lane[7]``, 269 cells
a5c31f2                    0.089       ``macro_clock_buffer_12`` and ``_13`` (BUFx12f)
a5c31f2                    0.013       ``clkbuf_leaf_15_g_lane_7__u_lane__0426_``
=========================  ==========  ==================================================

Cause
-----

The fall comes from placement, not from the grid, whose stripes are the same shapes in both
DEFs. In release 1.0 the worst node sits in a strip right of template RAM 1, between x 151 and
158 um and y 45 and 91 um. The core's VDD strap on M5 at x 152.8 um stops at y 45.3 and starts
again at y 91.5, cut by the RAM's halo, so the VDD straps on M5 there are 9.2 um apart (the
RAM's own at 148.94 um and the core's at 158.17 um) against 5.4 um elsewhere, and the rails
carry the cells' current further. In that layout the busy part of ``u_cumulant`` stood there.
Within 10 um of the worst node are its ``iq[]`` registers (SDFHx4, about 5 uW each),
110 full adders, 199 rebuffers and two BUFx16f clock buffers, and the strip as a whole drew
1.48 mW. Release 1.2 was laid out anew from synthesis, and ``u_cumulant``'s cells moved west
(their median x went from 128.7 to 77.9 um). In release 1.2 the strip draws 0.47 mW, and the
104 ``u_cumulant`` registers within 10 um of the old worst node draw 0.022 mW together. The old
worst node reads 2.31 mV.

With that spot gone, the worst VDD node of release 1.2 is one that both layouts share. It
lies in the top row, above the last VDD strap on M8 (y 116.3 um) and past the end of the M7
straps (y 132.0 um), where the two BUFx12f buffers that clock the register files of lanes 6
and 7 stand. It read 9.04 mV in release 1.0 and reads 9.93 mV now. In release 1.0
``macro_clock_buffer_13`` stood three rows lower, and in release 1.2 both buffers share the top
row. The worst VSS node moved to the east edge at y 54 um, 15.4 um beyond the last VSS strap on
M9, where ``u_header`` and ``u_east_port`` draw 0.76 mW within 10 um. The same node read
7.85 mV in release 1.0.

Not run or open
---------------

* Release 1.1's layout was not rebuilt. Its recorded drop equals release 1.0's to four
  digits, and its 156 ECO cells were not looked at.
* Only the power and IR checks ran on ce629fd. Release 1.2's sign-off folder was read as
  it was, and no check was rerun on it.
* The cause is read from where the power sits against the grid. No layout was run with the
  cells moved or the strip strapped, so the share of the 15.7 mV that the M5 gap accounts for
  is not measured.
* The voltage tables give one node for each instance, so a macro's 1.0 or 1.5 mW is counted
  at one point. Within 25 um of release 1.2's worst node the register files of lanes 6 and 7
  make up 3.0 of the 3.6 mW.
* Why the new placement kept ``u_cumulant``'s input registers out of the strip was not
  looked into. The gap beside template RAM 1 is still there, and a busy group placed in it
  would bring the drop back.
* The static drop rests on the workload's average power and the specification's macro
  powers. No dynamic drop was analysed, and the current tables were not judged.

``scripts/ir_map.py`` stops with a message and a non-zero exit on a missing or empty file,
an unparsed line, or a reading that disagrees with the sign-off's log. With the VDD voltage
table cut at 4,000,000 bytes it printed::

   ir_map: error: <copy>/ir/VDD.voltage.csv:81198: 1 fields, 6 expected: g_

and exited 1.
