// Bank return path

module slc_bank_return import slc_pkg::*; (
  input  logic                clk,
  input  logic                rst_n_sync,
  input  logic                scan_en,

  input  logic                issue_read,
  input  logic                issue_single,
  output logic                room_line,
  output logic                room_single,

  input  logic                land_valid,
  input  logic                land_single,
  input  logic                land_beat,
  input  logic [RTAG_W-1:0]   land_rtag,
  input  logic [2*BEAT_W-1:0] land_line,

  output logic                rsp_valid,
  input  logic                rsp_ready,
  output logic [BEAT_W-1:0]   rsp_data,
  output logic                rsp_beat,
  output logic                rsp_last,
  output logic [RTAG_W-1:0]   rsp_rtag
);

  localparam int SKID = 3;
  localparam int CREDITS = 4;

  logic [2:0] credit_used;
  logic beat_taken;

  logic [BEAT_W-1:0] first_data;
  logic first_beat;
  logic [BEAT_W-1:0] second_data;
  logic [1:0] land_count;

  logic [1:0] skid_count;
  logic [1:0] skid_write;
  logic [1:0] skid_read;
  logic [1:0] skid_write_next;
  logic [SKID-1:0][BEAT_W-1:0] skid_data;
  logic [SKID-1:0] skid_beat;
  logic [SKID-1:0] skid_last;
  logic [SKID-1:0][RTAG_W-1:0] skid_rtag;

  logic out_load;
  logic out_clk;
  logic from_skid;

  function automatic logic [1:0] skid_step(input logic [1:0] pointer);
    return (pointer == 2'(SKID - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  // Count beats held or in flight
  assign beat_taken = rsp_valid & rsp_ready;
  assign room_line = credit_used <= 3'(CREDITS - 2);
  assign room_single = credit_used <= 3'(CREDITS - 1);

  // Reserve room for every beat of a read before it is issued, so that rsp_ready never reaches the SRAM controls.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credit_used <= '0;
    end else begin
      credit_used <= credit_used + (issue_read ? (issue_single ? 3'd1 : 3'd2) : 3'd0) - 3'(beat_taken);
    end
  end

  // Order the landing beats
  assign first_beat = land_single & land_beat;
  assign first_data = first_beat ? land_line[BEAT_W +: BEAT_W] : land_line[0 +: BEAT_W];
  assign second_data = land_line[BEAT_W +: BEAT_W];
  assign land_count = land_valid ? (land_single ? 2'd1 : 2'd2) : 2'd0;

  // Write every landing beat into the skid to keep rsp_ready off its data selects. The output register also takes the first beat straight from the SRAM when the skid is empty.
  assign skid_write_next = skid_step(skid_write);

  for (genvar s = 0; s < SKID; s++) begin : g_skid
    logic take_first;
    logic take_second;
    logic skid_clk;
    logic [BEAT_W-1:0] data;
    logic beat;
    logic last;
    logic [RTAG_W-1:0] rtag;

    assign take_first = land_valid & (skid_write == 2'(s));
    assign take_second = land_valid & ~land_single & (skid_write_next == 2'(s));

    slc_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (take_first | take_second),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      if (take_first) begin
        data <= first_data;
        beat <= first_beat;
        last <= land_single;
      end else begin
        data <= second_data;
        beat <= 1'b1;
        last <= 1'b1;
      end
      rtag <= land_rtag;
    end

    assign skid_data[s] = data;
    assign skid_beat[s] = beat;
    assign skid_last[s] = last;
    assign skid_rtag[s] = rtag;
  end

  // Advance the skid pointers
  assign from_skid = skid_count != 2'd0;
  assign out_load = (~rsp_valid | rsp_ready) & (from_skid | land_valid);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      skid_count <= '0;
      skid_write <= '0;
      skid_read <= '0;
      rsp_valid <= 1'b0;
    end else begin
      skid_count <= skid_count + land_count - 2'(out_load);
      rsp_valid <= out_load | (rsp_valid & ~rsp_ready);
      if (land_valid) begin
        skid_write <= land_single ? skid_write_next : skid_step(skid_write_next);
      end
      if (out_load) begin
        skid_read <= skid_step(skid_read);
      end
    end
  end

  // Load the output register
  slc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (from_skid) begin
      rsp_data <= skid_data[skid_read];
      rsp_beat <= skid_beat[skid_read];
      rsp_last <= skid_last[skid_read];
      rsp_rtag <= skid_rtag[skid_read];
    end else begin
      rsp_data <= first_data;
      rsp_beat <= first_beat;
      rsp_last <= land_single;
      rsp_rtag <= land_rtag;
    end
  end

endmodule
