Goppingen-AMC implementation plan
=================================

Goppingen-AMC is the blind modulation classifier at the front of a DVB-S2X monitoring
demodulator. It sits on one channelizer output, passes the symbol stream through to the
demodulator with a fixed delay of 13 cycles, tags PL headers on the way, and sweeps a table
of 48 carrier-offset candidates through ``LANES`` parallel hypothesis lanes. Each lane builds
a histogram of the symbols over amplitude ring and phase sector, the histograms are scored
against eight templates, and the best candidate of each sweep is sent upstream as a retune
command. A cumulant engine measures the fourth-order statistics of every dwell alongside.

The block is ``goppingen_amc``, a flat ASAP7 block with one clock, ``clk``, at 709 ps
(1.41 GHz) in functional mode and 5 ns in scan shift. The 666 ps (1.50 GHz) grade of releases
1.3 to 1.7 is an open goal, which the macros' slow and fast views leave no room for (the
constraints guide, Clock margins and derates). Everything visible at the ports is
specified in the interface description (``doc/interface.rst``). This plan gives the
arithmetic behind it, which the reference model in ``model/`` follows bit for bit, and the
implementation: units, memories, floorplan, clocking, reset and modes.

Function
--------

All arithmetic is on integers. ``>>`` is an arithmetic shift right (floor division by a
power of two), and a field "modulo 2\ :sup:`n`" keeps the low *n* bits.

Input stage
~~~~~~~~~~~

