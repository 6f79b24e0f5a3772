Spare cell trial
================

The block carries 113 groups of spare cells for changes in the metal layers alone
(``doc/plan.rst``, section Spare cells). ``flow/metal_eco.tcl`` makes such a change on a
routed build: it takes the spares that a change list asks for, moves pins between nets, routes
only the nets it touched, and times the result on the extracted wires. This record holds a
throwaway change that tries the stage, and the checks run on it. The change alters the logic
on purpose and is never meant for a release.

The figures below are from the development build of 08e0c78, the layout of release 1.4 (its
record gives the clean ``make signoff`` that rebuilt the same final DEF). The stage was first
written and tried on an earlier development build with spares, before the clock tree change
of 859a192, with the same spares taken and the same checks passed.

Running a change
----------------

You run a change on a routed build with::

    make metal-eco ECO_CHANGES=list.txt ECO_START=build/flow ECO_BUILD=build/spare-trial THREADS=4

``ECO_START`` is the routed build to start from, which is only read. Its ``6_final.odb`` is
copied to ``ECO_BUILD`` as ``results/6_start.odb``, with ``1_synth.v``, ``spare_cells.txt``
and the macro libraries, and the stage writes ``6_final.odb``, ``6_final.v``,
``6_final.spef``, ``final.def`` and ``final.gds`` there. ``ECO_BUILD`` must differ from
``ECO_START`` and from the flow's own build. The summary is ``reports/metal_eco.txt``, the
router's report ``reports/metal_eco_drc.rpt`` and the paths through every moved pin
``reports/metal_eco_paths.txt``.

The change list has one change a line, and ``#`` starts a comment. The lines are applied in
order, so a pin's old net can be taken before the pin is moved.

==============================  ==================================================================
Line                            Effect
==============================  ==================================================================
``gate NAME KIND NEAR``         takes the free spare of ``KIND`` nearest to instance ``NEAR`` and
                                calls it ``NAME`` in the lines below. The kinds are those of the
                                spares' names: ``inv``, ``buf``, ``nand2``, ``nor2``, ``aoi21``,
                                ``oai21``, ``aoi22``, ``oai22``, ``ao22``, ``xor2``, ``xnor2`` and
                                ``tiehi``.
``register NAME NEAR``          takes the free spare register nearest to ``NEAR`` and puts its
                                clock pin on the leaf net of ``NEAR``, or of the functional register
                                nearest to ``NEAR``
``connect PIN TARGET``          moves the input ``PIN`` (``NAME/PIN`` or ``INSTANCE/PIN``) onto the
                                net ``TARGET``, or onto the net of the pin ``TARGET``. The open
                                output of a spare gets a new net, ``eco_NAME``.
``reroute NET``                 routes ``NET`` again as well
==============================  ==================================================================

A spare is free while every input is on its group's tie net and its output is open, and the
nearest one is found by Manhattan distance between cell centres. A spare register keeps
``SE`` and ``SI`` on the tie net, so it stays out of the scan chains unless the list threads
it into one. The stage moves pins only. It notes every instance's master, place and
orientation before the change and stops with an error if any of them differs after routing,
or if an instance was added or removed. It routes the touched nets in one incremental session
(``global_route -start_incremental``, the wires of each touched net taken off,
``global_route -end_incremental``, ``detailed_route``), and the rest of the wiring stays.

Where the router stops with DRT-1231 on a net next to the change (a pin with no access point),
add a ``reroute`` line for that net and run again.

The trial
---------

The trial puts a spare XOR2 in front of the data input of one accumulator bit of lane 13. Its
other input is a spare register clocked from the same leaf as that bit, which samples the data
input of a nearby register. Both data nets had ample setup slack at SS (213.0 ps and 310.7
ps on the earlier build). ``make spare-trial`` takes the list from the block below and runs
``make metal-eco`` on it, with the flow's build as ``ECO_START``:

.. code::
   :name: spare-trial-changes

   # A spare register clocked with one accumulator bit, and a spare XOR2 in front of that bit
   register flip g_lane[13].u_lane.accumulator_high[2]$_DFFE_PP_
   gate mix xor2 g_lane[13].u_lane.accumulator_high[2]$_DFFE_PP_
   connect flip/D g_lane[13].u_lane.g_template[0].distance[0]$_DFFE_PP_/D
   connect mix/A g_lane[13].u_lane.accumulator_high[2]$_DFFE_PP_/D
   connect mix/B flip/QN
   connect g_lane[13].u_lane.accumulator_high[2]$_DFFE_PP_/D mix/Y

