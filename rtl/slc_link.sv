// Fabric link stage

module slc_link (
  input  logic         clk,
  input  logic [299:0] link_in,
  output logic [299:0] link_out
);

  logic [299:0] stage;

  // Shift every cycle, through reset as well
  always_ff @(posedge clk) begin
    stage <= link_in;
    link_out <= stage;
  end

endmodule
