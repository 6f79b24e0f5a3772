Hold buffers of the routed block
================================

This record breaks the hold buffers of the routed block down by path class, mode and unit.
The layout is the build of RTL a4ffe8a through flow f6174f3, the first with the ECO stage,
which the whole sign-off of ``signoff_eco.rst`` judged. The tables below were written by::

    python3 scripts/hold_buffers.py build/final-a4ffe8a-f6174f3/6_final.v

The script takes every instance named ``hold*`` (timing repair at the tree and route
stages) or ``eco_hold*`` (the ECO stage) as a hold buffer, follows it forward through further
hold buffers to the pins where its chain ends, and counts it once, in the class of those pins.
A scan flop's ``SI`` is the scan shift path (Q to SI) and its ``SE`` the scan_en tree, both
timed in the shift mode. A register file's or template RAM's input pin is a macro pin. Every
other cell input or output port is functional. The unit is that of the chain's end.

By class and unit
-----------------

==============  ============  ============  ============  ============  ============  ============
Unit            scan shift    scan enable   functional    macro pins    mixed         Total       
(mode)          shift         shift         func          func          both                      
==============  ============  ============  ============  ============  ============  ============
u_sequencer     680           0             532           157           11            1380        
lane            768           34            381           138           0             1321        
u_cumulant      630           0             172           0             12            814         
u_input_stage   415           0             9             0             0             424         
u_header        224           0             19            0             1             244         
u_east_port     170           0             39            0             2             211         
u_west_port     11            0             132           0             0             143         
top             0             0             60            0             0             60          
several         0             0             49            0             6             55          
total           2898          34            1393          295           32            4652        
==============  ============  ============  ============  ============  ============  ============

The buffers are BUFx2 (2,936 LVT and 43 SLVT), BUFx4 (1,672 LVT) and one BUFx3 SLVT.
Of the 4,652, 4,637 were placed by timing repair, 3,227 of them by the clock tree stage and the
rest by the route stage, and 15 by the ECO stage, every one of those on a scan shift path.

Placed cells by origin
----------------------

=======================================================  ========
Origin                                                   Cells
=======================================================  ========
synthesis, in the units                                  74,484
synthesis, at the top level                              990
hold repair (hold*, eco_hold*)                           4,652
timing and design repair, buffers (rebuffer*, split*)    5,237
timing repair, gates named remap*                        2,654
clock tree (clkbuf*, clkload*, macro clock buffers)      840
port buffers (input*, output*)                           199
electrical repair (load_slew*, max_cap*, wire*)          20
total                                                    89,076
=======================================================  ========

The origins are read from the names that synthesis and each repair give new cells. Cells that
timing repair resized keep their names, and gates that it remapped are named ``remap*``, so
the synthesis rows count only what is left of the synthesized netlist in the layout.

Notes
-----

* The scan shift class is the largest, 2,932 buffers with the scan_en tree. Chains are
  stitched by location, so an ``SI`` pin is driven by a nearby flop through no logic, and hold
  repair pads it wherever the two flops' clock arrivals differ by more than the path's delay at
  the fast corner. The stitching is unchanged here.
* The split between the stages was counted in the stage DEFs of the same build (3,227 after
  the tree, 4,637 after the route, 4,652 after the ECO).
* The count covers instance names only. A buffer that timing repair placed for setup and that
  also helps hold is not counted.

Releases 1.3 and 1.4
--------------------

Release 1.4 (1899240) has 590 hold buffers against release 1.3's 460 (bd0c97e), with the same
RTL (0c6efef) and constraints. The release 1.4 layout is the development build of 08e0c78,
whose final DEF (SHA-256 c7dfc4bdbf0a2bb2...) the clean ``make signoff`` of 1899240 rebuilt.
Release 1.3 was rebuilt for this section in a clone of bd0c97e by ``make final THREADS=4``, and
its final DEF has the release's SHA-256 (7c87abd8d67998ad...).

A buffer's stage is read from the stage DEFs of its build. A ``hold*`` buffer in ``4_cts.def``
was placed by the clock tree stage, one that first appears in ``5_route.def`` by the route
stage's setup repair, and every ``eco_hold*`` buffer by the ECO stage. The class, mode and unit
follow the rules of the first section. This table was written by ``scripts/hold_pairs.py``
(see Runs below):