Each data symbol gives I and Q (12-bit two's complement), its power *p* = I\ :sup:`2` +
Q\ :sup:`2` (24 bits unsigned), its ring and its phase.

*Ring.* The 15 scaled thresholds are *S*\ :sub:`n` = (*T*\ :sub:`n` *P*\ :sub:`ref`) >> 12
for *n* = 0 to 14, and the ring is the number of *n* with *p* >= *S*\ :sub:`n` (0 to 15).
The thresholds need not be in order. *P*\ :sub:`ref` is the reference power: *P0* after
reset and in the cycle of every write of register 2, and the mean power of a dwell in cycle
*c*\ :sub:`last` + 64 of that dwell. When both happen in one cycle the write wins. The
thresholds used by a dwell are those computed from *P*\ :sub:`ref` and *T* as they stand at
the dwell's start; neither can change in the 900 cycles before a start.

*Phase.* The phase code φ (12 bits, 4096 codes a turn) is computed as follows. It is close
to floor(atan2(Q, I) 4096 / 2π) modulo 4096 and differs from it by at most one code, but
only this algorithm is the reference.

1. Exact cases. φ = 0 for (0, 0) and for Q = 0 with I > 0; 2048 for Q = 0 with I < 0;
   1024 for I = 0 with Q > 0; 3072 for I = 0 with Q < 0. Where \|I\| = \|Q\|, φ is 512,
   1536, 2560 or 3584 for (I > 0, Q > 0), (I < 0, Q > 0), (I < 0, Q < 0) and (I > 0, Q < 0).
2. Fold. *x* = max(\|I\|, \|Q\|) and *y* = min(\|I\|, \|Q\|), so 0 < *y* < *x* <= 2048.
3. Vectoring CORDIC. *X* = 256 *x*, *Y* = 256 *y*, *Z* = 0. For *i* = 0 to 13: with
   *dx* = *Y* >> *i* and *dy* = *X* >> *i*, if *Y* >= 0 then *X* += *dx*, *Y* -= *dy*,
   *Z* += *A*\ :sub:`i`, else *X* -= *dx*, *Y* += *dy*, *Z* -= *A*\ :sub:`i`. The angle
   table, round(2\ :sup:`20` atan(2\ :sup:`-i`) / 2π), is 131072, 77376, 40884, 20753,
   10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20. *X* stays below 2\ :sup:`21`
   (22-bit two's complement), *Y* within 21-bit two's complement and *Z* within 19 bits.
4. Clamp. *a* = min(max(*Z*, 1), 2\ :sup:`17` - 1), the octant angle in units of
   2\ :sup:`-20` turn.
5. Unfold. *t* = 2\ :sup:`18` - *a* if \|Q\| > \|I\|, else *a*. Then θ = *t* for
   (I > 0, Q > 0), 2\ :sup:`19` - *t* for (I < 0, Q > 0), 2\ :sup:`19` + *t* for
   (I < 0, Q < 0), and 2\ :sup:`20` - *t* for (I > 0, Q < 0).
6. φ = θ >> 8, modulo 4096.

Lanes
~~~~~

Lane *l* in dwell *d* tests candidate *m* = *d* ``LANES`` + *l* with carrier offset *f*
(24-bit two's complement, candidate table bits 23:0). A lane slot with *m* >= 48 is idle: it
counts nothing, is never ranked and shows as 0 in the status report.

The phase accumulator *A* (24 bits) is 0 for the dwell's first counted symbol and becomes
(*A* + *f*) modulo 2\ :sup:`24` after each counted symbol, never in other cycles. Symbol
number *j* of the dwell (from 0) therefore uses *A* = *j f* modulo 2\ :sup:`24`. The
derotated phase is δ = (φ - *A* >> 12) modulo 4096, where *A* >> 12 takes the top 12 bits
of *A* as an unsigned number, and the sector is δ >> 7 (0 to 31). The bin is *b* = 32 ring +
sector (0 to 511).

Each lane keeps one 16-bit count *h*\ [*b*] for each bin, saturating at 65535, all zero at
the start of every dwell. Each counted symbol adds one to its bin. A dwell of 2\ :sup:`16`
symbols can therefore saturate a bin.

Scoring and ranking
~~~~~~~~~~~~~~~~~~~

Templates *T*\ :sub:`t`\ [*b*] are eight bytes for each bin, *t* = 0 to 7. After each
dwell, lane *l* scores template *t* as

    score(*l*, *t*) = sum over *b* of \| min(*h*\ [*b*] >> *s*, 255) - *T*\ :sub:`t`\ [*b*] \|

with the score shift *s* of register 0, a 17-bit value (at most 130,560). The lane's best
template is the one with the lowest score, the lower template on a tie.

Over a sweep, every lane of every dwell that tested a candidate is ranked by the key
(score, lane, candidate, template), lowest first: a lower score wins, then a lower lane, then
a lower candidate index, then a lower template. The winner names the candidate and template
of the retune command, whose carrier correction, timing mode and equalizer mode are that
candidate's table entry as its lane loaded it.

Cumulant engine
~~~~~~~~~~~~~~~

For the 2\ :sup:`k` symbols counted in a dwell, with *x* = I + *j*\ Q, *a* = I\ :sup:`2` -
Q\ :sup:`2` and *b* = 2 I Q (so *x*\ :sup:`2` = *a* + *jb*), the engine sums exactly:

==========  ==================================================
Sum         Terms (real; imaginary)
==========  ==================================================
*S20*       *a*; *b*
*S21*       *p*
*S40*       *a*\ :sup:`2` - *b*\ :sup:`2`; 2 *ab*
*S41*       *a p*; *b p*
*S42*       *p*\ :sup:`2`
==========  ==================================================

With *N* = 2\ :sup:`k` and products of complex sums taken as complex products:

* mean power *P* = *S21* >> *k*
* *C40* = (*N* *S40* - 3 *S20*\ :sup:`2`) >> 2\ *k*
* *C41* = (*N* *S41* - 3 *S20* *S21*) >> 2\ *k*
* *C42* = (*N* *S42* - \|*S20*\|\ :sup:`2` - 2 *S21*\ :sup:`2`) >> 2\ *k*

The shift applies to the real and the imaginary part alike. These are the second- and
fourth-order cumulants of the dwell in units of the input LSB to the fourth power. Each
reported cumulant part is *C* >> 25, a 24-bit two's complement field (bits 48 to 25 of the
exact value). No part exceeds 2\ :sup:`47` in magnitude, and *C40* of a constant
(-2048, -2048) is exactly +2\ :sup:`47`, so 25 is the smallest shift whose field holds every
value with its sign. The bits dropped are below the resolution that a classifier needs. The
engine's accumulator is 81 bits wide, which holds 2\ :sup:`2k` *C* at *k* = 16.

Header decoder
~~~~~~~~~~~~~~

A PL header is 90 π/2-BPSK symbols: the 26-symbol start of frame (SOF), 0x18D2E82, followed
by the 64-symbol PLS code. Both are sent first bit first (most significant bit of the hex
value). The decoder sees data symbols only, so configuration words and empty cycles inside a
header do no harm.

*SOF detection.* Let *w*\ :sub:`0` to *w*\ :sub:`25` be the last 26 data symbols, *w*\
:sub:`25` the newest, all zero after reset. Each is derotated by its place in the window:
*d*\ :sub:`j` = (I, Q) for even *j* and (Q, -I) for odd *j*. The correlation is *R* = sum
of (1 - 2 *z*\ :sub:`j`) *d*\ :sub:`j`, where *z*\ :sub:`j` is SOF bit *j* from the first,
and the metric is \|Re *R*\| + \|Im *R*\|. An SOF is detected on the symbol *w*\ :sub:`25`
whose metric is at least the SOF threshold (register 3), unless a PLS code is being
collected.

*PLS soft values.* The 64 data symbols after a detected SOF are the PLS symbols *k* = 0 to
63. Each is derotated as above by the parity of *k* (*d*\ :sub:`k` = (I, Q) for even *k*,
(Q, -I) for odd *k*), and its soft value is *v*\ :sub:`k` = *σ*\ :sub:`r` Re *d*\ :sub:`k`
+ *σ*\ :sub:`i` Im *d*\ :sub:`k`, where *σ*\ :sub:`r` and *σ*\ :sub:`i` are +1 where Re *R*
and Im *R* of the detecting symbol are at least 0, else -1. This takes the phase reference
from the quadrant of the SOF peak. A positive soft value means a 0 bit.

*Decoding.* Descramble with the 64-bit sequence 0x719D83C953422DFA (bit *k* from the first):
*y*\ :sub:`k` = *v*\ :sub:`k`, negated where the sequence bit is 1. Form the pair sums
*u*\ :sub:`i` = *y*\ :sub:`2i` + *y*\ :sub:`2i+1` and differences *e*\ :sub:`i` = *y*\
:sub:`2i` - *y*\ :sub:`2i+1` for *i* = 0 to 31, and their fast Hadamard transforms
*F*\ :sub:`u`\ [*n*] = sum over *i* of (-1)\ :sup:`popcount(n AND i)` *u*\ :sub:`i`, and
*F*\ :sub:`e` alike. Of the 64 magnitudes, index *g* = *n* for \|*F*\ :sub:`u`\ [*n*]\| and
*g* = 32 + *n* for \|*F*\ :sub:`e`\ [*n*]\|, the largest wins, the lowest index on a tie.
Then *b*\ :sub:`6` = 1 if *g* >= 32, *b*\ :sub:`m` = bit *m* of *g* modulo 32 for *m* = 0 to
4, and *b*\ :sub:`5` = 1 if the winning transform value is negative. The PLS field in tag
bits 15:9 is (*b*\ :sub:`0`, *b*\ :sub:`1`, ... *b*\ :sub:`6`) with *b*\ :sub:`0` in bit 15.

This inverts the PLS code, in which bits *b*\ :sub:`0` to *b*\ :sub:`5` form a first-order
Reed-Muller word *c*\ :sub:`i` = (*b*\ :sub:`0` *i*\ :sub:`0` + ... + *b*\ :sub:`4` *i*\
:sub:`4` + *b*\ :sub:`5`) modulo 2, sent as the pairs (*c*\ :sub:`i`, *c*\ :sub:`i` XOR
*b*\ :sub:`6`) and scrambled. The tag goes on PLS symbol 63, the header's last symbol, and
the decoder then searches for the next SOF. Detections while a PLS code is being collected
are ignored.

Units
-----

=====================  =========  ============================================================
Unit                   Instances  Contents
=====================  =========  ============================================================
``amc_west_port``      1          ``s_axis`` and ``retune`` port registers, reset fan-out head,
                                  configuration packet parser, packet error counters
``amc_input_stage``    1          power, scaled thresholds, ring, phase (``amc_phase``), mark
                                  counter, broadcast register
``amc_lane``           ``LANES``  phase accumulator, derotation, bin, histogram update, L1
                                  scoring datapath, one ``amc_hist_ram``
``amc_cumulant``       1          exact moment sums, dwell-end cumulants, published results
``amc_header``         1          SOF correlator, PLS collection, two 32-point fast Hadamard
                                  transforms, maximum search
``amc_sequencer``      1          dwell and sweep control, count enable, template memories,
                                  scoring control, ranking, retune command, status report,
                                  candidate table and registers
``amc_east_port``      1          pass-through stages, status insertion, tag merge, ``m_axis``
                                  register
=====================  =========  ============================================================

Memories, clock gates and the cell library live behind three wrappers: ``amc_hist_ram``
(one ``fakeregfile_128x64`` a lane), ``amc_template_ram`` (``fakeram_256x64`` with its clock
gate) and ``amc_clock_gate`` (an ASAP7 ``ICG`` cell whose test enable is ``scan_en``).

Pipeline
~~~~~~~~

The stream path is 13 register stages: the west port register, 11 pass-through stages
that placement spreads along the central band, and the ``m_axis`` register. The header
decoder reads I and Q from the west port register and has 11 cycles to the ``m_axis``
register for the decode of the header's last symbol. Earlier PLS symbols are reduced to soft
values as they arrive.

The statistics path is not part of the 13 cycles. The input stage decides which data symbols
are counted (the mark) as they leave the west port register, and the mark travels with each
symbol through the phase unit to the broadcast register, 10 cycles later, and from there to
every lane and the cumulant engine. The pipelines advance in every cycle and never stall.
After the last mark of a dwell the sequencer waits for the longest statistics path to drain
and then drops the count enable. While the enable is low, every stage valid and the bypass
valid in the lanes are cleared, so nothing from before a freeze is written after it.

Two structures are fixed by the architecture and cannot be pipelined away:

* The count enable is computed by the sequencer from registered state only and is
  registered once in each lane, once in the input stage and once in the cumulant engine.
  Synthesis keeps the copies, and placement puts each copy at its lane, so the long wire
  lies ahead of the register.
* The histogram update is a one-cycle loop: read data, field select, same-bin bypass,
  16-bit saturating increment and write data. Hold padding on the register file's inputs
  goes on branches off this loop, never on the shared write-data wires.

Memories
--------

================================  =========================  ======  ===============  ====================================
Wrapper                           Macro                      Count   Size (um)        Use
================================  =========================  ======  ===============  ====================================
``amc_hist_ram``                  ``fakeregfile_128x64``     16      8.36 x 33.6      histogram, word = bin[8:2], field =
                                                                                      bin[1:0], write mask per field
``amc_template_ram``              ``fakeram_256x64``         2       16.72 x 42.0     even and odd bins, eight template
                                                                                      bytes a word
================================  =========================  ======  ===============  ====================================

The platform's models of these macros are not usable (the register file's model has the
wrong ports, and the RAM model ORs writes into the array), so the project has its own in
``sim/``. Both return the old word on a read of an address written in the same cycle and
hold their read data while the read port is idle. The platform's Liberty power tables for
the macros are placeholders. The flow gives sign-off run-time copies of each macro's
Liberty without power groups, the typical view with the same timing and slow and fast views
scaled from it (the constraints guide, Clock margins and derates), and sign-off adds the
specification's macro power (1.5 mW a register file, 1.0 mW a template RAM). Power and IR figures that rest
on this are estimates.

Reset and modes
---------------

``rst_n`` is synchronous and active low. It enters one west port register and a second
register there, and every unit registers the result once more before use, so every register
enters and leaves reset on the same edge, three edges after ``rst_n`` is sampled. Clock
gates are open while reset is asserted, so the synchronous reset reaches gated registers.

=========  ============  ===========  ==========================================================
Mode       Clock period  ``scan_en``  Use
=========  ============  ===========  ==========================================================
``func``   709 ps        0            normal operation
``shift``  5 ns          timed        scan shift through 32 chains of at most 500 flops
=========  ============  ===========  ==========================================================

Every flop is a scan flop (``SDFH``, which has only an inverted output, so chains invert).
Chains are stitched by location after a first global placement, with ``scan_in`` and
``scan_out`` on the north edge, and ``scan_en`` gets its own buffer tree. The block must be
reset after any scan operation.

Floorplan
---------

The outline is a rectangle of aspect ratio 1.6, long side west to east, fixed at RTL freeze:
a die of 216.972 x 136.620 um (29,642.7 um\ :sup:`2`) around a core of 214.812 x 134.460 um
(lower left corner at 1.08, 1.08 um). The flow's settings hold both boxes as numbers
(``DIE_AREA``, ``CORE_AREA``), and the floorplan check holds every placed and routed DEF to
them.

The outline was derived once, from the first synthesis of the frozen RTL:

* cells: the synthesized netlist with every flop counted as its scan twin (``SDFH``), about
  12,260 um\ :sup:`2`;
* macros: 16 register files and 2 template RAMs, 5,899 um\ :sup:`2`;
* core area = (cells + macros) / 0.63, the specification's starting utilization, about
  28,820 um\ :sup:`2`;
* width = sqrt(area x 1.6) and height = width / 1.6, rounded up to whole sites (0.054 um) and
  rows (0.270 um): 3,978 sites by 498 rows, 214.812 x 134.460 um, 1.598:1;
* a margin of 1.08 um (four rows) on every side for the die.

Later syntheses do not move the outline. Placement and the tree bring the cells to about 66%
of the core; the project's targets report (``make targets``) gives the utilization of each
build.

=================  ==============  ===================================================================
Region             Rows            Contents, west to east
=================  ==============  ===================================================================
north lane row     top 38 um       lanes 0 to 7 in tiles of 26.9 um, each register file at the east
                                   end of its tile with its pins facing west into its own lane
central band       middle          west port and input stage, cumulant engine, sequencer between the
                                   two template RAMs (pins facing it), header decoder, east port
south lane row     bottom 38 um    lanes 8 to 15, mirrored about the x axis
=================  ==============  ===================================================================

Each lane's cells are fenced in its tile, west of its register file's pins, so the long wires
of the design are the symbol broadcast, the template words and the count enable, all of which
run from registers in the central band to a register in the lane. The 86 west pins sit in the
middle third of the west edge, the 50 east pins in the middle third of the east edge, and the
65 scan pins on the north edge in the gaps between the register files.

Placed size
~~~~~~~~~~~

The specification's "about 80,000 placed cells" is met by the synthesized logic: 75,474 of
the placed cells come from synthesis. The rest are added by the layout, and the routed block
holds 89,076 cells (taps, fill and macros left out) in the build of ``runs/hold_buffers.rst``:

===================================================  ========
Origin                                               Cells
===================================================  ========
synthesis, in the units and at the top level         75,474
timing and design repair buffers                     5,237
hold buffers                                         4,652
gates resized or remapped by timing repair           2,654
clock tree                                           840
port buffers                                         199
electrical repair                                    20
total                                                89,076
===================================================  ========

Most hold buffers (2,932) pad the scan shift mode. Chains are stitched by location, so a
scan flop's ``SI`` is driven by a neighbour a few micrometres away through no logic, and
where the two flops hang on different leaf buffers the clock skew exceeds that path's delay
at the fast corner. The rest pad functional paths (1,393), the macros' input pins (295) and
a few branches that serve both modes (32). The sequencer and the lanes hold 58% of them.

Signals route on M2 to M7. The power grid has M1 and M2 rails, M5 and M6 straps over the
logic and the macros (whose supply pins are on M4), and M8 and M9 straps that carry power only
and form the block's supply pins.

Clocking
--------

``clk`` enters on the west edge. The tree builder balances the registers' tree within a skew
limit of 20 ps, because without one it skews register clocks on purpose for setup, and the
spread grew once the macros were hung. Below the ``BUFx16f`` root it uses ``BUFx4`` to
``BUFx8`` only, which from release 1.6 on take 3.6 mW less than a tree with ``BUFx12f`` and
``BUFx16f``. Where several macro buffers load one tree net, its driver is resized until the
net's slew is back within the limit. The register files and template RAMs hang on the register
tree, not on a tree of their own: each macro's clock buffer taps the net above the nearest
leaf buffer of its own clock from beside that leaf, and a second buffer at the macro drives its
clock pins, so the wire to the macro loads neither the tree net nor the pins' edge. The
template RAMs hang right after their own clock gates through one buffer. A buffer taps a net further up the tree where the macro's input hold (122 ps in
its fast view) calls for an earlier clock and its input setup and the tapped net's clock slew allow it
(``flow/macro_clock.tcl``). The template RAMs' own clock gates move up the tree for them. The clock gates
(one a lane, one a template RAM and a few in the statistics units) sit higher in the tree, so
their enable paths see an earlier clock than the flops behind them. Clock gates that drive their registers directly, with no tree below them, step down in size
while their registers clock ahead of the median (``flow/gate_trim.tcl``), and the sequencer's
snapshot registers may take a leaf buffer of their own where their hold on the shared leaf is
short (``flow/own_leaf.tcl``). Both aim at a register spread at SS within 25 ps, which the
base block misses with the macros' corner views, an open item of the sign-off. Registers on
port paths stay within 30 ps of the mean clock arrival, and the clock-pin slew at TT stays within 60 ps.

