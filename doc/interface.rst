Bideford-FME interface specification
====================================

The engine has three input streams and one output stream at the top, and the lane has the ports that the top drives into each of its four copies.
This note gives what is seen at the ports of both levels and what happens wherever two requests can meet on one address or resource.
The algorithm, the packet formats and the memory layouts are in the Bideford-FME specification.

Handshakes
----------

The ``valid``/``ready`` ports follow one rule.
A word moves on a rising edge of the port's clock at which both ``valid`` and ``ready`` are high.
An output ``valid`` of the engine does not wait for ``ready``, and once high it stays high with its data unchanged until the word moves.
The engine takes an input word only on the edge of a transfer, so it puts no condition on the input between transfers.
No port takes a transfer while the logic behind it is in reset.

Top ports
---------

All ports are on ``core_clk`` apart from the reference stream.
The reset value is the value held while the port's domain is in reset.

================= ===== ===== ============== ======= ===============================================================
port              dir   bits  clock          reset   meaning
================= ===== ===== ============== ======= ===============================================================
``core_clk``      in    1                            core clock, 943 ps
``fabric_clk``    in    1                            reference clock, 1,250 ps, asynchronous to ``core_clk``
``core_rst_n``    in    1     async                  core reset, active low
``fabric_rst_n``  in    1     async                  fabric reset, active low
``cmd_valid``     in    1     ``core_clk``           command word valid
``cmd_ready``     out   1     ``core_clk``   0       decoder takes the word
``cmd_data``      in    64    ``core_clk``           header or PU word
``src_valid``     in    1     ``core_clk``           source beat valid
``src_ready``     out   1     ``core_clk``   0       dispatcher takes the beat
``src_data``      in    128   ``core_clk``           16 source samples
``ref_tvalid``    in    1     ``fabric_clk``         window beat valid
``ref_tready``    out   1     ``fabric_clk`` 0       FIFO takes the beat
``ref_tdata``     in    128   ``fabric_clk``         16 window samples
``ref_tlast``     in    1     ``fabric_clk``         last beat of a window
``res_valid``     out   1     ``core_clk``   0       result word valid
``res_ready``     in    1     ``core_clk``           host takes the word
``res_data``      out   64    ``core_clk``   0       result word
``scan_en``       in    1     both                   shift enable, low in ``func``
``scan_in``       in    40    both                   chain inputs
``scan_out``      out   40    both                   chain outputs
================= ===== ===== ============== ======= ===============================================================

Command
~~~~~~~

A job is a header word and one PU word for each PU of its mode.
The words of a job may come with gaps, and ``cmd_ready`` may fall between any two words.
``cmd_ready`` is high while the decoder has room. The decoder holds up to two decoded jobs besides the job the lanes are running, and takes no header of a third.
A job is accepted when its last command word is taken.
A job with a reject reason is taken like any other and answered with error words in its place, one for each PU of its mode and exactly one, with PU index 0, for the reserved mode.

Source
~~~~~~

Each job, rejected or not, takes exactly 256 source beats, in CTU raster order.
``src_ready`` is high while the engine can take the next beat of a job that has been dispatched or rejected.
It is low in reset and before the command of that job has been accepted.
The port is registered and holds up to three beats of a job ahead of the lanes, so ``src_ready`` does not follow the lane that the next beat goes to.
So the source of a job is held off until its command has been accepted and the job dispatched or rejected, and the host must send commands without waiting for the source stream, or the two deadlock.
The source of a rejected job, or of a job ended by a fabric reset, is taken and dropped once the source of the job before it has been taken.
To hold the cycle bound the host must send one beat in each cycle in which ``src_ready`` is high.

Reference stream
~~~~~~~~~~~~~~~~

The port is an AXI4-Stream receiver on ``fabric_clk`` with ``tvalid``, ``tready``, ``tdata`` and ``tlast`` only. Every byte of a beat is valid.
A good window is 400 beats with ``ref_tlast`` on beat 400 and nowhere else.
``ref_tready`` is low while the FIFO is full and while either domain is in reset, and rises only after both have released.
The first beat after each reset must be a single beat with ``ref_tlast`` set, which is discarded.
After a fabric reset alone the host sends that beat only when the results of every accepted job have returned, as the specification's Host restart rule section requires.

