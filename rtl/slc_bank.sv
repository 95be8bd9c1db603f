// Data bank

module slc_bank import slc_pkg::*; (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [BANK_CHAINS-1:0]  scan_in,
  output logic [BANK_CHAINS-1:0]  scan_out,

  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic                    cmd_write,
  input  logic [7:0]              cmd_row,
  input  logic                    cmd_group,
  input  logic                    cmd_beat,
  input  logic                    cmd_last,
  input  logic [7:0]              cmd_strb,
  input  logic [BEAT_W-1:0]       cmd_data,
  input  logic                    cmd_single,
  input  logic [RTAG_W-1:0]       cmd_rtag,

  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic [BEAT_W-1:0]       rsp_data,
  output logic                    rsp_beat,
  output logic                    rsp_last,
  output logic [RTAG_W-1:0]       rsp_rtag
);

  localparam int PARTS = 4;

  logic rst_n_sync;

  logic head_valid;
  logic head_write;
  logic head_full;
  logic head_empty;
  logic [7:0] head_row;
  logic head_group;
  logic head_single;
  logic head_beat;
  logic [RTAG_W-1:0] head_rtag;
  logic [15:0] head_strb;
  logic [2*BEAT_W-1:0] head_data;

  logic room_line;
  logic room_single;
  logic read_go;
  logic merge_read_go;
  logic write_go;
  logic drop_go;
  logic pop;
  logic access;
  logic merge_pending;

  logic land_valid;
  logic land_group;
  logic land_single;
  logic land_beat;
  logic [RTAG_W-1:0] land_rtag;
  logic [2*BEAT_W-1:0] land_line;

  logic [7:0] sram_addr;
  logic [1:0] sram_ce;
  logic sram_we;
  logic [PARTS-1:0][127:0] sram_wdata;
  logic [PARTS-1:0][127:0] sram_rdata_g0;
  logic [PARTS-1:0][127:0] sram_rdata_g1;

  assign scan_out = '0;

  slc_reset_pipe #(.STAGES(RESET_STAGES - 1)) u_reset_pipe (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_n_sync)
  );

  // Queue the commands
  slc_bank_queue u_queue (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .scan_en     (scan_en),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_write   (cmd_write),
    .cmd_row     (cmd_row),
    .cmd_group   (cmd_group),
    .cmd_beat    (cmd_beat),
    .cmd_last    (cmd_last),
    .cmd_strb    (cmd_strb),
    .cmd_data    (cmd_data),
    .cmd_single  (cmd_single),
    .cmd_rtag    (cmd_rtag),
    .head_valid  (head_valid),
    .head_write  (head_write),
    .head_full   (head_full),
    .head_empty  (head_empty),
    .head_row    (head_row),
    .head_group  (head_group),
    .head_single (head_single),
    .head_beat   (head_beat),
    .head_rtag   (head_rtag),
    .head_strb   (head_strb),
    .head_data   (head_data),
    .pop         (pop)
  );

  // Choose the access of this cycle
  assign read_go = head_valid & ~head_write & (head_single ? room_single : room_line);
  assign write_go = head_valid & head_write & ~head_empty & (head_full | merge_pending);
  assign merge_read_go = head_valid & head_write & ~head_empty & ~head_full & ~merge_pending;

  // Retire a write with no strobes set without an access
  assign drop_go = head_valid & head_write & head_empty;
  assign pop = read_go | write_go | drop_go;
  assign access = read_go | write_go | merge_read_go;

  assign sram_addr = head_row;
  assign sram_we = write_go;
  assign sram_ce[0] = access & ~head_group;
  assign sram_ce[1] = access & head_group;

  // Mark the merge cycle and the landing read
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      merge_pending <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      merge_pending <= merge_read_go;
      land_valid <= read_go;
    end
  end

  // Record the access in flight
  always_ff @(posedge clk) begin
    if (access) begin
      land_group <= head_group;
    end
    if (read_go) begin
      land_single <= head_single;
      land_beat <= head_beat;
      land_rtag <= head_rtag;
    end
  end

  // Select the group and merge by dword, one lane pair per part
  for (genvar k = 0; k < PARTS; k++) begin : g_part
    logic [127:0] read_line;

    assign read_line = land_group ? sram_rdata_g1[k] : sram_rdata_g0[k];
    assign land_line[64*k +: 64] = read_line[63:0];
    assign land_line[BEAT_W + 64*k +: 64] = read_line[127:64];

    for (genvar d = 0; d < 2; d++) begin : g_dword
      assign sram_wdata[k][32*d +: 32] = head_strb[2*k + d] ? head_data[64*k + 32*d +: 32] : read_line[32*d +: 32];
      assign sram_wdata[k][64 + 32*d +: 32] = head_strb[8 + 2*k + d] ? head_data[BEAT_W + 64*k + 32*d +: 32] : read_line[64 + 32*d +: 32];
    end
  end

  // Data macros
  slc_sram_256x128 u_sram_g0_k0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata_g0[0])
  );

  slc_sram_256x128 u_sram_g0_k1 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata_g0[1])
  );

  slc_sram_256x128 u_sram_g0_k2 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata_g0[2])
  );

  slc_sram_256x128 u_sram_g0_k3 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata_g0[3])
  );

  slc_sram_256x128 u_sram_g1_k0 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata_g1[0])
  );

  slc_sram_256x128 u_sram_g1_k1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata_g1[1])
  );

  slc_sram_256x128 u_sram_g1_k2 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata_g1[2])
  );

  slc_sram_256x128 u_sram_g1_k3 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata_g1[3])
  );

  // Return the read beats
  slc_bank_return u_return (
    .clk          (clk),
    .rst_n_sync   (rst_n_sync),
    .scan_en      (scan_en),
    .issue_read   (read_go),
    .issue_single (head_single),
    .room_line    (room_line),
    .room_single  (room_single),
    .land_valid   (land_valid),
    .land_single  (land_single),
    .land_beat    (land_beat),
    .land_rtag    (land_rtag),
    .land_line    (land_line),
    .rsp_valid    (rsp_valid),
    .rsp_ready    (rsp_ready),
    .rsp_data     (rsp_data),
    .rsp_beat     (rsp_beat),
    .rsp_last     (rsp_last),
    .rsp_rtag     (rsp_rtag)
  );

endmodule
