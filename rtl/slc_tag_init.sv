// Tag array init walker

module slc_tag_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       active,
  output logic [7:0] row,
  output logic       done
);

  // Walk every row once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      row <= 8'd0;
      done <= 1'b0;
    end else if (active) begin
      row <= row + 8'd1;
      if (row == 8'hFF) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