Results
~~~~~~~

The engine returns one word per PU, PUs in index order and jobs in command order.
``res_valid`` stays high with ``res_data`` unchanged until ``res_ready`` takes the word.
``res_ready`` may stay low for any time. The engine then stops, and no word is lost or reordered.

A good result holds the vector, the cost, the PU index and the reference tag. An error word has bit 63 set, the PU index and the tag, and zero in the vector and cost fields, apart from its reason code in bits 35:32 from release 1.1 on.

==== ============================================= ====================================
code cause                                         job takes its window
==== ============================================= ====================================
1    reserved mode                                 yes
2    integer vector with bit 0 or 1 set            yes
3    footprint outside the window                  yes
4    MVD outside -32,768 to 32,767                 yes
5    window not 400 beats ending in ``ref_tlast``  yes, the bad window
6    fabric reset alone                            no
==== ============================================= ====================================

The code is the job's, the same in all its error words. With several causes, 6 comes first, then 1, then the first PU in index order with a cause (the lowest of 2, 3 and 4 in that PU), and 5 last. A job that the decoder rejects, and whose window ends within a few cycles of a fabric reset alone, may carry its own code or 6. Code 6 always means that the job took no window. Release 1.0 sends zero in bits 35:32 of every error word.

From release 1.3 on, bit 62 of a word is one when the word is its job's last and zero otherwise, in good results and error words alike.
A host can therefore close a job on the word with bit 62 set, without counting its PUs by mode: four words in ``quad`` mode, two in ``halves``, one in ``whole`` mode and one error word for a reserved mode.
The flag stays with its word while ``res_ready`` is low and is zero out of reset.
After a core reset a job that had given some of its words gives no more, so the host discards its open job and restarts as the specification's Host restart rule section says.
Releases 1.0 to 1.2 send zero in bit 62, and a host that ignores it sees no change.

Scan
~~~~

In ``shift`` mode ``scan_en`` is high and each chain shifts one bit a cycle of its clock, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 37 are clocked by ``core_clk`` and chains 38 and 39 by ``fabric_clk``.
``scan_en`` is low in ``func``.

Lane ports
----------

All lane ports are on ``core_clk``.
``rst_n`` is synchronous and registered once in the lane, so the outputs take their reset values on the second edge at which it is low.

================== ===== ===== ======= =====================================================================
port               dir   bits  reset   meaning
================== ===== ===== ======= =====================================================================
``core_clk``       in    1             clock
``rst_n``          in    1             synchronous reset, active low
``blk_valid``      in    1             block job word valid
``blk_ready``      out   1     0       lane takes a block job word
``blk_data``       in    64            word 0, then word 1
``blk_loaded``     out   1     0       footprint and source stored, waiting for ``blk_start``
``blk_start``      in    1             one-cycle pulse that starts the half-pel phase
``win_valid``      in    1             footprint beat valid
``win_data``       in    128           footprint beat
``src_valid``      in    1             source beat valid
``src_ready``      out   1     0       lane takes the beat
``src_data``       in    128           16 samples of one block row
``cand_valid``     out   1     0       one cycle for each candidate
``cand_index``     out   5     0       candidate index, 0 to 16
``cand_satd``      out   21    0       the candidate's SATD over the quadrant
``pick_valid``     in    1             half-pel winner valid (merged modes)
``pick_index``     in    4             half-pel winner, 0 to 8
``res_valid``      out   1     0       lane result valid (quad mode)
``res_ready``      in    1             result taken
``res_data``       out   64    0       vector in bits 31:0, cost in bits 55:32
``scan_en``        in    1             shift enable
``scan_in``        in    8             chain inputs
``scan_out``       out   8             chain outputs
================== ===== ===== ======= =====================================================================

Block job
~~~~~~~~~

