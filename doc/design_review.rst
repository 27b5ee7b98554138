Bideford-FME design review
==========================

The implementation plan was reviewed before any design work, by working concrete cases through it and recomputing its budgets.
Each finding below comes with the case that fails.
Rows 1 to 16 were fixed in the plan before the RTL was started, and rows 17 to 21 are further cases that the specification and the reference model settle.
Rows 22 to 33 come from a second review, of the specification, done the same way, and each is settled in the specification and, where it changes the expected results, in the model and the cases.
Rows 34 to 41 come from a review of the change to a filter width of 8, made the same way on the changed specification before the RTL was changed.
Rows 43 to 49 come from a review of the release 1.1 change (error reasons) and of its ECO plan, made the same way before any patch was written, with each cause alone and two at once, each reset in mid-job and the first job after each reset worked through the RTL.
Rows 50 to 59 come from a review of the release 1.2 plan (base-layer respin with spare cells), made the same way before any layout run, with the plane read routes in each macro orientation, the west pair's gap against its tracks, the spare cells against utilization and reach, the tree, the scan chains and checks, the equivalence and design checks, the release 1.1 ECO on the new base and the metal-only rules worked through the plan and the release 1.1 layouts.
Rows 60 to 63 come from a review of the release 1.3 plan (last-word flag as a metal-only change), made the same way before the record layout run, with each shape mode and error words, a reserved-mode job, ``res_ready`` held low across a last word, each reset in the middle of a job's words and the first word after it, the flag's polarity through the QN-only flop and through reset, the gated word clock and the scan chain, hold at FF and setup at SS on the new path, the route and the masks, the equivalence check and the counts of nets and cells worked through the RTL and the netlist and DEF of the release 1.2 ECO top. The four rows are settled in the plan and in the change's sign-off configuration. The stage's first trial on a copy of the release 1.2 build had run before the review, while the stage was written.
Rows 64 to 71 come from a review of the release 1.4 plan (power recovery), made the same way on the specification and the plan alone, without the RTL, the flow scripts or the proofs. Each gated register was worked through reset and the first cycle after it, scan shift, the enable's setup against the gate's earlier clock, the insertion-delay caps, hold at FF at the registers and the macro inputs, the reference FIFO's crossing, release 1.1's flops and release 1.3's register on the new base, and the workload's activity for the power check, and the savings, the goal split and the proof's scope were recomputed from the plan's own figures. The eight rows are settled in the plan before the first layout run: the savings are derived again, the lane's goal is 40.5 mW, the proof's environment and the rewriting of both ``except`` lists are stated, and the breakdown prints the macro clock pins' toggle rates. Row 69's second control was not written, which the plan lists under Limits.
Rows 72 to 75 come from the plan's own review of the 1.2 GHz grade, and rows 76 to 78 from a review of the release 1.5 plan (1.2 GHz speed grade), made the same way before any layout run of the grade's levels (one trial layout of the unchanged lane RTL at 833 ps, which the timing breakdown used, came before it; run record Release 1.5), with the hub candidate register through each reset and the first cycle after it, back-pressure at each port and a late lane in each merged mode with the gate opened by the near lanes, the half-to-quarter decision in each shape mode and the plane read against their bounds, the running best, the pick and the rate alignment, the block and CTU cycle counts, the lane-boundary budget at 833 ps, hold at FF on the new port path, insertion delay, IR drop with the macros' new figures, utilization in the held outline, the reference FIFO's depth, synchronizers and crossing bounds, scan and the drop-in claim worked through the specification and the plan alone, and the section's budgets, flop counts, latencies, cycle counts and IR figures recomputed.
Rows 79 to 82 come from a review of the release 1.6 change (the fabric reset taken as one event on the core side, and the 1.06 GHz top laid out from synthesis), made the same way on the specification, the RTL and the plan once the change was committed, with a fabric reset alone asserted before, between and after the last beat's write into the FIFO, the write pointer's synchronizer, the pop and the window's completion at 943 and 833 ps with each synchronizer resolving early or late, the same at the first beat, in mid-window, at a short window's early ``ref_tlast``, at a lone ``ref_tlast`` beat and with two windows completed two core edges apart, a job that the decoder rejects, a job whose window the lanes are reading and one dispatched a cycle before the reset is seen, a core reset alone and both resets with the first transfers after release, the FIFO's write side split at its first reset edge, every path from the two reset pins in the synthesized top, the cycles that the late offer adds, and the 1.06 GHz grade's build, limits, hand-off and drop-in check, worked through the RTL, the netlist and the build files and checked in an RTL simulation of both grades' tops with delays added at the synchronizers' first stages and at the FIFO's write-side reset.
No requirement was eased, and the one departure from the requirements (row 33) is recorded in the specification.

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
   * - 22
     - For the hv candidates 5 to 8 (phases (2, 2)) a footprint of 0 and 255 in the sign pattern of the taps gives a vertical sum of 2,121,600 and ``L`` = 33,150, which a 22-bit sum and a 16-bit ``L`` wrap, so the sample comes out 0 instead of 255.
     - serious
     - The vertical sum is 23 bits and ``L`` 17 bits, signed. Only (2, 2) needs them, and the h and v planes stay 16-bit. The model stops on any value beyond these widths.
     - ``lane test=winners`` (four lanes on the extreme pattern, whose cand words change with a 16-bit ``L``), model self-test
   * - 23
     - A fabric reset alone left open which windows survive, what becomes of windows still owed (those of rejected jobs already answered included) and when a job counts as accepted, so after the restart a window could bind to the wrong job, and a host waiting for results could wait forever.
     - serious
     - A job is accepted when its last command word is taken. The core side carries on, discards every window not being read, cancels every window owed and ends with error words every job begun before it saw the reset whose window transfer has not started. Those jobs take their source and no window. The host finishes packets and source in progress, waits for every result, sends the ``ref_tlast`` beat and re-sends the failed jobs in order.
     - ``top test=fabric_reset``, ``top test=both_resets``
   * - 24
     - The specification did not derive the clock, power and port figures that the layout and the constraints must meet, and did not mark the figures that rest on the typical-only SRAM views.
     - serious
     - Clock tree, power grid and port budget sections: 240 ps from the top pin to a lane clock pin (target 200), 15.75 mV per rail shared as 11.34 mV for the top and 4.41 mV for the lane, inside budgets of 515, 485, 652 and 465 ps with every ready output at its interface's budget, 566 ps outside each lane port. SRAM-based figures are estimates, and the flow derates the macros by 10%.
     - lane placement, top placement, first full sign-off
   * - 25
     - The 1,600-cycle bound did not say what is measured. A single job's latency from command to results includes the window transfer (about 530 core cycles) and cannot be held to it.
     - lesser
     - The bound is the interval between consecutive result groups in steady state with every stream at full rate. A single job's latency is not bounded.
     - ``top test=workload`` (``ctu_cycles``), ``lane test=workload`` (``block_cycles``)
   * - 26
     - In ``whole`` mode with ``d`` = (0, 0), ``r0`` is 4, 4, 36 and 36, so four lanes started together all need window pair 0 in the same cycles.
     - lesser
     - The crossbar serves at most one lane on each pair in a cycle, lanes 0 and 1 in even cycles and lanes 2 and 3 in odd ones, and starts lane 1 or 3 one footprint row (six cycles) late when its first row has its partner's parity.
     - ``top test=workload``, ``top test=range``
   * - 27
     - With ``c0`` = 40 the last beat of each footprint row reads group 10, which does not exist. For rows 78 and 79 that is address 200 of macro 0, which is never written.
     - lesser
     - That macro is not enabled on that beat, and the lane ignores the eight samples.
     - ``top test=range`` (quad PUs at ``c0`` and ``r0`` = 40), ``lane test=align``
   * - 28
     - A window transfer to the lanes that starts before the window's last beat is checked can feed the lanes a window that then turns out bad.
     - lesser
     - A transfer starts only after the whole window has been written and checked (400 beats ending in ``ref_tlast``).
     - ``top test=window_errors``
   * - 29
     - The claim that a still block returns its exact integer vector fails when the predictor differs. On a flat block with ``mv`` = (4, 0), ``mvp`` = (2, 0) and ``lambda`` = 16, index 1 costs 2 against 6 for index 0.
     - lesser
     - The specification states that it holds only when the predictor equals the vector or ``lambda`` is 0, and gives the counter-example.
     - model self-test, ``lane test=winners`` (still block with the predictor at the vector)
   * - 30
     - A reserved-mode job has no PUs, and the number of error words it returns was not given.
     - lesser
     - Exactly one error word, with PU index 0.
     - ``top test=reject``
   * - 31
     - In ``halves`` mode the two PUs are decided in the same cycles, which one merge unit with one sum register cannot do.
     - lesser
     - Two merge units, one for each PU, each with its own sum register, running best and pick outputs. In ``whole`` mode one decision serves all four lanes.
     - ``top test=workload``, ``lane test=merged``
   * - 32
     - The source of a job is held off (``src_ready`` low) until its command has been accepted and the job dispatched, so a host that waits for the source to move before it sends the command deadlocks.
     - lesser
     - The specification and the interface specification state that the host sends commands independently of the source stream.
     - ``top test=backpressure``, ``top test=bursty_source``
   * - 33
     - The requirements list an hv plane among the plane store's contents, but storing it needs 1,121 of the 1,024 words, and ``L`` at (2, 2) does not fit a 16-bit value.
     - lesser
     - Recorded as a departure from the requirements. The vertical stage forms hv from the h plane while candidates 5 to 8 are scored.
     - ``lane test=winners`` (winners 5 to 8)
   * - 34
     - The load table called the source store free at L+4, but the last quarter-pel source read is in its address register at L+5. A source write requested at L+5 for the next block would meet that read on the single-port macro.
     - lesser
     - The schedule gives the release at L+4 (the cycle of the last read request) and ``src_ready`` high at L+6. Reads and writes of the source macro share one request register, so the first write of the next block reaches the macro after the last read.
     - ``lane test=random`` (next job's words and source at the earliest cycles), ``lane test=workload``
   * - 35
     - The load writes of a footprint row now take R+1 to R+8, so the statement that row ``r``'s writes are made while row ``r + 1`` arrives is false, and the modulo-six argument covers only a six-cycle row spacing.
     - lesser
     - The specification and the interface specification give the overlaps at six and seven cycles' spacing (offsets 7 and 8 against 1 and 2, and 8 against 1), each on different macros, and none from eight cycles on.
     - ``lane test=align``, ``lane test=bursty``, ``lane test=random`` (row spacings of six cycles and more), every cand word
   * - 36
     - The lane's ``block_cycles`` is checked against the bound, but the bound is defined on the interval between result groups, so a delay at the top could pass unseen.
     - lesser
     - The top's sign-off compares ``ctu_cycles`` x ``FILTER_WIDTH`` / 16 with 1,600, beside the lane's ``block_cycles``, and the specification says so.
     - ``top test=workload``
   * - 37
     - The specification said that a window takes about a third of a job at full fabric rate. At width 8 it is 531 of about 2,476 cycles, a fifth.
     - lesser
     - Corrected.
     - document
   * - 38
     - The RTL freeze named the width-16 commit, and the width-8 RTL changes the lane after it.
     - lesser
     - The RTL freeze is declared again at the width-8 RTL, and the specification names the commit of the width-16 sign-off once.
     - the clean rebuild and sign-off at the new freeze
   * - 39
     - The RTL still accepts ``FILTER_WIDTH`` = 16, with no schedule, bench run or build at that width.
     - lesser
     - Kept, because the requirements accept widths 8 to 24 and the parameter is part of the plan. The lane bench was run once at 16 on the width-8 RTL and gave the expected words, and the specification says that 16 is not built and is outside CI. Any other value stops elaboration.
     - lane bench at width 16 (eight runs, once)
   * - 40
     - The specification gave three different margins against 3,200 cycles, and counted in its budget the drain and the result word that the next load hides.
     - lesser
     - One margin, from the engine's interval between result groups (about 724 cycles), and the overlapped phases are left out of the budget.
     - ``top test=workload``
   * - 41
     - The interpolation array section referred to the Area section for the cell count at each width, which it did not give.
     - lesser
     - The Area section gives the synthesized lane at widths 16 and 8 by unit.
     - lane synthesis at width 8
   * - 42
     - The interface notes said that the lane's outputs take their reset values on the first edge at which ``rst_n`` is low. The lane registers ``rst_n`` once before it spreads it, so ``blk_ready`` can still be high in the cycle after that edge. Found while writing the formal proof of the dispatcher's hold.
     - lesser
     - The notes now give the second edge. The top's dispatcher offers no word in the cycle after a reset edge, which the formal proof of its hold of word 1 covers.
     - formal proof ``dispatcher_hold`` (``make mutant-formal``)
   * - 43
     - The ECO plan said that no port net is touched, but the cone of ``current_reason`` reaches ``res_ready`` through the formatter's emit logic, and a new scan flop's enable would have been joined to the ``scan_en`` port net, both ahead of their port buffers.
     - medium
     - A cone input on a port joins the net that the port buffer drives, and a new flop takes the scan enable net of the flop that it sits ahead of. The ECO script stops if a port net gains or loses a pin.
     - ECO stage log, sign-off ``electrical`` (port buffers) and port budgets on ``fme_top_eco``
   * - 44
     - The nets-rerouted target rested on the 430 cells of the cones, while the cells-added target allows 800, and it left out the 1.0 nets that gain a pin (about 220), so an ECO inside its cell target could miss its net target.
     - low
     - Both targets come from the same cell count, and the net target counts the 220 nets (5,000).
     - ECO sign-off ``goals``
   * - 45
     - Cause 6 was defined by the window transfer to the lanes, which starts at least three cycles after the dispatcher takes a job. A fabric reset seen one cycle after a dispatch leaves that job with good results, while the text gave it error words.
     - low
     - The cause, the Resets section and the interface notes now say "before the dispatcher took the job". The text was wrong in release 1.0 as well, and the RTL is unchanged.
     - ``top test=fabric_reset`` on the patched bench, resets swept over the cycles after a dispatch
   * - 46
     - A job rejected by the decoder whose window ends within the synchronizer's two or three cycles of a fabric reset alone can be rejected before or after the core side sees the reset, so its code is its own or 6, and the plan did not say which a bench accepts.
     - low
     - The specification gives both outcomes and states that code 6 means exactly that the job took no window. The bench accepts either for such a job, and checks that the windows of the re-sent jobs line up.
     - patched bench, fabric reset around a rejected job's window end
   * - 47
     - Placing each new cell at the centre of the pins that it connects to is undefined for the inner gates of a copied cone, which connect only to other new gates.
     - low
     - Placement goes from the boundary inward, a round at a time, until every new cell is placed.
     - ECO stage log (placement rounds, legalization displacement)
   * - 48
     - The plan left out the supply connection of new cells and antenna repair after the incremental route.
     - low
     - Supplies are connected after legalization, and antennas are checked and repaired after detailed routing.
     - sign-off ``grid``, ``antenna`` and ``lvs`` on ``fme_top_eco``
   * - 49
     - The new registers had no reset value in the plan.
     - low
     - Every new register resets to 0. Each is written before it is read, so no stale code can reach an error word.
     - four-state reset check on the ECO netlist, patched bench's first job after each reset
   * - 50
     - Every ``SDFH*`` instance counts as a scan flop in the project's scan check (``check_floorplan.tcl``), which fails on scan flops that sit in no chain. The lane's 12 groups carry 24 spare ``SDFHx1`` and the top's about 12, all outside the chains by the plan, so the placed-design check of both levels fails with 24 and about 12 loose scan flops. The stitch skips them only because its clock trace ends at a tie cell.
     - serious
     - The plan names the spare flops as outside the scan set: the stitch and the scan check leave out ``SPARE_*`` by name, and the scan check instead holds each spare flop's CLK, SE, SI and D on a tie net.
     - CI placed-design check (lane and top), seen to fail once on a spare flop joined to a chain; scan shift simulation
   * - 51
     - The placed-design check runs ``check_setup -unconstrained_endpoints -no_clock`` and fails on any warning. A spare flop with CLK tied low is an unclocked register, and its D pin is an endpoint with no check, so the 24 spare flops of the lane and about 12 of the top make the check fail at both levels. The plan does not say how timing treats them.
     - serious
     - The plan states how the spare flops appear in timing and how the check reads them: either its warnings are matched against the ``SPARE_`` flops, with a written reason and their count, and any other warning still fails, or the spare flops hang on a leaf net. Sign-off timing is read for the same pins, and a misjudgement there stays pending with a reason that starts with 'tool:'.
     - CI placed-design check (``check_setup`` report) at both levels; sign-off ``timing`` on ``fme_lane`` and ``fme_top``
   * - 52
     - The plan marks the spare flops dont_touch before global placement, so they are dont_touch when the tree is built. The sign-off's own notes record that a dont_touch spare flop stops the tree builder (ODB-0370). The plan argues that flops off the clock net are safe, but shows no run.
     - medium
     - The spare flops are placed FIRM before global placement and marked dont_touch after the tree, or the plan cites a tree run that passed with them marked. The ECO and later repairs still see them dont_touch.
     - lane and top global-route trials on seeds 1 to 3 (their tree stage log)
   * - 53
     - The metal-only rules keep every cell, fill cell and M1 shape, but the ``[frozen]`` table that the plan offers for such a change keeps only ports, pins, pin order, outline, placement, clock tree and M8 and M9. ``placement`` does not compare fill or masters, and no layer below M8 is held, so a change that moves fill or draws on M1 passes. Its ``clock_tree`` keep compares sinks, so a spare flop joined to a leaf net, which the rules allow, fails it.
     - medium
     - A metal-only change keeps ``base_layers`` (same cells and fill in the same places) and ``layers`` M1 with the power layers of its level (M8 and M9 at the top), besides ports, pins, pin order, outline and clock tree, with the spare flops that gain a clock listed under ``except`` with that reason, and cells added 0.
     - sign-off ``frozen`` on the configuration of the first metal-only change
   * - 54
     - The ``except`` list of ``signoff/fme_top_eco.toml`` names ``hold6981``, ``hold6987`` and ``hold7034``, hold buffers numbered by the repair of the release 1.0 layout. A new base numbers its hold buffers afresh, so these names match nothing or other cells, and the sweep may remove different buffers. The plan says both that the configuration is unchanged and that the list differs.
     - medium
     - The plan says that the ECO's goals, keeps and layers stay as in release 1.1 and that the ``except`` list is rewritten from the stage's list of removed gates on the new base, with the same reason. Any removed gate that is not a hold buffer or a gate of the old ``res_data[34:32]`` cones is read before it is listed.
     - ECO stage log (``gates removed`` line); sign-off ``frozen`` and goals on ``fme_top_eco``
   * - 55
     - The top's spare count is given as about 12 groups, but not derived. Worked over the top's regions at 30 um reach, the two 10 um lane-row channels of 162 um need 3 groups each beyond the hub's reach, the hub (70 x 60.4 um) 4, the reference band (70 x 16 um) 2, and each window's pin channel (about 24 x 86 um) 1 or 2, so about 15 to 16 groups (240 to 256 spares at half the mix). The CI check is to hold the count, and neither level has a fixed count, since the row sampling adds groups.
     - medium
     - The plan derives each level's grid and count from its rows (lane and top), gives the exact group count that the CI check holds, and says that reach is checked on every row sample.
     - CI placed-design check (spare count and reach), seen to fail on a layout with a group missing
   * - 56
     - The plan says the 700 nets between the lane's sides pass through the west pair's gap or round the pair's ends through the die margins, but ``macros.tcl`` closes M2 and M4 in the margins from the west pair to the east edge, so the gap is the only way. Its tracks are 731 on M2 (six a 0.27 um row over 32.9 um) and 685 on M4, about 1,060 after the router's 25% reduction, before the wiring of the gap's own cells at 25% density and the clock nets on M4. The plan gives no track count.
     - low
     - The plan drops the margins as a way, states the gap's track count against its nets, and counts the nets crossing it on the first placement of each trial.
     - lane global-route trials on seeds 1 to 3 (congestion map at the west gap)
   * - 57
     - The lane's 4 x 3 spare grid has a column at x = 60 um from the core's west edge, inside the west pair (46.5 to 63.2 um). The point at y = 58.5 um lies in the west gap, the only horizontal way between the sides, and those at y = 19.5 and 97.4 um lie inside ``m3`` and ``m0``, so three groups are pushed to the halos or into the gap.
     - low
     - The grid is offset so that no column falls in the west pair's span, and no group is placed in the west gap.
     - CI placed-design check (spare places and reach); lane global-route trials
   * - 58
     - The plan gives the west side 5,800 um2, but 159.95 - 80 - 2 x 16.72 leaves 46.5 um, or 5,437 um2 less the source macro (361 um2), which is 5,076 um2 before halos. The 5,800 includes the west gap, held at 25%. At the planned 6,722 um2 of standard cells, 37% on the west side fills it to about 52% against 44% in the region.
     - low
     - The region width is derived from the real west side and the gap's hold, and the plan gives the expected local use of each side.
     - lane global-route trials on seeds 1 to 3 (placement density and congestion map)
   * - 59
     - The plan says none of the spare cells is barred in the flow, but the kit's dont-use list has ``SDF*``, so ``SDFHx1`` is barred for synthesis and repair.
     - low
     - The plan says that the spare flops, like the scan flops, are created directly and are not subject to the dont-use list.
     - CI placed-design check (spare mix)
   * - 60
     - The plan keeps M1 in the ``[frozen]`` layers (Release 1.2, Metal-only change) and expects that keep to report the change's new and moved V1 cuts, since by its account the sign-off counts each V1 cut with M1. The five nets are rerouted whole, and today they carry 40 V1 cuts (20 on group 9's tie net, 17 on ``net4272``, 2 on the condition's net and 1 on the register's tie net), so ``frozen`` fails and the changed top cannot reach SIGNOFF PASS. The plan lets a project script, the GDS comparison, overrule that check. M5 to M7, where the clock trunks run, and their vias are held by that script alone.
     - serious
     - The change's configuration keeps M1 and lists under ``except`` the nets whose V1 cuts change, by the names that the check prints (four of the five in the record run, since the sign-off fails an ``except`` name that matches no change), with the reason that each new V1 cut lands inside a cell pin. On the release 1.2 ECO top every one of the 64,780 V1 cuts has its 18 x 22 nm M1 enclosure inside the pin's M1 shapes and no net has an M1 wire, so the router is expected to need no M1 shape. ``layers`` also holds M5 to M9 and the cut layers V4 to V8, so the sign-off itself holds every layer that the change must not touch, and the GDS comparison only writes the hand-off's mask list.
     - sign-off ``frozen`` on the changed top (``layer/M1`` and the other layer items, ``listed``); GDS layer comparison
   * - 61
     - The plan puts the register, the spare groups and the condition's drivers in the hub, west of its east mouth, and weighs the routing risk there. In the DEF the hub spans y = 87.1 to 147.5 um. The drivers (y = 169.8 and 172.8 um) and group 9 (y = 187.1 um) stand in window A's pin channel (x = 186.2 to 210.2 um), and the register at (220.8, 235.7) um stands in the reference band above macro 1 of window A. The window macros block M1 to M4 over their whole outline, so the 63 um data net runs about 49 um north in the pin channel and 14.5 um east in the band. Group 11's inputs are about 80 um, not 65 and 70 um.
     - low
     - The plan gives the cells' real places and judges the route where it runs. In the same DEF, 120 to 151 M3 wires cross the channel's 667 tracks at y = 195, 210 and 225 um, and 44 M2 and 79 M4 wires cross the band's 440 and 330 tracks at x = 215 um, so the route has room. Group 9 stays the choice, with 101 um of wire against 162 um for group 11.
     - routing session report of the change (0 violations); sign-off ``routing`` on the changed top
   * - 62
     - The stage is to stop on any antenna violation, with a jump to M4 as the fix. The kit's technology and cell LEFs hold no antenna rule, and the sign-off's ``antenna`` check of the release 1.2 ECO top is N/A because the kit has no antenna rules. The stop can never fire.
     - low
     - The plan says that ASAP7 has no antenna rules, and drops the stop and the planned jump to M4.
     - sign-off ``antenna`` on the changed top (N/A note)
   * - 63
     - The plan keeps the register in its chain so that the flag is tested by scan from the start. Scan runs only in ``shift``, there is no capture mode apart from ``func``, and the project's scan check is a shift simulation, which passes SI to QN and never selects D. No scan test reaches the new path through the NOR2 and the branches of ``net4272`` and ``eco_u_result_fmt._0185_``.
     - low
     - The plan says that the chain and its shift test are unchanged and that the new path is covered by the gate-level bench, which checks bit 62 of every word on the changed netlist, including the first word after each reset.
     - scan shift simulation and gate-level bench on the changed top
   * - 64
     - The plan prices each macro's clock pin at 2.85 mW (1.345 pJ on each edge at 1.06 GHz) and gives the idle share of each macro, so the idle edges cost 2.85 x (0.229 + 0.255 + 0.255 + 0.355 + 0.227) = 3.77 mW in a lane and 8 x 2.85 x 0.915 = 20.9 mW at the top, 35.9 mW over the engine. The plan's 3.96 and 21.8 mW are the whole Liberty SRAM figure (14.97 and 23.93 mW) scaled by the idle share, which also scales the data-pin power and leakage (0.71 mW in the lane, 1.13 mW at the top) that a clock gate does not remove.
     - medium
     - The plan derives the SRAM saving from the clock-pin charge alone, 3.77 mW a lane and 20.9 mW at the top, and carries these figures into the goals (row 66).
     - ``make power-breakdown`` on each level's first sign-off power (SRAM Liberty class against release 1.3's)
   * - 65
     - The SATD saving rests on the block, row and coefficient registers taking a block in 18% of cycles. Every candidate is 64 4x4 blocks, so a job passes 17 x 64 = 1,088 blocks through these registers in its 2,465-cycle interval, a block in 44% of cycles. The 18% is the share of cycles that load a group (448 groups a job). The gates also stay open in the cycle after each run of blocks, and in the hv and quarter passes a group of two blocks comes every four cycles, so the gates are open in three of those four cycles and in about 60% of all cycles (about 1,480 of 2,465). Closed in 40% of cycles, the three gates save at most 0.42 mW of the 1.05 mW, and less, because the data toggles of the 1,088 blocks remain. The plan expects about 0.7 mW.
     - medium
     - The plan derives the saving from the lane schedule's block count and the gates' open cycles, using the clock pins' share of the 1.05 mW in the per-instance file, and gives the figure with its derivation.
     - ``make power-breakdown`` on the lane (the SATD registers' share against release 1.3's), lane sign-off power
   * - 66
     - With the savings of rows 64 and 65, the lane comes to at least 44.12 - 3.77 - 0.42 = 39.93 mW, above its 39.9 mW goal, before any hold or tree buffer that the deeper SATD branch adds and before the spread between two layouts of one netlist. Even with the plan's 3.96 mW the margin is 0.16 mW, not 0.5. The engine's target is not at risk. The top's own share comes to about 48.47 - 20.9 = 27.6 mW, and four lanes at 39.93 mW give about 187 mW against 202.4 mW, so the lane's goal can fail while the engine has some 15 mW to spare.
     - serious
     - Before the first layout run the plan either derives the lane's goal from the engine's target with the recomputed savings and a stated margin (202.4 mW less the top's expected 27.6 mW leaves up to 43.7 mW a lane), or adds one of the levers that it leaves for later (the plane store's write data register, about 0.3 mW) with its own review. The plan says which, and the split's text is rewritten to match.
     - lane sign-off ``power_mw`` against its goal, sign-off ``power_mw`` of each top level
   * - 67
     - The release's 10% (22.5 of 224.95 mW) comes almost whole from idle clock edges that the kit's Liberty model charges whatever ``ce_in`` is. An SRAM that gates its own clock with its enable, as a compiled macro does, already spends little on those edges, so in silicon the release would save the SATD gates (at most about 4 x 0.42 = 1.7 mW, under 1% of the engine) and the switching of the macro clock wires. The specification's fixed figures (2.6 and 1.4 mW at full access) stay in ``power_mw`` at full access whatever the duty. The plan marks the SRAM figure as an estimate in its text and Limits, but its targets and the release's claim of 10% less power do not say so.
     - medium
     - The plan, the README's target table and the release notes give the saving in two parts, the macro model's idle-edge charge (an estimate resting on the typical-only macro model) and the rest, and state that the 10% is met on the kit's model. The release's ``power_mw`` figures are marked as estimates.
     - ``make power-breakdown`` on each level (SRAM Liberty class apart from the other classes), release notes
   * - 68
     - For ``c0`` = 40 the last beat of each footprint row reads only macro 1 of its pair, while the crossbar's read register takes both macros' outputs in the cycle after the read. In release 1.3 macro 0's half was unknown in simulation after its idle edge, so a lane that used those eight samples would have carried X into its results and failed the benches. In release 1.4 macro 0 gets no edge and its half holds the samples of its last read. The register therefore takes a different value than in release 1.3, contrary to the plan, and a lane that used the samples would show only where the stale samples change a result.
     - low
     - The plan names this exception under Limits. It states whether the lane bench drives its own unknown or differing data into the ignored half of the ``c0`` = 40 beats, which then still checks row 27 at the lane, and if it does not, lists the lost check with row 27.
     - ``lane test=align`` and ``top test=range`` (quad PUs at ``c0`` = 40) on the release 1.4 RTL and netlists
   * - 69
     - The SATD proof covers "groups of one to three candidates" but the plan does not say whether the group size is free for each group of a trace, whether groups may follow back to back and change size (the h triple's last three-slot group meets the v pair's first two-slot group, and the v pair's last meets the first hv group), whether reset may fall in mid-group and how short it may be, or whether the proof is unbounded. A block gate that closes a cycle early only where a two-slot group follows a three-slot group back to back passes an environment that fixes the size for a trace or spaces the groups. The three enables' ``~rst_n`` must also be the copy of the reset that the registers reset on. With the lane's port copy and a reset of one cycle, the gate opens a cycle before the registers see reset and they never clear.
     - low
     - The plan states the proof's environment (group size free from one to three for every group, groups back to back or spaced by any gap, reset at any cycle with the length the proof assumes, data free) and its kind (induction, or a bound longer than two three-slot groups and the five pipeline stages). It names the reset copy used in the enables, and adds a second control that closes the block gate early at a change of group size.
     - ``make mutant-formal``, ``make mutant-formal-controls`` (both controls must end in a counterexample)
   * - 70
     - Both ECO configurations name objects by generated names. The ``except`` list of ``signoff/fme_top_eco.toml`` names the nine gates that the sweep removed on the release 1.2 base top, numbered by that synthesis, which numbers them afresh on each lane view. Release 1.4 gives the top a new lane view and new SRAM wrappers, so those names match nothing or other cells. Release 1.3's configuration lists four nets by the names that the check printed on the release 1.2 ECO top (``net4272`` and ``eco_u_result_fmt._0185_`` among them), and the sign-off fails an ``except`` name that matches no change. The plan says only that both stages are made again with their goals. The release 1.3 stage also stops if the condition's net or a tie net reaches above M4, and it needs a net that carries the condition's complement, and neither is known on the new base.
     - medium
     - The plan states that both ``except`` lists are rewritten from their stages' reports on the new base with the same reasons: the sweep's removed gates, each read against the old ``res_data[34:32]`` cones and the hold buffers, and the nets whose V1 cuts change as the ``frozen`` check prints them, read against the stage's five nets. It says that if the release 1.3 stage stops on the new base, the change is planned again and reviewed, and its goals are not raised to fit.
     - ECO stage log (``gates removed`` line), metal-only stage log, sign-off ``frozen`` and goals on ``fme_top_eco`` and on the changed top
   * - 71
     - The savings reach ``power_mw`` only if the 13 macro clock pins and the 528 SATD flops' clock pins carry their gated toggle rates in the workload's activity. The plan does not say where those rates come from. The flow takes the macros' gates off the clock net before the tree and moves and resizes them after it, so the gates' input nets are tree nets. A clock pin on a net that the activity file does not name can be given the clock's full rate by the power tool, and the 95% pin coverage still passes with so few pins. The savings could then vanish with no check failing, and show only as a missed goal after the full layout.
     - low
     - The plan names the activity source for the gated clock nets at both levels (the gate-level workload on the final netlist, or the RTL run with the gate outputs' names kept through layout). The power breakdown prints the toggle rate of each macro clock pin beside its ``ce_in`` duty and that of the SATD gates' clock pins beside the gates' open share.
     - ``make power-breakdown`` on the first lane layout of the release, before the top is built; lane sign-off power
   * - 72
     - The 1.2 GHz grade's logic budget stayed at 720 ps. At 833 ps a stage has 695 ps after uncertainty, clock-to-Q and setup, and about 615 ps of logic after the derates, so a stage built for 720 ps misses by about 100 ps; release 1.4's layouts timed at 833 ps give -69.9 ps in the lane and -78.2 ps at the top.
     - serious
     - The specification derives the 833 ps budget (Release 1.5, Logic budget at 833 ps) and lists every failing class with its change before any RTL change.
     - the timing of release 1.4's layouts and netlists at 833 ps (run record Release 1.5), placed and signed-off timing of ``fme_lane_1200`` and ``fme_top_1200`` at SS
   * - 73
     - At 833 ps the lane's 60% split leaves 305 ps inside and 500 ps outside. ``cand_satd`` into the hub's sum register (spine wire, five-operand carry-save add, 24-bit add) was the base top's worst path at +31.8 ps of 943 and misses by 78.2 ps at 833 with the pins held.
     - serious
     - The hub registers the lanes' candidates before the sum (``CAPTURE_CANDIDATES`` in the 1.2 GHz package), one more cycle of the merged decision, 8 of its 9.
     - flat timing at 833 ps across both levels, ``make bench-decision-1200``, the lane's latency assertion in every 1.2 GHz top bench run
   * - 74
     - The latency room was counted twice. The first quarter-pel read is part of the decision path, so with the hub register a third plane-read cycle makes the merged decision 9, and any register on the pick crossing then 10.
     - medium
     - The plane read stays at 2 cycles and the pick crossing gets no register; merged mode keeps one spare cycle and ``quad`` two.
     - latency bench (plane read), ``make bench-decision-1200`` and ``make bench-decision-1060`` in both shape modes
   * - 75
     - The limits held the area but not the outline. A lane of 162.90 x 119.07 um passes 19,400 um2, and four of them make a top 1.58 um wider than the chip's slot, within 99,800 um2.
     - medium
     - Goals on die width and height at both levels, to the 1.06 GHz grade's size, and the project's own comparison of the 1.2 GHz abstracts with the 1.06 GHz grade's, pin by pin.
     - sign-off ``goals`` of ``fme_lane_1200`` and ``fme_top_1200``, ``make check-dropin`` (seen to fail on a moved and a renamed pin)
   * - 76
     - Each merge unit's two valid flops sit in the candidate register behind its clock gate, and the gate opens only with a near lane's ``cand_valid``. A captured valid is therefore never cleared. The h triple's candidates reach the port at cycles 202, 204 and 206, so the register shows candidate 0 valid in cycles 203 and 204, candidate 1 in 205 and 206, and candidate 2 from 207 until candidate 3 is captured at 337. In a merged job index 8 (port cycle 962) stays valid from 963 until candidate 9 is captured at 1138, and index 16 until the next job's candidate 0, about 440 cycles later. The sum register and everything behind it take each candidate two or more times, so ``pick_valid`` is high for 175 cycles instead of one, the unit offers the PU's result again in every cycle until the next candidate, and a rate register that advances on each valid runs ahead of the candidates.
     - serious
     - The two valid flops of each unit stand outside the gate, clocked in every cycle and reset with the hub, or the gate's enable is either near lane's ``cand_valid``, either captured valid and reset, so that it stays open in the cycle after a candidate, as the release 1.4 SATD gates do. The plan states which, and that the index and SATD flops stay behind the gate.
     - ``top test=workload`` and ``top test=backpressure`` on ``fme_top_1200`` in ``halves`` and ``whole`` (the bench's own count of each job's words, every merged result against the model), ``make bench-decision-1200`` with a count of ``pick_valid`` cycles for each decision (exactly one), gate-level bench on the 1.2 GHz top
   * - 77
     - The plan moves the sum, the running best, the pick and the result one cycle later, but says only that the rate waits in its register as before. At 943 ps the expected-next rate and its legality flag are used in the cycle of the port's ``cand_valid`` and may advance at the next edge. Left so, the sum of a captured candidate takes the next candidate's rate. On the flat block of the Candidates section (``mv`` = (4, 0), ``mvp`` = (2, 0), ``lambda`` = 16) in a merged PU, index 0 is then scored with index 1's rate (cost 2 instead of 6) and index 1 with index 2's, MVD (4, 0) and rate 8 (cost 8 instead of 2), so index 0 stays the half-pel winner where the model gives index 1. In the same way, a centre for the quarter-pel MVDs read from the running best at T+3, as at 943 ps, is the best of indices 0 to 7, because the running best holds index 8's update only from T+4. A PU whose half-pel winner is index 8 then has the rates and legality of candidates 9 to 16 computed around the wrong vector.
     - medium
     - The plan states that the expected-next rate and its legality flag advance on the captured valid, so that candidate k's rate is held until the cycle in which the captured candidate k is summed, and the rate engine keeps its two cycles between candidates (h triple at 202, 204 and 206). It states that the centre of the quarter-pel MVDs is read from the running best at T+4 or later, when it holds index 8's update.
     - ``top test=workload`` on ``fme_top_1200`` in ``halves`` and ``whole``, every merged result against the model, with a PU whose half-pel winner is index 8 and the flat block above in a merged mode; where the locked cases hold neither, the plan lists that gap
   * - 78
     - The release section leaves standing figures of the earlier sections that change at 833 ps. The interface specification has the merge drive ``pick_valid`` two cycles after ``cand_valid`` of index 8, and the hub register makes it three (T+4). The lane schedule's merged column gives the hub sum at 963, ``pick_*`` at 964, the lane's pick register at 965, the first quarter-pel address at 966 and its data at 968 (7 cycles), with the quarter-pel phase one cycle behind ``quad``, L = 2213 and a block interval of 2,465. The grade has the capture register at 963, the sum at 964, ``pick_*`` at 965, the pick register at 966, the address at 967 and the data at 969 (8 cycles), two cycles behind ``quad``, L = 2214 and 2,466. The Decision and Port budgets sections name the sum and the pick as the only lane port paths with logic on the top side. At 833 ps the ``cand_*`` path has none, and the new one is the near lanes' ``cand_valid`` through an OR into the capture gate's enable, timed against the gate's clock pin, which is earlier than the register's. The interface's lane port budget stays at 566 and 349 ps (500 and 305 ps), and a window at full fabric rate takes 600 core cycles (0.67 beats a core cycle), not 531. The locked lane bench drives ``pick_*`` at the 1.06 GHz time, so ``block_cycles`` of ``fme_lane_1200`` stays at 2,465 and only the top's ``ctu_cycles`` (about 2,482) shows the added cycle.
     - low
     - The release section gives the grade's own figures where they differ: the merged column of the decision table with the quarter-pel and load offsets, the pick at T+4 for the interface specification's Pick section, the lane port budgets of 500 and 305 ps, the window's 600 core cycles, and the expected ``block_cycles`` (2,465) and ``ctu_cycles`` (about 2,482). It names ``cand_valid`` into the capture gate's enable as the lane port path with logic on the top side, for flat timing to report.
     - ``make bench-decision-1200`` (8 merged, 6 ``quad``), ``top test=workload`` (``ctu_cycles``), ``lane test=workload`` (``block_cycles``), flat timing at 833 ps and sign-off ``slack`` on ``fme_top_1200`` (the gate's enable check)
   * - 79
     - The late offer keeps a cleared beat out of a job only if the first flop of ``u_fabric_state`` takes the fabric reset by the core edge after the one at which the writer can first pop a cleared FIFO entry, and the functional constraints bound the path from ``fabric_rst_n`` to that flop by the fabric period (1,250 ps) alone. When the pin falls less than 307 ps before the core edge E at which the writer pops the window's last beat (417 ps at 833 ps), the FIFO can clear that entry in time for the pop to read it. If the path then takes 1,250 ps, the flop takes the reset at E + 2, ``fabric_running`` falls at E + 3, and the dispatcher rejects the good job with code 5 at E + 3, the first edge at which it can take the window. With that path delayed in the RTL, a sweep gives code 5 at 4 of 562 positions at 943 ps (7 of 824 with 1,100 ps) and, with the write pointer's synchronizer resolving late, at 10 of 562 at 833 ps (1 with 1,000 ps). No position fails with the delay held to one core period.
     - low
     - The functional constraints of both grades bound every path from ``fabric_rst_n`` by the core period (943 and 833 ps), that into the first flop of ``u_fabric_state`` among them, with its written reason. A cleared entry is popped only after the pin falls, so the flop then takes the reset by E + 1 and ``fabric_running`` falls by E + 2, when the dispatcher is already masked. The specification states the bound beside the two-edge offer.
     - sign-off ``slack`` on ``fme_top`` and ``fme_top_1200`` (the new bound)
   * - 80
     - ``top test=fabric_race`` simulates the RTL with no delay, where the first stage of ``u_fabric_state`` never resolves late and ``fabric_running`` falls by E + 1 after any pop E of a cleared entry, so the test cannot tell the offer's second edge from its first. A writer that offers a window one edge after its last beat passes the test at both grades (15 good and 35 code 6 at 943 ps, 18 and 32 at 833 ps) and passes a 25 ps sweep of 562 positions at each grade. With the first stage resolving late (its input delayed by just under a core period), the same writer rejects the good job with code 5 at 30 of 562 positions at 943 ps and 7 at 833 ps. The test also sweeps only the last beat of a good job's window, not the end of a rejected job's window or of a short window.
     - medium
     - The race test gets a mode in which a bench module, outside the sign-off's bench, forces the first stage of ``u_fabric_state`` to keep its old value at the first core edge after ``fabric_rst_n`` falls, as a late resolution would, at both grades, and checks that the second stage then falls exactly one edge later. A copy of the writer that offers after one edge is its control and must fail it. The same sweeps cover the end of a rejected job's window and of a 399-beat window, and a sweep 10 ps before each fabric edge at each 100 ps phase of the core clock, without which the one-edge writer passed at 833 ps.
     - ``top test=fabric_race`` with and without ``+late_sync`` (``make bench-fabric-race``), and ``make bench-fabric-race-control``, which fails on both grades with code 5 on the good job
   * - 81
     - The drop-in comparison now takes the 1.06 GHz top's new abstract, laid out in the same run, as the reference for the 1.2 GHz top, where release 1.5 took the shipped abstract of release 1.4. The 1.06 GHz top's locked limits hold its area only, and its outline is held through the 1.2 GHz grade's width and height goals and the comparison's size check. A change that moves a top pin in both grades alike (in the pin script, for example) passes every check, although the encoder core's floorplan holds the pins of the shipped abstract.
     - low
     - ``make check-dropin`` also compares both grades' lane and top abstracts with release 1.5's, kept in ``tests/cases/dropin`` and written by ``make dropin-reference`` from a build of commit a6b4a7c (the 1.2 GHz grade's abstracts, which release 1.5 held equal to its 1.06 GHz hand-off pin by pin), and fails when they are missing.
     - ``make check-dropin``, whose planted copies of each reference (a pin moved by a track, a pin renamed) must fail
   * - 82
     - At commit c7b34eb the documents still describe the 1.06 GHz top as release 1.4's base top with release 1.1's ECO and release 1.3's metal-only change. The README gives release 1.5 as current and the 1.06 GHz grade as release 1.4 unchanged, with the ECO and metal-only rows in its table and ``build/handoff_1_5``. The integration notes have ``make signoff`` make the ECO and the metal-only change, ``grade_1060`` hold release 1.4's views and a mask list, the 1.06 GHz layouts equal release 1.4's byte for byte, and the spare list come from the ECO top. The specification's RTL freeze makes every later change an ECO, and its engine and dispatcher sections release a rejected job's window as soon as it is complete, two edges before the writer offers it. The release notes have no release 1.6.
     - low
     - The documents describe release 1.6: the top's RTL changed in place, both grades' tops laid out from synthesis, the hand-off folders without a mask list, the two-edge offer, the fabric reset's single crossing into the core side, and releases 1.0 to 1.5 built from their own commits.
     - document
