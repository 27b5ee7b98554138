// LIMITS
localparam int MAX_JOBS      = 64;
localparam int MAX_POSITIONS = 64;
localparam int FILTER_WIDTH  = 8;     // lane default, printed as a figure
localparam int BLOCK_BOUND   = 1600 * 16 / FILTER_WIDTH;
localparam int RESET_CYCLES  = 16;    // minimum reset length
localparam int MERGED_START_DELAY = 2;
localparam int LOADED_FALL   = 1;     // cycles from the blk_start cycle to the first with blk_loaded low
localparam int LOADED_RISE   = 11;    // cycles from the last footprint beat to blk_loaded
localparam int LOAD_QUIET    = 12;    // the other load conditions must be met this long before the last beat
localparam int MAX_REPORTS   = 20;

// LANE SCHEDULE
// Cycles counted from the cycle in which blk_start is high at the port, in quad mode.
// Merged modes take their pick one cycle later, so their quarter-pel phase, the last
// reads and the next blk_ready are one cycle later too, and a late pick adds its delay.
localparam int CAND_CYCLE [17] = '{202, 204, 206, 336, 338, 494, 650, 806, 962,
                                   1135, 1291, 1447, 1603, 1759, 1915, 2071, 2227};
localparam int RESULT_CYCLE  = 2230;  // res_valid rises
localparam int READY_CYCLE   = 2213;  // blk_ready high again, L+1

// CLOCK AND RESET
real  period_ns = 0.943;
logic core_clk  = 1'b0;
logic rst_n     = 1'b0;

// LANE PORTS
logic         blk_valid;
logic         blk_ready;
logic [63:0]  blk_data;
logic         blk_loaded;
logic         blk_start;
logic         win_valid;
logic [127:0] win_data;
logic         src_valid;
logic         src_ready;
logic [127:0] src_data;
logic         cand_valid;
logic [4:0]   cand_index;
logic [20:0]  cand_satd;
logic         pick_valid;
logic [3:0]   pick_index;
logic         res_valid;
logic         res_ready;
logic [63:0]  res_data;
logic         scan_en;
logic [7:0]   scan_in;
logic [7:0]   scan_out;

// CASE DATA
// Each entry is four bits wider than its token, so that a word the file did not fill keeps
// the all-ones top nibble and a short or long file is caught.
logic [35:0]  index_mem [0:4*MAX_JOBS];
logic [67:0]  blk_mem   [0:2*MAX_JOBS-1];
logic [131:0] win_mem   [0:120*MAX_JOBS-1];
logic [131:0] src_mem   [0:64*MAX_JOBS-1];
logic [29:0]  cand_mem  [0:17*MAX_JOBS-1];
logic [67:0]  res_mem   [0:MAX_JOBS-1];

int job_count;
int job_mode       [MAX_JOBS];
int job_pick       [MAX_JOBS];
int job_res_count  [MAX_JOBS];
int job_stall      [MAX_JOBS];
int job_res_offset [MAX_JOBS];

// RUN SETTINGS
string test_name = "workload";
int    seed = 1;
bit    random_timing = 1'b0;
bit    mask_unused = 1'b0;            // unknown samples outside the footprint in its first and last beats
int    pick_extra_delay = 0;          // cycles added to the merge's pick timing
int    backpressure_from = -1;        // positions whose result sees res_ready stretches
int    backpressure_to = -1;
int    watchdog_cycles = 0;

// SEQUENCE
// A position is one block job sent to the lane. Positions map to case jobs, and a reset
// abandons every position that has begun.
int seq_job [MAX_POSITIONS];
int seq_len;
int segment_of [MAX_POSITIONS];
int segment;

// BENCH STATE
int  cycle;
int  errors;
int  reports;
int  last_progress;

int  blk_pos;
int  blk_word;
int  blk_gap;
int  start_cycle [MAX_POSITIONS];
int  win_end_cycle [MAX_POSITIONS];
int  src_end_cycle [MAX_POSITIONS];
int  res_cycle [MAX_POSITIONS];
int  loaded_checked;

int  win_pos;
int  win_beat;
int  win_gap;

int  src_pos;
int  src_beat;
int  src_gap;
bit  src_paused;

