Release 1.5
===========

Release 1.5 stops the three packet error counters of status word 8 (long, short and malformed
packets) at 255 until reset, where release 1.4 let them wrap (Goppingen-AMC interface, Status
report). The change is made in the metal layers alone, on spare cells of release 1.4's routed
layout. No cell is added, removed, resized or moved, and the constraints (666 ps functional,
5 ns shift), ports, pins, pin order, outline, scan chains and clock tree are release 1.4's. At
525e9e3 the repository's RTL, testbench, model and vectors stayed release 1.4's (RTL 0c6efef),
and release 1.5's were a patch of them in ``release_1_5/``. Release 1.6 took the patch into the
repository's own sources, so the make targets named below run only in a checkout of 525e9e3.

Function
--------

``release_1_5/counters.patch`` changes three lines of ``amc_west_port.sv``: each counter now
counts only while it is not ``8'hff``. The model takes the same change, and the generator's
``packets`` run now goes on after its old content with a reset and rounds of mixed error
packets that take each counter past 300 events, stop one while the others go on, reset from
255 and count again. The run reads word 8 97 times, at 253 to 257, at 300 and every 50 events,
and the generator checks each read against the interface text before it writes the vectors.
The bench keeps its 12 runs, the sign-off's limit. Regenerated from the patched model, 3 of
the 26 vector files differ from release 1.4's: both files of ``packets``, and the expected
outputs of ``gaps``, which sends 907 malformed and 507 long packets, so its word 8 reads ``ff``
where release 1.4 wrapped.

``make r15-bench`` passed the 12 runs at RTL on the patched design, and ``make r15-mutants``
caught 18 of 18 hand-made mutants of the new logic, all by the ``packets`` run: each counter
stopping at 254 or wrapping (6), all three wrapping, each of the six ways that a stopped
counter blocks another, any stopped counter stopping all three, each counter testing another's
value (3), and the long counter stopping at bit 7. A mutant that changes only a comment
survives, so the check is seen to fail.

Mapping
-------

The change list is ``release_1_5/counters.eco``, and its reason is given in the README of that
folder. In short, each counter's enable is an AO32 of the packet end, the counter's condition
and the reset, and the carry chain of the incrementer already holds ``&count[5:0]``. A NAND2 of
that carry and bit 6, with bit 7's ``QN``, gives "not full", and an AO22 turns the packet end
into ``packet_end & not_full``. The long counter's flops stand 95 um east of the packet end
logic, so its enable is gated after its buffer, beside the counter, with the counter's own
buffered reset keeping a reset of a full counter. The stage took these spares, each the free
one of its kind nearest to the cell named in the list:

======  ==================  ================  ================  ==============================
Name    Spare               Master            Place (um)        Distance (um) from
======  ==================  ================  ================  ==============================
m_full  spare_g067_nand2_1  NAND2x1           63.774, 83.430    5.05, malformed_count[6]
m_end   spare_g066_ao22_0   AO22x1            51.462, 82.620    10.61, the enable gate _0493_
s_full  spare_g068_nand2_0  NAND2x1           77.436, 83.430    4.46, short_count[6]
s_end   spare_g067_ao22_0   AO22x1            65.988, 83.430    10.45, the enable gate _0699_
l_top   spare_g072_nand2_1  NAND2x1           163.512, 82.890   2.67, long_count[6]
l_run   spare_g071_nand2_1  NAND2x1           156.600, 82.620   3.00, long_count[7]
l_end   spare_g071_ao22_0   AO22x1            158.004, 82.350   7.59, the D gate _0502_
======  ==================  ================  ================  ==============================

Each group carries one AO22, so the AO22 ran short beside the port's packet logic: group 67's
went to the short counter, and the malformed counter's AO22 came from group 66, 10.6 um west of
its enable gate. Its new wires are 10.7 um (``eco_m_end``) and 13.8 um (``eco_m_full``) long,
and the paths through it have +76.0 ps of setup slack at SS.

A first mapping gated the long counter's packet end at the port as for the other two. Its
NAND2 stood beside the counter and its AO22 (group 80, 12.6 um from the enable gate, since
groups 66 and 67 had given theirs) beside the port, so the carry crossed the core west and the
enable back east. In a trial run of the stage on release 1.4's build, with a change list that
differed from ``counters.eco`` in the long counter's lines alone, the path from ``long_count``
through both timed at -147.5 ps at SS, and that mapping was dropped.

Nets routed again
-----------------

The stage moved 40 pins and routed 24 nets again: the seven new nets (``eco_*``), the five tie
nets whose spares left them, the carry, bit 6 and bit 7 nets that the gates now read, the packet
end, and the long counter's enable and reset. The router left no violation. Wire lengths from
the DEFs, written by ``scripts/net_lengths.py``:

