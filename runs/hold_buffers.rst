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