Hold is repaired twice. The clock tree stage pads it with buffers and the kit's hold cells
(``HB1`` to ``HB4``, ``HOLD_CELLS``). The ECO stage (``flow/eco.tcl``) times the routed wires and
gives each endpoint still short, and every pin of its net that enters the same cell, a buffer of
its own. An endpoint far short takes a hold cell where its setup slack allows, and the macro
inputs are repaired to a margin of their own (``ECO_HOLD_MACRO_MARGIN``). A second pass times the
routed changes and pads what they still leave short. The macros' fast-view hold takes about
4,800 hold buffers in the base block and about 2,000 in the derivative (``runs/release_1_8.rst``),
against goals of 460 and 313. Both misses are open items of the sign-off.

Spare cells
-----------

The block carries spare cells, so that a late logic fix can be made in the metal layers alone,
with every cell and its place unchanged. They are planned for fixes of a few gates and up to
four registers in any unit. ``flow/spare_cells.tcl`` places them, and the settings
``SPARE_PITCH``, ``SPARE_CLEARANCE``, ``SPARE_TIES`` and ``SPARE_GROUP`` hold the choices below.

Mix
~~~

Every spare is LVT, the threshold of the design's flops and of 79% of its cells. A spare sits
idle for the life of the part, so SLVT would cost leakage everywhere for a speed that only a
fix on a critical path needs, and the SLVT share stays the synthesis's. The gates are the
smallest drive that the flow may use (x1, x2 for the inverters), because an ECO net stays
within one grid pitch. One buffer of drive 4 serves a longer net or a fanout. The library has
no multiplexer cell, and synthesis builds the design's multiplexers from AO and AOI gates, so
an AO22 with a spare inverter on its select is the group's multiplexer. The register is the
design's own scan flop, so that a reused register can join a scan chain by a metal change.

