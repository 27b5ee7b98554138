  // HISTORY SHIFTS SINCE RESET
  // Row k of the array's history holds data of this reset only after k + 1
  // shifts. A vertical result is clean when it was taken with all seven rows
  // shifted in since reset.
  logic [8:1]      load_phase;
  logic            load_last_row;
  logic            load_v_enable;
  logic [3:0]      load_write_enable;
  logic [3:0][7:0] load_write_address;
  logic            history_shift;
  logic            vertical_load;
  logic [2:0]      shifts;
  logic            clean;
  logic            first_rows;
  logic [8:0]      stages;
  logic [2:0]      pending;

  assign load_phase = `LOAD_WRITER.phase;
  assign load_last_row = `LOAD_WRITER.last_row;
  assign load_v_enable = `LOAD_WRITER.v_enable;
  assign load_write_enable = `LOAD_WRITER.write_enable;
  assign load_write_address = `LOAD_WRITER.write_address;
  assign history_shift = `LOAD_WRITER.history_shift | pass_vertical_load;
  assign vertical_load = `LOAD_WRITER.vertical_load | pass_vertical_load;
  assign first_rows = (shifts != 3'd7) | !clean;
  assign stages = {load_phase, row_strobe};
  assign pending = 3'(stages[0]) + 3'(stages[1]) + 3'(stages[2]) + 3'(stages[3]) + 3'(stages[4]) + 3'(stages[5]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shifts <= 3'd0;
      clean <= 1'b1;
    end else begin
      if (history_shift & (shifts != 3'd7)) begin
        shifts <= shifts + 3'd1;
      end
      if (vertical_load) begin
        clean <= shifts == 3'd7;
      end
    end
  end

  // ROW SPACING
  // LOAD_RULE is assert where these rules are proved and assume where they
  // are used. A row is complete on its third beat, and beats are two cycles apart, so
  // rows reach the writer at least six cycles apart.
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LOAD = 3'd1;

  always_comb begin
    if (reset_seen) begin
      for (int j = 1; j < 9; j++) begin
        for (int i = 0; i < j; i++) begin
          if (j - i < 6) begin
            `LOAD_RULE (!(stages[i] & stages[j]));
          end
        end
      end
      `LOAD_RULE (!row_strobe || (u_footprint_rows.beat == 2'd0));
      `LOAD_RULE (!row_strobe || previous_beat);
      `LOAD_RULE (!load_phase[1] || (u_footprint_rows.beat == 2'd0));
      `LOAD_RULE (!load_phase[2] || (u_footprint_rows.beat == 2'd0)
                  || ((u_footprint_rows.beat == 2'd1) & previous_beat));
      `LOAD_RULE (!load_phase[3] || (u_footprint_rows.beat <= 2'd1));
      `LOAD_RULE (!load_phase[4] || (u_footprint_rows.beat <= 2'd1)
                  || ((u_footprint_rows.beat == 2'd2) & previous_beat));
      `LOAD_RULE (u_footprint_rows.beat != 2'd3);
    end
  end

  // ROWS OF A FOOTPRINT
  // Rows come only while the sequencer loads a job, and the writer's last
  // row flag stays from row 39 until row 0 of the next job reaches phase 4.
  always_comb begin
    if (reset_seen) begin
      `LOAD_RULE (u_footprint_rows.receiving || (u_footprint_rows.beat == 2'd0));
      `LOAD_RULE (!u_footprint_rows.receiving || (u_footprint_rows.rows_seen <= 6'd39));
      `LOAD_RULE (!u_footprint_rows.receiving || (u_sequencer.state == LOAD));
      if (stages != 9'd0) begin
        if (u_footprint_rows.receiving) begin
          `LOAD_RULE (u_footprint_rows.rows_seen != 6'd0);
          `LOAD_RULE (row_number == u_footprint_rows.rows_seen - 6'd1);
        end else begin
          `LOAD_RULE (row_number == 6'd39);
          `LOAD_RULE (u_footprint_rows.rows_seen == 6'd40);
        end
      end
      if (load_last_row & (load_phase[8:5] != 4'd0)) begin
        `LOAD_RULE (stages[4:0] == 5'd0);
      end
      if (load_last_row & u_footprint_rows.receiving) begin
        `LOAD_RULE (load_phase[8:5] == 4'd0);
        `LOAD_RULE (u_footprint_rows.rows_seen <= 6'd1);
        if (u_footprint_rows.rows_seen == 6'd0) begin
          `LOAD_RULE (stages == 9'd0);
        end else begin
          `LOAD_RULE (stages[4:0] != 5'd0);
        end
      end
      `LOAD_RULE (row_number <= 6'd39);
      `LOAD_RULE (`LOAD_WRITER.saved_row <= 6'd39);
      `LOAD_RULE (load_last_row == (`LOAD_WRITER.saved_row == 6'd39));
      `LOAD_RULE (load_v_enable == (`LOAD_WRITER.saved_row >= 6'd7));
      if (load_v_enable) begin
        `LOAD_RULE (`LOAD_WRITER.v_row == `LOAD_WRITER.saved_row - 6'd7);
      end
      if (u_sequencer.state != LOAD) begin
        `LOAD_RULE (stages == 9'd0);
      end
      if (u_sequencer.footprint_seen) begin
        `LOAD_RULE (!u_footprint_rows.receiving);
        `LOAD_RULE (stages == 9'd0);
      end
    end
  end

  // JOB WORDS
  // The sequencer takes two words in IDLE and none in any other state.
  always_comb begin
    if (reset_seen) begin
      `LOAD_RULE (3'(u_sequencer.words) + 3'(u_sequencer.ready) + 3'(u_sequencer.ready_delayed) <= 3'd2);
      if (u_sequencer.state != IDLE) begin
        `LOAD_RULE (u_sequencer.words == 2'd0);
        `LOAD_RULE (!u_sequencer.ready);
        `LOAD_RULE (!u_sequencer.ready_delayed);
      end
    end
  end

  // FIRST ROWS AFTER RESET
  // Until the seventh shift and the first clean vertical result, the lane
  // is in the first block job since reset. No pass runs, no v word is
  // written, and the rows counted since that job began are the shifts made
  // and those pending.
  always_comb begin
    if (reset_seen) begin
      if (first_rows) begin
        `LOAD_RULE ((u_sequencer.state == IDLE) | (u_sequencer.state == LOAD));
        `LOAD_RULE (!u_sequencer.footprint_seen);
        `LOAD_RULE (!load_v_enable);
        `LOAD_RULE (!load_last_row);
        for (int k = 0; k < 8; k++) begin
          `LOAD_RULE (!u_sequencer.token[k].valid);
        end
        if (u_sequencer.state == IDLE) begin
          `LOAD_RULE (shifts == 3'd0);
          `LOAD_RULE (clean);
          `LOAD_RULE (u_footprint_rows.rows_seen == 6'd0);
        end
        if (u_footprint_rows.rows_seen == 6'd0) begin
          `LOAD_RULE (row_number == 6'd0);
        end else begin
          `LOAD_RULE (row_number == u_footprint_rows.rows_seen - 6'd1);
        end
      end
      if (shifts != 3'd7) begin
        `LOAD_RULE (6'(shifts) + 6'(pending) == u_footprint_rows.rows_seen);
      end
      if (!clean) begin
        `LOAD_RULE ((row_number < 6'd7) | ((row_number == 6'd7) & (row_strobe | load_phase[1])));
      end
    end
  end

  // VERTICAL RESULTS IN USE
  // The v plane is placed at word 120 on in macros 1 and 2 and at word 160
  // on in macros 0 and 3, above every h, footprint and edge word. Every v
  // word written and every result taken on filtered_load must be clean.
  always_comb begin
    if (reset_seen) begin
      for (int m = 0; m < 4; m++) begin
        if (load_write_enable[m] & (load_write_address[m] >= (((m == 1) | (m == 2)) ? 8'd120 : 8'd160))) begin
          `LOAD_RULE (clean);
        end
      end
      if ((load_phase[2] | load_phase[3] | load_phase[4]) & (row_number >= 6'd7)) begin
        `LOAD_RULE (clean);
      end
      if (load_v_enable | filtered_load) begin
        `LOAD_RULE (clean);
        `LOAD_RULE (shifts == 3'd7);
      end
    end
  end
