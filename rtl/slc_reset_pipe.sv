// Reset pipeline

module slc_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  import slc_pkg::*;

  logic [RESET_STAGES-1:0] stages;

  // Register the reset the same number of times at every level, so that every register leaves reset on one edge.
  always_ff @(posedge clk) begin
    stages <= {stages[RESET_STAGES-2:0], rst_n};
  end

  assign rst_n_sync = stages[RESET_STAGES-1];

endmodule