One group holds 17 cells:

==============  =====  ===============================================================
Cell            Count  Use
==============  =====  ===============================================================
TIELOx1         1      drives every input of the group
TIEHIx1         1      a constant 1 for a fix, output open
INVx2           2      inversion, select of the multiplexer
BUFx4           1      a longer ECO net or a fanout
NAND2x1         2      two-input functions
NOR2x1          2      two-input functions
AOI21x1         1      and-or with inversion
OAI21x1         1      or-and with inversion
AOI22x1         1      and-or with inversion
OAI22x1         1      or-and with inversion
AO22x1          1      2:1 multiplexer with an inverter on the select
XOR2x1          1      parity, comparison, controlled inversion
XNOR2x1         1      parity, comparison, controlled inversion
SDFHx1          1      register
==============  =====  ===============================================================

The group takes 2.03 um\ :sup:`2`, 138 sites in two rows of about 3.8 um.

Count and distribution
~~~~~~~~~~~~~~~~~~~~~~

The groups stand on a grid over the core at a pitch of 14.3 um by 14.9 um (15 columns and 9
rows, ``SPARE_PITCH`` of 15 um). A group whose grid point falls on a macro, its 2 um halo or a
further 3 um (``SPARE_CLEARANCE``) moves to the nearest free point within half a pitch, and is
left out where there is none. The clearance keeps the groups off the macros' pin faces, where
the hold buffers of the macro inputs stand, and 3 um off the core's edge, where the port
buffers stand. 22 of the 135 grid points fall on macros, which leaves 113 groups: 1,921 cells
and 229 um\ :sup:`2`, or 2.2% of the placed cells and 1.7% of the cell area. The customary
budget is 1 to 2% of the cell area.

