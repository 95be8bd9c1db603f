// SRAM model, 256 x 128, four-state

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] words [0:255];
  integer index;

  // Corrupt the array on an unknown write, and leave the output unknown after an idle cycle
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in !== 1'b0 && ^{we_in, addr_in} === 1'bx) begin
        for (index = 0; index < 256; index = index + 1) words[index] <= 128'bx;
      end else if (we_in) begin
        words[addr_in] <= wd_in;
      end
      rd_out <= (^addr_in === 1'bx) ? 128'bx : words[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
