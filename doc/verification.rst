Goppingen-AMC testbench
=======================

The testbench ``goppingen_amc_tb`` (``tb/goppingen_amc_tb.sv``) drives the ports of
``goppingen_amc`` from a vector file and compares every output in every cycle with the
outputs that the reference model gives for the same inputs. It knows nothing of the design's
inside. Each run reads one pair of vector files, selected with ``+test=NAME``. There are
twelve runs, and a thirteenth, ``counters``, for the coverage and mutant checks. The model
(``model/amc_model.py``) is written from the interface description and the implementation
plan and follows the plan's arithmetic bit for bit.

Vectors
-------

You make the vectors from the project's root with::

    python3 model/gen_cases.py               # all runs, about 40 s
    python3 model/gen_cases.py reset sweeps  # some runs
    python3 model/gen_cases.py --lanes 18 --out build/NAME/cases

The generator steps the model one cycle at a time, so the inputs of a run can depend on what
the block has done so far: a write lands a set number of cycles before a publication, a
dwell is filled with symbols of one kind, or the loop controller answers a command. The
controller is part of the generator. It derotates the channel by its own frequency and adds
each retune correction to it at the transfer, so the sweeps run as a closed loop.

Every run is written as ``tests/cases/NAME.in.hex`` (inputs) and ``NAME.exp.hex`` (expected
outputs). Runs of data symbols, repeated cycles, whole repeated blocks, pass-through beats and
idle outputs are compressed, and the record format is given in Testbench vectors. The
generator decodes both files again and compares them with the model's outputs of every cycle
before it writes them. The files must never be edited by hand: change the generator, run it,
and commit the vectors together with it.

Running the testbench
---------------------

Sign-off builds the testbench with Verilator and runs all twelve runs::

    signoff run signoff/goppingen_amc.toml --only design,bench --out build/NAME/b -j 3

To run one by hand, build the same files and start the binary from the project's root with
``+test=NAME``, and with ``+cases=FOLDER`` for vectors outside ``tests/cases``. The clock
period is ``+period_ns``. The sign-off passes the period of the first clock in ``design.json``,
0.709, which is also the testbench's default.

The first four cycles, before reset has acted, are not compared. In every later cycle the
testbench compares ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tdata``, ``retune_valid``
and ``retune_data``. A mismatch prints the cycle, the output and both values, and a run stops
after ten. A run prints its progress every eighth of its cycles and ends with ``BENCH PASS``
or ``BENCH FAIL``. A watchdog fails a run that takes more than 1.5 times its cycles.
``scan_en`` and ``scan_in`` are held at 0.

Runs
----

The ids are those of the findings in the Goppingen-AMC design review.

==============  ========  ===============================================================  ============
Run             Cycles    Content                                                          Findings
==============  ========  ===============================================================  ============
``workload``    31,531    PL frames of 8PSK at *k* = 13 and score shift 5, one whole       R5
                          sweep of three dwells, status reads between dwells, the
                          latency marker and the throughput windows
``gaps``        12,724    dwells interleaved with gaps, repeated symbols (same bin),       R1, S3
                          status reads and packets that write nothing, and extreme
                          carrier offsets (``0x7FFFFF``, ``-0x800000``, 1, 4095, 4097)
``boundary``    13,831    configuration words and gaps right at the dwell end and the      R2
                          publication, a tone broken by noisy QPSK, settle time 5 (acts
                          as 16), a controller three cycles late
``sweeps``      14,280    closed loop over three sweeps from a carrier of five grid        R3, R8, S4
                          steps, status reads in, just after and across the publication
                          cycle, a controller that takes each command late
``reset``       23,918    a one-cycle pulse mid-dwell, configuration words right after     R12, S2
                          reset, a command pending at reset, reset in mid-packet,
                          templates kept over reset, pulses one and two cycles apart, a
                          long reset, reset during scoring, and a sweep on the reset
                          values of every table and register
``saturation``  143,033   a dwell of 2\ :sup:`16` symbols in one bin (count saturates),
                          dwell exponent 20 (acts as 16), every dwell length from
                          2\ :sup:`9` to 2\ :sup:`15`, clamped score levels, a
                          saturating scaled threshold, and three dwells at full scale
                          (QPSK at 2047 and at 1768, a constant corner symbol), each
                          read in a report of 8 words
``packets``     13,148    malformed, short and long packets of every opcode, packets at
                          the table limits, error counters past 256, status reads of
                          every length and past the report
``hold``        39,865    writes early and late in a hold, run = 0 during a hold, and
                          a restart one cycle before, at and after the settle time