The pitch follows from how far an ECO net may run at the functional clock. A reconnected gate
adds a net from its driver to the spare and one from the spare to the old load. Wire on M2 to M4 adds
about 0.17 fF/um, and an x1 gate at SS slows by about 5 ps/fF, so each micrometre of ECO net
costs about 0.9 ps at a spare gate's output. Inside the grid no point lies more than half a
pitch in each direction, 14.6 um Manhattan, from a group's centre. Beside the macros, where
groups were moved or left out, the largest distance from a logic cell to a complete group is
about 20 um, and the plan's limit is 22 um: each of the two nets then costs at most about
20 ps at SS. A finer grid, at 1.5 times the groups, would break the area budget.

Every lane tile holds at least six groups, so each unit has at least four spare registers
within the limit. The targets check (``make targets``) reports the count by type and region,
the largest distance and the registers within reach of each unit.

Ties and outputs
~~~~~~~~~~~~~~~~

Each group's TIELO drives every input of the group, on a net of its own that spans the group's
two rows. A single tie net across the block would be a long antenna and would join every
group to every change. A fix takes a spare's inputs off this net. Outputs are left open, so a
spare drives nothing until a change connects it.

Spare registers
~~~~~~~~~~~~~~~

The spare registers are not in the scan chains and their clock pins are tied low. On the
tree, 113 more sinks would draw clock power in every cycle for registers that hold nothing,
and would change the leaves that the tree balances. In the chains they would lengthen 32
chains of up to 494 flops for no coverage. A change that reuses a register connects its clock
pin to the nearest leaf net of the tree, one more sink on a leaf of up to 24, and its timing
run shows the small change in that leaf's arrival. A reused register is outside the chains,
so its own faults are untested unless the change also threads it into a chain in metal, by
taking its ``SI`` from one chain link and its ``QN`` to the next. The change's record must say
which.

