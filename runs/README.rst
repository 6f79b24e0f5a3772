Runs
====

Each run that decided a setting of the flow or of the design has a record here, with the
commits of its RTL and flow, so that you can repeat it. The flow itself is described in
``tools/README.rst`` and run through the ``Makefile`` (``make synth``, ``make place``,
``make cts``, ``make route``, ``make final``, which ends with the ECO stage), and it writes everything to ``build/flow``.
A layout saved for a record is copied to a folder named after its RTL and flow commits, such
as ``build/final-a4ffe8a-f6174f3``.
``make signoff`` rebuilds it from a clean folder and runs the whole sign-off and the own
checks.

==========================  ========  ========  ==============================================
Record                      RTL       Flow      Result
==========================  ========  ========  ==============================================
``first_synthesis.rst``     a46dfc5   f8234c5   77,857 cells, 15,781 flops; ``LANES`` stays 16
``placement_ss.rst``        b771a91   7577798   62.9% in 214.9 x 134.5 um; placed setup met at SS
``routed_final.rst``        081a909   19208c2   clean route; sign-off slack and electrical met
``macro_clocks.rst``        a4ffe8a   d5d0341   macro clock pins at 43 ps (TT); sign-off passes
``signoff_first.rst``       081a909   1aec24e   first whole sign-off; fails port buffering only
``signoff_final.rst``       a4ffe8a   38215ae   whole sign-off passes; hold +4.2 ps at FF
``hold_correlation.rst``    a4ffe8a   f6174f3   flow reads hold up to 2.2 ps high; ECO stage to 7.5 ps
``signoff_eco.rst``         a4ffe8a   f6174f3   whole sign-off passes, hold +7.1 ps; ``signoff.csv`` renewed
``hold_buffers.rst``        a4ffe8a   f6174f3   4,652 hold buffers, 2,932 of them in scan shift
``signoff_clean.rst``       a4ffe8a   8e53390   clean ``make signoff``: SIGNOFF PASS, own checks pass
``signoff_release.rst``     a4ffe8a   8e53390   ``--release`` on the clean layouts of 8e53390 and ce629fd: SIGNOFF PASS
``release.rst``             a4ffe8a   b921675   release 1.0: clean ``make signoff`` and ``make views`` pass
``release_1_1.rst``         patched   654a245   release 1.1: the ECO on the release 1.0 layout, signed off
``scan_estimate.rst``       a4ffe8a   ce629fd   estimate: about 250 shift hold buffers with chains ordered by leaf
``release_1_2.rst``         0c6efef   bf29c20   release 1.2: chains by leaf, macro clock levels; clean ``make signoff`` passes
``functional_hold.rst``     0c6efef   bf29c20   hold buffers by cause; macro clock levels and one hold repair: 1,630 to 703
``period_estimate.rst``     0c6efef   a5c31f2   release 1.2 at 666 ps: -16.4 ps, 296 endpoints in three units
``ir_drop.rst``             a4ffe8a   ce629fd   static IR drop 2.24% to 1.42%: placement, not the grid (also 0c6efef at a5c31f2)
``release_1_3.rst``         0c6efef   03ee9cd   release 1.3 at 666 ps: setup +14.0 ps, hold +6.4 ps, 460 hold buffers
``clock_skew.rst``          0c6efef   08e0c78   skew at SS: macro clock wires on the tree nets; 42.3 to 22.0 ps
``spare_trial.rst``         0c6efef   08e0c78   metal-only change on two spares: frozen base layers pass
``release_1_4.rst``         0c6efef   08e0c78   release 1.4: 1,921 spare cells, setup +18.3 ps, hold +6.1 ps
``hold_buffers.rst``        0c6efef   08e0c78   1.3 to 1.4: 460 to 590, snapshot paths on the bounded tree
``release_1_5.rst``         patched   703e2f5   release 1.5: counters stop at 255 on seven spares, 24 nets
``release_1_6.rst``         c7ae416   c53441e   release 1.6: anew with a smaller tree; skew 24.2 ps, 89.90 mW, 406 hold buffers
``release_1_7.rst``         c7ae416   3a516d1   eight-lane block: 62,844 cells, skew 21.7 ps, 67.79 mW, 310 hold buffers
``spare_trial_amc8.rst``    c7ae416   3a516d1   eight-lane spare trial: frozen, routing and slack pass
``release_1_8.rst``         0e5e4b0   be63eb9   release 1.8 at 709 ps: macro corner views; 4,790 and 2,091 hold buffers
==========================  ========  ========  ==============================================

Release 1.1's RTL is a4ffe8a with the status state patch applied, and its layout is the ECO
on the release 1.0 database, both at commit 654a245. Release 1.5's RTL is 0c6efef with the
counters patch of ``release_1_5/`` applied, and its layout is the metal-only change on release
1.4's database.

The figures of each run, setup and hold as the run measured them (the flow's own timing
before sign-off, sign-off's after), with overflow and router violations from the route and
area as placed cells (taps, fill and macros left out):

==========================  ===========  ===========  ========  ==========  =========  ==========  ======================
Record                      Stage        Setup WNS    TNS       Hold        Overflow   Violations  Area
==========================  ===========  ===========  ========  ==========  =========  ==========  ======================
``first_synthesis.rst``     synthesis    not timed    none      not timed   none       none        77,857 cells
``placement_ss.rst``        placement    +15.9 ps SS  0         not timed   none       none        82,494 cells, 64.4%
``routed_final.rst``        GDS          +18.0 ps SS  0         +2.7 ps FF  0          0           89,379 cells
``signoff_first.rst``       sign-off     +28.5 ps SS  0         +4.1 ps FF  0          0           88,352 cells, 67.3%
``macro_clocks.rst``        GDS          +13.5 ps SS  0         +4.6 ps FF  0          0           89,061 cells
``signoff_final.rst``       sign-off     +22.9 ps SS  0         +4.2 ps FF  0          0           89,061 cells, 67.6%
``signoff_eco.rst``         sign-off     +22.9 ps SS  0         +7.1 ps FF  0          0           89,076 cells, 67.6%
``signoff_clean.rst``       sign-off     +22.9 ps SS  0         +7.1 ps FF  0          0           89,076 cells, 67.6%
``release.rst``             sign-off     +22.9 ps SS  0         +7.1 ps FF  0          0           89,076 cells, 67.6%
``release_1_1.rst``         sign-off     +22.8 ps SS  0         +7.1 ps FF  0          0           89,232 cells, 67.7%
``release_1_2.rst``         sign-off     +26.6 ps SS  0         +6.7 ps FF  0          0           84,403 cells, 65.5%
``release_1_3.rst``         sign-off     +14.0 ps SS  0         +6.4 ps FF  0          0           86,434 cells, 66.8%
``release_1_4.rst``         sign-off     +18.3 ps SS  0         +6.1 ps FF  0          0           88,772 cells, 67.2%
``release_1_5.rst``         sign-off     +18.3 ps SS  0         +6.1 ps FF  0          0           88,772 cells, 67.2%
==========================  ===========  ===========  ========  ==========  =========  ==========  ======================

Overflow is counted against the router's real track capacity: the final route of
``macro_clocks.rst`` had 88 global-route edges over the adjusted capacity, all with free
tracks left.
