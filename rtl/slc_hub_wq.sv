// Write queue, snoop data landing and memory write port

module slc_hub_wq import slc_pkg::*; (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 rst_n_port,
  input  logic                                 scan_en,
  input  logic                                 init_done,

  input  logic                                 snp_rsp_valid,
  output logic                                 snp_rsp_ready,
  input  logic [SNOOP_ID_W-1:0]                snp_rsp_id,
  input  logic                                 snp_rsp_last,
  input  logic [BEAT_W-1:0]                    snp_rsp_data,
  input  logic [BEAT_DWORDS-1:0]               snp_rsp_strb,

  output logic                                 hs_valid,
  output logic [ENTRY_W-1:0]                   hs_entry,
  output logic [WQ_W-1:0]                      hs_line,
  output logic [LINE_DWORDS-1:0]               hs_strb,

  output logic                                 alloc_ok,
  output logic [WQ_W-1:0]                      alloc_line,
  input  logic                                 alloc_take,
  input  logic                                 alloc_may,

  input  logic                                 mark_valid,
  input  logic [WQ_W-1:0]                      mark_line,
  input  logic [LINE_ADDR_W-1:0]               mark_addr,
  input  logic [LINE_DWORDS-1:0]               mark_mask,
  input  logic                                 mark_sub,
  input  logic [3:0]                           mark_bytes,

  input  logic [WQ_LINES-1:0]                  release_lines,
  output logic [WQ_LINES-1:0][LINE_DWORDS-1:0] snoop_masks,

  input  logic                                 write_load,
  input  logic                                 write_valid,
  input  logic [WQ_W-1:0]                      write_line,
  input  logic                                 write_beat,
  input  logic [BEAT_W-1:0]                    write_data,

  input  logic                                 read_request,
  input  logic [WQ_W-1:0]                      read_line,
  input  logic                                 read_beat,
  output logic                                 read_grant,
  output logic                                 read_valid,
  input  logic                                 read_take,
  output logic [BEAT_W-1:0]                    read_data,

  input  logic [3:0][LINE_ADDR_W-1:0]          check_addr,
  output logic [3:0]                           check_hit,

  input  logic                                 mem_rd_held,
  input  logic [LINE_ADDR_W-1:0]               mem_rd_line,

  output logic                                 mem_wr_valid,
  input  logic                                 mem_wr_ready,
  output logic [ADDR_W-1:0]                    mem_wr_addr,
  output logic                                 mem_wr_last,
  output logic [BEAT_W-1:0]                    mem_wr_data,
  output logic [4*BEAT_DWORDS-1:0]             mem_wr_strb
);

  localparam int BEATS = 2 * WQ_LINES;

  // Snoop response port register
  logic                   rsp_ready_q;
  logic                   rsp_ready_d;
  logic                   rsp_valid_q;
  logic                   rsp_valid_d;
  logic                   rsp_clk;
  logic [SNOOP_ID_W-1:0]  rsp_id_q;
  logic                   rsp_last_q;
  logic [BEAT_W-1:0]      rsp_data_q;
  logic [BEAT_DWORDS-1:0] rsp_strb_q;

  // Snoop landing
  logic                   snp_ready_q;
  logic                   snp_ready_d;
  logic                   snp_take;
  logic                   snp_claim;
  logic                   snp_close;
  logic                   snp_ready_first;
  logic                   snp_ready_held;
  logic [WQ_W-1:0]        close_line;
  logic [BEAT_DWORDS-1:0] close_strb;

  // Line state
  logic [WQ_LINES-1:0]                  free_q;
  logic [WQ_LINES-1:0]                  free_d;
  logic [WQ_LINES-1:0]                  mem_q;
  logic [WQ_LINES-1:0][1:0]             wrote_q;
  logic [WQ_LINES-1:0][LINE_ADDR_W-1:0] addr_q;
  logic [WQ_LINES-1:0][LINE_DWORDS-1:0] mask_q;
  logic [WQ_LINES-1:0]                  sub_q;
  logic [WQ_LINES-1:0][3:0]             bytes_q;
  logic [WQ_LINES-1:0][LINE_DWORDS-1:0] snoop_mask_q;
  logic [WQ_LINES-1:0]                  snoop_taken;
  logic [WQ_LINES-1:0]                  alloc_taken;
  logic [WQ_LINES-1:0]                  freed;
  logic [WQ_W-1:0]                      lowest;
  logic [WQ_LINES-1:0]                  highest_next;
  logic [WQ_LINES-1:0]                  highest_q;
  logic [WQ_LINES-1:0]                  open_q;
  logic [WQ_LINES-1:0][SNOOP_ID_W-1:0]  owner_q;
  logic [WQ_LINES-1:0]                  open_hit;
  logic [WQ_LINES-1:0]                  claim_line;
  logic [4:1]                           free_at_least;
  logic                                 two_free_kept;
  logic                                 two_free_done;
  logic                                 two_free;
  logic [BEATS-1:0][BEAT_W-1:0]         beats;

  // Memory order
  logic [WQ_LINES-1:0]    order_q [WQ_LINES];
  logic [WQ_W-1:0]        order_read_q;
  logic [WQ_W-1:0]        order_write_q;
  logic [WQ_W:0]          order_count_q;
  logic [WQ_LINES-1:0]    order_head;
  logic [WQ_LINES-1:0]    complete;
  logic                   head_ready;

  // Read port, shared by the memory write port and snoop writes to the banks
  logic [BEATS-1:0]       select_q;
  logic                   mem_own_q;
  logic                   snoop_own_q;
  logic                   mw_last_q;
  logic [WQ_LINES-1:0]    mw_line_q;
  logic [ADDR_W-1:0]      mw_addr_q;
  logic [31:0]            mw_strb_q;
  logic                   port_free;
  logic                   load_second;
  logic                   load_read;
  logic                   load_first;
  logic                   mw_done;
  logic [WQ_LINES-1:0]    port_line;
  logic                   port_beat;
  logic [LINE_DWORDS-1:0] first_mask;
  logic                   first_sub;
  logic [3:0]             first_bytes;
  logic [31:0]            first_strb;
  logic [LINE_DWORDS-1:0] second_mask;
  logic                   second_sub;
  logic [3:0]             second_bytes;
  logic [31:0]            second_strb;
  logic [LINE_ADDR_W-1:0] head_addr;

  // Snoop event register, inverted
  logic                   hs_valid_n_q;
  logic [ENTRY_W-1:0]     hs_entry_n_q;
  logic [WQ_W-1:0]        hs_line_n_q;
  logic [LINE_DWORDS-1:0] hs_strb_n_q;

  // Find the lowest free line
  always_comb begin
    lowest = '0;
    for (int l = WQ_LINES - 1; l >= 0; l--) begin
      if (free_q[l]) begin
        lowest = WQ_W'(l);
      end
    end
  end

  assign alloc_ok = free_q != '0;
  assign alloc_line = lowest;

  // Keep a one-hot copy of the highest free line, worked out from the next free set
  // The landing's word gates take their line from this register instead of a priority encoder.
  always_comb begin
    highest_next = '0;
    for (int l = 0; l < WQ_LINES; l++) begin
      if (free_d[l]) begin
        highest_next = WQ_LINES'(1) << l;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      highest_q <= WQ_LINES'(1) << (WQ_LINES - 1);
    end else begin
      highest_q <= highest_next;
    end
  end

  // Register the snoop response port before the beat fans out to the lines
  // The register holds a beat that the landing cannot take. Ready is worked out as if a beat came in every
  // ready cycle, so the port valid reaches only the valid flop.
  assign snp_rsp_ready = rsp_ready_q;
  assign rsp_valid_d = rsp_ready_q ? snp_rsp_valid : rsp_valid_q;

  // Keep ready while the landing takes the register next cycle, or while the register stays empty
  assign rsp_ready_d = rsp_ready_q ? snp_ready_d : snp_ready_held || (init_done && !rsp_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n_port) begin
      rsp_ready_q <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_ready_q <= rsp_ready_d;
      rsp_valid_q <= rsp_valid_d;
    end
  end

  // Load the register on every ready cycle, since it is then empty or being taken
  slc_clock_gate u_rsp_gate (
    .clk       (clk),
    .enable    (rsp_ready_q),
    .scan_en   (scan_en),
    .gated_clk (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_id_q <= snp_rsp_id;
    rsp_last_q <= snp_rsp_last;
    rsp_data_q <= snp_rsp_data;
    rsp_strb_q <= snp_rsp_strb;
  end

  // Land snoop beats from the port register by their own id and last flag
  // Beat 0 claims the highest free line and beat 1 goes to the open line that its id claimed, so
  // responses may interleave. While ready is high the target line is free or open for this response,
  // so its words load on ready alone and the beat valid reaches only the line state.
  assign snp_take = rsp_valid_q && snp_ready_q;
  assign snp_claim = snp_take && !rsp_last_q;
  assign snp_close = snp_take && rsp_last_q;

  always_comb begin
    close_line = '0;
    close_strb = '0;
    for (int l = 0; l < WQ_LINES; l++) begin
      open_hit[l] = open_q[l] && owner_q[l] == rsp_id_q;
      claim_line[l] = snp_claim && highest_q[l];
      close_line = close_line | ({WQ_W{open_hit[l]}} & WQ_W'(l));
      close_strb = close_strb | ({BEAT_DWORDS{open_hit[l]}} & snoop_mask_q[l][BEAT_DWORDS-1:0]);
    end
  end

  // Count next cycle's free lines with and without the memory write port's release
  // Only the choice between the two counts waits for mem_wr_ready, which arrives late from the south edge.
  // The count is conservative so that it starts from registers. Lines that the banks release are counted
  // a cycle later, a line that may be allocated is counted as taken (alloc_may covers every alloc_take),
  // and so is the line that a beat 0 claims in this cycle. The free lines are counted from free_q alone,
  // and the late terms only pick a threshold: the claimed line is always free, and the line that the
  // memory write port releases never is.
  always_comb begin
    int count;
    count = 0;
    for (int l = 0; l < WQ_LINES; l++) begin
      count = count + int'(free_q[l]);
    end
    for (int k = 1; k <= 4; k++) begin
      free_at_least[k] = count >= k;
    end
  end

  always_comb begin
    if (alloc_may) begin
      two_free_kept = snp_claim ? free_at_least[4] : free_at_least[3];
      two_free_done = snp_claim ? free_at_least[3] : free_at_least[2];
    end else begin
      two_free_kept = snp_claim ? free_at_least[3] : free_at_least[2];
      two_free_done = snp_claim ? free_at_least[2] : free_at_least[1];
    end
  end

  assign two_free = (mem_own_q && mw_last_q && mem_wr_ready) ? two_free_done : two_free_kept;

  // Take a beat 0 only while two lines stay free, one for it and one for requests
  // A beat 1 needs no line, so it is taken as soon as it is in the register. Only the offered beat's last
  // flag is read for this, and it selects between two ready values at the end, since it arrives late from
  // the north edge. A beat 0 that came while WQ_LINES - 1 responses are open would hold the port for good,
  // because their beat 1s cannot pass it, so the interface allows no more open responses than that.
  assign snp_ready_first = init_done && two_free;
  assign snp_ready_held = init_done && ((rsp_valid_q && rsp_last_q) || two_free);
  assign snp_ready_d = rsp_ready_q ? (snp_rsp_last ? init_done : snp_ready_first) : snp_ready_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_ready_q <= 1'b0;
      open_q <= '0;
      hs_valid_n_q <= 1'b1;
    end else begin
      snp_ready_q <= snp_ready_d;
      open_q <= (open_q | claim_line) & ~(snp_close ? open_hit : '0);
      hs_valid_n_q <= !snp_close;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < WQ_LINES; l++) begin
      if (claim_line[l]) begin
        owner_q[l] <= rsp_id_q;
      end
    end
    if (snp_close) begin
      hs_entry_n_q <= ~ENTRY_W'(rsp_id_q);
      hs_line_n_q <= ~close_line;
      hs_strb_n_q <= ~{rsp_strb_q, close_strb};
    end
  end

  // Store the event inverted, so that the flop outputs drive the tag's pins with no inverter
  assign hs_valid = !hs_valid_n_q;
  assign hs_entry = ~hs_entry_n_q;
  assign hs_line = ~hs_line_n_q;
  assign hs_strb = ~hs_strb_n_q;

  // Update line state
  assign freed = release_lines | (mw_done ? mw_line_q : '0);

  always_comb begin
    for (int l = 0; l < WQ_LINES; l++) begin
      snoop_taken[l] = claim_line[l];
      alloc_taken[l] = alloc_take && lowest == WQ_W'(l);
    end
  end

  assign free_d = ((free_q & ~alloc_taken) | freed) & ~snoop_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      mem_q <= '0;
      wrote_q <= '0;
      snoop_mask_q <= '0;
    end else begin
      free_q <= free_d;
      for (int l = 0; l < WQ_LINES; l++) begin
        if (freed[l]) begin
          mem_q[l] <= 1'b0;
          wrote_q[l] <= 2'b00;
          snoop_mask_q[l] <= '0;
        end else begin
          // Use fixed ranges for the two beats. Yosys turns a variable part-select here into a
          // select with a negative base, and Verilator leaves that select unshifted and drops beat 1.
          if (snp_close && open_hit[l]) begin
            snoop_mask_q[l][LINE_DWORDS-1:BEAT_DWORDS] <= rsp_strb_q;
          end
          if (claim_line[l]) begin
            snoop_mask_q[l][BEAT_DWORDS-1:0] <= rsp_strb_q;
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

  assign snoop_masks = snoop_mask_q;

  // Line fields, written when the line becomes memory-bound
  // Nothing reads them before then, so they load on every cycle that the line is not memory-bound, and
  // the mark, which comes out of the bank arbitration, reaches no clock gate.
  for (genvar l = 0; l < WQ_LINES; l++) begin : g_fields
    logic                   field_clk;
    logic [LINE_ADDR_W-1:0] line_addr_q;
    logic [LINE_DWORDS-1:0] line_mask_q;
    logic                   line_sub_q;
    logic [3:0]             line_bytes_q;

    slc_clock_gate u_gate (
      .clk       (clk),
      .enable    (!mem_q[l]),
      .scan_en   (scan_en),
      .gated_clk (field_clk)
    );

    always_ff @(posedge field_clk) begin
      line_addr_q <= mark_addr;
      line_mask_q <= mark_mask | snoop_mask_q[l];
      line_sub_q <= mark_sub;
      line_bytes_q <= mark_bytes;
    end

    assign addr_q[l] = line_addr_q;
    assign mask_q[l] = line_mask_q;
    assign sub_q[l] = line_sub_q;
    assign bytes_q[l] = line_bytes_q;
  end

  // Store line data by dword so that a victim never overwrites snoop dwords
  for (genvar l = 0; l < WQ_LINES; l++) begin : g_line
    for (genvar b = 0; b < 2; b++) begin : g_beat
      logic snoop_hit;
      logic write_hit;

      assign snoop_hit = snp_ready_q && (b == 0 ? !rsp_last_q && highest_q[l] : rsp_last_q && open_hit[l]);
      assign write_hit = write_load && write_line == WQ_W'(l) && write_beat == 1'(b);

      for (genvar d = 0; d < BEAT_DWORDS; d++) begin : g_dword
        logic        word_clk;
        logic [31:0] word_q;

        slc_clock_gate u_gate (
          .clk       (clk),
          .enable    (snoop_hit || (write_hit && !snoop_mask_q[l][BEAT_DWORDS*b + d])),
          .scan_en   (scan_en),
          .gated_clk (word_clk)
        );

        // The two hits never meet on one line, so an AND-OR takes the place of a mux
        always_ff @(posedge word_clk) begin
          word_q <= ({32{snoop_hit}} & rsp_data_q[32*d +: 32]) | ({32{write_hit}} & write_data[32*d +: 32]);
        end

        assign beats[2*l + b][32*d +: 32] = word_q;
      end
    end
  end

  // Check each bank's head against every write still in the queue
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      check_hit[b] = 1'b0;
      for (int l = 0; l < WQ_LINES; l++) begin
        if (mem_q[l] && addr_q[l] == check_addr[b]) begin
          check_hit[b] = 1'b1;
        end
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
        order_write_q <= (order_write_q == WQ_W'(WQ_LINES - 1)) ? '0 : order_write_q + 1'b1;
      end
      if (load_first) begin
        order_read_q <= (order_read_q == WQ_W'(WQ_LINES - 1)) ? '0 : order_read_q + 1'b1;
      end
      order_count_q <= order_count_q + (WQ_W + 1)'(mark_valid) - (WQ_W + 1)'(load_first);
    end
  end

  always_ff @(posedge clk) begin
    if (mark_valid) begin
      order_q[order_write_q] <= WQ_LINES'(1) << mark_line;
    end
  end

  assign order_head = order_q[order_read_q];

  always_comb begin
    for (int l = 0; l < WQ_LINES; l++) begin
      complete[l] = wrote_q[l] == 2'b11;
    end
  end

  // Hold the head while a read of its line waits at mem_rd
  // Memory keeps a later write out of a read's data only once it has accepted the read. No read of a line
  // is issued while a write of that line is queued, so the waiting read is always the older of the two.
  assign head_ready = order_count_q != '0 && (order_head & complete) != '0
                   && !(mem_rd_held && head_addr == mem_rd_line);

  // Load the read select: a second memory beat first, then snoop data, then a new memory line
  assign port_free = !(mem_own_q || snoop_own_q) || (mem_own_q && mem_wr_ready) || (snoop_own_q && read_take);
  assign load_second = mem_own_q && !mw_last_q && mem_wr_ready;
  assign load_read = !load_second && port_free && read_request;
  assign load_first = !load_second && port_free && !read_request && head_ready;
  assign read_grant = load_read;
  assign mw_done = mem_own_q && mem_wr_ready && mw_last_q;

  always_comb begin
    if (load_second) begin
      port_line = mw_line_q;
      port_beat = 1'b1;
    end else if (load_read) begin
      port_line = WQ_LINES'(1) << read_line;
      port_beat = read_beat;
    end else begin
      port_line = order_head;
      port_beat = 1'b0;
    end
  end

  // Build the strobes of a new line's first beat and of the open line's second beat
  // Both come from registers, so that the late mem_wr_ready only picks one: through the line select
  // it missed by about 100 ps at the strobe registers after the top's tree (cts-top-s4).
  always_comb begin
    first_mask = '0;
    first_sub = 1'b0;
    first_bytes = '0;
    second_mask = '0;
    second_sub = 1'b0;
    second_bytes = '0;
    head_addr = '0;
    for (int l = 0; l < WQ_LINES; l++) begin
      first_mask = first_mask | ({LINE_DWORDS{order_head[l]}} & mask_q[l]);
      first_sub = first_sub | (order_head[l] & sub_q[l]);
      first_bytes = first_bytes | ({4{order_head[l]}} & bytes_q[l]);
      second_mask = second_mask | ({LINE_DWORDS{mw_line_q[l]}} & mask_q[l]);
      second_sub = second_sub | (mw_line_q[l] & sub_q[l]);
      second_bytes = second_bytes | ({4{mw_line_q[l]}} & bytes_q[l]);
      head_addr = head_addr | ({LINE_ADDR_W{order_head[l]}} & addr_q[l]);
    end
    for (int j = 0; j < BEAT_DWORDS; j++) begin
      first_strb[4*j +: 4] = first_mask[j] ? (first_sub ? first_bytes : 4'hF) : 4'h0;
      second_strb[4*j +: 4] = second_mask[BEAT_DWORDS + j] ? (second_sub ? second_bytes : 4'hF) : 4'h0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
    end else if (port_free) begin
      for (int l = 0; l < WQ_LINES; l++) begin
        select_q[2*l] <= (load_second || load_read || load_first) && port_line[l] && !port_beat;
        select_q[2*l + 1] <= (load_second || load_read || load_first) && port_line[l] && port_beat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_port) begin
      mem_own_q <= 1'b0;
      snoop_own_q <= 1'b0;
    end else if (port_free) begin
      mem_own_q <= load_second || load_first;
      snoop_own_q <= load_read;
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      mw_line_q <= order_head;
      mw_addr_q <= {head_addr, 6'd0};
    end
  end

  // Reset the strobes and last flag, which are control outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mw_last_q <= 1'b0;
      mw_strb_q <= '0;
    end else if (load_first || load_second) begin
      mw_last_q <= load_second;
      mw_strb_q <= load_second ? second_strb : first_strb;
    end
  end

  // Select one beat from the line registers
  always_comb begin
    read_data = '0;
    for (int i = 0; i < BEATS; i++) begin
      read_data = read_data | ({BEAT_W{select_q[i]}} & beats[i]);
    end
  end

  assign read_valid = snoop_own_q;

  // The memory write data comes from the line registers through the select, so it needs no port copy
  assign mem_wr_valid = mem_own_q;
  assign mem_wr_addr = mw_addr_q;
  assign mem_wr_last = mw_last_q;
  assign mem_wr_data = read_data;
  assign mem_wr_strb = mw_strb_q;

endmodule