Placement and protection
~~~~~~~~~~~~~~~~~~~~~~~~

The groups are placed at the end of placement, after timing repair and the last legalization
of the placed cells and before the clock tree. The logic has then found its place, and the tree,
hold repair and routing see the spares as obstacles. Each group is first set at its centre in
two rows, and legalized with the rest, which moves its cells by at most a few sites. The
spares are then fixed, and the record ``spare_cells.txt`` in the results keeps their places.

Every later step must leave them alone:

* Fixed cells are never moved by legalization.
* Every spare carries the database's do-not-touch flag, which keeps timing and design repair
  from resizing, buffering or removing it. The clock tree builder accepts the flagged
  registers, since their clock pins are not on the clock net.
* The scan ordering at the clock tree skips ``spare_*`` cells, both when it orders the chains
  and when it removes buffers that drive nothing.
* The ECO stage removes only the clock tree's ``hold*`` buffers that its list names.
* Filler goes only into empty sites.

The targets check holds each spare to its recorded place, its group's tie net and an open
output in the routed block.

Eight-lane derivative
---------------------

``goppingen_amc8`` is the same function at ``LANES`` = 8 for a lower-cost monitoring
receiver. Its top module instantiates ``goppingen_amc`` as ``u_core`` with ``LANES`` = 8 and
has the same ports, so its views carry their own cell name. It has eight register files and
the two template RAMs, and a sweep of 48 candidates takes six dwells. The block is chosen with
``BLOCK=goppingen_amc8``, whose settings are ``flow/goppingen_amc8.mk`` and whose build
folder is ``build/amc8``. The constraints, clocks, port budgets, routing layers and flow
settings are the base block's.

