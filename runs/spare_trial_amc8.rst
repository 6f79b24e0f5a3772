Spare cell trial of the eight-lane derivative
=============================================

The eight-lane derivative (``goppingen_amc8``) carries 90 groups of spare cells, placed by the
base block's rule. This record holds a throwaway metal-only change on its routed layout, of the
same kind as the base block's spare cell trial, and the checks run on it. The change alters the
logic on purpose and is never meant for a release.

The figures below are from the development build of 3a516d1 (``build/amc8``), release 1.7's
layout. The trial was run with::

    make spare-trial BLOCK=goppingen_amc8 THREADS=4

The block's settings give the record and the build folder, so the change list is the block
below and the trial's build is ``build/spare-trial-amc8``, started from ``build/amc8``.

The trial
---------

The trial puts a spare XOR2 in front of the data input of one accumulator bit of lane 5. Its
other input is a spare register clocked from the same leaf as that bit, which samples the data
input of a register of the same lane. Instance names carry the wrapper's ``u_core.`` prefix:

.. code::
   :name: spare-trial-changes

   # A spare register clocked with one accumulator bit, and a spare XOR2 in front of that bit
   register flip u_core.g_lane[5].u_lane.accumulator_high[2]$_DFFE_PP_
   gate mix xor2 u_core.g_lane[5].u_lane.accumulator_high[2]$_DFFE_PP_
   connect flip/D u_core.g_lane[5].u_lane.g_template[0].distance[0]$_DFFE_PP_/D
   connect mix/A u_core.g_lane[5].u_lane.accumulator_high[2]$_DFFE_PP_/D
   connect mix/B flip/QN
   connect u_core.g_lane[5].u_lane.accumulator_high[2]$_DFFE_PP_/D mix/Y

The stage and the GDS merge took 2 min 6 s at 4 threads. It took these spares, in lane 5's
tile:

======  =====================  ======================  ==============  ===============
Name    Instance               Master                  Place (um)      From NEAR (um)
======  =====================  ======================  ==============  ===============
flip    ``spare_g026_sdfh_0``  ``SDFHx1_ASAP7_75t_L``  65.718 32.400   10.96
mix     ``spare_g027_xor2_0``  ``XOR2x1_ASAP7_75t_L``  79.380 40.230   10.18
======  =====================  ======================  ==============  ===============

Seven nets were routed again: the clock leaf ``clknet_leaf_10_u_core_g_lane_5__u_lane__0426_``,
the new nets ``eco_flip`` and ``eco_mix``, the data nets ``u_core.g_lane[5].u_lane._1250_``
and ``_1954_``, and the tie nets ``spare_g026_low`` and ``spare_g027_low`` of the two groups.
The router left 0 violations, and no cell of the 135,911 was placed, moved, resized or
removed.

Timing
------

Setup is timed at SS and hold at FF on the stage's own extraction (``reports/metal_eco.txt``):

================================================  ==============  ============
Path                                              Setup at SS     Hold at FF
================================================  ==============  ============
into the accumulator bit's ``D``                  +80.3 ps        +39.3 ps
into the spare register's ``D``                   +247.2 ps       +52.1 ps
from the spare register's clock                   +480.6 ps       +39.3 ps
whole block, before (the start's final report)    +21.7 ps        +7.5 ps
whole block, after                                +21.7 ps        +7.1 ps
================================================  ==============  ============

Sign-off checks
---------------

``signoff/goppingen_amc8_spare_trial.toml`` judges the trial's build, with the derivative's
final DEF as the frozen start. Each check ran alone at 4 threads, one after the other, each
with its own ``--out``::

    signoff run signoff/goppingen_amc8_spare_trial.toml --only frozen --out build/amc8-spare-frozen -j 4 -v

and likewise with ``--only routing --out build/amc8-spare-routing`` and ``--only slack --out
build/amc8-spare-slack``. All three passed:

::

    PASS  frozen       5 of 5 items passed, 104 s
            pass base_layers, ports, pins, pin_order, outline: 0 changes each
            figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=7

    PASS  routing      6 of 6 items passed, 187 s
            pass opens: 0 of 71803 signal nets open
            pass rules: 0 violations
            pass shorts: 0 shorts

    PASS  slack        36 of 36 items passed, 255 s
            pass setup/func/SS: 0.029946 ns (at least 0)
            pass hold/func/FF: 0.006994 ns (at least 0)

The worst setup and hold paths of the sign-off lie away from the change.

Notes
-----

* ``BLOCK=goppingen_amc8 scripts/test_own_checks.sh`` copies the trial's results with its
  record of the spares used and sees the targets check's ``spares used`` row fail on a record
  that leaves out one spare and on one that adds a free one (run on the trial of c0ddb02's
  layout, 0 of 14 bad inputs missed; CI runs it on every layout).
* The frozen check was not run on a bad start for this layout.
* The checks that compare the function with the RTL, the other sign-off checks and the other own
  checks on the trial's build were not run. The spare register is not threaded into a scan
  chain.