A job starts with two block job words, word 0 first.
``blk_ready`` is high while the lane is idle and falls after the second word.
The lane may raise it again for the next job once its last quarter-pel reads are issued. It takes no third word while a job is loading or running its passes.

Footprint
~~~~~~~~~

The footprint is 120 beats, footprint row 0 to 39, three beats a row.
``win_valid`` has no ready, so the lane must take each beat.
Beats come only after the second block job word, at most one every two cycles, and the first can come in the cycle after that word moves.
The top may hold a lane's first beat back by one footprint row (six cycles) to keep two lanes off one window pair.
For ``c0`` = 40 the last beat of each row carries window columns 72 to 87. Columns 80 to 87 are undefined (X in simulation), and the lane must not let them reach any result.

Source
~~~~~~

The source block is 64 beats, block row 0 to 31, two beats a row.
``src_ready`` is high while the source store is free and the lane's three-beat source buffer has room, so it can rise after reset or after the previous block, before the next block job words arrive.
The top sends a job's source beats to a lane only after that job's block job words.
Footprint and source beats may interleave in any way.

Start
~~~~~

``blk_loaded`` rises when all footprint, plane and source words of the job are written, and falls in the cycle after ``blk_start``.
The lane starts its half-pel phase on the ``blk_start`` pulse and ignores a pulse while ``blk_loaded`` is low.
Lanes started in the same cycle with the same job emit their candidates in the same cycles.

Candidates
~~~~~~~~~~

Each job gives exactly 17 cycles with ``cand_valid`` high, with ``cand_index`` 0 to 16 in order, whatever the mode.
``cand_satd`` is the quadrant's SATD of that candidate, legal or not.
The port has no ready, and the gaps between candidates are set by the lane schedule.

Pick
~~~~

