module fme_top_tb;

  // LIMITS
  localparam int MAX_JOBS      = 64;
  localparam int MAX_CMD       = 8 * MAX_JOBS;
  localparam int MAX_SRC       = 256 * MAX_JOBS;
  localparam int MAX_REF       = 512 * MAX_JOBS;
  localparam int MAX_RES       = 4 * MAX_JOBS;
  localparam int MAX_POSITIONS = 128;
  localparam int FILTER_WIDTH  = 8;       // lane default, printed as a figure
  localparam int JOB_BOUND     = 1600 * 16 / FILTER_WIDTH;
  localparam int RESET_EDGES   = 16;      // minimum reset length in cycles of each clock
  localparam int RELEASE_EDGES = 3;       // fabric edges after release with ref_tready still low
  localparam real FABRIC_PERIOD_NS = 1.25;
  localparam int MAX_REPORTS   = 20;

  // result outcomes allowed for a position
  localparam int CORRECT    = 0;
  localparam int MAY_ERROR  = 1;
  localparam int MUST_ERROR = 2;

  // CLOCKS AND RESETS
  real  period_ns = 0.943;
  int   core_reset_cycles;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n;
  logic fabric_rst_n;

  // Both pins fall shortly after time zero, so that the asynchronous assertion of the
  // synchronizers sees an edge in four-state simulation.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
  end

  // TOP PORTS
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         src_valid;
  logic         src_ready;
  logic [127:0] src_data;
  logic         ref_tvalid;
  logic         ref_tready;
  logic [127:0] ref_tdata;
  logic         ref_tlast;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         scan_en;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  fme_top dut (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .src_valid    (src_valid),
    .src_ready    (src_ready),
    .src_data     (src_data),
    .ref_tvalid   (ref_tvalid),
    .ref_tready   (ref_tready),
    .ref_tdata    (ref_tdata),
    .ref_tlast    (ref_tlast),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CASE DATA
  // Each entry is four bits wider than its token, so that a word the file did not fill keeps
  // the all-ones top nibble and a short or long file is caught.
  logic [35:0]  index_mem [0:4*MAX_JOBS];
  logic [67:0]  cmd_mem   [0:MAX_CMD-1];
  logic [131:0] src_mem   [0:MAX_SRC-1];
  logic [132:0] ref_mem   [0:MAX_REF-1];
  logic [67:0]  res_mem   [0:MAX_RES-1];

  int job_count;
  int job_cmd_words [MAX_JOBS];
  int job_src_beats [MAX_JOBS];
  int job_ref_beats [MAX_JOBS];
  int job_res_words [MAX_JOBS];
  int job_cmd_base  [MAX_JOBS];
  int job_src_base  [MAX_JOBS];
  int job_ref_base  [MAX_JOBS];
  int job_res_base  [MAX_JOBS];

  // RUN SETTINGS
  string test_name = "workload";
  int    seed = 1;
  bit    random_traffic;       // gaps on every stream and on res_ready
  bit    bursty_source;
  bit    long_backpressure;
  int    watchdog_cycles;

  // SEQUENCE
  // A position is one job sent by the host. Positions map to case jobs in turn, and a
  // reset moves the host on to a later position.
  int seq_job      [MAX_POSITIONS];
  int outcome      [MAX_POSITIONS];
  int segment_of   [MAX_POSITIONS];
  int last_result  [MAX_POSITIONS];
  int ref_sent     [MAX_POSITIONS];

  int limit;                   // the host sends positions below this
  bit hold_commands;           // windows only, for a reset with no job in flight
  int segment;
  int segment_first;

  // CORE SIDE STATE
  int  cycle;
  int  errors;
  int  reports;
  int  last_progress;
  bit  powered_up;
  int  core_reset_edges;
  int  busy_commands;

  int  cmd_pos;
  int  cmd_word;
  int  cmd_gap;
  int  accepted;               // positions whose header word was taken
  int  src_pos;
  int  src_beat;
  int  src_gap;
  int  src_burst;
  int  res_pos;
  int  res_word;
  bit  res_as_error;
  bit  error_seen;             // a position of the current reset event ended in error
  int  first_failed;           // first position that a fabric reset ended in error
  int  kept_after_reset;       // positions in flight at a fabric reset that returned results
  int  ended_after_reset;      // and those that ended in error
  bit  res_pending;
  logic [63:0] res_held;
  int  res_stretch;
  int  quiet_until;
  int  core_rand;

  // FABRIC SIDE STATE
  int  ref_pos;                // -1 while the host waits to restart the windows
  int  ref_beat;
  int  ref_gap;
  bit  ref_need_tlast;
  bit  ref_sending_tlast;
  int  ref_restart_count;
  int  ref_restart_seen;
  int  ref_restart_pos;
  bit  ref_restart_pending;
  int  ref_restart_next;
  int  tlast_go_count;         // lets the tlast beat out before the windows restart
  int  tlast_go_seen;
  int  fabric_reset_edges;
  int  fabric_release_edges;
  int  fabric_releases;
  int  fabric_resets;
  int  fabric_rand;

  // fabric reset trigger: the reset is asserted a number of fabric cycles after a beat is taken
  bit  trig_armed;
  int  trig_pos;
  int  trig_beat;
  int  trig_delay;
  int  trig_countdown;
  int  fabric_hold;

  // CLOCKS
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

  // The half-picosecond offset keeps every fabric edge off the whole-picosecond core edges,
  // so no simulator has to order a core and a fabric edge within one time step.
  initial begin
    #0.2915;
    forever begin
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD_NS / 2.0);
      fabric_clk = 1'b0;
    end
  end

  // COMMON TASKS
  function automatic int step_random(inout int state, input int span);
    int value;
    state = state ^ (state << 13);
    state = state ^ (state >>> 17);
    state = state ^ (state << 5);
    value = state & 32'h7fff_ffff;
    return (span > 0) ? (value % span) : 0;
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

  function automatic logic [63:0] error_word(logic [63:0] good);
    return {1'b1, 1'b0, good[61:56], 56'h0};
  endfunction

  // CASE LOADING
  task automatic check_filled(string name, int used, logic [3:0] last_top, logic [3:0] next_top);
    if (last_top !== 4'h0) begin
      report_error($sformatf("%s is short: it holds fewer than the %0d words that index.hex asks for", name, used));
    end
    if (next_top !== 4'hf) begin
      report_error($sformatf("%s holds more than the %0d words that index.hex asks for", name, used));
    end
  endtask

  task automatic load_case(string name);
    string dir;
    int cmd_total;
    int src_total;
    int ref_total;
    int res_total;
    dir = {"tests/cases/top/", name};

    for (int i = 0; i <= 4 * MAX_JOBS; i++) index_mem[i] = {4'hf, 32'h0};
    for (int i = 0; i < MAX_CMD; i++) cmd_mem[i] = {4'hf, 64'h0};
    for (int i = 0; i < MAX_SRC; i++) src_mem[i] = {4'hf, 128'h0};
    for (int i = 0; i < MAX_REF; i++) ref_mem[i] = {4'hf, 129'h0};
    for (int i = 0; i < MAX_RES; i++) res_mem[i] = {4'hf, 64'h0};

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

    cmd_total = 0;
    src_total = 0;
    ref_total = 0;
    res_total = 0;
    for (int j = 0; j < job_count; j++) begin
      job_cmd_words[j] = int'(index_mem[4 * j + 1][31:0]);
      job_src_beats[j] = int'(index_mem[4 * j + 2][31:0]);
      job_ref_beats[j] = int'(index_mem[4 * j + 3][31:0]);
      job_res_words[j] = int'(index_mem[4 * j + 4][31:0]);
      job_cmd_base[j] = cmd_total;
      job_src_base[j] = src_total;
      job_ref_base[j] = ref_total;
      job_res_base[j] = res_total;
      cmd_total += job_cmd_words[j];
      src_total += job_src_beats[j];
      ref_total += job_ref_beats[j];
      res_total += job_res_words[j];
      if (job_cmd_words[j] < 1 || job_cmd_words[j] > 5 || job_src_beats[j] != 256 || job_res_words[j] < 1 || job_res_words[j] > 4) begin
        report_error($sformatf("%s job %0d has an index entry out of range", dir, j));
      end
    end
    if (cmd_total > MAX_CMD || src_total > MAX_SRC || ref_total > MAX_REF || res_total > MAX_RES) begin
      report_error($sformatf("%s is larger than the bench's memories", dir));
      finish_run();
    end

    $readmemh({dir, "/cmd.hex"}, cmd_mem);
    $readmemh({dir, "/src.hex"}, src_mem);
    if (ref_total > 0) $readmemh({dir, "/ref.hex"}, ref_mem);
    $readmemh({dir, "/res.hex"}, res_mem);

    check_filled("index.hex", 4 * job_count + 1, index_mem[4 * job_count][35:32], index_mem[4 * job_count + 1][35:32]);
    check_filled("cmd.hex", cmd_total, cmd_mem[cmd_total - 1][67:64], cmd_mem[cmd_total][67:64]);
    check_filled("src.hex", src_total, src_mem[src_total - 1][131:128], src_mem[src_total][131:128]);
    if (ref_total > 0) begin
      check_filled("ref.hex", ref_total, ref_mem[ref_total - 1][132:129], ref_mem[ref_total][132:129]);
    end
    check_filled("res.hex", res_total, res_mem[res_total - 1][67:64], res_mem[res_total][67:64]);
    if (errors != 0) finish_run();
  endtask

  task automatic plan_sequence(int positions);
    for (int p = 0; p < MAX_POSITIONS; p++) begin
      seq_job[p] = p % job_count;
      outcome[p] = CORRECT;
      segment_of[p] = 0;
      last_result[p] = -1;
      ref_sent[p] = 0;
    end
    limit = positions;
  endtask

  // CORE SIDE
  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
    src_valid = 1'b0;
    src_data = '0;
    res_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    reports = 0;
    powered_up = 1'b0;
    limit = 0;
    hold_commands = 1'b0;
    segment = 0;
    cmd_pos = 0;
    cmd_word = 0;
    accepted = 0;
    src_pos = 0;
    src_beat = 0;
    res_pos = 0;
    res_word = 0;
    res_stretch = 0;
    quiet_until = 0;
    busy_commands = 0;
    core_reset_edges = 0;
    kept_after_reset = 0;
    ended_after_reset = 0;
  end

  // Moves every core side stream to one position after a core reset.
  task automatic restart_core_streams(int position);
    cmd_pos = position;
    cmd_word = 0;
    cmd_gap = 0;
    accepted = position;
    src_pos = position;
    src_beat = 0;
    src_gap = 0;
    src_burst = 0;
    res_pos = position;
    res_word = 0;
    res_pending = 1'b0;
  endtask

  always @(posedge core_clk) begin
    int job;
    logic [63:0] expected;

    cycle++;

    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      report_error($sformatf("watchdog: run still going after %0d cycles (result position %0d)", watchdog_cycles, res_pos));
      finish_run();
    end
    if (powered_up && cycle - last_progress > 8000) begin
      report_error($sformatf("watchdog: no progress for 8000 cycles (cmd %0d, src %0d, ref %0d, res %0d)",
                             cmd_pos, src_pos, ref_pos, res_pos));
      finish_run();
    end

    if (!core_rst_n) begin
      // READY OUTPUTS IN RESET
      core_reset_edges++;
      if (core_reset_edges >= 2) begin
        if (cmd_ready !== 1'b0) report_error("cmd_ready is not low during core reset");
        if (src_ready !== 1'b0) report_error("src_ready is not low during core reset");
      end
      cmd_valid <= 1'b0;
      src_valid <= 1'b0;
      res_ready <= 1'b1;
    end else begin
      core_reset_edges = 0;

      if (powered_up) begin
        if ($isunknown({cmd_ready, src_ready, res_valid})) begin
          report_error("a control output of the top is unknown after reset");
        end

        // SOURCE HELD OFF
        // cmd_pos counts the jobs whose last command word has been taken, so the job of the
        // next source beat must be below it before this edge.
        if (src_ready && src_pos >= cmd_pos) begin
          report_error($sformatf("src_ready is high for position %0d, whose command has not been accepted (%0d of %0d words taken)",
                                 src_pos, (src_pos == cmd_pos) ? cmd_word : 0, job_cmd_words[seq_job[src_pos]]));
        end

        // COMMAND WORDS
        if (cmd_valid && !cmd_ready) busy_commands++;
        if (cmd_valid && cmd_ready) begin
          if (cmd_word == 0) accepted = cmd_pos + 1;
          cmd_word++;
          last_progress = cycle;
          if (cmd_word == job_cmd_words[seq_job[cmd_pos]]) begin
            cmd_word = 0;
            cmd_pos++;
          end
          if (random_traffic && step_random(core_rand, 4) == 0) cmd_gap = 1 + step_random(core_rand, 4);
        end

        // SOURCE BEATS
        if (src_valid && src_ready) begin
          src_beat++;
          last_progress = cycle;
          if (src_beat == 256) begin
            src_beat = 0;
            src_pos++;
          end
          if (random_traffic && step_random(core_rand, 4) == 0) src_gap = 1 + step_random(core_rand, 4);
          if (bursty_source) begin
            if (src_burst > 0) src_burst--;
            if (src_burst == 0) begin
              src_gap = 1 + step_random(core_rand, 64);
              src_burst = 1 + step_random(core_rand, 32);
            end
          end
        end

        // RESULT WORDS
        if (res_pending && !(res_valid && res_data == res_held)) begin
          report_error("res_valid or res_data changed before res_ready took the word");
        end
        res_pending = 1'b0;
        if (res_valid && res_ready) begin
          last_progress = cycle;
          if (res_pos >= accepted || cycle < quiet_until) begin
            report_error($sformatf("result %h with no job expected (result position %0d, %0d accepted)", res_data, res_pos, accepted));
          end else begin
            job = seq_job[res_pos];
            expected = res_mem[job_res_base[job] + res_word][63:0];
            if (res_word == 0) begin
              res_as_error = (outcome[res_pos] == MUST_ERROR);
              if (outcome[res_pos] == MAY_ERROR) begin
                res_as_error = error_seen || (res_data !== expected);
              end
              if (res_as_error && outcome[res_pos] != CORRECT) error_seen = 1'b1;
              if (outcome[res_pos] != CORRECT) begin
                if (res_as_error) ended_after_reset++;
                else kept_after_reset++;
                if (res_as_error && first_failed < 0) first_failed = res_pos;
              end
            end
            if (res_as_error) expected = error_word(expected);
            if (res_data !== expected) begin
              report_error($sformatf("position %0d job %0d word %0d: result %h, expected %h%s", res_pos, job, res_word,
                                     res_data, expected, res_as_error ? " (error form)" : ""));
            end
            res_word++;
            if (res_word == job_res_words[job]) begin
              last_result[res_pos] = cycle;
              res_word = 0;
              res_pos++;
            end
          end
        end else if (res_valid) begin
          res_pending = 1'b1;
          res_held = res_data;
        end
      end

      // NEXT CYCLE INPUTS
      if (cmd_valid && !cmd_ready && cmd_pos < limit) begin
        cmd_valid <= 1'b1;
      end else if (cmd_gap > 0) begin
        cmd_gap--;
        cmd_valid <= 1'b0;
      end else if (powered_up && cmd_pos < limit && !hold_commands) begin
        cmd_valid <= 1'b1;
        cmd_data <= cmd_mem[job_cmd_base[seq_job[cmd_pos]] + cmd_word][63:0];
      end else begin
        cmd_valid <= 1'b0;
      end

      if (src_valid && !src_ready && src_pos < limit) begin
        src_valid <= 1'b1;
      end else if (src_gap > 0) begin
        src_gap--;
        src_valid <= 1'b0;
      end else if (powered_up && src_pos < limit && !hold_commands) begin
        src_valid <= 1'b1;
        src_data <= src_mem[job_src_base[seq_job[src_pos]] + src_beat][127:0];
      end else begin
        src_valid <= 1'b0;
      end

      if (random_traffic) begin
        if (step_random(core_rand, 6) == 0) res_ready <= ~res_ready;
      end else if (long_backpressure) begin
        if (res_stretch > 0) begin
          res_stretch--;
        end else begin
          res_ready <= ~res_ready;
          res_stretch = res_ready ? 200 + step_random(core_rand, 1800) : 20 + step_random(core_rand, 300);
        end
      end else begin
        res_ready <= 1'b1;
      end
    end
  end

  // FABRIC SIDE
  initial begin
    ref_tvalid = 1'b0;
    ref_tdata = '0;
    ref_tlast = 1'b0;
    ref_pos = -1;
    ref_beat = 0;
    ref_gap = 0;
    ref_need_tlast = 1'b1;
    ref_sending_tlast = 1'b0;
    ref_restart_count = 0;
    ref_restart_seen = 0;
    ref_restart_pending = 1'b0;
    tlast_go_count = 0;
    tlast_go_seen = 0;
    fabric_reset_edges = 0;
    fabric_release_edges = RELEASE_EDGES;
    fabric_releases = 0;
    fabric_resets = 0;
    trig_armed = 1'b0;
    trig_countdown = -1;
    fabric_hold = 0;
  end

  // Asks the fabric side to send windows from a position once its tlast beat is out.
  task automatic restart_windows(int position);
    ref_restart_pos = position;
    ref_restart_count++;
  endtask

  always @(posedge fabric_clk) begin
    int job;
    bit asserting;

    // FABRIC RESET FROM THE TRIGGER
    asserting = 1'b0;
    if (fabric_hold > 0) begin
      fabric_hold--;
      if (fabric_hold == 0) fabric_rst_n <= 1'b1;
    end else if (trig_countdown == 0) begin
      trig_countdown = -1;
      asserting = 1'b1;
      fabric_rst_n <= 1'b0;
      fabric_hold = RESET_EDGES;
      fabric_resets++;
    end else if (trig_countdown > 0) begin
      trig_countdown--;
    end

    if (ref_restart_seen != ref_restart_count) begin
      ref_restart_seen = ref_restart_count;
      ref_restart_next = ref_restart_pos;
      ref_restart_pending = 1'b1;
    end

    if (!fabric_rst_n || !core_rst_n) begin
      // READY OUTPUT IN RESET
      fabric_reset_edges++;
      if (fabric_reset_edges >= 4 && ref_tready !== 1'b0) begin
        report_error("ref_tready is not low while a reset clears the reference FIFO");
      end
      ref_pos = -1;
      ref_beat = 0;
      ref_gap = 0;
      ref_need_tlast = 1'b1;
      ref_sending_tlast = 1'b0;
      ref_tvalid <= 1'b0;
      fabric_release_edges = 0;
    end else begin
      fabric_reset_edges = 0;

      // READY OUTPUT AFTER RELEASE
      // The FIFO's write side leaves reset two edges after its synchronizer sees the pin high,
      // and its ready register can rise only on the edge after that.
      if (fabric_release_edges < RELEASE_EDGES) begin
        fabric_release_edges++;
        if (ref_tready !== 1'b0) begin
          report_error($sformatf("ref_tready is high at fabric edge %0d after the resets were released", fabric_release_edges));
        end
        if (fabric_release_edges == RELEASE_EDGES) fabric_releases++;
      end
      if (powered_up && $isunknown(ref_tready)) begin
        report_error("ref_tready is unknown after reset");
      end

      // REFERENCE BEATS
      if (ref_tvalid && ref_tready) begin
        last_progress = cycle;
        if (ref_sending_tlast) begin
          ref_sending_tlast = 1'b0;
          ref_need_tlast = 1'b0;
        end else begin
          ref_sent[ref_pos]++;
          if (trig_armed && ref_pos == trig_pos && ref_beat == trig_beat) begin
            trig_armed = 1'b0;
            trig_countdown = trig_delay;
          end
          ref_beat++;
          if (ref_beat == job_ref_beats[seq_job[ref_pos]]) begin
            ref_beat = 0;
            ref_pos++;
          end
          if (random_traffic && step_random(fabric_rand, 4) == 0) ref_gap = 1 + step_random(fabric_rand, 4);
        end
      end

      if (ref_pos < 0 && !ref_need_tlast && ref_restart_pending) begin
        ref_pos = ref_restart_next;
        ref_beat = 0;
        ref_restart_pending = 1'b0;
      end
      while (ref_pos >= 0 && ref_pos < limit && job_ref_beats[seq_job[ref_pos]] == 0) ref_pos++;

      // NEXT CYCLE INPUTS
      if (ref_tvalid && !ref_tready && !asserting) begin
        ref_tvalid <= 1'b1;
      end else if (asserting) begin
        ref_tvalid <= 1'b0;
      end else if (ref_need_tlast && (ref_restart_pending || tlast_go_seen != tlast_go_count)) begin
        tlast_go_seen = tlast_go_count;
        ref_sending_tlast = 1'b1;
        ref_tvalid <= 1'b1;
        ref_tdata <= '0;
        ref_tlast <= 1'b1;
      end else if (ref_gap > 0) begin
        ref_gap--;
        ref_tvalid <= 1'b0;
      end else if (ref_pos >= 0 && ref_pos < limit) begin
        job = seq_job[ref_pos];
        ref_tvalid <= 1'b1;
        ref_tdata <= ref_mem[job_ref_base[job] + ref_beat][127:0];
        ref_tlast <= ref_mem[job_ref_base[job] + ref_beat][128];
      end else begin
        ref_tvalid <= 1'b0;
      end
    end
  end

  // RESET ACTIONS
  // Both pins are asserted together, held for the minimum length in cycles of both clocks,
  // and the host moves on to a position past everything that was in flight.
  task automatic apply_resets(input bit core, input bit fabric, output int restart);
    string which;
    restart = -1;
    @(negedge core_clk);
    if (core) core_rst_n = 1'b0;
    if (fabric) fabric_rst_n = 1'b0;
    if (core) begin
      restart = cmd_pos + 1;
      if (src_pos + 1 > restart) restart = src_pos + 1;
      if (res_pos + 1 > restart) restart = res_pos + 1;
      if (ref_pos + 1 > restart) restart = ref_pos + 1;
      segment++;
      for (int p = restart; p < MAX_POSITIONS; p++) segment_of[p] = segment;
      restart_core_streams(restart);
      restart_windows(restart);
    end
    repeat (core_reset_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    if (core) quiet_until = cycle + 100;
    which = fabric ? "Core and fabric" : "Core";
    $display("%s reset at cycle %0d, host restarts at position %0d", which, cycle - core_reset_cycles, restart);
  endtask

  // Arms the trigger and waits for the fabric reset that it causes.
  task automatic fabric_reset_at(int position, int beat, int delay);
    int resets_before;
    resets_before = fabric_resets;
    trig_pos = position;
    trig_beat = beat;
    trig_delay = delay;
    trig_armed = 1'b1;
    while (fabric_resets == resets_before) @(negedge core_clk);
  endtask

  // Marks what each position in flight may return after a fabric reset alone.
  task automatic mark_fabric_outcomes();
    error_seen = 1'b0;
    first_failed = -1;
    for (int p = res_pos + ((res_word != 0) ? 1 : 0); p < accepted; p++) begin
      outcome[p] = (ref_sent[p] == 0) ? MUST_ERROR : MAY_ERROR;
    end
  endtask

  task automatic wait_for_fabric_release();
    while (!fabric_rst_n) @(negedge core_clk);
  endtask

  task automatic wait_for_results(int position);
    while (res_pos < position) @(negedge core_clk);
  endtask

  task automatic start_segment(int position, int count, int first_job);
    for (int p = position; p < MAX_POSITIONS; p++) seq_job[p] = (first_job + p - position) % job_count;
    segment_first = position;
    segment++;
    for (int p = position; p < MAX_POSITIONS; p++) segment_of[p] = segment;
    restart_core_streams(position);
    limit = position + count;
    restart_windows(position);
  endtask

  // One fabric reset at a beat of the segment's first or second window. The host then
  // completes the source of every job it sent, waits for all their results, and restarts
  // from the first job that failed.
  task automatic fabric_event(inout int position, inout int first_job, input int window, input int beat, input int delay);
    start_segment(position, 2, first_job);
    fabric_reset_at(position + window, beat, delay);
    limit = accepted;
    mark_fabric_outcomes();
    $display("fabric reset %0d cycles after beat %0d of position %0d: positions %0d to %0d in flight",
             delay, beat, position + window, res_pos, accepted - 1);
    wait_for_fabric_release();
    wait_for_results(accepted);
    first_job = (first_failed >= 0) ? seq_job[first_failed] : (seq_job[accepted - 1] + 1) % job_count;
    position = accepted;
  endtask

  // One fabric reset held across the end of a job's footprint transfer, which the host
  // places by the job's source beats. The job in transfer must finish normally and the
  // accepted jobs behind it, whose transfer cannot have started, must end in error.
  task automatic fabric_event_at_release(inout int position, inout int first_job, input int beat);
    start_segment(position, 2, first_job);
    while (!(src_pos == position && src_beat >= beat) && src_pos <= position) @(negedge core_clk);
    if (src_pos != position) report_error($sformatf("position %0d passed source beat %0d before the reset", position, beat));
    fabric_rst_n = 1'b0;
    fabric_resets++;
    limit = accepted;
    mark_fabric_outcomes();
    outcome[position] = CORRECT;
    for (int p = position + 1; p < accepted; p++) outcome[p] = MUST_ERROR;
    $display("fabric reset at source beat %0d of position %0d: positions %0d to %0d in flight",
             beat, position, res_pos, accepted - 1);
    repeat (core_reset_cycles) @(negedge core_clk);
    fabric_rst_n = 1'b1;
    wait_for_results(accepted);
    first_job = (first_failed >= 0) ? seq_job[first_failed] : (seq_job[accepted - 1] + 1) % job_count;
    position = accepted;
  endtask

  // FIGURES
  function automatic int longest_result_interval();
    int longest;
    longest = 0;
    for (int p = 1; p < MAX_POSITIONS; p++) begin
      if (last_result[p] >= 0 && last_result[p - 1] >= 0 && segment_of[p] == segment_of[p - 1]) begin
        if (last_result[p] - last_result[p - 1] > longest) longest = last_result[p] - last_result[p - 1];
      end
    end
    return longest;
  endfunction

  // RUN CONTROL
  initial begin
    string case_name;
    int positions;
    int ctu_cycles;
    int restart;
    int first_job;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    core_rand = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    fabric_rand = 32'h1b87_3593 ^ (seed * 32'h85eb_ca6b);
    if (core_rand == 0) core_rand = 1;
    if (fabric_rand == 0) fabric_rand = 1;
    core_reset_cycles = $rtoi($ceil(RESET_EDGES * FABRIC_PERIOD_NS / period_ns));
    if (core_reset_cycles < RESET_EDGES) core_reset_cycles = RESET_EDGES;
    random_traffic = 1'b0;
    bursty_source = 1'b0;
    long_backpressure = 1'b0;

    case (test_name)
      "workload", "range", "reject", "window_errors", "mv_limits", "random": case_name = test_name;
      "core_reset", "fabric_reset", "backpressure", "bursty_source": case_name = "resets";
      "both_resets": case_name = "random";
      default: begin
        report_error({"unknown test ", test_name});
        finish_run();
      end
    endcase
    random_traffic = (test_name == "random" || test_name == "both_resets");
    bursty_source = (test_name == "bursty_source");
    long_backpressure = (test_name == "backpressure");

    load_case(case_name);
    positions = job_count;
    plan_sequence(0);
    watchdog_cycles = JOB_BOUND * (job_count + 24) + 20000;
    $display("top bench: test %s, case %s, %0d jobs, core period %0.3f ns, resets held %0d core cycles",
             test_name, case_name, job_count, period_ns, core_reset_cycles);

    // power-up, counted from the first rising edge so that time zero cannot count
    @(posedge core_clk);
    repeat (core_reset_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    powered_up = 1'b1;
    last_progress = cycle;

    case (test_name)
      "core_reset": begin
        // mid-traffic: the second window of a segment is streaming
        start_segment(0, 2, 0);
        while (!(ref_pos == 1 && ref_beat >= 100)) @(negedge core_clk);
        apply_resets(1'b1, 1'b0, restart);
        // while a result group is leaving
        start_segment(restart, 2, restart % job_count);
        while (!(res_word != 0 || res_pos > segment_first)) @(negedge core_clk);
        apply_resets(1'b1, 1'b0, restart);
        start_segment(restart, 3, restart % job_count);
        wait_for_results(limit);
      end

      "fabric_reset": begin
        restart = 0;
        first_job = 0;

        // a window sent ahead of its command, so the engine is idle and the host can send
        // the tlast beat in the first cycle after the reset
        hold_commands = 1'b1;
        start_segment(restart, 1, first_job);
        fabric_reset_at(restart, 100, 0);
        tlast_go_count++;
        wait_for_fabric_release();
        hold_commands = 1'b0;
        $display("fabric reset with no job in flight, tlast beat sent at release");

        fabric_event(restart, first_job, 1, 0, 0);
        fabric_event(restart, first_job, 1, 150, 0);
        fabric_event(restart, first_job, 1, 399, 0);
        fabric_event(restart, first_job, 0, 200, 0);
        for (int delay = 0; delay < 4; delay++) begin
          fabric_event(restart, first_job, 1, 250, delay);
        end
        // held from about ten cycles before the last footprint beat of a quad job and of
        // a merged job, whose late lanes end last
        fabric_event_at_release(restart, first_job, 236);
        fabric_event_at_release(restart, first_job, 236);
        start_segment(restart, 2, first_job);
        wait_for_results(limit);
      end

      "both_resets": begin
        start_segment(0, MAX_POSITIONS - 8, 0);
        repeat (600 + step_random(core_rand, 2000)) @(negedge core_clk);
        apply_resets(1'b1, 1'b1, restart);
        repeat (600 + step_random(core_rand, 2000)) @(negedge core_clk);
        apply_resets(1'b1, 1'b1, restart);
        limit = restart + 3;
        wait_for_results(limit);
      end

      default: begin
        start_segment(0, positions, 0);
        wait_for_results(positions);
      end
    endcase

    quiet_until = 0;
    repeat (200) @(negedge core_clk);

    if (test_name == "fabric_reset") begin
      $display("after fabric resets: %0d jobs in flight returned results, %0d ended in error", kept_after_reset, ended_after_reset);
      if (kept_after_reset == 0 || ended_after_reset == 0) begin
        report_error("the fabric resets did not show both outcomes for jobs in flight", 1'b1);
      end
    end
    if (fabric_releases == 0) begin
      report_error("ref_tready was never checked after a release of the resets", 1'b1);
    end
    if (test_name == "backpressure" && busy_commands == 0) begin
      report_error("no command met a busy engine (cmd_ready was never low under cmd_valid)", 1'b1);
    end

    ctu_cycles = longest_result_interval();
    if (test_name == "workload") begin
      $display("FIGURE ctu_cycles %0d", ctu_cycles);
      $display("FIGURE filter_width %0d", FILTER_WIDTH);
    end else if (test_name == "bursty_source") begin
      $display("FIGURE bursty_ctu_cycles %0d", ctu_cycles);
    end else begin
      $display("longest interval between result groups %0d cycles", ctu_cycles);
    end
    finish_run();
  end

endmodule
