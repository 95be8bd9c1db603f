// Fabric link stage

module slc_link (
  input  logic         clk,
  input  logic [299:0] link_in,
  output logic [299:0] link_out
);

  logic [299:0] stage;
  logic [299:0] stage_inverted;

  // Shift every cycle, through reset as well
  // Keep the second stage inverted: the library flops have only an inverted output, so no inverter is left on the path.
  always_ff @(posedge clk) begin
    stage <= link_in;
    stage_inverted <= ~stage;
  end

  assign link_out = ~stage_inverted;

endmodule