=============  =====  ==========  =====  ===  =====  ==========  =====  ===  =====
Unit           Mode   1.3: tree   route  ECO  total  1.4: tree   route  ECO  total
=============  =====  ==========  =====  ===  =====  ==========  =====  ===  =====
u_sequencer    func   158         0      3    161    255         0      6    261
u_west_port    func   97          7      2    106    98          0      0    98
lane           func   6           0      0    6      42          0      0    42
u_cumulant     func   4           7      15   26     33          0      1    34
u_east_port    func   25          1      0    26     32          0      0    32
top            func   45          3      0    48     20          1      0    21
u_header       func   6           8      1    15     11          0      0    11
u_input_stage  func   2           0      0    2      0           0      0    0
lane           shift  40          12     1    53     39          7      2    48
u_sequencer    shift  9           0      0    9      13          0      4    17
u_header       shift  3           2      1    6      9           4      3    16
u_input_stage  shift  1           0      1    2      4           0      1    5
other units    shift  0           0      0    0      4           0      1    5
total                 396         40     24   460    560         12     18   590
=============  =====  ==========  =====  ===  =====  ==========  =====  ===  =====

The func rows hold the functional and macro pin classes, the shift rows the scan shift and
scan enable classes. The u_sequencer func row splits by the ends of the buffer chains. The
snapshot rows are the registers ``snap_c40_re``, ``snap_c40_im``, ``snap_c41_re``,
``snap_c41_im``, ``snap_c42``, ``snap_power`` and ``snap_symbols``, and the template RAM row
holds their inputs and the inverters in front of their write data:

=================================  ===========  ===========
Chain ends in u_sequencer (func)   Release 1.3  Release 1.4
=================================  ===========  ===========
Snapshot registers                 36           171
Template RAM inputs                125          90
total                              161          261
=================================  ===========  ===========

The snapshot registers took 135 more buffers, 168 of them at the clock tree stage (33 in
release 1.3), and the template RAMs 35 fewer. Outside u_sequencer, the lanes' register file
inputs took 36 more and the ``power_mean`` and ``symbol_count`` registers of ``u_cumulant`` 26
where release 1.3 had none, while the top level took 27 fewer. Those were not traced.

Snapshot paths
~~~~~~~~~~~~~~

The 161 snapshot registers copy the results of ``u_cumulant`` (``c40``, ``c41``, ``c42``,
``power_mean``, ``symbol_count``). Each path runs from the result register's ``QN`` through the
snapshot enable mux (one ``OAI22x1``) to the snapshot register's ``D``, and the two registers
stand 2 to 3 um apart. The result registers are clocked through the clock gate
``u_cumulant.u_publish_gate`` and the two buffer levels below it, while the snapshot registers
hang on leaves of the ungated tree. In both releases the launch and capture clock paths share
only ``clkbuf_0_clk`` and the level 1 buffer below it.

``scripts/hold_pairs.tcl`` timed the worst hold path into every snapshot register and template
RAM write data pin at the fast corner, on the flow's final extraction (``6_final.spef``) and on
the clock tree stage's database with the placement's estimates, as that stage timed it. Its
worst hold slack agrees with the flow in every session. It reads +7.61 and +6.66 ps on the final
layouts of releases 1.3 and 1.4, where the flow's final reports read +7.6 and +6.7 ps, and
+6.23 and +5.75 ps on the clock tree stage's databases, where that stage's hold repair ended at
+6.229 and +5.754 ps. The worst path into 158 of the 161 endpoints starts at the same register
in both releases' final layouts. The figures below are means over the 161 endpoints in ps, with
the launch and capture clocks taken midway between their early and late arrivals and set
against the mean of all register clock pins, which the first line of each ``paths.tsv`` gives:

==========================================  ==========  ==========  ===========  ===========
Figure                                      1.3, tree   1.4, tree   1.3, final   1.4, final
==========================================  ==========  ==========  ===========  ===========
Mean register clock arrival                 159.42      164.49      151.10       157.57
Launch clock against the mean               -4.5        -3.3        +0.9         -2.8
Capture clock against the mean              -6.1        +0.4        -3.5         +1.9
Nominal skew (capture minus launch)         -1.6        +3.7        -4.4         +4.6
Derate on the unshared clock paths          17.5        19.3        17.3         19.0
Clock pin to ``D``, hold buffers left out   38.8        39.3        39.1         39.8
Hold slack without the hold buffers         9.1         3.0         12.3         2.7
Endpoints under 5 ps without the buffers    40          119         12           127
Hold buffers on the worst paths             106         187         36           171
==========================================  ==========  ==========  ===========  ===========

The derate row is the skew that the check sees (late capture clock less the reconvergence
credit, less the early launch clock) minus the nominal skew. The hold slack without the buffers
is the slack less their own delay on the path.

One pair shows it. These lines come from ``expanded.rpt`` of each release's final session,
cut to the clock pins, the data path and the check:

