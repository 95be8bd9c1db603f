// Register file model, 64 x 64

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] words [0:63];
  logic [63:0] read_word;
  logic        read_q;

  // Write the masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read the old word when both ports meet on one address
  always_ff @(posedge rclk) begin
    read_q <= ren_in;
    if (ren_in) begin
      read_word <= words[raddr_in];
    end
  end

  // Hold the word for the cycle after a read only
  // The kit's model drives unknown in every other cycle. The bench is two-state, so a fixed pattern
  // stands in for unknown and shows wherever the slice uses the output late.
  assign rdata_out = read_q ? read_word : 64'hDEADBEEF0BADF00D;

endmodule
