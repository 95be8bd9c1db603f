// Write queue, snoop data landing and memory write port

module slc_hub_wq import slc_pkg::*; (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                init_done,

  input  logic                                snp_rsp_valid,
  output logic                                snp_rsp_ready,
  input  logic [SNOOP_ID_W-1:0]               snp_rsp_id,
  input  logic                                snp_rsp_last,
  input  logic [BEAT_W-1:0]                   snp_rsp_data,
  input  logic [BEAT_DWORDS-1:0]              snp_rsp_strb,

  output logic                                hs_valid,
  output logic [ENTRY_W-1:0]                  hs_entry,
  output logic [WQ_W-1:0]                     hs_line,
  output logic [LINE_DWORDS-1:0]              hs_strb,

  output logic                                alloc_ok,
  output logic [WQ_W-1:0]                     alloc_line,
  input  logic                                alloc_take,

  input  logic                                mark_valid,
  input  logic [WQ_W-1:0]                     mark_line,
  input  logic [LINE_ADDR_W-1:0]              mark_addr,
  input  logic [LINE_DWORDS-1:0]              mark_mask,
  input  logic                                mark_sub,
  input  logic [3:0]                          mark_bytes,

  input  logic [WQ_LINES-1:0]                 release_lines,
  output logic [WQ_LINES-1:0][LINE_DWORDS-1:0] snoop_masks,

  input  logic                                write_valid,
  input  logic [WQ_W-1:0]                     write_line,
  input  logic                                write_beat,
  input  logic [BEAT_W-1:0]                   write_data,

  input  logic                                read_valid,
  input  logic [WQ_W-1:0]                     read_line,
  input  logic                                read_beat,
  output logic                                read_grant,
  output logic [BEAT_W-1:0]                   read_data,

  input  logic [LINE_ADDR_W-1:0]              check_addr,
  output logic                                check_hit,

  output logic                                mem_wr_valid,
  input  logic                                mem_wr_ready,
  output logic [ADDR_W-1:0]                   mem_wr_addr,
  output logic                                mem_wr_last,
  output logic [BEAT_W-1:0]                   mem_wr_data,
  output logic [4*BEAT_DWORDS-1:0]            mem_wr_strb
);

  localparam int SNP_W = SNOOP_ID_W + 1 + BEAT_DWORDS + BEAT_W;

  // Snoop response input
  logic                   snp_valid;
  logic                   snp_pop;
  logic [SNP_W-1:0]       snp_head;
  logic [SNOOP_ID_W-1:0]  snp_id;
  logic                   snp_last;
  logic [BEAT_DWORDS-1:0] snp_strb;
  logic [BEAT_W-1:0]      snp_data;
  logic                   snp_beat_q;
  logic [WQ_W-1:0]        snp_line_q;
  logic [BEAT_DWORDS-1:0] snp_mask_low_q;
  logic                   snp_take;
  logic [WQ_W-1:0]        snp_line;

  // Line state
  logic [WQ_LINES-1:0]                  free_q;
  logic [WQ_LINES-1:0]                  mem_q;
  logic [WQ_LINES-1:0][1:0]             wrote_q;
  logic [WQ_LINES-1:0][LINE_ADDR_W-1:0] addr_q;
  logic [WQ_LINES-1:0][LINE_DWORDS-1:0] mask_q;
  logic [WQ_LINES-1:0]                  sub_q;
  logic [WQ_LINES-1:0][3:0]             bytes_q;
  logic [WQ_LINES-1:0][LINE_DWORDS-1:0] snoop_mask_q;
  logic [31:0]                          words [WQ_LINES][LINE_DWORDS];
  logic [WQ_W-1:0]                      lowest;
  logic [WQ_W-1:0]                      highest;
  logic                                 two_free;
  logic [WQ_LINES-1:0]                  freed;

  // Memory order and write port
  logic [WQ_W-1:0]   order_q [WQ_LINES];
  logic [WQ_W-1:0]   order_read_q;
  logic [WQ_W-1:0]   order_write_q;
  logic [WQ_W:0]     order_count_q;
  logic [WQ_W-1:0]   order_head;
  logic              head_ready;
  logic              mw_valid_q;
  logic              mw_pending_q;
  logic [WQ_W-1:0]   mw_line_q;
  logic              mw_last_q;
  logic [ADDR_W-1:0] mw_addr_q;
  logic [31:0]       mw_strb_q;
  logic [BEAT_W-1:0] mw_data_q;
  logic              mw_load_ok;
  logic              load_first;
  logic              load_second;
  logic              mw_done;
  logic              mw_data_clk;
  logic [WQ_W-1:0]   port_line;
  logic              port_beat;
  logic [BEAT_W-1:0] port_data;
  logic [31:0]       port_strb;

  // Snoop event register
  logic                   hs_valid_q;
  logic [ENTRY_W-1:0]     hs_entry_q;
  logic [WQ_W-1:0]        hs_line_q;
  logic [LINE_DWORDS-1:0] hs_strb_q;

  slc_front_skid #(
    .WIDTH (SNP_W)
  ) u_snp_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (init_done),
    .in_valid  (snp_rsp_valid),
    .in_ready  (snp_rsp_ready),
    .in_data   ({snp_rsp_id, snp_rsp_last, snp_rsp_strb, snp_rsp_data}),
    .out_valid (snp_valid),
    .out_ready (snp_pop),
    .out_data  (snp_head)
  );

  assign {snp_id, snp_last, snp_strb, snp_data} = snp_head;

  // Find the lowest and highest free lines
  always_comb begin
    lowest = '0;
    highest = '0;
    for (int l = WQ_LINES - 1; l >= 0; l--) begin
      if (free_q[l]) begin
        lowest = WQ_W'(l);
      end
    end
    for (int l = 0; l < WQ_LINES; l++) begin
      if (free_q[l]) begin
        highest = WQ_W'(l);
      end
    end
  end

  assign two_free = (free_q != '0) && (lowest != highest);
  assign alloc_ok = free_q != '0;
  assign alloc_line = lowest;

  // Land snoop data, keeping one line for requests
  assign snp_take = snp_valid && !snp_beat_q && two_free;
  assign snp_pop = snp_valid && (snp_beat_q || two_free);
  assign snp_line = snp_beat_q ? snp_line_q : highest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_beat_q <= 1'b0;
      hs_valid_q <= 1'b0;
    end else begin
      if (snp_pop) begin
        snp_beat_q <= !snp_last;
      end
      hs_valid_q <= snp_pop && snp_beat_q;
    end
  end

  always_ff @(posedge clk) begin
    if (snp_take) begin
      snp_line_q <= highest;
      snp_mask_low_q <= snp_strb;
    end
    if (snp_pop && snp_beat_q) begin
      hs_entry_q <= snp_id;
      hs_line_q <= snp_line_q;
      hs_strb_q <= {snp_strb, snp_mask_low_q};
    end
  end

  assign hs_valid = hs_valid_q;
  assign hs_entry = hs_entry_q;
  assign hs_line = hs_line_q;
  assign hs_strb = hs_strb_q;

  // Update line state
  assign freed = release_lines | (mw_done ? (WQ_LINES'(1) << mw_line_q) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      mem_q <= '0;
      wrote_q <= '0;
      snoop_mask_q <= '0;
    end else begin
      for (int l = 0; l < WQ_LINES; l++) begin
        if (freed[l]) begin
          free_q[l] <= 1'b1;
          mem_q[l] <= 1'b0;
          wrote_q[l] <= 2'b00;
          snoop_mask_q[l] <= '0;
        end else begin
          if (alloc_take && lowest == WQ_W'(l)) begin
            free_q[l] <= 1'b0;
          end
          if (snp_take && highest == WQ_W'(l)) begin
            free_q[l] <= 1'b0;
          end
          if (snp_pop && snp_line == WQ_W'(l)) begin
            snoop_mask_q[l][8*snp_beat_q +: 8] <= snp_strb;
          end
          if (mark_valid && mark_line == WQ_W'(l)) begin
            mem_q[l] <= 1'b1;
          end
          if (write_valid && write_line == WQ_W'(l)) begin
            wrote_q[l][write_beat] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < WQ_LINES; l++) begin
      if (mark_valid && mark_line == WQ_W'(l)) begin
        addr_q[l] <= mark_addr;
        mask_q[l] <= mark_mask | snoop_mask_q[l];
        sub_q[l] <= mark_sub;
        bytes_q[l] <= mark_bytes;
      end
    end
  end

  assign snoop_masks = snoop_mask_q;

  // Store line data by dword so that the victim never overwrites snoop dwords
  for (genvar l = 0; l < WQ_LINES; l++) begin : g_line
    for (genvar d = 0; d < LINE_DWORDS; d++) begin : g_dword
      logic        snoop_hit;
      logic        write_hit;
      logic        word_clk;
      logic [31:0] word_q;

      assign snoop_hit = snp_pop && snp_line == WQ_W'(l) && snp_beat_q == 1'(d / BEAT_DWORDS);
      assign write_hit = write_valid && write_line == WQ_W'(l) && write_beat == 1'(d / BEAT_DWORDS) && !snoop_mask_q[l][d];

      slc_clock_gate u_gate (
        .clk       (clk),
        .enable    (snoop_hit || write_hit),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= snoop_hit ? snp_data[32*(d % BEAT_DWORDS) +: 32] : write_data[32*(d % BEAT_DWORDS) +: 32];
      end

      assign words[l][d] = word_q;
    end
  end

  // Same-line check against every write still in the queue
  always_comb begin
    check_hit = 1'b0;
    for (int l = 0; l < WQ_LINES; l++) begin
      if (mem_q[l] && addr_q[l] == check_addr) begin
        check_hit = 1'b1;
      end
    end
  end

  // Keep memory-bound lines in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read_q <= '0;
      order_write_q <= '0;
      order_count_q <= '0;
    end else begin
      if (mark_valid) begin
        order_write_q <= order_write_q + 1'b1;
      end
      if (load_first) begin
        order_read_q <= order_read_q + 1'b1;
      end
      order_count_q <= order_count_q + {{WQ_W{1'b0}}, mark_valid} - {{WQ_W{1'b0}}, load_first};
    end
  end

  always_ff @(posedge clk) begin
    if (mark_valid) begin
      order_q[order_write_q] <= mark_line;
    end
  end

  assign order_head = order_q[order_read_q];
  assign head_ready = order_count_q != '0 && wrote_q[order_head] == 2'b11;

  // Share the read port, giving a second memory beat priority over snoop data and snoop data over a new line
  assign mw_load_ok = !mw_valid_q || mem_wr_ready;
  assign load_second = mw_pending_q && mw_load_ok;
  assign read_grant = read_valid && !load_second;
  assign load_first = !mw_pending_q && head_ready && mw_load_ok && !read_valid;
  assign mw_done = mw_valid_q && mem_wr_ready && mw_last_q;

  always_comb begin
    if (load_second) begin
      port_line = mw_line_q;
      port_beat = 1'b1;
    end else if (load_first) begin
      port_line = order_head;
      port_beat = 1'b0;
    end else begin
      port_line = read_line;
      port_beat = read_beat;
    end
  end

  always_comb begin
    for (int j = 0; j < BEAT_DWORDS; j++) begin
      port_data[32*j +: 32] = words[port_line][BEAT_DWORDS*port_beat + j];
      if (mask_q[port_line][BEAT_DWORDS*port_beat + j]) begin
        port_strb[4*j +: 4] = sub_q[port_line] ? bytes_q[port_line] : 4'hF;
      end else begin
        port_strb[4*j +: 4] = 4'h0;
      end
    end
  end

  assign read_data = port_data;

  // Memory write port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mw_valid_q <= 1'b0;
      mw_pending_q <= 1'b0;
    end else begin
      if (load_first || load_second) begin
        mw_valid_q <= 1'b1;
      end else if (mem_wr_ready) begin
        mw_valid_q <= 1'b0;
      end
      if (load_first) begin
        mw_pending_q <= 1'b1;
      end else if (load_second) begin
        mw_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      mw_line_q <= order_head;
      mw_addr_q <= {addr_q[order_head], 6'd0};
    end
    if (load_first || load_second) begin
      mw_last_q <= load_second;
      mw_strb_q <= port_strb;
    end
  end

  slc_clock_gate u_mw_gate (
    .clk       (clk),
    .enable    (load_first || load_second),
    .scan_en   (scan_en),
    .gated_clk (mw_data_clk)
  );

  always_ff @(posedge mw_data_clk) begin
    mw_data_q <= port_data;
  end

  assign mem_wr_valid = mw_valid_q;
  assign mem_wr_addr = mw_addr_q;
  assign mem_wr_last = mw_last_q;
  assign mem_wr_data = mw_data_q;
  assign mem_wr_strb = mw_strb_q;

endmodule
