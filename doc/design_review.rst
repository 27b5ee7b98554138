Bideford-FME design review
==========================

The implementation plan was reviewed before any design work, by working concrete cases through it and recomputing its budgets.
Each finding below comes with the case that fails, and the plan was fixed before the RTL was started.
The last five rows are further cases that the specification and the reference model settle.
No requirement was eased.

Runs are named as the benches and the flow name them: ``lane test=NAME`` and ``top test=NAME`` for the lane and top benches, the latency measurement bench, and the layout runs by stage.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Plane macros placed R90 or R270 turn their M4 supply bars parallel to the lane's vertical M5 straps, so a strap meets a bar only by chance.
     - serious
     - No macro is rotated by 90 degrees. The plane macros form an unrotated 2 x 2 group facing a pin channel, like the window store.
     - lane floorplan check, first full sign-off
   * - 2
     - With registers on both sides of every lane port, the merged half-to-quarter decision takes 10 cycles against a bound of 9.
     - serious
     - The accumulator drives ``cand_satd``, the hub's sum register captures it with the rate added, and the running best drives ``pick_*``. The first quarter-pel read data is registered at T+7.
     - ``lane test=merged``, latency measurement bench, first full sign-off (flat timing of both crossings)
   * - 3
     - The range rule held every vector within 4 samples of the centre, which is right only for the 64x64 PU. A ``quad`` job with the NW vector at (+12, +12) lies inside the window but was rejected.
     - serious
     - Each PU is checked against its own offset and size, which gives asymmetric ranges (NW of ``quad``: -4 to +36 samples).
     - ``top test=range``
   * - 4
     - Eight half-pel points around the integer vector and eight quarter-pel points around a half-pel winner never include the integer position, so a still block with SATD 0 had to return a vector a quarter sample away.
     - serious
     - The integer position is candidate 0 and the initial best. The half-pel winner is the best of nine and the result the best of seventeen.
     - ``lane test=winners`` (still block), and every lane run, which checks all 17 candidate SATDs
   * - 5
     - A core reset at beat 200 of a window let the fabric side take beats into a FIFO that was then cleared, and the sender's next beat was stored as beat 0 of a window. A fabric reset alone dropped up to 8 accepted beats, and the window was completed from the restarted stream.
     - serious
     - Either reset clears the FIFO. The window writer then discards beats up to and including the next ``ref_tlast``, a window that is not exactly 400 beats ending in ``ref_tlast`` gives its job an error, and the host follows a restart rule.
     - ``top test=core_reset``, ``top test=fabric_reset``, ``top test=both_resets``
   * - 6
     - A register behind a clock gate whose enable falls in the first reset cycle gets no edge, and keeps X at power-up or the old job's state after a reset in mid-traffic.
     - serious
     - Reset forces every gate's enable on, and the minimum reset length counts the gate's latch.
     - ``lane test=reset``, ``top test=both_resets`` (random start state), ``top test=core_reset``
   * - 7
     - A rejected job was not started, so the next job bound to its window and source and every later job was scored against the previous job's pixels. Its error result also overtook the previous job's results.
     - serious
     - A rejected job consumes its window and its source beats, and its error words leave in job order.
     - ``top test=reject``, ``top test=range``
   * - 8
     - A legal integer vector of -32768 gives half-pel candidates at -32770, which wrap in a 16-bit field. A candidate at +32767 with a predictor of -32768 has an MVD outside the legal range.
     - serious
     - A candidate outside the vector range, or with an MVD outside its range, is not scored, and the MVD carries 17 bits.
     - ``lane test=extremes``, ``top test=mv_limits``
   * - 9
     - The source store is read through both search phases, so a job's 256 source beats must arrive during load. A sender at half rate stretches the block by about 256 cycles.
     - lesser
     - The interface specification states the source rate needed during load, and the bound is measured with every stream at full rate.
     - ``lane test=workload``, ``top test=workload``, ``lane test=bursty``, ``top test=bursty_source``
   * - 10
     - The load writes of the plan's layout were not counted. Whole-word writes of the h, v and footprint rows put seven writes of one row on one bank, and building v needs a line buffer of seven rows.
     - lesser
     - The specification gives the macro and address of every load write, at most six a macro for each row. The vertical stage's history registers serve as the line buffer and are in the lane's flop estimate.
     - ``lane test=align``, ``lane test=workload``, lane placement
   * - 11
     - The cycle table was wrong in two rows. The quarter-pel pairs need the vertical fill for most winners, and load is set by the source port.
     - lesser
     - The table was corrected, and the specification derives the budget from the pass rates. The lane schedule gives the cycle-exact figures.
     - ``lane test=workload`` (``block_cycles``), ``lane test=winners``
   * - 12
     - 943 ps less uncertainty, clock-to-Q and setup leaves 805 ps, and the 5% derates on the data path and unshared clock branches take about 85 ps more.
     - lesser
     - Logic depth is budgeted against 720 ps.
     - lane placement, top placement
   * - 13
     - 197 pins within a 10 um span of the west edge need nearly every M4 and M6 track.
     - lesser
     - The pins are spread along the west edge and reach the hub over the western lanes on M6 and M7.
     - top placement
   * - 14
     - The top's cell area was understated, and the SRAMs' 50 ps input hold needs about 3,000 buffers at the top.
     - lesser
     - The estimates were corrected to 3,300 um2 of cells, and the spine still fits at 54%.
     - top placement
   * - 15
     - SLVT was budgeted over the whole design only, so a lane at 36% could hide behind a top at 10%.
     - lesser
     - At most 32% at each level and over the whole design.
     - first full sign-off
   * - 16
     - The latency bounds were checked only by the RTL's own assertions, which vanish in netlist simulation.
     - lesser
     - A measurement testbench observes the plane read latency and the decision latency against the model's schedule and prints the largest of each.
     - latency measurement bench
   * - 17
     - After power-up the window writer discards beats up to the first ``ref_tlast``, so the first window was dropped whole. A fabric reset alone left accepted jobs with no window defined for them.
     - serious
     - After every reset the host sends one beat with ``ref_tlast`` set, which the writer discards. A fabric reset alone ends with an error every accepted job whose window transfer to the lanes has not started.
     - ``top test=fabric_reset``, ``top test=core_reset``, ``top test=both_resets``, ``top test=window_errors``
   * - 18
     - A ``quad`` footprint can start at any window column from 0 to 40. From ``c0`` = 13 a 40-sample row touches four 16-sample words, which one pair cannot give in three beats.
     - serious
     - Even and odd window rows lie in different macro pairs, and the two macros of a pair are addressed separately, so every footprint row is three beats from an 8-sample boundary.
     - ``lane test=align``, ``top test=range``
   * - 19
     - Nothing started the lanes of a merged PU together. Lanes whose loads ended in different cycles emitted their SATDs in different cycles, and the merge added SATDs of different candidates.
     - serious
     - The lane ports ``blk_loaded`` and ``blk_start``. The top starts the lanes of a PU in the same cycle once all are loaded.
     - ``lane test=merged``, ``top test=workload``
   * - 20
     - Scoring the integer position during load, from the line buffer and the source rows as they are written, failed when the source paused, because the footprint rows ran ahead of the source rows they were compared with.
     - serious
     - The integer position is the third candidate of the h triple, read from the stored footprint after ``blk_start``.
     - ``lane test=bursty``, ``top test=bursty_source``
   * - 21
     - An integer vector with an illegal MVD had no defined result, because index 0 is the initial best whether it is legal or not.
     - lesser
     - The decoder rejects such a job.
     - ``top test=reject``, ``top test=mv_limits``