======================  ================  ================
Net                     Release 1.4 (um)  Release 1.5 (um)
======================  ================  ================
eco_m_full              \-                13.79
eco_m_end               \-                10.70
eco_s_full              \-                12.57
eco_s_end               \-                10.60
eco_l_top               \-                6.21
eco_l_run               \-                1.46
eco_l_end               \-                11.23
u_west_port._0132_      11.88             27.15
net5767                 69.00             57.71
net8495                 64.70             64.77
_0357_                  2.39              19.04
_0365_                  8.07              21.23
other 12 nets           68.05             89.04
total                   226.11            346.24
======================  ================  ================

``u_west_port._0132_`` is the packet end, ``net5767`` the long counter's enable after its
buffer, ``net8495`` its reset, and ``_0357_`` and ``_0365_`` bit 7 of the malformed and short
counters, which are also scan links. The sign-off's wire length rose by 120 um, to 694,113 um.

Paths through the new gates
---------------------------

The stage timed the worst path through every moved pin on its own extraction, at SS for setup
and at FF for hold (``reports/metal_eco.txt`` of the change's build). The worst of each gate:

======  ==========================  ============  ==========
Name    Worst path                  Setup at SS   Hold at FF
======  ==========================  ============  ==========
m_full  carry to malformed_count    +76.0 ps      +105.0 ps
m_end   carry to malformed_count    +76.0 ps      +87.4 ps
s_full  carry to short_count        +53.4 ps      +112.2 ps
s_end   carry to short_count        +53.4 ps      +96.8 ps
l_top   carry to long_count         +161.2 ps     +78.7 ps
l_run   reset to long_count         +31.7 ps      +73.5 ps
l_end   reset to long_count         +31.7 ps      +73.5 ps
======  ==========================  ============  ==========

The tightest is the long counter's reset, which now passes a NAND2 and the AO22 (x1, driving
11 pins at a 98 ps slew) before the enable's inverter:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        9   18.0   96.2   53.7  604.1 v rebuffer9106/Y (INVx2_ASAP7_75t_SL)
        1    0.7   33.2   38.8  643.0 ^ spare_g071_nand2_1/Y (NAND2x1_ASAP7_75t_L)
       11    7.6   98.3   68.4  711.4 ^ spare_g071_ao22_0/Y (AO22x1_ASAP7_75t_L)
        8    4.9   62.8   39.2  750.6 v rebuffer3384/Y (INVx1_ASAP7_75t_SL)
        1    0.6   18.9   55.7  806.3 v u_west_port._0666_/Y (AO332x1_ASAP7_75t_L)
        1    0.7   14.3   25.0  831.3 v u_west_port._0708_/Y (AND2x2_ASAP7_75t_L)
                             863.1   data required time
                              31.7   slack (MET)

The block's worst paths lie elsewhere, so the sign-off's setup and hold slacks are release
1.4's to 0.1 ps.

Equivalence and containment
---------------------------

The project's own proofs ran on the change's routed netlist with ``scan_en`` at 0:

* ``make r15-equivalence``: against the patched RTL, a proof in 48 s, with the intermediate
  netlists of the patched RTL's own synthesis as hints. With release 1.4's as hints, the proof
  had not ended after 11 minutes.
* ``make r15-containment``: against release 1.4's RTL. The uncut check cannot show the
  difference soon, since a counter must first count 255 packets after reset, and it had found
  none when it was stopped after 27 minutes. The counters are therefore cut out of both designs
  (``tools/README.rst`` gives how). With the three counters observed, each one's state an input
  and its next state an output, the check found a difference at a counter's next state after
  63 s, with a witness in which the malformed counter stands at 255. With the three held at
  their power-up value, it ended in a proof after 30 s, so the netlist differs from release
  1.4's RTL in the next state of the 24 counter registers alone.

The equivalence check's own messages from both runs, and from the run on a bad input below, are
kept with the tools in ``tools/logs/equivalence.txt``.

The check stops at its first difference, so it shows one counter's next state differing, not
each of the three. Runs that observed one counter at a time were tried: the malformed counter's
found its difference in one minute, and the short counter's had found none after 14 minutes
and was stopped. Each counter's new behaviour is shown by the patched bench instead, at RTL and
at gate level on the change's netlist.