Size
~~~~

The first synthesis of the derivative (``make synth BLOCK=goppingen_amc8``) gives 62,844 cells
against the specification's estimate of about 58,000. The lanes scale as planned, about 1,950
cells each, but the shared units keep most of their size, since only the sequencer's ranking
and snapshot logic follows the lane count:

=====================  ===============  ==============  =====================
Unit                   16 lanes         8 lanes         Flops at 8 lanes
=====================  ===============  ==============  =====================
lanes                  31,607 (1,975)   15,566 (1,945)  3,048
header decoder         14,829           14,759          2,559
cumulant engine        13,958           14,192          1,641
sequencer              10,721           9,814           2,860
input stage            6,403            6,312           1,461
east port              860              857             446
west port              556              548             193
top level              1,172            796             0
total                  80,106           62,844          12,208
=====================  ===============  ==============  =====================

The planned size of the derivative is therefore about 63,000 synthesized cells, not 58,000,
and its ceiling of 116,000 leaves a ratio of 1.85.

Outline
~~~~~~~

``make outline BLOCK=goppingen_amc8`` applies the base block's rule to the first synthesis
(``scripts/outline.tcl``). Cells with scan flops take 9,708.0 um\ :sup:`2` and the ten macros
3,651.6 um\ :sup:`2`, so the core needs 21,205.9 um\ :sup:`2` at 0.63. At 1.6:1 that is
3,412 sites by 427 rows, a core of 184.248 x 115.290 um (1.598:1), and with four rows of margin
a die of 186.408 x 117.450 um (21,893.6 um\ :sup:`2`). The settings hold both boxes, and the
sign-off goal ``die_area_um2`` holds the die.

