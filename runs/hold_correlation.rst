Hold margin and timing correlation
==================================

The whole sign-off of flow 38215ae (``signoff_final.rst``) read +4.2 ps of hold at FF, where
the route stage aims at 5 ps, and +22.9 ps of setup at SS, where the flow's final report read
+13.5 ps. This record finds where the flow's timing and sign-off's part, and how the ECO stage
of flow f6174f3 closes the hold margin in sign-off's terms.

Diagnosis
---------

Both figures were timed on the same routed database in sessions with one corner loaded, the
functional constraints and the same libraries, once on the flow's own parasitics and once on
sign-off's (``parasitics/FF.spef`` and ``SS.spef`` of the sign-off run). The flow's session
reproduces sign-off exactly when it reads sign-off's parasitics: setup 22.76 against 22.9 ps
at SS, hold 4.18 against 4.2 ps at FF, on the same endpoints. With the flow's parasitics it
reads 13.53 and 4.63 ps. Loading one corner or two, reading the SPEF once or once a corner,
the libraries, the derates and the macros' derate made no difference to either figure.

The difference is in the extraction. Sign-off rebuilds its database from ``final.def`` and
extracts with its own release of the extractor, with the same rules file and via resistances,
and writes about 164 MB of SPEF where the flow writes 125 MB from the same DEF. The flow's
total wire capacitance is 8.8% higher and its resistance 1.8% lower. More capacitance makes
the flow pessimistic on setup, and on the short hold paths, whose capture clock sees the same
extra load, it reads slightly optimistic.

On the 3,000 worst endpoints of each check (flow minus sign-off, in ps):

===============  ========  ========  ========  ========  ==========================
Check            min       median    p95       max       worst endpoint
===============  ========  ========  ========  ========  ==========================
hold at FF       -1.60     +0.30     +0.78     +2.21     flow 7.55, sign-off 7.13
setup at SS      -17.08    -6.17     -1.88     +2.88     flow 13.53, sign-off 22.76
===============  ========  ========  ========  ========  ==========================

These spreads were read on the build of flow f6174f3, and the same lists on the layout of
flow 38215ae gave the same median, p95 and maximum for hold. The flow reads hold at most
2.2 ps above sign-off, so a margin of 5 ps in the flow's terms can leave 2.8 ps in
sign-off's, and the route stage ended at 4.63 ps extracted because it repairs on global-route
estimates.

Fix
---

Flow f6174f3 adds the ECO stage (``flow/eco.tcl``) to the build, between the route and the
final views, so that the DEF, netlist, parasitics and GDS come from it. It extracts the
routed wires, repairs setup to 10 ps, and puts one BUFx2 ahead of every endpoint whose hold at
FF is under 7.5 ps (the 5 ps margin plus the 2.2 ps), with scan_en free so that the shift paths
count. Unchanged cells stay in place and only the touched nets are routed again. The timing
repair's own hold mode was tried on the same database and placed 746 buffers for the same 15
endpoints, so the stage buffers each endpoint itself.

On this build the stage buffered 15 endpoints, every one a scan shift path (``SI``), whose
flow hold ran from 4.63 to 7.49 ps with at least 554 ps of setup. It added 15 cells, moved 7
and routed 53 nets again, with no router violation. From ``reports/5_eco_hold.txt``::

    u_cumulant.c42[14]$_DFF_P_/SI                       4.63     558.96  buffered
    g_lane[6].u_lane.best_score[15]$_DFFE_PP_/SI        5.49     580.98  buffered
    u_input_stage.g_threshold[14].value[8]$_DFF_P_/SI   5.90     585.66  buffered

Before and after
----------------

==========================  ============  ============  ==========================
Figure                      Route stage   ECO stage     Run
==========================  ============  ============  ==========================
hold at FF, flow            +4.63 ps      +7.55 ps      flow final report
hold at FF, sign-off        +4.2 ps       +7.1 ps       ``signoff_final.rst``, ``signoff_eco.rst``
setup at SS, flow           +13.5 ps      +13.5 ps      flow final report
setup at SS, sign-off       +22.9 ps      +22.9 ps      ``signoff_final.rst``, ``signoff_eco.rst``
hold endpoints under 8 ps   25            11            sign-off parasitics, FF
placed cells                89,061        89,076        sign-off
==========================  ============  ============  ==========================

The worst hold path in sign-off's terms is now
``u_sequencer.candidate[6][8]`` to ``u_sequencer.candidate[38][20]/SI`` at 7.13 ps (7.55 ps in
the flow's terms), and the worst setup path ``u_cumulant.step[0]`` to
``u_cumulant.x_operand[42]/D`` at 22.76 ps (13.53 ps).

Commands
--------

The lists were written for each corner (``fast`` with ``FF.spef``, ``slow`` with ``SS.spef``)
and compared with::

    SLACK_DB=build/final-a4ffe8a-f6174f3/6_final.odb SLACK_SPEF=build/final-a4ffe8a-f6174f3/6_final.spef \
      SLACK_CORNER=fast SLACK_COUNT=3000 SLACK_OUT=build/slack-a4ffe8a-f6174f3/flow_fast.txt \
      make run SCRIPT=flow/endpoint_slack.tcl THREADS=3
    SLACK_DB=build/final-a4ffe8a-f6174f3/6_final.odb SLACK_SPEF=build/signoff/goppingen_amc/parasitics/FF.spef \
      SLACK_CORNER=fast SLACK_COUNT=3000 SLACK_OUT=build/slack-a4ffe8a-f6174f3/signoff_fast.txt \
      make run SCRIPT=flow/endpoint_slack.tcl THREADS=3
    python3 scripts/compare_slack.py build/slack-a4ffe8a-f6174f3/flow_fast.txt build/slack-a4ffe8a-f6174f3/signoff_fast.txt

Open
----

* The flow's extraction still differs from sign-off's, and the ECO margin of 7.5 ps rests
  on the largest difference seen on this layout (2.2 ps). On a development layout of release
  1.2 the same comparison read 2.44 ps (``functional_hold.rst``). A layout with other wires can
  differ by more, so the margin is checked again by each whole sign-off.
* The setup gap (flow pessimistic by up to 17 ps) is left as it is, since it only costs
  repair effort.
* The figures for the layout of flow 38215ae (route stage column, and the 25 endpoints) come
  from lists taken on that layout with sign-off's parasitics of ``signoff_final.rst``, which
  are not kept; the build of f6174f3 reproduces its route stage.
