Goppingen-AMC interface
=======================

Goppingen-AMC sits between one channelizer output and the demodulator. You feed it
symbols and configuration packets on ``s_axis``, you receive the same stream 13 cycles
later on ``m_axis`` with a tag on every beat and a status word in place of every
configuration word, and the upstream loop controller receives retune commands on the
``retune`` port. Everything here is what a testbench can see at the ports. The algorithms
behind the status and retune fields are specified in the plan (Function).

Cycles
------

The block has one clock, ``clk``. Cycle *n* ends with rising edge *n*. An input "in cycle
*n*" is the value sampled at edge *n*, and an output "in cycle *n*" is the value that the
receiver samples at edge *n* (the output register's value after edge *n* - 1). Every input
is registered at the port, except ``retune_ready``, which also feeds the valid register of
the retune port directly (see Retune port).

Ports
-----

===================  ====  =====  =====  ==============================================
Port                 Dir   Width  Edge   Use
===================  ====  =====  =====  ==============================================
``clk``              in    1      west   clock, 709 ps in functional mode
``rst_n``            in    1      west   reset, active low, synchronous
``s_axis_tvalid``    in    1      west   beat valid
``s_axis_tuser``     in    1      west   beat is a configuration word
``s_axis_tdata``     in    32     west   I in 11:0, Q in 23:12, flags in 31:24
``retune_valid``     out   1      west   retune command valid
``retune_data``      out   48     west   retune command
``retune_ready``     in    1      west   loop controller takes the command
``m_axis_tvalid``    out   1      east   beat valid
``m_axis_tdata``     out   32     east   symbol as received, or a status word
``m_axis_tuser``     out   17     east   bit 0 status word, bits 16:1 tag
``scan_en``          in    1      north  scan shift enable, 0 in functional mode
``scan_in``          in    32     north  scan chain inputs
``scan_out``         out   32     north  scan chain outputs
===================  ====  =====  =====  ==============================================

``s_axis`` has no TREADY: the block accepts every beat presented while it is out of reset.
A beat is a *data symbol* when ``s_axis_tvalid`` is 1 and ``s_axis_tuser`` is 0, and a
*configuration word* when both are 1. I and Q are 12-bit two's complement. The eight flag
bits are carried through unchanged and not otherwise used.

Reset
-----

``rst_n`` is sampled by one west port register and reaches every other register through two
more registered stages, so every register of the block enters and leaves reset on the same
edge, three edges after ``rst_n`` is sampled.

* Let edge *a* be the first edge at which ``rst_n`` is sampled low. Every register is
  cleared at edge *a* + 3. Beats sampled at edges *a* - 9 to *a* + 2 never leave on
  ``m_axis``, and ``m_axis_tvalid`` and ``retune_valid`` are 0 from cycle *a* + 4 on.
* Let edge *r* be the first edge at which ``rst_n`` is sampled high after a low. Beats
  sampled at edges up to *r* + 2 are ignored. The first beat that the block accepts is
  the one sampled at edge *r* + 3, and it leaves on ``m_axis`` in cycle *r* + 16.
  ``retune_ready`` is ignored up to edge *r* + 2 in the same way.
* A reset pulse of any length is passed on with the same length.

A reset clears all state: the pass-through, any packet being parsed, the registers and
tables below (to the reset values given), the retune port (a pending command is dropped),
the status counters and the sweep. It does not clear the template memories, which hold
whatever was last written. Template words sampled up to edge *a* - 1 are stored, words from
edge *a* + 1 on are lost, and the word at edge *a* may be either. After reset the block
clears every histogram word within 128 cycles; no dwell can start before that, because a
dwell needs a configuration write first (Sweep timing).

Stream path
-----------

A beat presented on ``s_axis`` in cycle *c* leaves on ``m_axis`` in cycle *c* + 13, for
every beat, valid or not. The output beat is:

=========================  =================  ===============================  ===========================
Input beat                 ``m_axis_tvalid``  ``m_axis_tdata``                 ``m_axis_tuser``
=========================  =================  ===============================  ===========================
data symbol                1                  ``s_axis_tdata``                 tag in 16:1, 0 in bit 0
configuration word         1                  status word (Status report)      tag in 16:1, 1 in bit 0
``s_axis_tvalid`` = 0      0                  0                                0
=========================  =================  ===============================  ===========================

Tag
---

==========  ==================================================================
Tag bits    Content
==========  ==================================================================
16          PL header found: 1 on the beat of a header's last symbol, else 0
15:9        PLS field of that header, 0 on every other beat
8:6         winning template of the last issued retune command
5:1         sequence number bits 4:0 of the last issued retune command
==========  ==================================================================

Bits 8:1 (the best hypothesis) are ``{template[2:0], sequence[4:0]}`` of the last retune
command issued since reset, and 0 before the first. They change in the cycle in which that
command's ``retune_valid`` is first 1: a beat that leaves in that cycle or later carries the
new value. Bits 16:9 are set only on data symbols. The header detector and the PLS field are
specified in the plan (Header decoder).

Configuration packets
---------------------

A packet is a run of configuration words in consecutive cycles. Any cycle without a
configuration word (``s_axis_tvalid`` = 0, or a data symbol) ends the packet, and the next
configuration word starts a new packet. The first word of a packet is its header, and the
words after it are its payload.

Header word:

========  =====================================================
Bits      Field
========  =====================================================
31:28     opcode
27:24     0
23:12     start index *i*
11:0      payload word count *N*
========  =====================================================

======  ===================  ===========================  =========================================
Opcode  Target               Index range                  Payload word *j* (0 to *N* - 1)
======  ===================  ===========================  =========================================
0       status read          any                          ignored
1       registers            0 to 3                       register *i* + *j*
2       candidate table      0 to 47                      candidate *i* + *j*
3       ring thresholds      0 to 14                      threshold *i* + *j*, bits 15:0
4       templates            bin 0 to 511                 half-word 2\ *i* + *j* of the template table
======  ===================  ===========================  =========================================

A header is *malformed* when bits 27:24 are not 0, the opcode is 5 to 15, or the writes
would run past the table: *i* + *N* > 4 (registers), > 48 (candidates), > 15 (thresholds),
or 2\ *i* + *N* > 1024 (templates). A malformed packet writes nothing. Opcode 0 is never
malformed by its index or count.

For a well-formed packet of opcodes 1 to 4, each payload word is written as it arrives, in
the cycle order of the packet. A packet that ends before *N* payload words have arrived is
*short*: the words that arrived stay written. Words after the first *N* make the packet
*long*: they are ignored. Each malformed, short and long packet is counted once in status
word 8, in a counter of its kind that stops at 255 (release 1.5 on). Only a well-formed
packet can be short or long. A status read is never short or long.

Registers (opcode 1):

========  ==========  =========  =====================================================
Register  Bits        Reset      Field
========  ==========  =========  =====================================================
0         0           0          run: sweeps run while 1
0         8:4         13         dwell exponent *k*; a dwell counts 2\ :sup:`k` symbols.
                                 Values below 8 act as 8 and values above 16 as 16
0         15:12       3          score shift *s*: scoring uses min(count >> *s*, 255)
1         15:0        64         settle time in cycles after a retune command is accepted;
                                 values below 16 act as 16
2         23:0        0x100000   initial power *P0* (mean of I\ :sup:`2` + Q\ :sup:`2`)
3         17:0        20000      SOF detection threshold. Set it above the SOF's sidelobes
                                 (9.9 *A* after quiet symbols, more after data) and below its
                                 peak (26.2 *A* to 36.8 *A*), *A* being the header's symbol
                                 amplitude. The reset value suits *A* from 763 to 2020.
========  ==========  =========  =====================================================

Bits not listed are ignored. Only the run bit is read back, in the status report.

Candidate table (opcode 2), 48 entries, reset to 0:

========  ======================================================================
Bits      Field
========  ======================================================================
23:0      carrier offset, two's complement, in units of 2\ :sup:`-24` cycle per symbol
27:24     timing mode
31:28     equalizer mode
========  ======================================================================

Ring thresholds (opcode 3), 15 entries *T*\ :sub:`0` to *T*\ :sub:`14`, 16-bit unsigned in
units of 2\ :sup:`-12` of the reference power. Reset value *T*\ :sub:`n` = 512 (*n* + 1).

Template table (opcode 4): 512 bins, each holding eight 8-bit templates. Half-word 2\ *b*
holds templates 0 to 3 of bin *b* and half-word 2\ *b* + 1 templates 4 to 7, template *t*
in bits 8 (*t* mod 4) + 7 to 8 (*t* mod 4). A bin's template word is stored when its odd
half-word arrives, together with the even half-word that came before it in the same packet.
An odd half-word whose even half-word did not arrive in the same packet (a packet that starts
at an odd half-word cannot exist, so this only happens after a short packet) is never stored.
Templates are not reset.

Every payload word of a well-formed packet of opcodes 1 to 4 that is written (within the
first *N*) is a *configuration write*. A configuration write cancels the sweep in progress
(Sweep timing). Status reads, malformed packets and ignored words never do.

Status report
-------------

Each configuration word leaves on ``m_axis`` as a status word: word *p* of the report for the
*p*-th word of its packet (the header is *p* = 0). The report has *R* = 9 + ``LANES`` words;
positions *p* >= *R* carry 0. A report shows the state as it stood in the cycle in which
the packet's header was presented: results published in an earlier cycle, counters of
packets that ended earlier, and register values written earlier. Writes made by the packet
itself do not show in its own report.

=======  =========  ==============================================================
Word     Bits       Content
=======  =========  ==============================================================
0        31:16      dwells published since reset, modulo 2\ :sup:`16`
0        15:8       retune commands issued before the header's cycle, modulo 256
0        7:4        dwell index within its sweep of the last published dwell
0        3          a sweep is in progress (Sweep state; release 1.1 on)
0        2          the settle time after a transfer is running (Sweep state; release 1.1 on)
0        1          a retune command is waiting for its transfer (Sweep state; release 1.1 on)
0        0          run bit
1        16:0       symbols counted in the last published dwell
2        23:0       mean power of the last published dwell
3        23:0       C40, real part
4        23:0       C40, imaginary part
5        23:0       C41, real part
6        23:0       C41, imaginary part
7        23:0       C42
8        23:16      long packets since reset, up to 255 (release 1.5 on)
8        15:8       short packets since reset, up to 255 (release 1.5 on)
8        7:0        malformed packets since reset, up to 255 (release 1.5 on)
9 + l    31         lane *l* tested a candidate in the last published dwell
9 + l    30:25      candidate index tested by lane *l*
9 + l    24:22      lane *l*'s best template
9 + l    16:0       lane *l*'s best score (L1 distance)
=======  =========  ==============================================================

Words 3 to 7 are 24-bit two's complement values, sign-extended to 32 bits. Every bit not
listed is 0. Before the first published dwell, words 1 to 7 and the lane words are 0. A lane
word whose slot held no candidate (index 48 or more) is 0. The counters of word 0 wrap.

From release 1.5 on, each packet error counter of word 8 stops at 255 and holds that value
until reset. A packet that would take its counter past 255 is not counted, and the other two
counters go on counting. Up to release 1.4 these counters wrap modulo 256.

Sweep state
~~~~~~~~~~~

Release 1.1 reports in word 0 bits 3:1 where the sweep stood in the header's cycle *h*.
Release 1.0 reads these bits as 0 at all times. The cycles below are port cycles, as in
Sweep timing: *p* is the publication of a sweep's last dwell, the cycle in which its command
is issued, *c*\ :sub:`acc` is the transfer cycle, and *w* is the cycle of a configuration
write.

* Bit 1 is ``retune_valid`` in cycle *h*: 1 for *p* <= *h* <= *c*\ :sub:`acc`.
* Bit 2 is 1 for *c*\ :sub:`acc` + 1 <= *h* <= *c*\ :sub:`acc` + *S*, where
  *S* = max(settle, 16) is the settle time that the transfer starts: register 1 as written in
  cycle *c*\ :sub:`acc` - 2 or earlier. A write in cycle *c*\ :sub:`acc` - 1 or later first
  counts at the next transfer. The settle time always runs to its end, whatever the run bit
  is and whatever is written during it or in the transfer cycle.
* Bit 3 is 1 from the start cycle *s* of a sweep's dwell 0 (*h* = *s*) to *h* = *p* - 1. A
  configuration write in cycle *w* that cancels the sweep ends it: bit 3 is 0 from
  *h* = *w* + 1 on. Every write during a sweep cancels it, except a write in the three cycles
  before the publication of the sweep's last dwell (*p* - 3 <= *w* <= *p* - 1), which cannot
  stop the command: bit 3 then stays 1 up to *p* - 1. A write in the three cycles before the
  publication of an earlier dwell lets that publication happen but cancels the sweep.
* Outside these cycles all three bits are 0: after reset, in the wait between a configuration
  write and the sweep that it starts, while the run bit is 0, and between the end of a settle
  time and a start that a write put later. A header in the first cycle in which the block
  accepts a beat after reset (edge *r* + 3) reads 0.

A header can show a write's effect in cycle *w* + 2 at the earliest, because cycle *w* + 1
either carries on the write's packet or ends it.

At most one of the three bits is 1: bit 3 ends in the cycle before bit 1 rises, bit 2 begins
in the cycle after the transfer, in which bit 1 ends, and no sweep starts before the settle
time is over (Sweep timing). Without writes, the next sweep starts
in cycle *c*\ :sub:`acc` + 1 + *S*, so the three bits take turns without a gap: 3, 1, 2, 3.

Retune port
-----------

A command is issued at the end of every sweep that is not cancelled. ``retune_valid`` rises
in the issue cycle (Sweep timing) and stays 1 until the transfer, which happens in the
first cycle, that one included, in which ``retune_ready`` is 1. ``retune_data`` holds the
last command issued, valid or not, and is 0 after reset. Only one command can be pending,
because the next sweep starts only after the transfer.

========  =================================================================================
Bits      Field
========  =================================================================================
23:0      carrier correction, two's complement, in units of 2\ :sup:`-24` cycle per symbol
27:24     timing mode of the winning candidate
31:28     equalizer mode of the winning candidate
34:32     winning template
40:35     winning candidate, 0 to 47
47:41     command sequence number: 1 for the first command after reset, then +1 modulo 128
========  =================================================================================

The carrier correction is a relative change, never an absolute setting. It equals the
winning candidate's carrier offset: the residual carrier of the symbols that the block
received advances their phase by that many 2\ :sup:`-24` cycles per symbol. The loop
controller adds the correction once to its present derotation frequency, at the transfer,
which removes the residual. A sweep after a correct retune therefore selects the candidate
nearest zero offset and sends a correction near zero, and the controller's setting stays
where it is. ``retune_ready`` can stay low for as long as the controller needs. The block
holds the command, keeps passing the stream through, answers packets, and counts nothing
until the transfer and the settle time are over.

Sweep timing
------------

A sweep runs the 48 candidates of the candidate table in *D* = ceil(48 / ``LANES``) dwells.
In dwell *d* (0 to *D* - 1), lane *l* tests candidate *d* ``LANES`` + *l*, and a lane slot
whose index is 48 or more tests nothing. A dwell counts the first 2\ :sup:`k` data symbols
presented from its start cycle on. Configuration words and cycles without a beat are not
counted and do not break the dwell.

Let *c*\ :sub:`last` be the cycle of a dwell's last counted symbol. The dwell is then
*complete*, and its mean power becomes the reference power for the ring thresholds in cycle
*c*\ :sub:`last` + 64 (Input stage in the plan), even if the sweep is cancelled later. Its
results are *published* in cycle *c*\ :sub:`last` + 1024: the status report changes, and
for the last dwell of a sweep the retune command is issued (``retune_valid`` is 1 in that
cycle). The next dwell of the same sweep starts in
cycle *c*\ :sub:`last` + 1024. After the last dwell the next sweep starts in cycle
*c*\ :sub:`acc` + 1 + max(settle, 16), where *c*\ :sub:`acc` is the transfer cycle and settle
is register 1 as written in cycle *c*\ :sub:`acc` - 2 or earlier.

A configuration write in cycle *w* cancels the sweep in progress. Symbols presented from
cycle *w* + 2 on are not counted in the current dwell, a publication due in cycle *w* + 4 or
later does not happen, the sweep's ranking is discarded, and no command is issued for it. The
write reaches the sequencer two cycles after its port cycle, and the retune port registers
the command once more, so a write in the three cycles before a publication cannot stop it.
Such a write cancels the dwell or sweep that follows the publication instead. A dwell whose
last symbol is counted in cycle *w* + 1 is complete, so its mean power still becomes the
reference power, but it is never published. A command
that is already pending stays pending and is transferred as usual. If the run bit is 1 after
the write, a new sweep starts at dwell 0 in the later of cycle *w* + 1024 and cycle
*c*\ :sub:`acc` + 1 + max(settle, 16), the cycle after the settle time of the last command
issued since reset in cycle *w* + 3 or earlier. That command can be issued before the write,
in the write cycle itself or in the three cycles after it, which the write cannot stop, and it
can be transferred before, in or after cycle *w*. Without such a command the start is cycle
*w* + 1024. Every later write moves the start again.
A write of run = 0 stops the sweeps, and no sweep starts
until a write leaves the run bit at 1. After reset the run bit is 0.

The block clears every histogram between the end of a dwell (or a cancel) and the next
start, so no count ever carries from one dwell to the next.

Resource conflicts
------------------

================================  =================================================================
Requests that meet                Outcome
================================  =================================================================
template write during scoring     The write always takes effect. Scoring reads first and the write
                                  waits at most one cycle in a one-word buffer. The write cancels
                                  the sweep, so a score computed from a mix of old and new
                                  templates is never published. A write in *p* - 3 to *p* - 1,
                                  *p* being the dwell's publication cycle, comes after scoring
                                  and does not change the published scores. A score never
                                  mixes score shifts or templates.
histogram update and scoring      Cannot meet: scoring runs only between dwells.
candidate write during a sweep    The write takes effect at once and cancels the sweep. The next
                                  sweep tests the new table, so a command always carries the
                                  offset that its lane tested.
threshold or register write       Same as a candidate write.
status snapshot and publication   A report shows publications made before its header's cycle
                                  only, even if one happens while the report leaves.
retune command and new sweep      Cannot meet: the next sweep starts after the transfer.
reset and a packet                The packet is lost. The first configuration words after reset
                                  are a new packet only if a cycle without a configuration word
                                  comes between the end of reset and them (see below).
================================  =================================================================

After reset, configuration words are discarded until the block has seen one accepted cycle
without a configuration word, so a packet that was already running when reset ended is never
taken from its middle. The words so discarded are still answered with status words (as
position *p* of a packet that starts at the first of them), and they are not counted as
malformed.