Floorplan
~~~~~~~~~

The rows keep the base block's data flow: lanes 0 to 3 in the north row and 4 to 7 in the
south row, west to east, each register file at the east end of its lane tile with its pins
facing west into its own lane logic, and the template RAMs in the central band either side
of the sequencer with their pins facing it. The tiles are 184.248 / 4 = 46.06 um wide.

The register files stand upright at the north and south core edges, and each file is
33.6 um tall. The rows of files leave 115.290 - 2 x 33.6 = 48.09 um between them (48.07 um
once the north files sit on the M4 pin grid), and with the lane fences and halos on the band
side 44.07 um. The base block's arrangement puts each template RAM (42.0 um tall, 16.72 um
wide) under a register file, which leaves it less than a halo from the files on both sides and
the sequencer a 30 um channel between the RAMs, about a third of the sequencer's cell area
at the fence density.

The template RAMs therefore stand in the columns between the lane tiles' files, where no file or
lane fence lies above or below them: the west RAM from 48.98 to 65.70 um, pins facing east,
and the east RAM from 140.99 to 157.71 um, pins facing west, both in rows 37.82 to 79.82 um.
The settings place them with ``SEQUENCER_X`` = 0.5551 and ``SEQUENCER_CHANNEL`` = 75.3 um,
which leaves a channel of 65.3 um between their wrapper fences. The sequencer is not fenced
there: fenced at a density of 0.70, its registers hung on a weak branch of the tree and the
register spread at SS reached 41 ps. Unfenced, placement puts most of the sequencer west of the
west RAM and the cumulant engine between the RAMs.

Register files laid flat along the edges (33.6 um wide and 8.4 um tall, pins facing the
band) were tried first, because they leave a band of about 74 um. The router could not close
that layout: 2,421 violations remained at the files' pin edges after detailed routing, 1,431
of them against the files' supply pins. On its side a file's M4 supply pins run north and
south and end 48 nm from its signal pins, so every access to a signal pin passes a supply
pin's end. The files stay upright.

Each lane's logic is fenced west of its file's pins in a 12.0 x 35.6 um box (298 um\
:sup:`2` of cells, scan flops counted, at the fence density of 0.70). The scan swap keeps the
new scan flops in their lane's fence (``FENCE_SCAN_FLOPS``). The base block's flow lost them
there, so its lane flops are placed by their wires alone, and its setting keeps that as in
release 1.6's layout.

Pins
~~~~

The pins keep the base block's sides and order. ``flow/release_1_1_pins.def`` gives the order
on each side (``PIN_ORDER``), and the floorplan spreads the 86 west and 50 east pins evenly
over the middle third of their edge on M4 tracks, and the 65 scan pins over the gaps between
the north register files on M5 tracks, each with the base block's pin shape.

Power grid, clock and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid and the constraints are the base block's, and so are the clock tree and hold
repair settings but one. The tree may use ``BUFx12f`` below the root, which brought the register
spread at SS from 26.5 to 21.7 ps on release 1.7's layout. Spare groups that stand in a fence
join it (``SPARE_JOIN_FENCES``). The grid
scripts read the macros by master, the clock scripts find the macros' clock pins and the
snapshot registers by name under ``u_core``, and the spare grid covers the new core at the
same pitch. The functional clock is the base block's 709 ps.
The 32 scan chains hold about 382 flops each.
