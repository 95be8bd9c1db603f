// Leda-SLC slice

module slc import slc_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [CHAINS-1:0]         scan_in,
  output logic [CHAINS-1:0]         scan_out,

  input  logic                      io_req_valid,
  output logic                      io_req_ready,
  input  logic [1:0]                io_req_op,
  input  logic [ID_W-1:0]           io_req_id,
  input  logic [ADDR_W-1:0]         io_req_addr,
  input  logic [1:0]                io_req_size,
  input  logic                      io_req_last,
  input  logic [BEAT_W-1:0]         io_req_data,
  input  logic [BEAT_DWORDS-1:0]    io_req_strb,

  output logic                      io_rsp_valid,
  input  logic                      io_rsp_ready,
  output logic [ID_W-1:0]           io_rsp_id,
  output logic                      io_rsp_op,
  output logic                      io_rsp_last,
  output logic [BEAT_W-1:0]         io_rsp_data,

  input  logic                      cpu_req_valid,
  output logic                      cpu_req_ready,
  input  logic [1:0]                cpu_req_op,
  input  logic [ID_W-1:0]           cpu_req_id,
  input  logic [ADDR_W-1:0]         cpu_req_addr,
  input  logic [1:0]                cpu_req_size,
  input  logic                      cpu_req_last,
  input  logic [BEAT_W-1:0]         cpu_req_data,
  input  logic [BEAT_DWORDS-1:0]    cpu_req_strb,
  input  logic [1:0]                cpu_req_core,
  input  logic                      cpu_req_keep,

  output logic                      cpu_rsp_valid,
  input  logic                      cpu_rsp_ready,
  output logic [ID_W-1:0]           cpu_rsp_id,
  output logic                      cpu_rsp_op,
  output logic                      cpu_rsp_last,
  output logic [BEAT_W-1:0]         cpu_rsp_data,

  output logic                      snp_req_valid,
  input  logic                      snp_req_ready,
  output logic [ADDR_W-1:0]         snp_req_addr,
  output logic [CORES-1:0]          snp_req_cores,
  output logic [SNOOP_ID_W-1:0]     snp_req_id,

  input  logic                      snp_rsp_valid,
  output logic                      snp_rsp_ready,
  input  logic [SNOOP_ID_W-1:0]     snp_rsp_id,
  input  logic                      snp_rsp_last,
  input  logic [BEAT_W-1:0]         snp_rsp_data,
  input  logic [BEAT_DWORDS-1:0]    snp_rsp_strb,

  output logic                      mem_rd_valid,
  input  logic                      mem_rd_ready,
  output logic [ADDR_W-1:0]         mem_rd_addr,
  output logic [ID_W-1:0]           mem_rd_id,

  output logic                      mem_wr_valid,
  input  logic                      mem_wr_ready,
  output logic [ADDR_W-1:0]         mem_wr_addr,
  output logic                      mem_wr_last,
  output logic [BEAT_W-1:0]         mem_wr_data,
  output logic [4*BEAT_DWORDS-1:0]  mem_wr_strb,

  input  logic                      mem_rsp_valid,
  output logic                      mem_rsp_ready,
  input  logic [ID_W-1:0]           mem_rsp_id,
  input  logic                      mem_rsp_last,
  input  logic [BEAT_W-1:0]         mem_rsp_data,

  input  logic [299:0]              fab_s_in,
  output logic [299:0]              fab_s_out,
  input  logic [299:0]              fab_n_in,
  output logic [299:0]              fab_n_out
);

  logic                          rst_n_q;
  logic                          rst_n_sync;
  logic                          rst_n_port;
  logic                          init_done;

  // Lookups
  logic                          lk_valid;
  logic                          lk_ready;
  logic                          lk_src;
  logic [2:0]                    lk_op;
  logic [ID_W-1:0]               lk_id;
  logic [ADDR_W-1:0]             lk_addr;
  logic                          lk_line;
  logic [LINE_DWORDS-1:0]        lk_mask;
  logic [3:0]                    lk_bytes;
  logic [SLOT_W-1:0]             lk_slot;
  logic [1:0]                    lk_core;
  logic                          lk_keep;
  logic [WAYS-1:0]               lk_way_mask;
  logic                          lk_alloc;

  // Tag commands and events
  logic                          tc_valid;
  logic                          tc_ready;
  logic [3:0]                    tc_kind;
  logic [ADDR_W-1:6]             tc_addr;
  logic [2:0]                    tc_way;
  logic [LINE_DWORDS-1:0]        tc_mask;
  logic [3:0]                    tc_bytes;
  logic                          tc_sub;
  logic [SLOT_W-1:0]             tc_slot;
  logic [WQ_W-1:0]               tc_line;
  logic                          tc_snooped;
  logic                          tc_dest;
  logic [ID_W-1:0]               tc_id;
  logic [1:0]                    tc_core;
  logic                          tc_single;
  logic                          tc_beat;
  logic                          tc_respond;
  logic [ENTRY_W-1:0]            tc_entry;
  logic                          tc_write;
  logic [LINE_DWORDS-1:0]        tc_write_mask;
  logic                          ts_valid;
  logic                          ts_ready;
  logic [ADDR_W-1:6]             ts_addr;
  logic [CORES-1:0]              ts_cores;
  logic [ENTRY_W-1:0]            ts_entry;
  logic                          hs_valid;
  logic [ENTRY_W-1:0]            hs_entry;
  logic [WQ_W-1:0]               hs_line;
  logic [LINE_DWORDS-1:0]        hs_strb;
  logic                          hf_valid;
  logic [ENTRY_W-1:0]            hf_entry;
  logic                          hc_cpu_done;

  // Bank ports
  logic [3:0]                    cmd_valid;
  logic [3:0]                    cmd_ready;
  logic [3:0]                    cmd_write;
  logic [3:0][7:0]               cmd_row;
  logic [3:0]                    cmd_group;
  logic [3:0]                    cmd_beat;
  logic [3:0]                    cmd_last;
  logic [3:0][BEAT_DWORDS-1:0]   cmd_strb;
  logic [3:0][BEAT_W-1:0]        cmd_data;
  logic [3:0]                    cmd_single;
  logic [3:0][RTAG_W-1:0]        cmd_rtag;
  logic [3:0]                    rsp_valid;
  logic [3:0]                    rsp_ready;
  logic [3:0][BEAT_W-1:0]        rsp_data;
  logic [3:0]                    rsp_beat;
  logic [3:0]                    rsp_last;
  logic [3:0][RTAG_W-1:0]        rsp_rtag;

  // Front end and hub
  logic                          wb_read_valid;
  logic [5:0]                    wb_read_addr;
  logic [BEAT_W-1:0]             wb_read_data;
  logic [WB_SLOTS-1:0]           slot_release;
  logic                          bank_io_slot;
  logic                          bank_io_valid;
  logic                          bank_cpu_slot;
  logic                          bank_cpu_valid;
  logic [BEAT_W-1:0]             return_data;
  logic                          return_last;
  logic [ID_W-1:0]               return_id;
  logic [2:0]                    return_index;
  logic                          io_room;
  logic                          cpu_room;
  logic                          mem_io_valid;
  logic                          mem_cpu_valid;
  logic                          mem_last;
  logic [ID_W-1:0]               mem_id;
  logic [BEAT_W-1:0]             mem_data;
  logic                          mem_io_grant;
  logic                          mem_cpu_grant;
  logic                          ack_io_valid;
  logic [ID_W-1:0]               ack_io_id;
  logic                          ack_io_grant;
  logic                          ack_cpu_valid;
  logic [ID_W-1:0]               ack_cpu_id;
  logic                          ack_cpu_grant;
  logic [1:0]                    ack_cpu_bank;
  logic                          ack_cpu_done;
  logic                          cpu_done;
  logic [2:0]                    cpu_done_index;

  // Top scan chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // Register the reset port once for the top and the partitions
  // The partitions take this copy instead of the port, so their pipelines are one stage shorter and every
  // register still leaves reset on the same edge.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  slc_reset_pipe #(
    .STAGES (RESET_STAGES - 1)
  ) u_reset_pipe (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .rst_n_sync (rst_n_sync)
  );

  // Reset the registers behind the valid and ready ports from the port as well
  // They then enter reset on the first edge that samples rst_n low and leave it with every other register.
  // rst_n reaches them unregistered from the north edge, so no other register takes this copy.
  assign rst_n_port = rst_n && rst_n_sync;

  slc_front u_front (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .rst_n_port     (rst_n_port),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .io_req_valid   (io_req_valid),
    .io_req_ready   (io_req_ready),
    .io_req_op      (io_req_op),
    .io_req_id      (io_req_id),
    .io_req_addr    (io_req_addr),
    .io_req_size    (io_req_size),
    .io_req_data    (io_req_data),
    .io_req_strb    (io_req_strb),
    .io_rsp_valid   (io_rsp_valid),
    .io_rsp_ready   (io_rsp_ready),
    .io_rsp_id      (io_rsp_id),
    .io_rsp_op      (io_rsp_op),
    .io_rsp_last    (io_rsp_last),
    .io_rsp_data    (io_rsp_data),
    .cpu_req_valid  (cpu_req_valid),
    .cpu_req_ready  (cpu_req_ready),
    .cpu_req_op     (cpu_req_op),
    .cpu_req_id     (cpu_req_id),
    .cpu_req_addr   (cpu_req_addr),
    .cpu_req_data   (cpu_req_data),
    .cpu_req_strb   (cpu_req_strb),
    .cpu_req_core   (cpu_req_core),
    .cpu_req_keep   (cpu_req_keep),
    .cpu_rsp_valid  (cpu_rsp_valid),
    .cpu_rsp_ready  (cpu_rsp_ready),
    .cpu_rsp_id     (cpu_rsp_id),
    .cpu_rsp_op     (cpu_rsp_op),
    .cpu_rsp_last   (cpu_rsp_last),
    .cpu_rsp_data   (cpu_rsp_data),
    .lk_valid       (lk_valid),
    .lk_ready       (lk_ready),
    .lk_src         (lk_src),
    .lk_op          (lk_op),
    .lk_id          (lk_id),
    .lk_addr        (lk_addr),
    .lk_line        (lk_line),
    .lk_mask        (lk_mask),
    .lk_bytes       (lk_bytes),
    .lk_slot        (lk_slot),
    .lk_core        (lk_core),
    .lk_keep        (lk_keep),
    .lk_way_mask    (lk_way_mask),
    .lk_alloc       (lk_alloc),
    .wb_read_valid  (wb_read_valid),
    .wb_read_addr   (wb_read_addr),
    .wb_read_data   (wb_read_data),
    .slot_release   (slot_release),
    .bank_data      (return_data),
    .bank_last      (return_last),
    .bank_id        (return_id),
    .bank_index     (return_index),
    .bank_io_slot   (bank_io_slot),
    .bank_io_valid  (bank_io_valid),
    .bank_cpu_slot  (bank_cpu_slot),
    .bank_cpu_valid (bank_cpu_valid),
    .io_room        (io_room),
    .cpu_room       (cpu_room),
    .mem_io_valid   (mem_io_valid),
    .mem_cpu_valid  (mem_cpu_valid),
    .mem_last       (mem_last),
    .mem_id         (mem_id),
    .mem_data       (mem_data),
    .mem_io_grant   (mem_io_grant),
    .mem_cpu_grant  (mem_cpu_grant),
    .ack_io_valid   (ack_io_valid),
    .ack_io_id      (ack_io_id),
    .ack_io_grant   (ack_io_grant),
    .ack_cpu_valid  (ack_cpu_valid),
    .ack_cpu_id     (ack_cpu_id),
    .ack_cpu_grant  (ack_cpu_grant),
    .ack_cpu_bank   (ack_cpu_bank),
    .ack_cpu_done   (ack_cpu_done),
    .cpu_done       (cpu_done),
    .cpu_done_index (cpu_done_index)
  );

  slc_tag u_tag (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .scan_in     (scan_in[26 +: TAG_CHAINS]),
    .scan_out    (scan_out[26 +: TAG_CHAINS]),
    .init_done   (init_done),
    .lk_valid    (lk_valid),
    .lk_ready    (lk_ready),
    .lk_src      (lk_src),
    .lk_op       (lk_op),
    .lk_id       (lk_id),
    .lk_addr     (lk_addr),
    .lk_line     (lk_line),
    .lk_mask     (lk_mask),
    .lk_bytes    (lk_bytes),
    .lk_slot     (lk_slot),
    .lk_core     (lk_core),
    .lk_keep     (lk_keep),
    .lk_way_mask (lk_way_mask),
    .lk_alloc    (lk_alloc),
    .tc_valid    (tc_valid),
    .tc_ready    (tc_ready),
    .tc_kind     (tc_kind),
    .tc_addr     (tc_addr),
    .tc_way      (tc_way),
    .tc_mask     (tc_mask),
    .tc_bytes    (tc_bytes),
    .tc_sub      (tc_sub),
    .tc_slot     (tc_slot),
    .tc_line     (tc_line),
    .tc_snooped  (tc_snooped),
    .tc_dest     (tc_dest),
    .tc_id       (tc_id),
    .tc_core     (tc_core),
    .tc_single   (tc_single),
    .tc_beat     (tc_beat),
    .tc_respond  (tc_respond),
    .tc_entry    (tc_entry),
    .tc_write    (tc_write),
    .tc_write_mask (tc_write_mask),
    .ts_valid    (ts_valid),
    .ts_ready    (ts_ready),
    .ts_addr     (ts_addr),
    .ts_cores    (ts_cores),
    .ts_entry    (ts_entry),
    .hs_valid    (hs_valid),
    .hs_entry    (hs_entry),
    .hs_line     (hs_line),
    .hs_strb     (hs_strb),
    .hf_valid    (hf_valid),
    .hf_entry    (hf_entry),
    .hc_cpu_done (hc_cpu_done)
  );

  slc_hub u_hub (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .rst_n_port     (rst_n_port),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .tc_valid       (tc_valid),
    .tc_ready       (tc_ready),
    .tc_kind        (tc_kind),
    .tc_addr        (tc_addr),
    .tc_way         (tc_way),
    .tc_mask        (tc_mask),
    .tc_bytes       (tc_bytes),
    .tc_sub         (tc_sub),
    .tc_slot        (tc_slot),
    .tc_line        (tc_line),
    .tc_snooped     (tc_snooped),
    .tc_dest        (tc_dest),
    .tc_id          (tc_id),
    .tc_core        (tc_core),
    .tc_single      (tc_single),
    .tc_beat        (tc_beat),
    .tc_respond     (tc_respond),
    .tc_entry       (tc_entry),
    .tc_write       (tc_write),
    .tc_write_mask  (tc_write_mask),
    .ts_valid       (ts_valid),
    .ts_ready       (ts_ready),
    .ts_addr        (ts_addr),
    .ts_cores       (ts_cores),
    .ts_entry       (ts_entry),
    .hs_valid       (hs_valid),
    .hs_entry       (hs_entry),
    .hs_line        (hs_line),
    .hs_strb        (hs_strb),
    .hf_valid       (hf_valid),
    .hf_entry       (hf_entry),
    .hc_cpu_done    (hc_cpu_done),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_write      (cmd_write),
    .cmd_row        (cmd_row),
    .cmd_group      (cmd_group),
    .cmd_beat       (cmd_beat),
    .cmd_last       (cmd_last),
    .cmd_strb       (cmd_strb),
    .cmd_data       (cmd_data),
    .cmd_single     (cmd_single),
    .cmd_rtag       (cmd_rtag),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_beat       (rsp_beat),
    .rsp_last       (rsp_last),
    .rsp_rtag       (rsp_rtag),
    .return_data    (return_data),
    .return_last    (return_last),
    .return_id      (return_id),
    .return_index   (return_index),
    .wb_read_valid  (wb_read_valid),
    .wb_read_addr   (wb_read_addr),
    .wb_read_data   (wb_read_data),
    .slot_release   (slot_release),
    .bank_io_slot   (bank_io_slot),
    .bank_io_valid  (bank_io_valid),
    .bank_cpu_slot  (bank_cpu_slot),
    .bank_cpu_valid (bank_cpu_valid),
    .io_room        (io_room),
    .cpu_room       (cpu_room),
    .mem_io_valid   (mem_io_valid),
    .mem_cpu_valid  (mem_cpu_valid),
    .mem_last       (mem_last),
    .mem_id         (mem_id),
    .mem_data       (mem_data),
    .mem_io_grant   (mem_io_grant),
    .mem_cpu_grant  (mem_cpu_grant),
    .ack_io_valid   (ack_io_valid),
    .ack_io_id      (ack_io_id),
    .ack_io_grant   (ack_io_grant),
    .ack_cpu_valid  (ack_cpu_valid),
    .ack_cpu_id     (ack_cpu_id),
    .ack_cpu_grant  (ack_cpu_grant),
    .ack_cpu_bank   (ack_cpu_bank),
    .ack_cpu_done   (ack_cpu_done),
    .cpu_done       (cpu_done),
    .cpu_done_index (cpu_done_index),
    .snp_req_valid  (snp_req_valid),
    .snp_req_ready  (snp_req_ready),
    .snp_req_addr   (snp_req_addr),
    .snp_req_cores  (snp_req_cores),
    .snp_req_id     (snp_req_id),
    .snp_rsp_valid  (snp_rsp_valid),
    .snp_rsp_ready  (snp_rsp_ready),
    .snp_rsp_id     (snp_rsp_id),
    .snp_rsp_last   (snp_rsp_last),
    .snp_rsp_data   (snp_rsp_data),
    .snp_rsp_strb   (snp_rsp_strb),
    .mem_rd_valid   (mem_rd_valid),
    .mem_rd_ready   (mem_rd_ready),
    .mem_rd_addr    (mem_rd_addr),
    .mem_rd_id      (mem_rd_id),
    .mem_wr_valid   (mem_wr_valid),
    .mem_wr_ready   (mem_wr_ready),
    .mem_wr_addr    (mem_wr_addr),
    .mem_wr_last    (mem_wr_last),
    .mem_wr_data    (mem_wr_data),
    .mem_wr_strb    (mem_wr_strb),
    .mem_rsp_valid  (mem_rsp_valid),
    .mem_rsp_ready  (mem_rsp_ready),
    .mem_rsp_id     (mem_rsp_id),
    .mem_rsp_last   (mem_rsp_last),
    .mem_rsp_data   (mem_rsp_data)
  );

  // Data banks, one per set[1:0]
  slc_bank u_bank0 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .scan_in    (scan_in[10 +: BANK_CHAINS]),
    .scan_out   (scan_out[10 +: BANK_CHAINS]),
    .cmd_valid  (cmd_valid[0]),
    .cmd_ready  (cmd_ready[0]),
    .cmd_write  (cmd_write[0]),
    .cmd_row    (cmd_row[0]),
    .cmd_group  (cmd_group[0]),
    .cmd_beat   (cmd_beat[0]),
    .cmd_last   (cmd_last[0]),
    .cmd_strb   (cmd_strb[0]),
    .cmd_data   (cmd_data[0]),
    .cmd_single (cmd_single[0]),
    .cmd_rtag   (cmd_rtag[0]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_ready  (rsp_ready[0]),
    .rsp_data   (rsp_data[0]),
    .rsp_beat   (rsp_beat[0]),
    .rsp_last   (rsp_last[0]),
    .rsp_rtag   (rsp_rtag[0])
  );

  slc_bank u_bank1 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .scan_in    (scan_in[14 +: BANK_CHAINS]),
    .scan_out   (scan_out[14 +: BANK_CHAINS]),
    .cmd_valid  (cmd_valid[1]),
    .cmd_ready  (cmd_ready[1]),
    .cmd_write  (cmd_write[1]),
    .cmd_row    (cmd_row[1]),
    .cmd_group  (cmd_group[1]),
    .cmd_beat   (cmd_beat[1]),
    .cmd_last   (cmd_last[1]),
    .cmd_strb   (cmd_strb[1]),
    .cmd_data   (cmd_data[1]),
    .cmd_single (cmd_single[1]),
    .cmd_rtag   (cmd_rtag[1]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_ready  (rsp_ready[1]),
    .rsp_data   (rsp_data[1]),
    .rsp_beat   (rsp_beat[1]),
    .rsp_last   (rsp_last[1]),
    .rsp_rtag   (rsp_rtag[1])
  );

  slc_bank u_bank2 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .scan_in    (scan_in[18 +: BANK_CHAINS]),
    .scan_out   (scan_out[18 +: BANK_CHAINS]),
    .cmd_valid  (cmd_valid[2]),
    .cmd_ready  (cmd_ready[2]),
    .cmd_write  (cmd_write[2]),
    .cmd_row    (cmd_row[2]),
    .cmd_group  (cmd_group[2]),
    .cmd_beat   (cmd_beat[2]),
    .cmd_last   (cmd_last[2]),
    .cmd_strb   (cmd_strb[2]),
    .cmd_data   (cmd_data[2]),
    .cmd_single (cmd_single[2]),
    .cmd_rtag   (cmd_rtag[2]),
    .rsp_valid  (rsp_valid[2]),
    .rsp_ready  (rsp_ready[2]),
    .rsp_data   (rsp_data[2]),
    .rsp_beat   (rsp_beat[2]),
    .rsp_last   (rsp_last[2]),
    .rsp_rtag   (rsp_rtag[2])
  );

  slc_bank u_bank3 (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .scan_in    (scan_in[22 +: BANK_CHAINS]),
    .scan_out   (scan_out[22 +: BANK_CHAINS]),
    .cmd_valid  (cmd_valid[3]),
    .cmd_ready  (cmd_ready[3]),
    .cmd_write  (cmd_write[3]),
    .cmd_row    (cmd_row[3]),
    .cmd_group  (cmd_group[3]),
    .cmd_beat   (cmd_beat[3]),
    .cmd_last   (cmd_last[3]),
    .cmd_strb   (cmd_strb[3]),
    .cmd_data   (cmd_data[3]),
    .cmd_single (cmd_single[3]),
    .cmd_rtag   (cmd_rtag[3]),
    .rsp_valid  (rsp_valid[3]),
    .rsp_ready  (rsp_ready[3]),
    .rsp_data   (rsp_data[3]),
    .rsp_beat   (rsp_beat[3]),
    .rsp_last   (rsp_last[3]),
    .rsp_rtag   (rsp_rtag[3])
  );

  // Fabric links
  slc_link u_link_s (
    .clk      (clk),
    .link_in  (fab_s_in),
    .link_out (fab_s_out)
  );

  slc_link u_link_n (
    .clk      (clk),
    .link_in  (fab_n_in),
    .link_out (fab_n_out)
  );

endmodule
