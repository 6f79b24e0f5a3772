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

Eight-lane derivative review
----------------------------

The derivative's plan (outline, floorplan, pins, grid, clock and timing budgets, with its
scripts and settings) was reviewed against the requirements before the first layout that was
judged, by a reviewer who had no part in it. The reviewer read the placed and routed DEFs of
the development build of the first upright floorplan, which the floorplan check and the
review numbers below refer to. Runs named here are the flow's stages and the floorplan check
(``scripts/check_floorplan.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 24 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The scan swap deletes each plain flop and creates its scan twin, which leaves the lane
       fence. All 3,048 lane flops of the placed derivative lay outside their fences, up to
       31 um away, and lane 5's count-enable copy sat on the far side of its own register
       file, where the specification places it at its lane.
     - serious
     - The scan swap puts each scan flop back in its fence (``FENCE_SCAN_FLOPS`` = 1 for the
       derivative). The base block has the same fault, and keeps it so that it still rebuilds
       to release 1.6's layout.
     - floorplan check ``fences/lane_flops``: fails on the first layout (3,048 of 3,048),
       passes after the fix
   * - D2
     - The sequencer's 1,703 um\ :sup:`2` of cells need about 2,430 um\ :sup:`2` at the fence
       density, and the 30 um channel between the template RAMs holds about 840 um\
       :sup:`2`. Placement put 61% of the sequencer west of the west RAM, and no script
       placed the sequencer between the RAMs as the plan said.
     - serious
     - The RAMs move into the columns between the lane tiles' files, with a 65 um channel
       between their fences. A fence for the sequencer there put the register spread at SS to
       41 ps, so the sequencer is left unfenced and stays mostly west of the west RAM. The
       finding is open for the sequencer's place.
     - floorplan check ``macros/*`` for the RAMs; the sequencer's place is not covered
   * - D3
     - The derivative's outline goal is in its own configuration, not in a locked file, so an
       edit could move it.
     - minor
     - None: the locked limits carry no outline for the derivative, and the outline is held
       by the ``die_area_um2`` goal and by the floorplan check, which holds both boxes to the
       plan's numbers.
     - floorplan check ``settings/die_area``, sign-off goal ``die_area_um2``
   * - D4
     - The stage timing reports named every failing path ``u_core -> u_core``.
     - minor
     - ``flow/report_timing.tcl`` takes the unit below ``CORE_INSTANCE``.
     - stage reports of the derivative's build
   * - D5
     - "At least four spare registers for each unit" counts registers within 22 um of a
       unit's bounding box. Counted from each lane cell, the fourth-nearest spare register is
       31 to 42 um away in the derivative (28 to 46 um in the base block).
     - minor
     - None: the targets check keeps release 1.4's definition, and this record lists the
       per-cell figure as a weakness of both blocks.
     - not covered
   * - D6
     - The plan's band figures were rounded wrongly (48.07 for 48.09 um) and described the
       grid as choosing macros by orientation.
     - minor
     - The plan's text is corrected.
     - not a test
   * - D7
     - One rail beside four register files runs about 16 um without a via up (the grid
       stage warns PDN-0257), as at all 16 files of the base block.
     - minor
     - None: the sign-off's static IR check covers the supply.
     - sign-off ``ir``