``cancel``      51,630    template and candidate writes during scoring, writes three and   S1
                          four cycles before a publication, writes in mid-dwell, a dwell
                          whose last symbol comes one and two cycles after a write,
                          *P0* written at *c*\ :sub:`last` + 63 and + 64, and run = 0
``ties``        16,944    equal scores in different dwells, in two lanes of one dwell      S5
                          and of two templates in one lane
``header``      24,445    all 128 PLS codes, headers broken by status reads and gaps,      R4
                          symbols on and near the phase sector edges and ring edges,
                          CORDIC edge points, an SOF metric at the threshold, equal
                          transform magnitudes, an SOF during PLS collection
``state``       131,908   one-word status reads around every change of the sweep state:    \-
                          publications, transfers, settle times of 5 to 2,100 cycles with
                          writes during them, cancels, late writes and resets
``counters``    670,276   520 dwells back to back on one repeated block of symbols,
                          which take the dwell count past bit 9, the command count past
                          bit 7 and the sequence number through a wrap
==============  ========  ===============================================================  ============

The reset run ends with the reset values under test. Before a reset that cuts scoring short,
every candidate, threshold and register and the reference power are set away from their
reset values, and templates are written whose score moves when a count moves to a
neighbouring ring or sector. After the reset only the run bit is written. The traffic then
alternates a tone in the middle of a sector with symbols over the whole input range, so a
candidate entry that reset missed spreads the tone over two sectors in its lane, a threshold
moves symbols to another ring, and an SOF threshold or settle time that reset missed changes
the tags or the next dwell's start. The report is read after every publication.

The counters run repeats one block of 64 symbols, so its input file holds the block once
with a repeat count. It runs as an extra testbench run (``[[extra_bench]]`` in the sign-off
configuration) for the coverage and mutant checks only, not among the twelve runs of the
bench and gate-level checks, because it alone has 1.3 times the cycles of the other twelve
together and the gate-level check repeats every run eight times.

Findings R6, R7, R9, R10, R11 and R13 are covered outside this testbench, as the design
review says. The exhaustive phase test of R4 is a unit test, and the 18-lane check of R5
builds a copy of the testbench with ``LANES`` = 18 (``tests/lanes/run_lanes.sh``).

Figures
-------

=========================  ========  ===========================================================
Figure                     Value     Source
=========================  ========  ===========================================================
symbols a cycle            1.0000    ``workload``: 24,576 data beats in 24,576 cycles, over the
                                     three dwells of its sweep
latency                    13        ``workload``: cycles from the marked beat on ``s_axis`` to
                                     ``m_axis``
simulation time            5.4 s     the sign-off's figure ``rtl_simulation_s`` for the twelve
                                     runs in Verilator, from its bench check in CI on commit
                                     6709a0f at 5 threads
=========================  ========  ===========================================================

Latest results
--------------

Sign-off's design, bench, coverage and mutant checks ran at commit 7005547
(``--only design,bench,coverage`` and ``--only mutants``, four jobs), on release 1.0's RTL. The
figures below are that run's. The RTL has changed since (the sweep state, the packet error
counters that stop at 255, the eight-lane top module, the settle time kept over writes and the
cumulant field), and this table has not been made again on the present RTL.

====================  ==============================================  ========  ======
Check                 Figure                                          Bar       Result
====================  ==============================================  ========  ======
bench                 12 of 12 runs pass                                        pass
line coverage         99.7% (1,175 of 1,178)                          90%       pass
branch coverage       99.6% (544 of 546)                              90%       pass
mutants, all          29 of 30 caught, 2 equivalent, 2 set aside      26 of 30  pass
mutants, control      19 of 20 caught, 3 equivalent, 1 set aside      14 of 20  pass
====================  ==============================================  ========  ======

The lines and branches not reached at 7005547 are in the sequencer. One is the default item
of the phase case, which no input reaches because the phase register holds six of its eight
codes. The other is the branch in which a write leaves a start more than 1,021 cycles away in
place while a command is pending, which that RTL never reached. The present RTL leaves every
count above 1,021 in place on a write, and the ``state`` run's writes during a settle time of
2,100 cycles do so.

Surviving mutants
-----------------

Before the reset and counters cases were added (commit a4ffe8a), the mutant check caught 29
of 30 mutants over all modules and 16 of 20 in control logic. The draw is the same at
7005547, because the RTL has not changed.

=======  ====================================================  ==============  ===================
Mutant   Change                                                a4ffe8a         7005547
=======  ====================================================  ==============  ===================
29       ``rank_lane[4]`` of the sequencer stuck at 0          survived        survived
93       bit 9 of the published dwell count stuck at 0         survived        caught (counters)
103      ``count_enable_hold`` of lane 15 held in reset        survived        equivalent
106      reset of candidate 8 lost                             survived        caught (reset)
112      reset of ``count_enable_q`` in lane 5 lost            survived        survived
=======  ====================================================  ==============  ===================