int  run_start [MAX_POSITIONS];   // cycle in which the position's blk_start is high
int  ready_wait_pos;              // position whose blk_ready rise is awaited, or -1
bit  res_valid_seen;

int  start_pos;
int  start_wait;
bit  start_armed;
int  start_quiet;
int  start_check_low;

int  cand_pos;
int  cand_k;
int  res_pos;
bit  res_pending;
logic [63:0] res_held;

bit  pick_pending;
int  pick_wait;
int  pick_value;

bit  reset_request;
int  reset_left;
int  reset_count;
bit  powered_up;

int  rand_state;

// CLOCK
initial begin
  int period_ps;
  int high_ps;
  void'($value$plusargs("period_ns=%f", period_ns));
  period_ps = $rtoi(period_ns * 1000.0 + 0.5);
  high_ps = period_ps / 2;
  forever begin
    #((period_ps - high_ps) / 1000.0);
    core_clk = 1'b1;
    #(high_ps / 1000.0);
    core_clk = 1'b0;
  end
end

// COMMON TASKS
function automatic int next_random(int limit);
  int value;
  rand_state = rand_state ^ (rand_state << 13);
  rand_state = rand_state ^ (rand_state >>> 17);
  rand_state = rand_state ^ (rand_state << 5);
  value = rand_state & 32'h7fff_ffff;
  return (limit > 0) ? (value % limit) : 0;
endfunction