.. code-block:: text

   Release 1.3
   Fanout     Cap    Slew   Delay    Time   Description
                    12.21    1.14  142.73 ^ u_cumulant.c42[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    2.11   18.97   33.30  176.03 ^ u_cumulant.c42[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.67    8.07    5.45  181.48 v u_sequencer._11378_/Y (OAI22x1_ASAP7_75t_L)
                    18.12    1.37  162.00 ^ u_sequencer.snap_c42[10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            -5.46  164.55   clock reconvergence pessimism
                             6.16  170.71   library hold time
                                    10.81   slack (MET)

   Release 1.4
   Fanout     Cap    Slew   Delay    Time   Description
                    13.61    2.39  143.70 ^ u_cumulant.c42[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    2.07   18.78   33.42  177.12 ^ u_cumulant.c42[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.68    8.05    5.47  182.59 v u_sequencer._11378_/Y (OAI22x1_ASAP7_75t_L)
        1    0.65    6.28   14.35  196.94 v hold18943/Y (BUFx4_ASAP7_75t_L)
                    14.39    1.10  172.22 ^ u_sequencer.snap_c42[10]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            -4.25  175.98   clock reconvergence pessimism
                             5.56  181.54   library hold time
                                    15.42   slack (MET)

The launch clock and the data path are within 1.0 ps of release 1.3's, and the capture clock
is 10.2 ps later. In release 1.4 the capture path runs through eight tree buffers
(``clkbuf_0_clk`` to ``clkbuf_leaf_173_clk``) against seven, and the launch path through eight
buffers and the gate against six and the gate. Without ``hold18943`` the pair would have 1.1 ps
of slack, below the margins of 5 ps at the clock tree stage and 7.5 ps at the ECO stage.

Cause
~~~~~

The rise is on 161 short paths from ``u_cumulant``'s result registers, below the publish clock
gate, to ``u_sequencer``'s snapshot registers on the ungated tree. The deeper tree that the tree
builder makes to the 20 ps skew bound clocks the snapshot registers 4.6 ps after the result
registers, where release 1.3's tree clocked them 4.4 ps before, and its longer unshared
branches add 1.7 ps of derate, so the paths lost 9.6 ps of hold slack and 127 of them fell
below 5 ps. The clock tree stage padded them on the placement's estimates, and the ECO stage
kept the buffers because the extracted wires agree, whereas release 1.3's extracted wires left
12.3 ps and the ECO stage removed most of its 106.

The spare cells play no part on these paths. The data path is within 0.7 ps of release 1.3's,
and the registers stand 2 to 3 um apart in both layouts. Try A below keeps the macro clock
change and the placement with spares but takes the skew bound out, and its clock tree stage
left no snapshot endpoint under 5 ps (11.2 ps on average), so the bound is what changed these
paths at the stage that placed the buffers. On A's extracted wires the same paths kept 7.7 ps,
less than release 1.3's 12.3 ps, and that difference was not traced.

Fixes tried
~~~~~~~~~~~

Both tries ran in a clone of 2553441, whose flow equals 08e0c78's, with a copy of the
development build's synthesis to placement, by ``make final THREADS=4``. Synthesis ran again
there, because its stamp names the macro libraries by their full path, and wrote the same
netlist, so the placement was kept:

* A took the skew bound out (``HOOK_CTS_SETTINGS=`` on the command line). Its figures equal
  those of try E in Clock skew at SS, releases 1.2 and 1.3 (section Release 1.4 candidate and
  fixes tried), with 820 buffers before the ECO stage for 364 endpoints, setup +18.1 ps and
  hold +6.4 ps. That record reads a register spread of 48.17 ps on such a layout.
* B kept the bound and, after the scan ordering, hung each of the 33 leaf buffers that clock a
  snapshot register on the input net of the buffer above it (a trial edit of ``flow/cts.tcl``,
  not committed).

=====================================  ===========  ===========  ===========
Figure                                 Release 1.4  A            B
=====================================  ===========  ===========  ===========
Hold buffers after the tree stage      899          765          943
Removed by the ECO stage               345          392          542
Hold buffers, total                    590          505          509
Hold buffers in u_sequencer            278          260          145
On snapshot registers                  171          96           62
On template RAM inputs                 90           156          42
Snapshot hold slack without buffers    2.7          7.7          not timed
Flow's setup at SS, worst              +13.6 ps     +18.1 ps     +3.6 ps
Flow's hold at FF, worst               +6.7 ps      +6.4 ps      -9.5 ps
=====================================  ===========  ===========  ===========

A is no fix. Its snapshot paths stay seven cells deep with less derate (15.2 ps), but their
capture clock still comes 2.5 ps after the launch on the extracted wires, so the ECO stage
padded 63 of them, and the template RAMs took 66 more buffers. The register spread returns as
well. B shows that an earlier capture clock takes the snapshot buffers away, but its 33 leaves
also clock 631 other registers, which moved with them. The east port took 40 more functional
buffers, setup fell by 10 ps, and the flow's final hold failed at ``scan_in[21]`` into
``u_header.bank_a[8][7]``, which was not looked into.

Fix at the next re-layout
~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only release changes no cell, so the buffers stay in release 1.4, where they meet hold
(+6.1 ps at sign-off) and take about 12 um\ :sup:`2` more than release 1.3's snapshot buffers
(102 ``BUFx2`` and 69 ``BUFx4`` against 29 and 7). At the next re-layout, keep the skew bound
and give the snapshot registers clock leaves of their own, hung one level above the leaves that
clock them now, so that their clock arrives no later than the publish gate's leaves while the
other registers keep theirs. The clock tree stage should choose that level from the hold and
setup slack of the snapshot paths, as ``flow/macro_clock.tcl`` chooses each macro's level. This
was not tried. Try B gives the size of the gain (171 to 62 buffers on these paths) and shows
why the change must not move whole leaves.

Release 1.6 is that re-layout. Its clock tree stage times the snapshot paths share by share of
each leaf and gives a share an own leaf where its hold calls for one, but no more than 8 ps
ahead of the old leaf, since a whole level on its tree is 12 to 46 ps and widened the register
spread to 62.5 ps in a try. Its snapshot registers hold 16 hold buffers (``release_1_6.rst``).

Runs
~~~~

* Release 1.3 was rebuilt by ``make final THREADS=4`` in a clone of bd0c97e, in about 6
  minutes.
* The paths were timed by ``scripts/hold_pairs.tcl`` (added with this section) in each
  layout's own checkout, once on ``6_final.odb`` with ``PAIRS_SPEF`` naming ``6_final.spef``
  and once on ``4_cts.odb`` with ``PAIRS_SPEF=placement``, as below.

  .. code-block:: text

     PAIRS_ODB=build/flow/results/6_final.odb PAIRS_SPEF=build/flow/results/6_final.spef \
       PAIRS_ENDS='u_sequencer.snap_*/D u_sequencer.g_template_ram*/wd_in*' PAIRS_OUT=<folder> \
       PAIRS_EXPAND='u_cumulant.c42[10]$_DFF_P_>u_sequencer.snap_c42[10]$_DFFE_PP_/D' \
       make run SCRIPT=<checkout of this record>/scripts/hold_pairs.tcl THREADS=4

  It reads the fast libraries, the database and its wires, then the constraints as the flow
  reads them, and writes ``paths.tsv`` (each endpoint's worst hold path with its clocks, tree
  cells and hold buffers) and ``expanded.rpt`` into ``PAIRS_OUT``, so the build stays
  untouched. It stops with a failure when a pattern matches no pin, which a pattern naming no
  register was seen to do.
* The tables were written by ``scripts/hold_pairs.py`` (added with this section) from the
  layouts and the paths files, as below.

  .. code-block:: text

     python3 scripts/hold_pairs.py 1.3=<clone of bd0c97e>/build/flow/results 1.4=build/flow/results \
       A=<try A>/build/flow/results B=<try B>/build/flow/results \
       --paths "1.3 tree=<1.3 tree folder>/paths.tsv" --paths "1.4 tree=<1.4 tree folder>/paths.tsv" \
       --paths "A tree=<A tree folder>/paths.tsv" --paths 1.3=<1.3 folder>/paths.tsv \
       --paths 1.4=<1.4 folder>/paths.tsv --paths A=<A folder>/paths.tsv \
       --select 'snap_(c4|power|symbols)'

  It stops on a missing stage DEF or netlist, a hold buffer found in neither stage DEF, or a
  paths file with a missing summary or a short line. A missing results folder and a paths file
  with a cut line each made it fail.
* Stage counts and removals come from ``4_cts.def``, ``5_route.def`` and
  ``5_hold_removals.txt`` of each build, the flow's worst setup and hold from
  ``6_final_timing.txt`` and ``6_final_hold_fast.txt``.

Not run
~~~~~~~

* No sign-off check ran on any layout here, and the paths were timed on the flow's extraction,
  not the sign-off's parasitics. On release 1.4 the flow reads the worst hold at FF 0.6 ps above
  the sign-off.
* ``scripts/hold_causes.py`` was not run, since it needs the sign-off's parasitics.
* The rises in the lanes' register file inputs and in ``u_cumulant`` were not traced path by
  path. The lanes' rise is also in try A, so it comes with the macro clock change or the new
  placement, not with the skew bound.
* Neither try was signed off, and the proposed fix was not built.
