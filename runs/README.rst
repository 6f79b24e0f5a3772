Runs
====

Each run that decided a setting of the flow or of the design has a record here, with the
commits of its RTL and flow, so that you can repeat it. The flow itself is described in
``tools/README.rst`` and run through the ``Makefile`` (``make synth``, ``make place``,
``make cts``, ``make route``, ``make final``), and it writes everything to ``build/flow``.
``make signoff`` rebuilds it from a clean folder and runs the whole sign-off and the own
checks.

==========================  ========  ========  ==============================================
Record                      RTL       Flow      Result
==========================  ========  ========  ==============================================
``first_synthesis.rst``     a46dfc5   f8234c5   77,857 cells, 15,781 flops; ``LANES`` stays 16
``placement_ss.rst``        b771a91   7577798   62.9% in 214.9 x 134.5 um; placed setup met at SS
``routed_final.rst``        081a909   19208c2   clean route; sign-off slack and electrical met
``macro_clocks.rst``        a4ffe8a   d5d0341   macro clock pins at 43 ps (TT); sign-off passes
``signoff_final.rst``       a4ffe8a   38215ae   whole sign-off passes; figures in ``signoff.csv``
==========================  ========  ========  ==============================================
