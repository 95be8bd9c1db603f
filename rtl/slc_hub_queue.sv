// Bank command queue

module slc_hub_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             room_next
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [PTR_W:0]   count_q;
  logic [PTR_W:0]   count_d;
  logic [PTR_W-1:0] read_q;
  logic [PTR_W-1:0] write_q;
  logic [WIDTH-1:0] entries [DEPTH];

  assign count_d = count_q + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      read_q <= '0;
      write_q <= '0;
    end else begin
      count_q <= count_d;
      if (push) begin
        write_q <= (write_q == PTR_W'(DEPTH - 1)) ? '0 : write_q + 1'b1;
      end
      if (pop) begin
        read_q <= (read_q == PTR_W'(DEPTH - 1)) ? '0 : read_q + 1'b1;
      end
    end
  end

  assign head_valid = count_q != '0;
  assign head_data = entries[read_q];
  assign room_next = count_d != (PTR_W + 1)'(DEPTH);

  // Store each entry behind its own clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    slc_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_q == PTR_W'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entries[e] = entry_q;
  end

endmodule
