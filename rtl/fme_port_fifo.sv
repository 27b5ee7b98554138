// Input port register with a two-entry overflow buffer and a registered ready.
module fme_port_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // PORT REGISTER
  logic             port_valid;
  logic [WIDTH-1:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data  <= '0;
    end else begin
      port_valid <= in_valid & in_ready;
      port_data  <= in_data;
    end
  end

  // OVERFLOW ENTRIES
  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  write_index;
  logic                  read_index;
  logic                  pop;
  logic                  pop_entry;
  logic                  push;

  assign out_valid = (count != 2'd0) | port_valid;
  assign out_data  = (count != 2'd0) ? entry[read_index] : port_data;

  assign pop       = out_valid & out_ready;
  assign pop_entry = pop & (count != 2'd0);
  assign push      = port_valid & ~(pop & (count == 2'd0));

  assign count_next = count + {1'b0, push} - {1'b0, pop_entry};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= 2'd0;
      write_index <= 1'b0;
      read_index  <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_index <= ~write_index;
      end
      if (pop_entry) begin
        read_index <= ~read_index;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    fme_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_index == i[0])) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= port_data;
      end
    end

    assign entry[i] = stored;
  end

  // READY
  // A beat accepted now is pushed two edges later, so ready leaves room for
  // the beat in the port register and one more. in_open says whether the
  // consumer wants a beat in the next cycle at all.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= in_open & (({1'b0, count_next} + {2'b00, in_valid & in_ready}) <= 3'd1);
    end
  end

endmodule
