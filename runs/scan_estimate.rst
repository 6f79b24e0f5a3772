Scan order estimate
===================

This record estimates, before the layout run that tests it, how many scan shift hold buffers
the chains need once they are ordered by clock leaf. It reads the release 1.0 layout (commit
ce629fd, final DEF SHA-256 10790fe2), whose chains are stitched by location at placement, and
the sign-off's fast-corner parasitics and per-instance power of that layout. The release 1.1
ECO changed 21 flops of it and no chain order, so its figures stand for release 1.1 too. The
tables were written by::

    make scan-links BUILD=<release build> LINKS_SPEF=<sign-off run>/parasitics/FF.spef \
      LINKS_OUT=release_links.tsv
    python3 scripts/hold_buffers.py <release build>/results/6_final.v --list release_holds.tsv
    python3 scripts/scan_estimate.py --links release_links.tsv --holds release_holds.tsv \
      --power <sign-off run>/power/instances.tsv --lefs <cell LEFs> --margin 5

``scripts/scan_links.tcl`` times the layout in shift mode at FF and writes, for every scan
flop, its clock leaf (the net on its clock pin), the net that drives that leaf's buffer (its
parent), its early and late clock arrival, the hold slack at its scan input, and the flop or
port that drives the scan input, with the hold buffers on the way.

Clock leaves and links
----------------------

The tree has 698 leaves, with a median of 24 flops a leaf (4 at least), under 110 parents of
about six leaves each. The mean early arrival of a leaf at FF lies between 139.1 and 161.7 ps
(22.6 ps spread), but the leaves under one parent lie within 2.0 ps of each other (median,
10.2 ps at most).

====================  ======  ============
Link                  Links   Hold buffers
====================  ======  ============
within one leaf       8,884   0
between two leaves    6,865   2,770
from a scan input     32      167
====================  ======  ============

No link within one leaf has a hold buffer. Their hold slack without one is 11.9 ps at least
(15.0 ps at the 5th percentile, 20.5 ps median), above the flow's 5 ps repair margin, because
the clock-to-output delay of the launching flop (about 45 ps at FF) exceeds the scan input's
hold time and the 8 ps uncertainty, and the clock reconvergence pessimism is removed up to the
shared leaf buffer.

Between leaves, the capture clock's lead over the launch clock decides. Links between two
leaves of one parent are nearly free up to 5 ps of lead, and those between leaves of different
parents need buffers even where the capture clock is earlier, since their clock paths part
higher in the tree and the derates act on the unshared part:

====================  =====================  ==================  =======================  ====================
Capture minus launch  Links, same parent     Buffers             Links, other parents     Buffers
====================  =====================  ==================  =======================  ====================
below -10 ps          0                      0                   145                      20
-10 to -5 ps          109                    0                   508                      199
-5 to 0 ps            1,495                  0                   1,197                    492
0 to 5 ps             1,472                  9                   1,189                    800
5 to 10 ps            114                    40                  480                      810
10 to 20 ps           0                      0                   156                      400
====================  =====================  ==================  =======================  ====================

Each scan input link carries 2 to 7 buffers (5.2 on average), since the scan inputs' minimum
input delay of 0 counts from the mean clock arrival and the first flop of a chain is clocked
later than that. The order of the chains cannot change this.

Estimate
--------

An order that keeps each leaf's flops together, keeps the leaves of one parent together and
steps from parent to parent towards earlier clocks has, for the block's 15,802 scan flops in
32 chains of 494, about 700 links between leaves. About 110 of them change parent (one for
each parent and each chain end), and about 590 stay under one parent.

==============================================  ========  ================  ============
Link                                            Links     Buffers a link    Buffers
==============================================  ========  ================  ============
within one leaf                                 15,100    0                 0
between leaves of one parent, lead below 5 ps   590       0.003             2
between parents, capture earlier (0 to -10 ps)  110       0.41              45
from a scan input                               32        5.2               167
scan_en tree (unchanged)                                                    34
total shift mode                                                            about 250
==============================================  ========  ================  ============

No crossing in this order joins a later clock to an earlier one, so no lock-up latch is
planned. A crossing that the layout still pads is recorded with the run.

The 2,932 shift mode buffers of the release (scan shift and scan enable classes) take 245.5 um2
of cell area and 0.537 mW at the sign-off's power corner and workload. Keeping about 250 of
them saves about 2,680 buffers, 224 um2 (1.7% of the cell area) and 0.49 mW (0.6% of the
power). Half of that saving, 112 um2 and 0.25 mW, sets the release 1.2 goals against release
1.1's 13,447.8 um2 and 87.58 mW: at most 13,335.8 um2 and 87.33 mW.

Not estimated
-------------

* Wire length: the new order joins flops of one leaf, which lie within the tree builder's
  40 um cluster, and parents that lie side by side, so the scan nets should not grow.
* Hold repair is run once with the functional and shift paths together. Buffers that a
  functional path and a shift path share are counted as mixed and are left out above.
* The new layout's tree will differ from the release's, so its leaves and parents are read
  again after the tree is built, where the order is made.
