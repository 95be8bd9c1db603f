// Write buffer and slot free list

module slc_front_wbuf import slc_pkg::*; (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                write_valid,
  input  logic [5:0]          write_addr,
  input  logic [BEAT_W-1:0]   write_data,

  input  logic                read_valid,
  input  logic [5:0]          read_addr,
  output logic [BEAT_W-1:0]   read_data,

  output logic                slot_valid,
  output logic [SLOT_W-1:0]   slot,
  input  logic                slot_take,
  input  logic [WB_SLOTS-1:0] slot_release
);

  logic [WB_SLOTS-1:0] free_q;
  logic [WB_SLOTS-1:0] free_d;
  logic [WB_SLOTS-1:0] taken;
  logic                candidate_valid_q;
  logic [SLOT_W-1:0]   candidate_q;
  logic                candidate_valid_d;
  logic [SLOT_W-1:0]   candidate_d;

  // Beat storage, 64 bits per macro
  for (genvar m = 0; m < 4; m++) begin : g_macro
    slc_regfile_64x64 u_regfile (
      .clk   (clk),
      .wen   (write_valid),
      .waddr (write_addr),
      .wdata (write_data[64*m +: 64]),
      .ren   (read_valid),
      .raddr (read_addr),
      .rdata (read_data[64*m +: 64])
    );
  end

  // Update the free list
  assign taken = slot_take ? (WB_SLOTS'(1) << candidate_q) : '0;
  assign free_d = (free_q & ~taken) | slot_release;

  // Pick the next slot a cycle ahead
  always_comb begin
    candidate_valid_d = 1'b0;
    candidate_d = '0;
    for (int s = WB_SLOTS - 1; s >= 0; s--) begin
      if (free_d[s]) begin
        candidate_valid_d = 1'b1;
        candidate_d = SLOT_W'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      candidate_valid_q <= 1'b0;
      candidate_q <= '0;
    end else begin
      free_q <= free_d;
      candidate_valid_q <= candidate_valid_d;
      candidate_q <= candidate_d;
    end
  end

  assign slot_valid = candidate_valid_q;
  assign slot = candidate_q;

endmodule
