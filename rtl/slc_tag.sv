// Tag and snoop filter partition

module slc_tag
  import slc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [TAG_CHAINS-1:0]  scan_in,
  output logic [TAG_CHAINS-1:0]  scan_out,
  output logic                   init_done,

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

  // Commands
  output logic                   tc_valid,
  input  logic                   tc_ready,
  output logic [3:0]             tc_kind,
  output logic [ADDR_W-1:6]      tc_addr,
  output logic [2:0]             tc_way,
  output logic [LINE_DWORDS-1:0] tc_mask,
  output logic [3:0]             tc_bytes,
  output logic                   tc_sub,
  output logic [SLOT_W-1:0]      tc_slot,
  output logic [WQ_W-1:0]        tc_line,
  output logic                   tc_snooped,
  output logic                   tc_dest,
  output logic [ID_W-1:0]        tc_id,
  output logic [1:0]             tc_core,
  output logic                   tc_single,
  output logic                   tc_beat,
  output logic                   tc_respond,
  output logic [ENTRY_W-1:0]     tc_entry,
  output logic                   tc_write,
  output logic [LINE_DWORDS-1:0] tc_write_mask,

  // Snoops
  output logic                   ts_valid,
  input  logic                   ts_ready,
  output logic [ADDR_W-1:6]      ts_addr,
  output logic [CORES-1:0]       ts_cores,
  output logic [ENTRY_W-1:0]     ts_entry,

  // Hub events
  input  logic                   hs_valid,
  input  logic [ENTRY_W-1:0]     hs_entry,
  input  logic [WQ_W-1:0]        hs_line,
  input  logic [LINE_DWORDS-1:0] hs_strb,
  input  logic                   hf_valid,
  input  logic [ENTRY_W-1:0]     hf_entry,
  input  logic                   hc_cpu_done
);

  localparam int QUEUE_PLACES = 4;

  logic                       rst_n_sync;
  logic                       init_active;
  logic [7:0]                 init_row;

  logic [TRACKER_ENTRIES-1:0] entry_valid;
  logic [TRACKER_ENTRIES-1:0][7:0] entry_set;
  logic [ENTRY_W-1:0]         free_entries;

  logic                       res_valid;
  logic [ENTRY_W-1:0]         res_entry;
  logic [7:0]                 res_set;
  logic [2:0]                 res_way;
  logic [LINE_DWORDS-1:0]     res_strb;
  logic                       res_launch;
  logic                       res_done;
  logic [ENTRY_W-1:0]         res_done_entry;

  logic                       queue_room_one;
  logic                       queue_room_two;
  logic                       queue_reserve;
  logic                       queue_release;

  logic                       a_valid;
  logic [3:0]                 a_kind;
  logic [LINE_ADDR_W-1:0]     a_addr;
  logic [2:0]                 a_way;
  logic [LINE_DWORDS-1:0]     a_mask;
  logic [3:0]                 a_bytes;
  logic                       a_sub;
  logic [SLOT_W-1:0]          a_slot;
  logic                       a_dest;
  logic [ID_W-1:0]            a_id;
  logic [1:0]                 a_core;
  logic                       a_single;
  logic                       a_beat;

  logic                       b_valid;
  logic [3:0]                 b_kind;
  logic [LINE_ADDR_W-1:0]     b_addr;
  logic [2:0]                 b_way;
  logic [LINE_DWORDS-1:0]     b_mask;
  logic [3:0]                 b_bytes;
  logic                       b_sub;
  logic [SLOT_W-1:0]          b_slot;
  logic [WQ_W-1:0]            b_line;
  logic                       b_snooped;
  logic                       b_dest;
  logic [ID_W-1:0]            b_id;
  logic [1:0]                 b_core;
  logic                       b_single;
  logic                       b_beat;
  logic                       b_respond;
  logic [ENTRY_W-1:0]         b_entry;
  logic                       b_write;
  logic [LINE_DWORDS-1:0]     b_write_mask;

  logic [CORES-1:0]           b_cores;
  logic                       snoop_direct;
  logic                       snoop_waiting;
  logic                       snoop_hold_free;
  logic                       snoop_load;
  logic                       direct_valid;
  logic [LINE_ADDR_W-1:0]     direct_addr;
  logic [ENTRY_W-1:0]         alloc_entry;
  logic [QUEUE_PLACES-1:0]    place_valid;
  logic [QUEUE_PLACES-1:0][7:0] place_set;

  logic                       alloc_offer;
  logic                       alloc_valid;
  logic [25:0]                alloc_victim_tag;
  logic [CORES-1:0]           alloc_cores;
  logic [LINE_DWORDS-1:0]     alloc_dirty;
  logic                       alloc_snoop;
  logic                       alloc_snoop_write;
  logic                       alloc_evict;
  logic                       alloc_write;
  logic                       alloc_read;
  logic                       alloc_memwr;
  logic                       alloc_fill;

  logic                       tag_lo_ce;
  logic                       tag_lo_we;
  logic                       tag_hi_ce;
  logic                       tag_hi_we;
  logic                       dirty_ce;
  logic                       dirty_we;
  logic [7:0]                 array_addr;
  logic [127:0]               tag_lo_wdata;
  logic [127:0]               tag_hi_wdata;
  logic [127:0]               dirty_wdata;
  logic [127:0]               tag_lo_rdata;
  logic [127:0]               tag_hi_rdata;
  logic [127:0]               dirty_rdata;

  logic [7:0]                 plru_read_set;
  logic [6:0]                 plru_read_tree;
  logic                       plru_write;
  logic [7:0]                 plru_write_set;
  logic [6:0]                 plru_write_tree;

  assign scan_out = '0;

  slc_reset_pipe #(.STAGES(RESET_STAGES - 1)) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_n_sync)
  );

  slc_tag_init u_init (
    .clk    (clk),
    .rst_n  (rst_n_sync),
    .active (init_active),
    .row    (init_row),
    .done   (init_done)
  );

  slc_tag_lookup u_lookup (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .scan_en           (scan_en),
    .init_active       (init_active),
    .init_row          (init_row),
    .init_done         (init_done),
    .lk_valid          (lk_valid),
    .lk_ready          (lk_ready),
    .lk_src            (lk_src),
    .lk_op             (lk_op),
    .lk_id             (lk_id),
    .lk_addr           (lk_addr),
    .lk_line           (lk_line),
    .lk_mask           (lk_mask),
    .lk_bytes          (lk_bytes),
    .lk_slot           (lk_slot),
    .lk_core           (lk_core),
    .lk_keep           (lk_keep),
    .lk_way_mask       (lk_way_mask),
    .lk_alloc          (lk_alloc),
    .entry_valid       (entry_valid),
    .entry_set         (entry_set),
    .free_entries      (free_entries),
    .res_valid         (res_valid),
    .res_entry         (res_entry),
    .res_set           (res_set),
    .res_way           (res_way),
    .res_strb          (res_strb),
    .res_launch        (res_launch),
    .res_done          (res_done),
    .res_done_entry    (res_done_entry),
    .queue_room_two    (queue_room_two),
    .queue_reserve     (queue_reserve),
    .queue_release     (queue_release),
    .hc_cpu_done       (hc_cpu_done),
    .cmd_valid         (a_valid),
    .cmd_kind          (a_kind),
    .cmd_addr          (a_addr),
    .cmd_way           (a_way),
    .cmd_mask          (a_mask),
    .cmd_bytes         (a_bytes),
    .cmd_sub           (a_sub),
    .cmd_slot          (a_slot),
    .cmd_dest          (a_dest),
    .cmd_id            (a_id),
    .cmd_core          (a_core),
    .cmd_single        (a_single),
    .cmd_beat          (a_beat),
    .alloc_offer       (alloc_offer),
    .alloc_valid       (alloc_valid),
    .alloc_victim_tag  (alloc_victim_tag),
    .alloc_cores       (alloc_cores),
    .alloc_dirty       (alloc_dirty),
    .alloc_snoop       (alloc_snoop),
    .alloc_snoop_write (alloc_snoop_write),
    .alloc_evict       (alloc_evict),
    .alloc_write       (alloc_write),
    .alloc_read        (alloc_read),
    .alloc_memwr       (alloc_memwr),
    .alloc_fill        (alloc_fill),
    .tag_lo_ce         (tag_lo_ce),
    .tag_lo_we         (tag_lo_we),
    .tag_hi_ce         (tag_hi_ce),
    .tag_hi_we         (tag_hi_we),
    .dirty_ce          (dirty_ce),
    .dirty_we          (dirty_we),
    .array_addr        (array_addr),
    .tag_lo_wdata      (tag_lo_wdata),
    .tag_hi_wdata      (tag_hi_wdata),
    .dirty_wdata       (dirty_wdata),
    .tag_lo_rdata      (tag_lo_rdata),
    .tag_hi_rdata      (tag_hi_rdata),
    .dirty_rdata       (dirty_rdata),
    .plru_read_set     (plru_read_set),
    .plru_read_tree    (plru_read_tree),
    .plru_write        (plru_write),
    .plru_write_set    (plru_write_set),
    .plru_write_tree   (plru_write_tree)
  );

  slc_tag_tracker u_tracker (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .scan_en           (scan_en),
    .alloc_offer       (alloc_offer),
    .alloc_valid       (alloc_valid),
    .alloc_addr        (a_addr),
    .alloc_way         (a_way),
    .alloc_victim_tag  (alloc_victim_tag),
    .alloc_cores       (alloc_cores),
    .alloc_dirty       (alloc_dirty),
    .alloc_mask        (a_mask),
    .alloc_bytes       (a_bytes),
    .alloc_slot        (a_slot),
    .alloc_dest        (a_dest),
    .alloc_id          (a_id),
    .alloc_core        (a_core),
    .alloc_single      (a_single),
    .alloc_beat        (a_beat),
    .alloc_snoop       (alloc_snoop),
    .alloc_snoop_write (alloc_snoop_write),
    .alloc_evict       (alloc_evict),
    .alloc_write       (alloc_write),
    .alloc_read        (alloc_read),
    .alloc_memwr       (alloc_memwr),
    .alloc_fill        (alloc_fill),
    .alloc_entry       (alloc_entry),
    .entry_valid       (entry_valid),
    .entry_set         (entry_set),
    .free_entries      (free_entries),
    .hs_valid          (hs_valid),
    .hs_entry          (hs_entry),
    .hs_line           (hs_line),
    .hs_strb           (hs_strb),
    .hf_valid          (hf_valid),
    .hf_entry          (hf_entry),
    .res_valid         (res_valid),
    .res_entry         (res_entry),
    .res_set           (res_set),
    .res_way           (res_way),
    .res_strb          (res_strb),
    .res_launch        (res_launch),
    .res_done          (res_done),
    .res_done_entry    (res_done_entry),
    .snoop_direct      (snoop_direct),
    .snoop_waiting     (snoop_waiting),
    .snoop_hold_free   (snoop_hold_free),
    .snoop_load        (snoop_load),
    .queue_room_one    (queue_room_one),
    .cmd_valid         (b_valid),
    .cmd_kind          (b_kind),
    .cmd_addr          (b_addr),
    .cmd_way           (b_way),
    .cmd_mask          (b_mask),
    .cmd_bytes         (b_bytes),
    .cmd_sub           (b_sub),
    .cmd_slot          (b_slot),
    .cmd_line          (b_line),
    .cmd_snooped       (b_snooped),
    .cmd_dest          (b_dest),
    .cmd_id            (b_id),
    .cmd_core          (b_core),
    .cmd_cores         (b_cores),
    .cmd_single        (b_single),
    .cmd_beat          (b_beat),
    .cmd_respond       (b_respond),
    .cmd_entry         (b_entry),
    .cmd_write         (b_write),
    .cmd_write_mask    (b_write_mask)
  );

  // Snoop of a new entry, taken straight from the decision
  assign direct_valid = alloc_valid && alloc_snoop;
  assign direct_addr = {alloc_victim_tag[25:2], a_addr[9:2], alloc_victim_tag[1:0]};

  slc_tag_snoop #(
    .PLACES (QUEUE_PLACES)
  ) u_snoop (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .direct_valid (direct_valid),
    .direct_addr  (direct_addr),
    .direct_cores (alloc_cores),
    .direct_entry (alloc_entry),
    .direct_taken (snoop_direct),
    .waiting      (snoop_waiting),
    .hold_free    (snoop_hold_free),
    .hold_load    (snoop_load),
    .load_addr    (b_addr),
    .load_cores   (b_cores),
    .load_entry   (b_entry),
    .place_valid  (place_valid),
    .place_set    (place_set),
    .ts_valid     (ts_valid),
    .ts_ready     (ts_ready),
    .ts_addr      (ts_addr),
    .ts_cores     (ts_cores),
    .ts_entry     (ts_entry)
  );

  slc_tag_queue #(
    .PLACES (QUEUE_PLACES)
  ) u_queue (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .scan_en       (scan_en),
    .reserve       (queue_reserve),
    .release_slot  (queue_release),
    .room_one      (queue_room_one),
    .room_two      (queue_room_two),
    .a_valid       (a_valid),
    .a_kind        (a_kind),
    .a_addr        (a_addr),
    .a_way         (a_way),
    .a_mask        (a_mask),
    .a_bytes       (a_bytes),
    .a_sub         (a_sub),
    .a_slot        (a_slot),
    .a_dest        (a_dest),
    .a_id          (a_id),
    .a_core        (a_core),
    .a_single      (a_single),
    .a_beat        (a_beat),
    .b_valid       (b_valid),
    .b_kind        (b_kind),
    .b_addr        (b_addr),
    .b_way         (b_way),
    .b_mask        (b_mask),
    .b_bytes       (b_bytes),
    .b_sub         (b_sub),
    .b_slot        (b_slot),
    .b_line        (b_line),
    .b_snooped     (b_snooped),
    .b_dest        (b_dest),
    .b_id          (b_id),
    .b_core        (b_core),
    .b_single      (b_single),
    .b_beat        (b_beat),
    .b_respond     (b_respond),
    .b_entry       (b_entry),
    .b_write       (b_write),
    .b_write_mask  (b_write_mask),
    .place_valid   (place_valid),
    .place_set     (place_set),
    .tc_valid      (tc_valid),
    .tc_ready      (tc_ready),
    .tc_kind       (tc_kind),
    .tc_addr       (tc_addr),
    .tc_way        (tc_way),
    .tc_mask       (tc_mask),
    .tc_bytes      (tc_bytes),
    .tc_sub        (tc_sub),
    .tc_slot       (tc_slot),
    .tc_line       (tc_line),
    .tc_snooped    (tc_snooped),
    .tc_dest       (tc_dest),
    .tc_id         (tc_id),
    .tc_core       (tc_core),
    .tc_single     (tc_single),
    .tc_beat       (tc_beat),
    .tc_respond    (tc_respond),
    .tc_entry      (tc_entry),
    .tc_write      (tc_write),
    .tc_write_mask (tc_write_mask)
  );

  slc_tag_plru u_plru (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_set     (plru_read_set),
    .read_tree    (plru_read_tree),
    .write_enable (plru_write),
    .write_set    (plru_write_set),
    .write_tree   (plru_write_tree)
  );

  // Tag words, ways 0 to 3 and 4 to 7
  slc_sram_256x128 u_tag_lo (
    .clk   (clk),
    .ce    (tag_lo_ce),
    .we    (tag_lo_we),
    .addr  (array_addr),
    .wdata (tag_lo_wdata),
    .rdata (tag_lo_rdata)
  );

  slc_sram_256x128 u_tag_hi (
    .clk   (clk),
    .ce    (tag_hi_ce),
    .we    (tag_hi_we),
    .addr  (array_addr),
    .wdata (tag_hi_wdata),
    .rdata (tag_hi_rdata)
  );

  // Dirty masks, 16 bits per way
  slc_sram_256x128 u_dirty (
    .clk   (clk),
    .ce    (dirty_ce),
    .we    (dirty_we),
    .addr  (array_addr),
    .wdata (dirty_wdata),
    .rdata (dirty_rdata)
  );

endmodule