No test can catch the three that are not caught, for these reasons.

Mutant 29 changes nothing at 16 lanes. ``rank_lane`` holds the lane of the best entry of the
sweep so far and is loaded only with a lane index whose pick is valid, and a pick is valid only
for an index below ``LANES``. With 16 lanes every value loaded is 0 to 15, so bit 4 is always
0. Its value from before the first load is never compared, because it is read only while
``rank_valid`` is 1, which reset clears and which rises on the edge that loads ``rank_lane``.
Bit 4 can be 1 only at 17 or 18 lanes.

Mutant 112 changes no output either. The lane's copy of the count enable takes the
sequencer's register, which is reset, one cycle later. Without its own reset it differs only
in the cycle after edge *a* + 3, the edge at which reset first acts, where it still holds the
sequencer's value from before the reset. Everything that it enables there is also gated by a
register that the same edge cleared (``active``, ``mark_valid``, ``read_valid``,
``data_valid`` and ``merge_valid``), so no histogram word is read or written. It does open the
lane's clock gate for that cycle and, through the hold copy, for the next, so the lane's
registers see two edges that the design does not give them (*a* + 4 and *a* + 5). At these
edges every valid stays 0, the accumulator and the bin registers hold, a symbol register
that loads there is loaded again before it is used, and the score registers add a carry that
they would add at *a* + 6 anyway, when the busy signal of the
histogram clear opens the gate. From *a* + 6 on the lane's state is that of the design, and
the next count enable is about 1,000 cycles away or more, because a dwell needs a
configuration write first. A reset of two cycles or more clears the copy again at *a* + 4. The proof of
sign-off does not finish within its time for this mutant.

Mutant 103 was proved equivalent at 7005547 but stayed undecided at a4ffe8a, so it can come
back as a survivor. The hold copy keeps the lane's clock gate open for one edge after the
count enable falls, to clear the valids. The enable falls only at the end of the 32-cycle
drain after the last mark, also after a cancel, when every valid is already 0, so the edge
changes nothing.

Release 1.1: sweep state
------------------------

Release 1.1 reports the sweep state in status word 0 bits 3:1 (Goppingen-AMC interface,
Status report). Its testbench, model and test case generator were first the release's with a
patch applied to a copy, and are now the project's own sources. Every status word of every run now
compares bits 3:1 with the model, and the patch adds two checks:

* The ``state`` run (131,908 cycles, 25 commands) places one-word status reads at the cycles
  around each change of state, computed from the events that the generator sets up: the last
  publication *p* (*p* - 1, *p*, *p* + 1), the transfer, the end of the settle time, the first
  dwell's start, cancels in mid-dwell and 3 or 4 cycles before a publication of the first and
  the last dwell, writes 1 to 3 cycles before the last publication (the command is still
  issued), a write while the command is pending, a write in the transfer cycle, settle written
  2 and 1 cycles before the transfer, settle values 5, 16, 17, 24, 600 and 2,100, run = 0
  written while the command is pending, and a reset
  in mid-traffic while the command is pending, while the settle time runs and during a sweep,
  each followed by a read in the first cycle in which the block accepts a beat. A transfer in
  the issue cycle is read at *p* - 2 to *p* + 2, once with ``retune_ready`` high from 8
  cycles before the issue. Three sweeps end with a settle write 3, 2 and 1 cycles before the
  last publication and a transfer so late that the settle time, not the write, sets the start
  in *c*\ :sub:`acc` + 1 + *S*. The write's restart point *w* + 1024 then falls in the last
  settle cycle (settle 5, transfer in *w* + 1008), before the transfer (settle 24, transfer
  in *w* + 1100) or inside the settle time (settle 600, transfer in *w* + 500). Cycle pairs
  are covered by repeating a sweep with the reads one cycle later, and for the late writes by
  reading the issue, the transfer and the start one cycle apart in the three sweeps. Four
  sweeps with a settle time of 2,100 cycles take writes during it: in its middle, in the
  transfer cycle and five cycles later, in the issue cycle followed by run = 0 and run = 1
  during the settle time, and so late that the write's restart point *w* + 1024 sets the
  start. They are read after each write, at *w* + 1024 and on both sides of the settle time's
  end and the start. Before it writes the vectors, the generator compares all 197 reads with
  the values that it takes from the interface document and stops on a difference.
* The testbench counts an error for any status word at position 0 of a report in which more
  than one of bits 3:1 is 1, in the cycles in which it compares the outputs with the model.
  Its first version also judged the cycles before reset has acted, and the sign-off's gate
  simulation from all ones failed every run at cycle 0 on it, so it now waits for the
  compared cycles like every other check of the testbench.