The target was seen to fail on a bad input (``make r15-containment EQUIVALENCE_FAULT=1``,
the netlist's first AND2x2 turned into an OR2x2 in both runs). The observed run still stopped
at its first difference, at the malformed counter, and passed. The held run found no relation
between the registers and ended without an answer after 2,360 s, so the target failed. It
failed because no proof was reached, and it did not name the changed gate.

Sign-off of the change
----------------------

``signoff/goppingen_amc_1_5.toml`` judges the change's build with the patched design, its
bench at RTL and at gate level, release 1.4's macros, modes and power, and a frozen start at
release 1.4's final DEF as the same run rebuilt it, keeping ``base_layers``, ``ports``,
``pins``, ``pin_order`` and ``outline``. Its goals hold ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` at 0, record ``nets_rerouted``, and keep release 1.4's
``period_ns`` at most 0.666 and setup and hold slack at or above zero.

On the development build of 703e2f5, the whole ``signoff run --record`` ended in SIGNOFF PASS
with 29 checks (the record check wrote ``signoff.csv``), with the frozen check at 5 of 5 and
the goals at 11 of 11: ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
0, ``nets_rerouted`` 24. The equiv check judged the netlist against the patched RTL's synthesis
and the rtl check against the patched RTL, and both passed. ``make r15-own-checks`` passed: the
scan shift through all 32 chains of the change's netlist (longest 494), the four-state reset
check against the patched RTL, the targets (101 items) and 91 shift mode hold buffers.

The 709 ps configuration (``signoff/goppingen_amc_709.toml --only timing``, with ``-D results``
and ``-D lib`` on the change's build) passed slack, clocks, electrical, constrained, exceptions,
corners and parasitics, with setup +61.3 ps and hold +6.1 ps. Its sdc check fails its one
target item by design, because the design's target is 0.666 ns, as in release 1.4.

Targets
-------

=========================================  =======================  ===============================
Target                                     Limit                    Release 1.5
=========================================  =======================  ===============================
Setup at SS, 666 ps, functional mode       at or above 0            +18.3 ps
Hold at FF, both modes                     at or above 0            +6.1 ps
Timing at 709 ps                           met                      setup +61.3 ps, hold +6.1 ps
Router DRC                                 0                        0
The kit's DRC deck                         passed, as release 1.4   passed (62 of 308 windows)
SLVT share                                 at most 32%              22.4%
Static IR drop                             within 3% per rail       1.55% VDD, 1.35% VSS
Scan chains                                32, unchanged            32, the record equal to 1.4's
Four-state reset                           passed                   passed
=========================================  =======================  ===============================

The targets check on the change's build reads the stage's record of the spares it took
(``spares_used.txt``). The seven spares in use are exactly those, and every other spare keeps
its tie net and open output. 108 of the 113 groups are whole and unused, and the largest
distance from a logic cell to one of them is 21.5 um, against 20.4 um to any group in release
1.4 and the plan's 22 um. The AO22 and NAND2, the kinds that the change used, are within
21.0 um and 20.2 um of every logic cell. The check gives the free supply of each kind in each
lane tile, and the tiles of lanes 1 and 2, where the port's counters stand, now hold 5 free
AO22 each.

Against release 1.4
-------------------

Release 1.4's figures are those of its development build (``signoff run`` of 08e0c78, the
same final DEF as its release commit's clean run). Release 1.5's are from 703e2f5.

==========================  ==================  ==================
Figure                      Release 1.4         Release 1.5
==========================  ==================  ==================
Cells placed                88,772              88,772
Spares in use               0                   7
Setup at SS                 +18.3 ps            +18.3 ps
Hold at FF                  +6.08 ps            +6.11 ps
Power                       92.9879 mW          92.9882 mW
Leakage                     0.29385 mW          0.29385 mW
Wire length                 693,993 um          694,113 um
Vias                        903,328             903,421
Static IR drop (VDD)        1.55%               1.55%
Skew, latency at SS         22.0 ps, 249.4 ps   22.0 ps, 249.4 ps
==========================  ==================  ==================

Power rose by 0.3 uW, in the new gates and their 120 um of wire. Leakage is the same to the
digits given, because the spares leaked before as well.

Masks
-----

``scripts/gds_layers.py`` compared release 1.4's and 1.5's GDS layer by layer with KLayout.
M2 to M7 and V1 to V6 differ, and no other layer: every base layer, M1, V0, V7, V8, M8, M9 and
the pin and label layers are the same. M1 gains nine shapes inside existing cell pins, for the
nine new V1 cuts, and its mask is unchanged. These twelve layers are the masks that the change
cuts again.

.. code-block:: text

   layer    name               shapes A   shapes B      XOR um2  result
   19/0     M1                  1547115    1547124     0.000000  same
   20/0     M2                  1175016    1175058     0.517716  differs
   21/0     V1                  2643227    2643236     0.026892  differs
   25/0     V2                   398841     398865     0.054432  differs
   30/0     M3                   824461     824570     1.158804  differs
   35/0     V3                   159453     159499     0.038016  differs
   40/0     M4                   358126     358217     3.389544  differs
   45/0     V4                   107481     107493     0.029952  differs
   50/0     M5                   205835     205856     0.741432  differs
   55/0     V5                    35309      35311     0.018432  differs
   60/0     M6                    80945      80949     2.808736  differs
   65/0     V6                    46976      46976     0.012288  differs
   70/0     M7                    30723      30723     0.243840  differs
   75/0     V7                    36400      36400     0.000000  same
   gds layers: compared 45 layers in 89.7 s
   gds layers: PASS, exactly the expected layers differ (12)

The other 31 layers, from the wells to M9 and the pin and label layers, are the same. The
comparison ran in ``make release-views`` on the hand-off GDS of both releases, which also found
release 1.5's abstract (LEF) and scan chain record byte for byte equal to release 1.4's. The
hand-off constraints differ only in the register that the port budgets count from at each
corner, as the integration notes say.

The close-up below shows the region of the west port's counters, drawn by
``scripts/layout_map.py --closeup`` from the change's build. The seven spares are boxed, the new
nets are red and the other nets routed again blue.

.. image:: ../doc/closeup_1_5.png
   :width: 720
   :alt: Close-up of the west port counters with the seven spares used and their wires

Release run
-----------

The release commit is 525e9e3. Its runs, each in a fresh clone:

* ``make signoff`` took 22 min 16 s. It rebuilt release 1.4 to GDS, whose final DEF had
  release 1.4's SHA-256 (``r15-base: PASS``, c7dfc4bdbf0a2bb2...), made the change (router DRC
  0, no cell placed, moved, resized or removed, the same final DEF 52b60126625d37c8... as the
  development build) and ran the change's whole sign-off and own checks:

  .. code-block:: text

     PASS  frozen       5 of 5 items passed, 382 s
     PASS  goals        11 of 11 items passed, 0 s
     PASS  record       16 of 16 items passed, 0 s
     SIGNOFF PASS goppingen_amc_1_5: 30 passed; not applicable: antenna, rebuilt, levels, faults
     scan shift: PASS, 32 chains, 15802 flops, longest 494 (limit 500)
     xcheck: PASS, 9 runs, outputs defined from reset edge + 3 and reset registers the same after every start
     targets: PASS, 101 items
     shift hold buffers: PASS, 91 in the scan shift, scan enable and scan out classes, limit 300
     OWN CHECKS PASS
     SIGNOFF TARGET PASS

  The lock check passed (0 of 43 locked files missing or changed), and the figures equal the
  development build's: setup +18.3 ps, hold +6.1 ps, 92.99 mW, 694,113 um, 24 nets routed again.
* CI passed in 18 min 15 s, run at 4 and 3 threads beside the sign-off. CI had also passed on
  c5c2e65, before the release commit's documents, in 14 min 22 s.
* ``signoff run signoff/goppingen_amc_1_5.toml --release`` on the same build passed in 17 min
  27 s: ``SIGNOFF PASS goppingen_amc_1_5: 30 passed``, with the lock, frozen, goals and record
  checks among them. Mutants 29, 93 and 112 survived, as in release 1.4.
* ``make release-views`` took 53 min 43 s and wrote both releases' views. Every read-back check
  passed (the abstract, the timing views and the 12 hand-off constraint files of both
  releases), release 1.5's LEF and scan chain record equal release 1.4's, and the GDS
  comparison passed with exactly M2 to M7 and V1 to V6 different (75.3 s).
* ``scripts/test_views.sh`` on release 1.5's views missed none of its 10 faults.

Not run or left open
--------------------

* The paths through the new gates are the stage's own timing on its extraction, and the
  sign-off's timing of the whole block, not a timing of each new path on the sign-off's SPEF.
* The uncut check against release 1.4's RTL was stopped without an answer, as said above.
* Power, IR drop and the rest of the sign-off were not run at 709 ps.
* The power of 92.99 mW counts the macros at release 1.2's 26.1 mW, the specification's fixed
  figures, although they run 6.5% faster since release 1.3. It comes from a simulation without
  cell delays, so glitch power is left out.
* The seven spares are combinational. A spare register that a change reuses stays outside the
  scan chains unless the change threads it in, which no change has done.
* No chip top has been built with the hand-off views, so the timing of the four instances with
  the top, the top's IR drop and orientations other than ``R0`` were not run. The block is
  flat, so the sign-off times every path and there is no hierarchical timing to compare.
* Carried over from release 1.4: mutants 29 and 112 survive the whole sign-off, and 93 the
  ``--release`` bar; 647 of 50,000 rtl points rest on 20,000 random cycles rather than a proof;
  DRC ran on 62 of 308 windows; macro timing and power are estimates; only ``LANES`` = 16 was
  built.