The stage and the GDS merge took a minute at 4 threads. The stage took these spares, both of group 31:

======  =====================  ======================  ==============  ===============
Name    Instance               Master                  Place (um)      From NEAR (um)
======  =====================  ======================  ==============  ===============
flip    ``spare_g031_sdfh_0``  ``SDFHx1_ASAP7_75t_L``  139.212 40.230  5.02
mix     ``spare_g031_xor2_0``  ``XOR2x1_ASAP7_75t_L``  137.160 40.500  3.05
======  =====================  ======================  ==============  ===============

The spare register is not threaded into a scan chain, so its own faults are untested.

Six nets were routed again: the clock leaf ``clknet_leaf_5_g_lane_13__u_lane__0426_``, the
two new nets ``eco_flip`` and ``eco_mix``, the two data nets ``g_lane[13].u_lane._1353_`` and
``g_lane[13].u_lane._1461_``, and the group's tie net ``spare_g031_low``. The router left 0
violations, and all 161,218 instances kept their master, place and orientation.

Timing
------

Setup is timed at SS and hold at FF on the stage's own extraction (``reports/metal_eco.txt``).
The worst paths through the moved pins after the change, and the whole block before and after:

================================================  ==============  ============
Path                                              Setup at SS     Hold at FF
================================================  ==============  ============
into the accumulator bit's ``D``                  +181.0 ps       +25.4 ps
into the spare register's ``D``                   +337.4 ps       +59.5 ps
from the spare register's clock                   +517.4 ps       +25.4 ps
whole block, before (the start's final report)    +13.6 ps        +6.7 ps
whole block, after                                +13.6 ps        +6.7 ps
================================================  ==============  ============

The accumulator bit's hold is now that of the path from the spare register, whose clock hangs
on the same leaf.

Sign-off checks
---------------

``signoff/goppingen_amc_spare_trial.toml`` judges the trial's build (``build/spare-trial``),
with the flow's final DEF as the frozen start (``base_layers``, ``ports``, ``pins``,
``pin_order`` and ``outline``). Each check ran alone at 8 threads, one run after the other,
each with its own ``--out``::

    signoff run signoff/goppingen_amc_spare_trial.toml --only frozen --out <run> -j 8

and likewise with ``--only routing`` and ``--only slack``. All three passed, and their reports
(``report.json``) give these items and figures:

::

    PASS  frozen       5 of 5 items passed, 142 s
            pass base_layers: 0 changes
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

    PASS  routing      6 of 6 items passed, 337 s
            pass opens: 0 of 92745 signal nets open
            pass rules: 0 violations
            pass shorts: 0 shorts

    PASS  slack        36 of 36 items passed, 225 s
            pass setup/func/SS: 0.018306 ns (at least 0), u_header.window_i[22][1]$_DFFE_PP_/QN to u_header.correlation_re[15]$_DFF_P_/D
            pass hold/func/FF: 0.006083 ns (at least 0), u_sequencer.buffer_data[10]$_DFFE_PP_/QN to u_sequencer.g_template_ram[1].u_ram.u_macro/wd_in[10]
            figures: period_ns=0.666 setup_slack_ns=0.018306 hold_slack_ns=0.006083

The six rerouted nets that the frozen check counts are the six that the stage routed again,
so the router moved no other net's wires. The sign-off reads setup +18.3 ps at SS and hold
+6.1 ps at FF, the figures of the unchanged layout, on paths away from the change.

Notes
-----

* The stage's place check was seen to fail once: a tool hook that moved one filler by a site
  stopped the stage with ``metal eco: 1 cells placed, moved, resized or removed``. That run
  also took a spare ``tiehi`` and a ``reroute`` line. A change list with a line of too few
  words stopped the stage before any edit.
* The checks that compare the function with the RTL, and the own checks, were not run. The
  trial alters the logic on purpose. The targets check holds every spare to its group's tie
  net and an open output, so on a build with a change it lists the spares used.
* The router did not stop with DRT-1231 in the trial, so the ``reroute`` cure was not needed.
