Goppingen-AMC design review
===========================

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and again later from the plan alone. Each finding below is a concrete case that failed
on the plan as written. The table gives the fix now in the design and the test or run that
covers it. Where a run is named, it is a run of the top-level testbench (``+test=NAME``)
unless the entry says otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stall of the lane flops by the count enable, with the register file's read port still
       running, lets a configuration word or a TVALID gap between two symbols in flight write
       one bin's count plus one into another bin.
     - serious
     - The statistics pipelines never stall. Only marked symbols read or write a histogram,
       and the memory model holds its read data while the read port is idle.
     - ``gaps``
   * - R2
     - State in flight outlives a freeze: a bypassed count, pre-clear read data or a symbol
       derotated with the previous candidate is written after scoring has cleared the word.
     - serious
     - Counting stops at the last mark, the pipelines drain for their fixed depth before the
       enable drops, and every stage valid and the bypass valid are cleared while it is low.
     - ``boundary``
   * - R3
     - Lanes and cumulant sums frozen in lockstep at unequal depths count symbols shifted by
       the depth difference.
     - serious
     - The input stage marks each counted symbol once, and the mark travels with the symbol
       into the lanes and the cumulant engine.
     - ``sweeps`` (symbol count and results in every status report)
   * - R4
     - Flooring a CORDIC result is not flooring the phase: (1000, 0) gives sector 31 and
       (1000, 1000) gives 511 instead of 512, and ideal QPSK points lie on these boundaries.
     - serious
     - Exact quadrant and octant folding, exact codes on the axes and diagonals, and a
       reference model with the same fixed-point algorithm.
     - exhaustive phase unit test over all 2\ :sup:`24` inputs; ``header`` run with symbols on
       the boundaries
   * - R5
     - The sizing rule picks 15 lanes, which makes a sweep four dwells and 17 macros.
     - serious
     - ``LANES`` is chosen from 16 to 18, normally 16. Lane slots with a candidate index of 48
       or more count nothing and are never ranked.
     - first-synthesis cell count in runs/; three-dwell sweep in ``workload``; 18-lane run of
       the testbench (own script)
   * - R6
     - The synchronous reset never reaches clock-gated lane registers, because their gate is
       closed during reset.
     - serious
     - Clock gates are open while reset is asserted, and reset clears every stage valid.
     - four-state simulation after reset and after scan shift (own script)
   * - R7
     - The platform's macro Liberty charges about 7.7 mW per register file, and the
       specification's macro power is added on top.
     - serious
     - Sign-off reads run-time Liberty copies without power groups, so the specification's
       macro powers are the macros' whole power. The template RAM clock is gated when idle.
     - sign-off power and IR run
   * - R8
     - The best-hypothesis byte names a lane and a template, which cannot identify one of 48
       candidates, and it changed every dwell.
     - minor
     - The tag byte is the winning template and sequence number of the last command, changing
       when the command is issued. The command carries the candidate and template.
     - ``sweeps``
   * - R9
     - ``scan_en`` under case analysis in both modes leaves its tree untimed.
     - minor
     - Case analysis 0 in ``func`` only, a timed input with the 40% budget in ``shift``.
     - ``shift`` mode timing in sign-off
   * - R10
     - The outline was sized for fewer cells than the unit table and without hold cells.
     - minor
     - The outline is recomputed from the first synthesis with scan flops and hold overhead.
     - floorplan check script on the placed design
   * - R11
     - Hold padding on the register file's write data can break the one-cycle increment loop.
     - minor
     - Hold padding goes on branches off the loop.
     - placed and routed timing at SS and FF, loop path in the run record
   * - R12
     - ``rst_n`` fanned out straight from the west pin to the far corner misses its budget.
     - minor
     - ``rst_n`` enters one port register and is fanned out through registered stages of one
       fixed depth.
     - ``reset``
   * - R13
     - The locked ceiling of 160,000 cells checks nothing against the specification's range.
     - minor
     - Kept as the ceiling, since synthesis settings alone move the count by half. The size is
       set by ``LANES`` and measured by the project's own count.
     - first-synthesis and placed cell counts in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A configuration write during a sweep changes a candidate's offset after its lane has
       tested it, so the retune command carries an offset that no lane tested. Templates
       written during scoring mix old and new words in one pass.
     - serious
     - Every configuration write cancels the sweep in progress without a command. A pending
       command stays pending. The sweep restarts at dwell 0, 1024 cycles after the last write,
       with cleared histograms.
     - ``cancel``
   * - S2
     - Beats sent just after reset are lost without notice, and the parser can wake inside a
       packet and take a payload word as a header.
     - serious
     - The first accepted beat is the one sampled three edges after ``rst_n`` is first
       sampled high. After reset, configuration words are discarded until one cycle without a
       configuration word has passed.
     - ``reset``
   * - S3
     - The phase accumulator's behaviour over gaps and its value at dwell start were open, so
       an accumulator that advances every cycle or carries over between dwells turns the
       histogram by whole sectors.
     - serious
     - The accumulator is 0 for each dwell's first counted symbol and adds the offset once
       after each counted symbol, never in other cycles.
     - ``gaps``
   * - S4
     - The retune offset could be read as an absolute setting, which makes the carrier loop
       alternate between two values after every sweep.
     - serious
     - Bits 23:0 are a signed correction in units of 2\ :sup:`-24` cycle per symbol that the
       controller adds once to its present setting.
     - ``sweeps`` (closed loop over three sweeps)
   * - S5
     - Equal scores in different dwells, or of two templates in one lane, had two possible
       winners.
     - minor
     - Ranking is by score, then lower lane, then lower candidate, then lower template, over
       the whole sweep.
     - ``ties``