Both checks were seen to fail on bad input. The ``state`` run fails on the release 1.0 RTL,
whose bits 3:1 are always 0 (first mismatch at cycle 3,427). The new check printed its error
and ended a run in BENCH FAIL in a scratch copy of the testbench that set two of the bits on
every status word. The generator's own comparison caught 11 of 12 altered copies of the model;
the twelfth (a write one cycle before the transfer ending the settle time) cannot occur in the
model, whose write is taken before the transfer, and the reads after that write check it on
the RTL.

Every run passed in both simulators, ``state`` in about 1 s. The sign-off runs the testbench,
its coverage and its mutants on this RTL.

The sign-off's own mutant draw can reach the new logic, but its draws on this RTL put no
mutant there, so ``make state-mutants`` (``scripts/state_mutants.py``, about 10 s) runs 13
hand-made mutants of it against
the ``state`` and ``reset`` runs. All 13 are caught: the settle time's end, floor and step,
the transfer that opens it, a write that ends it, a write without a pending command that
cuts the start count to 1,021, the issue that ends a sweep, the pending command that keeps a
late write from cancelling, the first dwell's index, the command bit's delay, the order of
the bits, and the reset of the sweep and settle flags. With a further mutant that changes
only a comment, the check fails, as it must. CI runs it after the sign-off's mutants.

The interface document's rule for the start names a write 1 to 3 cycles before the last
publication, as the model reads it, and the late transfers after such a write agree with it.

The weaknesses of the release 1.1 checks:

* No header can stand in cycles *w* - 2 to *w* + 1 around a write in cycle *w*, so a write's
  effect is read in cycle *w* + 2 at the earliest and the state before it in *w* - 3.
* Each late write is run with one transfer time and one settle value, so the cycles around
  its issue, transfer and start are each read on one side in its own sweep and on the other
  side in another.
* The patched design was simulated at ``LANES`` = 16 only.

Release 1.0's model takes the settle time for the next start from register 1 as written up
to the cycle before the transfer, and its RTL from the register as written two cycles before.
The two differ only for a settle time over 1,022 cycles written in exactly that cycle, which
no run of release 1.0 tests. Release 1.1's model takes it as the RTL does, and the interface
document says so.

Release 1.5: error counters that stop at 255
---------------------------------------------

Release 1.5 made the change in the metal layers, with its bench as a patched copy of the
sources (``release_1_5/counters.patch``). From release 1.6 on, the repository's RTL, model and
test case generator hold the patch applied, and the vectors of every run were generated again
from that model. The model's three packet error counters stop at 255 as the interface document
says for release 1.5 on. The testbench itself is unchanged, and the bench keeps its twelve
runs. Only two runs change, ``packets`` in both files and ``gaps`` in its expected outputs:

==============  ========  ===============================================================
Run             Cycles    Content in release 1.5
==============  ========  ===============================================================
``packets``     28,071    release 1.4's content, then a reset and mixed rounds of error
                          packets that take each counter past 300 events, one stopping
                          while the others go on in every order, reads of word 8 at 253
                          to 257, at 300 and every 50 events, short and long packets at
                          254 and 256 that also write, and a reset from 255 with counting
                          after it
``gaps``        12,724    unchanged traffic, whose 907 malformed and 507 long packets now
                          leave word 8 at 255
==============  ========  ===============================================================

The generator checks each of the 97 reads of the ``packets`` run against the interface text
(the smaller of the count and 255) before it writes the vectors. The sign-off's bench check
runs the twelve runs, and ``make counter-mutants`` runs the hand-made mutants of the counters
against the repository's own sources, which the ``packets`` run must all catch.
``COUNTER_MUTANTS_INERT=--inert`` adds one that changes only a comment, which survives, so the
check fails.

Known weaknesses
----------------

* Counters are taken through few wraps. The dwell count reaches 520, so bits 10 to 15 are
  never set, and the command count reaches 173 and never wraps. The sequence number wraps
  once, and up to release 1.4 the packet error counters wrap once.
* A write of the settle time in mid-traffic, while the countdown after a transfer is running,
  is not tested.
* The traffic of each run comes from one fixed seed, so it is the same at every regeneration.
* The block is simulated at ``LANES`` = 16 only. The 18-lane check is a separate script.
* The testbench holds ``scan_en`` at 0 and does not look at ``scan_out``. Scan is covered by
  the own checks of the routed netlist.
* Templates are not reset, and the model refuses to score a dwell against templates that
  were never written, so every run writes the templates before its first dwell.

Not run
-------

The counters run is never simulated at gate level, since it is not one of the bench's own
runs. The testbench was not run in four states, and
the 18-lane script and the unit tests were not run again for these results.