In merged modes the cost merge drives ``pick_valid`` high for one cycle with ``pick_index`` the PU's half-pel winner.
It does so two cycles after the cycle in which ``cand_valid`` carries index 8 (T+3 in the specification's Decision section).
The lane takes it in that cycle or any later one and starts its quarter-pel phase from it. A later pick delays the quarter-pel phase by the same number of cycles.
In ``quad`` mode the lane ignores ``pick_*``.

Lane result
~~~~~~~~~~~

In ``quad`` mode the lane raises ``res_valid`` once, after index 16, and holds it with ``res_data`` until ``res_ready``.
In merged modes it gives no result.

Where requests meet
-------------------

================================================= =====================================================================================
meeting                                           outcome
================================================= =====================================================================================
window read against the next window's write       Consecutive jobs use windows A and B in turn. The writer does not write the window that a job is reading. It stalls until the job's last footprint beat has been read, the FIFO fills and ``ref_tready`` falls. No beat is lost.
window transfer against a window still arriving   A window is transferred to the lanes only after its last beat has been written and the window checked (400 beats ending in ``ref_tlast``). The writer offers it to the dispatcher two core cycles after popping its last beat, so a transfer never reads a partly written window, nor one that a fabric reset may have reached through the FIFO.
two lanes on one window pair                      Each pair gives one beat a cycle, and the crossbar serves at most one lane on each pair in a cycle. Lanes 0 and 1 share the even cycles and lanes 2 and 3 the odd ones. When the two lanes of a cycle have first rows of the same parity, lane 1 (or 3) starts one footprint row, six cycles, late, so the two always need opposite pairs. In merged modes the two lanes of a cycle share ``r0``, so lanes 1 and 3 always start late.
footprint beat past the window edge               For ``c0`` = 40 the last beat of a row would read group 10, which does not exist. Its macro is not enabled, so nothing reads the unwritten address 200, and those eight samples are undefined for the lane.
reference FIFO full                               ``ref_tready`` is low and the sender holds its beat.
reference FIFO empty                              The writer waits. A push and a pop in one cycle are both taken when the FIFO is neither full nor empty before them.
source store write against read                   They do not overlap. The lane writes it only during load and reads it only after ``blk_start``, and ``src_ready`` is low from ``blk_start`` until the block's last reads of the source store are issued.
plane store load writes                           No plane read happens during load. Each macro takes at most one write a cycle, and the writes of footprint row r take the eight cycles after it is stored, in the order of the lane schedule.
plane store reads in the passes                   Every row read of a pass finds its words in different macros (the specification's table of reads by strip), so no two reads meet on a macro.
two merged PUs deciding at once                   In ``halves`` each PU is decided by its own merge unit, with a separate sum register, running best and pick outputs, so two decisions that overlap do not meet. In ``whole`` both units add the same four SATDs and reach the same pick, and only the top unit passes a result.
results back-pressure                             With ``res_ready`` low the formatter holds its word. Lane results and merge results wait behind it, the lanes hold after their last candidate, the dispatcher starts no job, and then the decoder queue fills and ``cmd_ready`` and ``src_ready`` fall. The cycle at which each stalls is free. No word is lost or reordered.
command while busy                                The decoder takes commands while its two-job queue has room. With the queue full ``cmd_ready`` is low until the dispatcher takes the next job.
command, source and window of one job             Their order is free, but the source of a job is taken only after its command has been accepted and the job dispatched or rejected. Each stream stalls on its own until the engine reaches the job it belongs to, so the host must send each stream without waiting for another, or they deadlock.
block job words while the lane is busy            ``blk_ready`` is low, and the dispatcher holds the words.
pick in the cycle of a later candidate            The pick comes after index 8 and before the quarter-pel phase, so it meets no other candidate of its job.
rejected job between good jobs                    Its window and 256 source beats are consumed in their places, and its error words leave between the results of its neighbours, each with the job's reason code (release 1.1).
core reset during a transfer                      Every transfer on every port is void from the cycle of assertion. ``cmd_ready``, ``src_ready``, ``res_valid`` and ``res_data`` hold their reset values by the second ``core_clk`` edge after ``core_rst_n`` falls, and ``ref_tready`` by the second ``fabric_clk`` edge after either reset falls. The engine takes nothing until the reset is released, and the host follows the specification's Host restart rule section.
fabric reset alone during traffic                 Reference beats from the cycle of assertion are void and ``ref_tready`` is low until the first ``fabric_clk`` edge after the fabric domain leaves reset. The command, source and result ports carry on. Windows not being read are discarded, windows still owed are cancelled, and every job whose first command word was taken before the core side saw the reset and that the dispatcher has not yet taken ends with error words, taking its source beats and no window (the specification's Resets section). In release 1.1 those words carry code 6, a job that the decoder rejects included if it was still waiting for its window.
transfer in the first cycle after reset           Taken in the first cycle in which the ready output is high again. ``cmd_ready`` rises at the third ``core_clk`` edge after ``core_rst_n`` rises (the fourth if the synchronizer samples the pin late), ``blk_ready`` when the core domain leaves reset, ``src_ready`` once a job has been dispatched or rejected, and ``ref_tready`` when both domains have.
================================================= =====================================================================================

Timing at the ports
-------------------

In ``func`` each interface has the budgets below, counted from the mean clock arrival at the port registers.
The outside share is the delay the surrounding logic may use, and the inside share is what the engine may use after the setup uncertainty.
Every port of an interface carries its budget in its own direction, so ``cmd_ready``, ``src_ready`` and ``ref_tready`` have the budgets of the valid and data inputs beside them, and ``res_ready`` those of ``res_valid`` and ``res_data``.

================= ================== ====================== ==========
interface         edge               outside                inside
================= ================== ====================== ==========
command           west               400 ps                 515 ps
source            west               430 ps                 485 ps
reference stream  north              560 ps of 1,250 ps     652 ps
results           east               450 ps                 465 ps
lane ports        lane's west edge   566 ps (60% of 943)    349 ps
scan              south              shift only, 10 ns
================= ================== ====================== ==========

All top ports are registered in the top, and all lane ports inside the lane apart from ``cand_satd`` (driven by the accumulator) and ``pick_*`` (captured by the lane's pick register).
