// Two-entry port input buffer

module slc_front_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       count_q;
  logic [1:0]       count_d;
  logic             ready_q;
  logic             push;
  logic             pop;
  logic             write_q;
  logic [1:0]       read_q;
  logic [1:0][WIDTH-1:0] entry;

  assign push = in_valid && ready_q;
  assign pop = out_valid && out_ready;
  assign count_d = count_q + {1'b0, push} - {1'b0, pop};

  assign in_ready = ready_q;
  assign out_valid = count_q != 2'd0;

  // Count entries and keep ready high only while a second beat fits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      ready_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 2'b01;
    end else begin
      count_q <= count_d;
      ready_q <= enable && (count_d != 2'd2);
      if (push) begin
        write_q <= !write_q;
      end
      if (pop) begin
        read_q <= {read_q[0], read_q[1]};
      end
    end
  end

  // Load the entries alternately, each behind its own clock gate
  // While ready is high the write entry is free, so it loads the port on every cycle and the port valid
  // reaches no gate.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    slc_clock_gate u_gate (
      .clk       (clk),
      .enable    (ready_q && write_q == 1'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_data;
    end

    assign entry[e] = entry_q;
  end

  // Read the oldest entry with the one-hot pointer
  assign out_data = ({WIDTH{read_q[0]}} & entry[0]) | ({WIDTH{read_q[1]}} & entry[1]);

endmodule