task automatic report_error(string text, bit always_print = 1'b0);
  errors++;
  if (reports < MAX_REPORTS || always_print) begin
    $display("ERROR cycle %0d: %s", cycle, text);
  end
  reports++;
endtask

task automatic finish_run();
  if (errors == 0) begin
    $display("BENCH PASS");
    $finish;
  end else begin
    $display("BENCH FAIL: %0d errors", errors);
    $fatal(1, "bench failed");
  end
endtask

function automatic bit job_merged(int position);
  return job_mode[seq_job[position]] != 0;
endfunction

// Cycles that a position's quarter-pel phase runs behind the quad schedule.
function automatic int quarter_delay(int position);
  return job_merged(position) ? 1 + pick_extra_delay : 0;
endfunction

// CASE LOADING
task automatic check_filled(string name, int used, logic [3:0] first_top, logic [3:0] next_top);
  if (first_top !== 4'h0) begin
    report_error($sformatf("%s is short: it holds fewer words than index.hex asks for", name));
  end
  if (next_top !== 4'hf) begin
    report_error($sformatf("%s holds more than the %0d words that index.hex asks for", name, used));
  end
endtask

task automatic load_case(string name);
  string dir;
  int offset;
  dir = {"tests/cases/lane/", name};

  for (int i = 0; i <= 4 * MAX_JOBS; i++) index_mem[i] = {4'hf, 32'h0};
  for (int i = 0; i < 2 * MAX_JOBS; i++) blk_mem[i] = {4'hf, 64'h0};
  for (int i = 0; i < 120 * MAX_JOBS; i++) win_mem[i] = {4'hf, 128'h0};
  for (int i = 0; i < 64 * MAX_JOBS; i++) src_mem[i] = {4'hf, 128'h0};
  for (int i = 0; i < 17 * MAX_JOBS; i++) cand_mem[i] = {4'hf, 26'h0};
  for (int i = 0; i < MAX_JOBS; i++) res_mem[i] = {4'hf, 64'h0};

  $readmemh({dir, "/index.hex"}, index_mem);
  if (index_mem[0][35:32] !== 4'h0) begin
    report_error({"cannot read ", dir, "/index.hex"});
    finish_run();
  end
  job_count = int'(index_mem[0][31:0]);
  if (job_count < 1 || job_count > MAX_JOBS) begin
    report_error($sformatf("%s holds %0d jobs, the bench takes 1 to %0d", dir, job_count, MAX_JOBS));
    finish_run();
  end

  $readmemh({dir, "/blk.hex"}, blk_mem);
  $readmemh({dir, "/win.hex"}, win_mem);
  $readmemh({dir, "/src.hex"}, src_mem);
  $readmemh({dir, "/cand.hex"}, cand_mem);

  offset = 0;
  for (int j = 0; j < job_count; j++) begin
    job_mode[j]       = int'(index_mem[4 * j + 1][31:0]);
    job_pick[j]       = int'(index_mem[4 * j + 2][31:0]);
    job_res_count[j]  = int'(index_mem[4 * j + 3][31:0]);
    job_stall[j]      = int'(index_mem[4 * j + 4][31:0]);
    job_res_offset[j] = offset;
    offset += job_res_count[j];
    if (job_mode[j] > 2 || job_pick[j] > 8 || job_res_count[j] > 1 || job_stall[j] > 2) begin
      report_error($sformatf("%s job %0d has an index entry out of range", dir, j));
    end
    if ((job_mode[j] == 0) != (job_res_count[j] == 1)) begin
      report_error($sformatf("%s job %0d: res_count does not follow its mode", dir, j));
    end
  end
  if (offset > 0) begin
    $readmemh({dir, "/res.hex"}, res_mem);
  end

  check_filled("index.hex", 4 * job_count + 1, index_mem[4 * job_count][35:32], index_mem[4 * job_count + 1][35:32]);
  check_filled("blk.hex", 2 * job_count, blk_mem[2 * job_count - 1][67:64], blk_mem[2 * job_count][67:64]);
  check_filled("win.hex", 120 * job_count, win_mem[120 * job_count - 1][131:128], win_mem[120 * job_count][131:128]);
  check_filled("src.hex", 64 * job_count, src_mem[64 * job_count - 1][131:128], src_mem[64 * job_count][131:128]);
  check_filled("cand.hex", 17 * job_count, cand_mem[17 * job_count - 1][29:26], cand_mem[17 * job_count][29:26]);
  if (offset > 0) begin
    check_filled("res.hex", offset, res_mem[offset - 1][67:64], res_mem[offset][67:64]);
  end
  if (errors != 0) begin
    finish_run();
  end
endtask

// SEQUENCE SET-UP
task automatic plan_sequence(int positions);
  if (positions > MAX_POSITIONS) begin
    report_error($sformatf("%0d positions asked, the bench takes %0d", positions, MAX_POSITIONS));
    finish_run();
  end
  seq_len = positions;
  for (int p = 0; p < positions; p++) begin
    seq_job[p] = p % job_count;
    start_cycle[p] = -1;
    win_end_cycle[p] = -1;
    src_end_cycle[p] = -1;
    res_cycle[p] = -1;
    run_start[p] = -1;
    segment_of[p] = 0;
  end
endtask

// RESET REQUEST
// Called on the falling edge, so the request is seen by the next rising edge.
task automatic request_reset();
  reset_request = 1'b1;
  while (reset_request || reset_left > 0) @(negedge core_clk);
endtask

// FOOTPRINT BEATS
// A row's three beats start at the word that holds the footprint's first column, so the samples
// below the skip in the first beat and from eight plus the skip in the last are never part of the
// footprint. For c0 = 40 the latter lie past window column 79.
function automatic logic [127:0] footprint_beat(int job, int beat);
  logic [127:0] data;
  int skip;
  data = win_mem[120 * job + beat][127:0];
  skip = int'(blk_mem[2 * job + 1][2:0]);
  if (mask_unused) begin
    for (int i = 0; i < 16; i++) begin
      if ((beat % 3 == 0 && i < skip) || (beat % 3 == 2 && i >= 8 + skip)) data[8 * i +: 8] = 'x;
    end
  end
  return data;
endfunction

// LOAD END
// With the source stored and the previous result taken well before the last footprint beat,
// blk_loaded rises a fixed number of cycles after that beat.
task automatic check_loaded_rise(int position);
  bit quiet;
  if (win_end_cycle[position] < 0 || src_end_cycle[position] < 0) return;
  quiet = src_end_cycle[position] + LOAD_QUIET <= win_end_cycle[position];
  if (position > 0 && segment_of[position - 1] == segment_of[position] && job_res_count[seq_job[position - 1]] != 0) begin
    quiet &= res_cycle[position - 1] >= 0 && res_cycle[position - 1] + LOAD_QUIET <= win_end_cycle[position];
  end
  if (!quiet) return;
  loaded_checked++;
  if (cycle != win_end_cycle[position] + LOADED_RISE) begin
    report_error($sformatf("position %0d: blk_loaded rose %0d cycles after the last footprint beat, the schedule gives %0d",
                           position, cycle - win_end_cycle[position], LOADED_RISE));
  end
endtask

// MAIN LOOP
initial begin
  blk_valid = 1'b0;
  blk_data = '0;
  blk_start = 1'b0;
  win_valid = 1'b0;
  win_data = '0;
  src_valid = 1'b0;
  src_data = '0;
  pick_valid = 1'b0;
  pick_index = '0;
  res_ready = 1'b0;
  scan_en = 1'b0;
  scan_in = '0;
  cycle = 0;
  errors = 0;
  reports = 0;
  seq_len = 0;
  segment = 0;
  powered_up = 1'b0;
  reset_request = 1'b0;
  reset_left = 0;
  reset_count = 0;
  loaded_checked = 0;
  ready_wait_pos = -1;
  res_valid_seen = 1'b0;
end

task automatic clear_stream_state(int restart);
  blk_pos = restart;
  blk_word = 0;
  blk_gap = 0;
  win_pos = restart;
  win_beat = 0;
  win_gap = 0;
  src_pos = restart;
  src_beat = 0;
  src_gap = 0;
  src_paused = 1'b0;
  start_pos = restart;
  start_wait = -1;
  start_armed = 1'b0;
  start_quiet = 0;
  start_check_low = 0;
  cand_pos = restart;
  cand_k = 0;
  res_pos = restart;
  res_pending = 1'b0;
  res_valid_seen = 1'b0;
  ready_wait_pos = -1;
  pick_pending = 1'b0;
  pick_wait = 0;
endtask

always @(posedge core_clk) begin
  int job;
  int restart;
  logic [25:0] expected_cand;
  logic [63:0] expected_res;

  cycle++;

  // WATCHDOG
  if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
    report_error($sformatf("watchdog: run still going after %0d cycles (cand position %0d of %0d)",
                           watchdog_cycles, cand_pos, seq_len));
    finish_run();
  end
  if (powered_up && cycle - last_progress > 6000) begin
    report_error($sformatf("watchdog: no progress for 6000 cycles (blk %0d, win %0d, src %0d, start %0d, cand %0d, res %0d)",
                           blk_pos, win_pos, src_pos, start_pos, cand_pos, res_pos));
    finish_run();
  end

  if (rst_n && powered_up) begin

    // UNKNOWN OUTPUTS
    if ($isunknown({blk_ready, blk_loaded, src_ready, cand_valid, res_valid})) begin
      report_error("a control output of the lane is unknown after reset");
    end

    // NEXT JOB READY
    if (ready_wait_pos >= 0 && blk_ready) begin
      if (cycle != run_start[ready_wait_pos] + READY_CYCLE + quarter_delay(ready_wait_pos)) begin
        report_error($sformatf("position %0d: blk_ready rose %0d cycles after blk_start, the schedule gives %0d",
                               ready_wait_pos, cycle - run_start[ready_wait_pos],
                               READY_CYCLE + quarter_delay(ready_wait_pos)));
      end
      ready_wait_pos = -1;
    end

    // BLOCK WORDS
    if (blk_valid && blk_ready) begin
      if (blk_word == 0) start_cycle[blk_pos] = cycle;
      blk_word++;
      last_progress = cycle;
      if (blk_word == 2) begin
        blk_word = 0;
        blk_pos++;
        if (random_timing) blk_gap = next_random(4);
      end
    end

    // FOOTPRINT BEATS
    if (win_valid) begin
      win_beat++;
      last_progress = cycle;
      if (win_beat == 120) begin
        win_end_cycle[win_pos] = cycle;
        win_beat = 0;
        win_pos++;
      end
      win_gap = 1 + (random_timing ? next_random(3) : 0);
    end

    // SOURCE BEATS
    if (src_valid && src_ready) begin
      src_beat++;
      last_progress = cycle;
      if (src_beat == 64) begin
        src_end_cycle[src_pos] = cycle;
        src_beat = 0;
        src_pos++;
        src_paused = 1'b0;
      end
      if (src_beat != 0 && job_stall[seq_job[src_pos]] == 1) src_gap = 1;
      if (random_timing && next_random(4) == 0) src_gap += 1 + next_random(5);
    end

    // BLOCK START
    if (start_quiet > 0) begin
      start_quiet--;
      if (start_quiet == 0 && blk_loaded) begin
        report_error($sformatf("blk_loaded is still high %0d cycles after blk_start", LOADED_FALL));
      end
    end else if (blk_loaded && !start_armed) begin
      if (start_pos >= blk_pos) begin
        report_error("blk_loaded is high with no block job taken");
      end else if (win_pos <= start_pos || src_pos <= start_pos) begin
        report_error($sformatf("blk_loaded rose before the load of position %0d was complete", start_pos));
      end
      check_loaded_rise(start_pos);
      start_armed = 1'b1;
      if (job_merged(start_pos)) start_wait = MERGED_START_DELAY;
      else start_wait = 0;
      if (random_timing && job_merged(start_pos)) start_wait = next_random(6);
    end

    // CANDIDATE WORDS
    if (cand_valid) begin
      last_progress = cycle;
      if (cand_pos >= seq_len || cand_pos >= start_pos) begin
        report_error($sformatf("cand word (index %0d) with no started block job", cand_index));
      end else begin
        job = seq_job[cand_pos];
        expected_cand = cand_mem[17 * job + cand_k][25:0];
        if ({cand_index, cand_satd} !== expected_cand) begin
          report_error($sformatf("position %0d job %0d cand %0d: got index %0d satd %0d, expected index %0d satd %0d",
                                 cand_pos, job, cand_k, cand_index, cand_satd,
                                 expected_cand[25:21], expected_cand[20:0]));
        end
        if (cycle != run_start[cand_pos] + CAND_CYCLE[cand_k] + ((cand_k >= 9) ? quarter_delay(cand_pos) : 0)) begin
          report_error($sformatf("position %0d cand %0d: cand_valid %0d cycles after blk_start, the schedule gives %0d",
                                 cand_pos, cand_k, cycle - run_start[cand_pos],
                                 CAND_CYCLE[cand_k] + ((cand_k >= 9) ? quarter_delay(cand_pos) : 0)));
        end
        if (cand_k == 8 && job_merged(cand_pos)) begin
          pick_pending = 1'b1;
          pick_wait = 1 + pick_extra_delay;
          pick_value = job_pick[job];
        end
        cand_k++;
        if (cand_k == 17) begin
          cand_k = 0;
          cand_pos++;
        end
      end
    end

    // RESULT WORDS
    while (res_pos < seq_len && job_res_count[seq_job[res_pos]] == 0 && res_pos < cand_pos) res_pos++;
    if (res_pending && !(res_valid && res_data == res_held)) begin
      report_error("res_valid or res_data changed before res_ready took the word");
    end
    res_pending = 1'b0;
    if (res_valid && !res_valid_seen && res_pos < seq_len && res_pos < cand_pos && job_res_count[seq_job[res_pos]] != 0) begin
      if (cycle != run_start[res_pos] + RESULT_CYCLE) begin
        report_error($sformatf("position %0d: res_valid rose %0d cycles after blk_start, the schedule gives %0d",
                               res_pos, cycle - run_start[res_pos], RESULT_CYCLE));
      end
    end
    res_valid_seen = res_valid;
    if (res_valid && res_ready) begin
      last_progress = cycle;
      if (res_pos >= seq_len || res_pos >= cand_pos || job_res_count[seq_job[res_pos]] == 0) begin
        report_error($sformatf("res word %h with no finished quad job", res_data));
      end else begin
        job = seq_job[res_pos];
        expected_res = res_mem[job_res_offset[job]][63:0];
        if (res_data !== expected_res) begin
          report_error($sformatf("position %0d job %0d: res %h, expected %h", res_pos, job, res_data, expected_res));
        end
        res_cycle[res_pos] = cycle;
        res_pos++;
      end
    end else if (res_valid) begin
      res_pending = 1'b1;
      res_held = res_data;
    end
  end

  // RESET SEQUENCE
  if (reset_request && reset_left == 0) begin
    reset_request = 1'b0;
    reset_left = RESET_CYCLES;
    reset_count++;
    restart = blk_pos + ((blk_word != 0) ? 1 : 0);
    if (restart > seq_len) restart = seq_len;
    segment++;
    for (int p = restart; p < seq_len; p++) segment_of[p] = segment;
    clear_stream_state(restart);
    rst_n <= 1'b0;
  end else if (reset_left > 0) begin
    if (reset_left < RESET_CYCLES) begin
      if (blk_ready !== 1'b0) report_error("blk_ready is not low during reset");
      if (src_ready !== 1'b0) report_error("src_ready is not low during reset");
    end
    reset_left--;
    if (reset_left == 0) begin
      rst_n <= 1'b1;
      powered_up = 1'b1;
      last_progress = cycle;
    end
  end

  // NEXT CYCLE INPUTS
  blk_start <= 1'b0;
  pick_valid <= 1'b0;

  if (reset_left > 0 || !powered_up) begin
    blk_valid <= (blk_pos < seq_len);
    blk_data <= (blk_pos < seq_len) ? blk_mem[2 * seq_job[blk_pos]][63:0] : '0;
    win_valid <= 1'b0;
    src_valid <= 1'b0;
    res_ready <= 1'b1;
  end else begin
    // block job words
    if (blk_gap > 0) begin
      blk_gap--;
      blk_valid <= 1'b0;
    end else if (blk_pos < seq_len) begin
      blk_valid <= 1'b1;
      blk_data <= blk_mem[2 * seq_job[blk_pos] + blk_word][63:0];
    end else begin
      blk_valid <= 1'b0;
    end

    // footprint, at most one beat every two cycles
    if (win_gap > 0) begin
      win_gap--;
      win_valid <= 1'b0;
    end else if (win_pos < blk_pos && win_pos < seq_len) begin
      win_valid <= 1'b1;
      win_data <= footprint_beat(seq_job[win_pos], win_beat);
    end else begin
      win_valid <= 1'b0;
    end

    // source, as the stall code and src_ready allow
    if (src_valid && !src_ready) begin
      src_valid <= 1'b1;
    end else if (src_gap > 0) begin
      src_gap--;
      src_valid <= 1'b0;
    end else if (src_pos < blk_pos && src_pos < seq_len) begin
      if (job_stall[seq_job[src_pos]] == 2 && src_beat == 32 && !src_paused) begin
        src_paused = 1'b1;
        src_gap = 59;
        src_valid <= 1'b0;
      end else begin
        src_valid <= 1'b1;
        src_data <= src_mem[64 * seq_job[src_pos] + src_beat][127:0];
      end
    end else begin
      src_valid <= 1'b0;
    end

    // blk_start pulse
    if (start_armed) begin
      if (start_wait == 0) begin
        blk_start <= 1'b1;
        start_armed = 1'b0;
        start_quiet = LOADED_FALL + 1;
        run_start[start_pos] = cycle + 1;
        ready_wait_pos = start_pos;
        start_pos++;
      end else begin
        start_wait--;
      end
    end

    // pick at T+3, two cycles after the cand word of index 8
    if (pick_pending) begin
      if (pick_wait == 0) begin
        pick_valid <= 1'b1;
        pick_index <= pick_value[3:0];
        pick_pending = 1'b0;
      end else begin
        pick_wait--;
      end
    end

    // results, with stretches of back-pressure where asked
    if (res_pos >= backpressure_from && res_pos <= backpressure_to) begin
      if (next_random(8) == 0) res_ready <= ~res_ready;
    end else begin
      res_ready <= 1'b1;
    end
  end
end

// FIGURES
function automatic int longest_block_interval();
  int longest;
  longest = 0;
  for (int p = 1; p < seq_len; p++) begin
    if (start_cycle[p] >= 0 && start_cycle[p - 1] >= 0 && segment_of[p] == segment_of[p - 1]) begin
      if (start_cycle[p] - start_cycle[p - 1] > longest) longest = start_cycle[p] - start_cycle[p - 1];
    end
  end
  return longest;
endfunction

function automatic bit sequence_done();
  int p;
  p = res_pos;
  while (p < seq_len && job_res_count[seq_job[p]] == 0 && p < cand_pos) p++;
  return cand_pos >= seq_len && p >= seq_len;
endfunction
