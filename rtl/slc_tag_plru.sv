// Pseudo-LRU tree array

module slc_tag_plru
  import slc_pkg::*;
(
  input  logic       clk,
  input  logic       scan_en,
  input  logic [7:0] read_set,
  output logic [6:0] read_tree,
  input  logic       write_enable,
  input  logic [7:0] write_set,
  input  logic [6:0] write_tree
);

  logic [SETS-1:0][6:0] rows;
  logic [SETS-1:0] row_clk;

  // One gated clock per row
  for (genvar r = 0; r < SETS; r++) begin : g_row
    slc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable && (write_set == 8'(r))),
      .scan_en   (scan_en),
      .gated_clk (row_clk[r])
    );

    logic [6:0] row;

    always_ff @(posedge row_clk[r]) begin
      row <= write_tree;
    end

    assign rows[r] = row;
  end

  assign read_tree = rows[read_set];

endmodule
