// Tag lookup pipeline

module slc_tag_lookup
  import slc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Init walker
  input  logic                   init_active,
  input  logic [7:0]             init_row,
  input  logic                   init_done,

  // Lookups
  input  logic                   lk_valid,
  output logic                   lk_ready,
  input  logic                   lk_src,
  input  logic [2:0]             lk_op,
  input  logic [ID_W-1:0]        lk_id,
  input  logic [ADDR_W-1:0]      lk_addr,
  input  logic                   lk_line,
  input  logic [LINE_DWORDS-1:0] lk_mask,
  input  logic [3:0]             lk_bytes,
  input  logic [SLOT_W-1:0]      lk_slot,
  input  logic [1:0]             lk_core,
  input  logic                   lk_keep,
  input  logic [WAYS-1:0]        lk_way_mask,
  input  logic                   lk_alloc,

  // Tracker state
  input  logic [TRACKER_ENTRIES-1:0] entry_valid,
  input  logic [TRACKER_ENTRIES-1:0][7:0] entry_set,
  input  logic [ENTRY_W-1:0]     free_entries,

  // Snoop dirty update
  input  logic                   res_valid,
  input  logic [ENTRY_W-1:0]     res_entry,
  input  logic [7:0]             res_set,
  input  logic [2:0]             res_way,
  input  logic [LINE_DWORDS-1:0] res_strb,
  output logic                   res_launch,
  output logic                   res_done,
  output logic [ENTRY_W-1:0]     res_done_entry,

  // Command queue credit
  input  logic                   queue_room_two,
  output logic                   queue_reserve,
  output logic                   queue_release,

  // CPU read credit
  input  logic                   hc_cpu_done,

  // Direct command
  output logic                   cmd_valid,
  output logic [3:0]             cmd_kind,
  output logic [LINE_ADDR_W-1:0] cmd_addr,
  output logic [2:0]             cmd_way,
  output logic [LINE_DWORDS-1:0] cmd_mask,
  output logic [3:0]             cmd_bytes,
  output logic                   cmd_sub,
  output logic [SLOT_W-1:0]      cmd_slot,
  output logic                   cmd_dest,
  output logic [ID_W-1:0]        cmd_id,
  output logic [1:0]             cmd_core,
  output logic                   cmd_single,
  output logic                   cmd_beat,

  // Tracker entry allocation
  output logic                   alloc_offer,
  output logic                   alloc_valid,
  output logic [25:0]            alloc_victim_tag,
  output logic [CORES-1:0]       alloc_cores,
  output logic [LINE_DWORDS-1:0] alloc_dirty,
  output logic                   alloc_snoop,
  output logic                   alloc_snoop_write,
  output logic                   alloc_evict,
  output logic                   alloc_write,
  output logic                   alloc_read,
  output logic                   alloc_memwr,
  output logic                   alloc_fill,

  // Tag and dirty arrays
  output logic                   tag_lo_ce,
  output logic                   tag_lo_we,
  output logic                   tag_hi_ce,
  output logic                   tag_hi_we,
  output logic                   dirty_ce,
  output logic                   dirty_we,
  output logic [7:0]             array_addr,
  output logic [127:0]           tag_lo_wdata,
  output logic [127:0]           tag_hi_wdata,
  output logic [127:0]           dirty_wdata,
  input  logic [127:0]           tag_lo_rdata,
  input  logic [127:0]           tag_hi_rdata,
  input  logic [127:0]           dirty_rdata,

  // Pseudo-LRU
  output logic [7:0]             plru_read_set,
  input  logic [6:0]             plru_read_tree,
  output logic                   plru_write,
  output logic [7:0]             plru_write_set,
  output logic [6:0]             plru_write_tree
);

  typedef struct packed {
    logic                   src;
    logic [2:0]             op;
    logic [ID_W-1:0]        id;
    logic [LINE_ADDR_W-1:0] line_addr;
    logic                   beat;
    logic                   line;
    logic [LINE_DWORDS-1:0] mask;
    logic [3:0]             bytes;
    logic [SLOT_W-1:0]      slot;
    logic [1:0]             core;
    logic                   keep;
    logic [WAYS-1:0]        way_mask;
    logic                   alloc;
  } lookup_t;

  lookup_t                incoming;
  lookup_t                reserved_op;
  lookup_t                skid;
  lookup_t                s2;
  lookup_t                s3;
  lookup_t                s4;
  logic                   skid_valid;
  logic                   s2_valid;
  logic                   s3_valid;
  logic                   s3_reserved;
  logic [ENTRY_W-1:0]     s3_entry;
  logic [2:0]             s3_way;
  logic                   s4_valid;
  logic                   s4_reserved;
  logic [ENTRY_W-1:0]     s4_entry;
  logic [2:0]             s4_way;
  logic [127:0]           s4_tag_lo;
  logic [127:0]           s4_tag_hi;
  logic [127:0]           s4_dirty;
  logic [6:0]             s4_tree;
  logic [WAYS-1:0]        s4_hit_ways;
  logic [2:0]             s4_hit_way;
  logic [2:0]             s4_victim_way;
  logic [WAYS-1:0]        match_hit_ways;
  logic [2:0]             match_hit_way;
  logic [2:0]             match_victim_way;

  logic                   s5_valid;
  logic                   s5_alloc;
  logic                   s5_reserved;
  logic [ENTRY_W-1:0]     s5_entry;
  logic [7:0]             s5_set;
  logic [2:0]             s5_way;
  logic                   s5_tag_lo_write;
  logic                   s5_tag_hi_write;
  logic                   s5_dirty_write;
  logic                   s5_tree_write;
  logic [31:0]            s5_word;
  logic [LINE_DWORDS-1:0] s5_dirty_mask;
  logic [6:0]             s5_tree;
  logic [127:0]           s5_tag_lo;
  logic [127:0]           s5_tag_hi;
  logic [127:0]           s5_dirty;

  logic [7:0]             s2_set;
  logic                   s2_may_allocate;
  logic                   s2_cpu_read;
  logic                   set_busy;
  logic [TRACKER_ENTRIES-1:0] entry_match;
  logic [1:0]             entries_pending;
  logic                   entry_ok;
  logic                   cpu_ok;
  logic                   queue_ok;
  logic                   array_write;
  // Kept as a net so that synthesis cannot fold the queue room, which
  // follows the hub's late ready, into the start of the launch terms.
  (* keep *) logic        s2_launch_early;
  logic                   s2_launch;
  logic                   s2_free;
  logic                   take;
  logic                   skid_valid_next;
  logic [3:0]             cpu_reads;

  logic                   decide_cmd_valid;
  logic [3:0]             decide_cmd_kind;
  logic                   decide_cmd_sub;
  logic [2:0]             decide_way;
  logic                   decide_tag_write;
  logic                   decide_dirty_write;
  logic [31:0]            decide_word;
  logic [LINE_DWORDS-1:0] decide_dirty_mask;
  logic                   decide_tree_write;
  logic [6:0]             decide_tree;
  logic                   decide_alloc;
  logic                   s4_lookup;
  logic                   s5_clk;
  logic                   s4_clk;

  function automatic logic may_allocate(lookup_t op_fields);
    if (op_fields.src == DEST_CPU) begin
      return op_fields.op == LK_READ;
    end
    return (op_fields.op == LK_READ) || (op_fields.op == LK_WRITE) || (op_fields.op == LK_SUBDWORD);
  endfunction

  // Gather the lookup fields
  always_comb begin
    incoming.src = lk_src;
    incoming.op = lk_op;
    incoming.id = lk_id;
    incoming.line_addr = lk_addr[ADDR_W-1:6];
    incoming.beat = lk_addr[5];
    incoming.line = lk_line;
    incoming.mask = lk_mask;
    incoming.bytes = lk_bytes;
    incoming.slot = lk_slot;
    incoming.core = lk_core;
    incoming.keep = lk_keep;
    incoming.way_mask = lk_way_mask;
    incoming.alloc = lk_alloc;
  end

  // Carry the snoop dirty update in the lookup fields
  always_comb begin
    reserved_op = '0;
    reserved_op.line_addr[9:2] = res_set;
    reserved_op.mask = res_strb;
  end

  // Check the set and the resources before the array read
  assign s2_set = s2.line_addr[9:2];
  assign s2_may_allocate = may_allocate(s2);
  assign s2_cpu_read = (s2.src == DEST_CPU) && (s2.op == LK_READ);

  always_comb begin
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      entry_match[e] = entry_valid[e] && (entry_set[e] == s2_set);
    end
  end

  assign set_busy = (s3_valid && (s3.line_addr[9:2] == s2_set))
                 || (s4_valid && (s4.line_addr[9:2] == s2_set))
                 || (s5_valid && (s5_set == s2_set))
                 || (|entry_match);

  // Count lookups in flight that may still take an entry
  assign entries_pending = 2'(s3_valid && !s3_reserved && may_allocate(s3))
                         + 2'(s4_valid && !s4_reserved && may_allocate(s4))
                         + 2'(s5_alloc);
  assign entry_ok = !s2_may_allocate || ({1'b0, free_entries} > {4'b0000, entries_pending});
  assign cpu_ok = !s2_cpu_read || (cpu_reads < 4'(CPU_READS));
  // Keep a place for a tracker command of this cycle as well
  assign queue_ok = queue_room_two;

  // The array write of stage 5 owns the macros in its cycle
  assign array_write = s5_valid && (s5_tag_lo_write || s5_tag_hi_write || s5_dirty_write);
  assign res_launch = res_valid && init_done && !array_write;
  assign s2_launch_early = s2_valid && init_done && !array_write && !res_valid && !set_busy && entry_ok && cpu_ok;
  assign s2_launch = s2_launch_early && queue_ok;
  assign queue_reserve = s2_launch;

  // Input register and skid buffer
  assign take = lk_valid && lk_ready;
  assign s2_free = !s2_valid || s2_launch;
  assign skid_valid_next = s2_free ? (skid_valid && take) : (skid_valid || take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      s2_valid <= 1'b0;
      lk_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (s2_free) begin
        s2_valid <= skid_valid || take;
      end
      lk_ready <= init_done && !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_free && skid_valid) begin
      s2 <= skid;
    end else if (s2_free && take) begin
      s2 <= incoming;
    end
    if (take && !(s2_free && !skid_valid)) begin
      skid <= incoming;
    end
  end

  // CPU read credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpu_reads <= '0;
    end else begin
      cpu_reads <= cpu_reads + 4'(s2_launch && s2_cpu_read) - 4'(hc_cpu_done);
    end
  end

  // Stage 3, array read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_launch || res_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (res_launch) begin
      s3 <= reserved_op;
      s3_reserved <= 1'b1;
      s3_entry <= res_entry;
      s3_way <= res_way;
    end else if (s2_launch) begin
      s3 <= s2;
      s3_reserved <= 1'b0;
    end
  end

  // Stage 4, words registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  slc_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4 <= s3;
    s4_reserved <= s3_reserved;
    s4_entry <= s3_entry;
    s4_way <= s3_way;
    s4_tag_lo <= tag_lo_rdata;
    s4_tag_hi <= tag_hi_rdata;
    s4_dirty <= dirty_rdata;
    s4_tree <= plru_read_tree;
    s4_hit_ways <= match_hit_ways;
    s4_hit_way <= match_hit_way;
    s4_victim_way <= match_victim_way;
  end

  assign plru_read_set = s3.line_addr[9:2];

  // Compare the tags as they leave the macros
  slc_tag_match u_match (
    .request_tag (({s3.line_addr[LINE_ADDR_W-1:10], s3.line_addr[1:0]})),
    .way_mask    (s3.way_mask),
    .tag_lo      (tag_lo_rdata),
    .tag_hi      (tag_hi_rdata),
    .tree        (plru_read_tree),
    .hit_ways    (match_hit_ways),
    .hit_way     (match_hit_way),
    .victim_way  (match_victim_way)
  );

  // Decide
  slc_tag_decide u_decide (
    .reserved          (s4_reserved),
    .src               (s4.src),
    .op                (s4.op),
    .line_addr         (s4.line_addr),
    .mask              (s4.mask),
    .core              (s4.core),
    .keep              (s4.keep),
    .way_mask          (s4.way_mask),
    .alloc             (s4.alloc),
    .reserved_way      (s4_way),
    .tag_lo            (s4_tag_lo),
    .tag_hi            (s4_tag_hi),
    .dirty             (s4_dirty),
    .tree              (s4_tree),
    .hit_ways          (s4_hit_ways),
    .hit_way           (s4_hit_way),
    .victim_way        (s4_victim_way),
    .cmd_valid         (decide_cmd_valid),
    .cmd_kind          (decide_cmd_kind),
    .cmd_sub           (decide_cmd_sub),
    .entry_alloc       (decide_alloc),
    .entry_victim_tag  (alloc_victim_tag),
    .entry_cores       (alloc_cores),
    .entry_dirty       (alloc_dirty),
    .entry_snoop       (alloc_snoop),
    .entry_snoop_write (alloc_snoop_write),
    .entry_evict       (alloc_evict),
    .entry_write       (alloc_write),
    .entry_read        (alloc_read),
    .entry_memwr       (alloc_memwr),
    .entry_fill        (alloc_fill),
    .way               (decide_way),
    .tag_write         (decide_tag_write),
    .dirty_write       (decide_dirty_write),
    .word              (decide_word),
    .dirty_mask        (decide_dirty_mask),
    .tree_write        (decide_tree_write),
    .tree_next         (decide_tree)
  );

  assign s4_lookup = s4_valid && !s4_reserved;
  assign alloc_offer = s4_lookup;
  assign alloc_valid = s4_lookup && decide_alloc;
  assign queue_release = s4_lookup && !decide_cmd_valid;

  // Direct command into the queue
  assign cmd_valid = s4_lookup && decide_cmd_valid;
  assign cmd_kind = decide_cmd_kind;
  assign cmd_addr = s4.line_addr;
  assign cmd_way = decide_way;
  assign cmd_mask = s4.mask;
  assign cmd_bytes = s4.bytes;
  assign cmd_sub = decide_cmd_sub;
  assign cmd_slot = s4.slot;
  assign cmd_dest = s4.src;
  assign cmd_id = s4.id;
  assign cmd_core = s4.core;
  assign cmd_single = (s4.src == DEST_IO) && !s4.line;
  assign cmd_beat = s4.beat;

  // Stage 5, decision register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_alloc <= 1'b0;
      s5_reserved <= 1'b0;
      s5_tag_lo_write <= 1'b0;
      s5_tag_hi_write <= 1'b0;
      s5_dirty_write <= 1'b0;
      s5_tree_write <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_alloc <= alloc_valid;
      s5_reserved <= s4_valid && s4_reserved;
      s5_tag_lo_write <= s4_valid && decide_tag_write && !decide_way[2];
      s5_tag_hi_write <= s4_valid && decide_tag_write && decide_way[2];
      s5_dirty_write <= s4_valid && decide_dirty_write;
      s5_tree_write <= s4_lookup && decide_tree_write;
    end
  end

  slc_clock_gate u_s5_gate (
    .clk       (clk),
    .enable    (s4_valid),
    .scan_en   (scan_en),
    .gated_clk (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_entry <= s4_entry;
    s5_set <= s4.line_addr[9:2];
    s5_way <= decide_way;
    s5_word <= decide_word;
    s5_dirty_mask <= decide_dirty_mask;
    s5_tree <= decide_tree;
    s5_tag_lo <= s4_tag_lo;
    s5_tag_hi <= s4_tag_hi;
    s5_dirty <= s4_dirty;
  end

  assign res_done = s5_valid && s5_reserved;
  assign res_done_entry = s5_entry;

  // Drive the macros
  assign tag_lo_ce = init_active || s5_tag_lo_write || s2_launch || res_launch;
  assign tag_hi_ce = init_active || s5_tag_hi_write || s2_launch || res_launch;
  assign dirty_ce = init_active || s5_dirty_write || s2_launch || res_launch;
  assign tag_lo_we = init_active || s5_tag_lo_write;
  assign tag_hi_we = init_active || s5_tag_hi_write;
  assign dirty_we = init_active || s5_dirty_write;

  always_comb begin
    if (init_active) begin
      array_addr = init_row;
    end else if (array_write) begin
      array_addr = s5_set;
    end else if (res_valid) begin
      array_addr = res_set;
    end else begin
      array_addr = s2_set;
    end
  end

  // Merge the updated way into the words read at stage 3
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tag_lo_wdata[32*k +: 32] = (s5_way == 3'(k)) ? s5_word : s5_tag_lo[32*k +: 32];
      tag_hi_wdata[32*k +: 32] = (s5_way == 3'(k + 4)) ? s5_word : s5_tag_hi[32*k +: 32];
    end
    for (int w = 0; w < WAYS; w++) begin
      dirty_wdata[16*w +: 16] = (s5_way == 3'(w)) ? s5_dirty_mask : s5_dirty[16*w +: 16];
    end
    if (init_active) begin
      tag_lo_wdata = '0;
      tag_hi_wdata = '0;
      dirty_wdata = '0;
    end
  end

  // Update the pseudo-LRU tree with the array write
  assign plru_write = init_active || s5_tree_write;
  assign plru_write_set = init_active ? init_row : s5_set;
  assign plru_write_tree = init_active ? 7'd0 : s5_tree;

endmodule
