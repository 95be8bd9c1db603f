// Reset pipeline

module slc_reset_pipe import slc_pkg::*; #(
  parameter int STAGES = RESET_STAGES
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic [STAGES-1:0] stages;

  // Register the reset the same number of times on every path, so that every register leaves reset on one edge.
  always_ff @(posedge clk) begin
    stages[0] <= rst_n;
    for (int i = 1; i < STAGES; i++) begin
      stages[i] <= stages[i - 1];
    end
  end

  assign rst_n_sync = stages[STAGES-1];

endmodule
