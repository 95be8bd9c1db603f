// Hub

module slc_hub import slc_pkg::*; (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_n_port,
  input  logic                          scan_en,
  input  logic                          init_done,

  input  logic                          tc_valid,
  output logic                          tc_ready,
  input  logic [3:0]                    tc_kind,
  input  logic [ADDR_W-1:6]             tc_addr,
  input  logic [2:0]                    tc_way,
  input  logic [LINE_DWORDS-1:0]        tc_mask,
  input  logic [3:0]                    tc_bytes,
  input  logic                          tc_sub,
  input  logic [SLOT_W-1:0]             tc_slot,
  input  logic [WQ_W-1:0]               tc_line,
  input  logic                          tc_snooped,
  input  logic                          tc_dest,
  input  logic [ID_W-1:0]               tc_id,
  input  logic [1:0]                    tc_core,
  input  logic                          tc_single,
  input  logic                          tc_beat,
  input  logic                          tc_respond,
  input  logic [ENTRY_W-1:0]            tc_entry,
  input  logic                          tc_write,
  input  logic [LINE_DWORDS-1:0]        tc_write_mask,

  input  logic                          ts_valid,
  output logic                          ts_ready,
  input  logic [ADDR_W-1:6]             ts_addr,
  input  logic [CORES-1:0]              ts_cores,
  input  logic [ENTRY_W-1:0]            ts_entry,

  output logic                          hs_valid,
  output logic [ENTRY_W-1:0]            hs_entry,
  output logic [WQ_W-1:0]               hs_line,
  output logic [LINE_DWORDS-1:0]        hs_strb,
  output logic                          hf_valid,
  output logic [ENTRY_W-1:0]            hf_entry,
  output logic                          hc_cpu_done,

  output logic [3:0]                    cmd_valid,
  input  logic [3:0]                    cmd_ready,
  output logic [3:0]                    cmd_write,
  output logic [3:0][7:0]               cmd_row,
  output logic [3:0]                    cmd_group,
  output logic [3:0]                    cmd_beat,
  output logic [3:0]                    cmd_last,
  output logic [3:0][BEAT_DWORDS-1:0]   cmd_strb,
  output logic [3:0][BEAT_W-1:0]        cmd_data,
  output logic [3:0]                    cmd_single,
  output logic [3:0][RTAG_W-1:0]        cmd_rtag,

  input  logic [3:0]                    rsp_valid,
  output logic [3:0]                    rsp_ready,
  input  logic [3:0][BEAT_W-1:0]        rsp_data,
  input  logic [3:0]                    rsp_beat,
  input  logic [3:0]                    rsp_last,
  input  logic [3:0][RTAG_W-1:0]        rsp_rtag,
  output logic [BEAT_W-1:0]             return_data,
  output logic                          return_last,
  output logic [ID_W-1:0]               return_id,
  output logic [2:0]                    return_index,

  output logic                          wb_read_valid,
  output logic [5:0]                    wb_read_addr,
  input  logic [BEAT_W-1:0]             wb_read_data,
  output logic [WB_SLOTS-1:0]           slot_release,

  output logic                          bank_io_slot,
  output logic                          bank_io_valid,
  output logic                          bank_cpu_slot,
  output logic                          bank_cpu_valid,
  input  logic                          io_room,
  input  logic                          cpu_room,

  output logic                          mem_io_valid,
  output logic                          mem_cpu_valid,
  output logic                          mem_last,
  output logic [ID_W-1:0]               mem_id,
  output logic [BEAT_W-1:0]             mem_data,
  input  logic                          mem_io_grant,
  input  logic                          mem_cpu_grant,

  output logic                          ack_io_valid,
  output logic [ID_W-1:0]               ack_io_id,
  input  logic                          ack_io_grant,
  output logic                          ack_cpu_valid,
  output logic [ID_W-1:0]               ack_cpu_id,
  output logic [1:0]                    ack_cpu_bank,
  input  logic                          ack_cpu_grant,
  input  logic                          ack_cpu_done,

  input  logic                          cpu_done,
  input  logic [2:0]                    cpu_done_index,

  output logic                          snp_req_valid,
  input  logic                          snp_req_ready,
  output logic [ADDR_W-1:0]             snp_req_addr,
  output logic [CORES-1:0]              snp_req_cores,
  output logic [SNOOP_ID_W-1:0]         snp_req_id,

  input  logic                          snp_rsp_valid,
  output logic                          snp_rsp_ready,
  input  logic [SNOOP_ID_W-1:0]         snp_rsp_id,
  input  logic                          snp_rsp_last,
  input  logic [BEAT_W-1:0]             snp_rsp_data,
  input  logic [BEAT_DWORDS-1:0]        snp_rsp_strb,

  output logic                          mem_rd_valid,
  input  logic                          mem_rd_ready,
  output logic [ADDR_W-1:0]             mem_rd_addr,
  output logic [ID_W-1:0]               mem_rd_id,

  output logic                          mem_wr_valid,
  input  logic                          mem_wr_ready,
  output logic [ADDR_W-1:0]             mem_wr_addr,
  output logic                          mem_wr_last,
  output logic [BEAT_W-1:0]             mem_wr_data,
  output logic [4*BEAT_DWORDS-1:0]      mem_wr_strb,

  input  logic                          mem_rsp_valid,
  output logic                          mem_rsp_ready,
  input  logic [ID_W-1:0]               mem_rsp_id,
  input  logic                          mem_rsp_last,
  input  logic [BEAT_W-1:0]             mem_rsp_data
);

  // Memory reads in flight, one id each
  localparam int READS = 8;
  localparam int READ_W = 3;

  // Tag commands waiting per bank
  localparam int QUEUE_DEPTH = 3;

  // Bank return routing tag: route, spare bit, CPU read entry, response id
  localparam logic [1:0] ROUTE_IO = 2'd0;
  localparam logic [1:0] ROUTE_CPU = 2'd1;
  localparam logic [1:0] ROUTE_WQ = 2'd2;

  // Command kind, decoded on entry so that the head needs no compare
  typedef struct packed {
    logic read;
    logic write;
    logic evict;
    logic fill;
    logic memrd;
    logic memwr;
    logic snpwr;
    logic ack;
  } kind_t;

  typedef struct packed {
    kind_t                  kind;
    logic [LINE_ADDR_W-1:0] addr;
    logic [2:0]             way;
    logic [LINE_DWORDS-1:0] mask;
    logic [3:0]             bytes;
    logic                   sub;
    logic [SLOT_W-1:0]      slot;
    logic [WQ_W-1:0]        line;
    logic                   snooped;
    logic                   dest;
    logic [ID_W-1:0]        id;
    logic                   single;
    logic                   beat;
    logic                   respond;
    logic [ENTRY_W-1:0]     entry;
    logic [2:0]             index;
    logic                   write;
    logic [LINE_DWORDS-1:0] write_mask;
  } command_t;

  typedef struct packed {
    logic                   fill;
    logic [1:0]             bank;
    logic [7:0]             row;
    logic                   group;
    logic [LINE_DWORDS-1:0] mask;
    logic [ENTRY_W-1:0]     entry;
    logic                   respond;
    logic                   dest;
    logic [ID_W-1:0]        id;
    logic [2:0]             index;
    logic                   single;
    logic                   beat;
  } read_t;

  typedef struct packed {
    logic [LINE_ADDR_W-1:0] addr;
    logic [CORES-1:0]       cores;
    logic [ENTRY_W-1:0]     entry;
  } snoop_t;

  // Bank command fields held in a station
  typedef struct packed {
    logic                   write;
    logic [7:0]             row;
    logic                   group;
    logic                   beat;
    logic                   last;
    logic [BEAT_DWORDS-1:0] strb;
    logic                   single;
    logic [RTAG_W-1:0]      rtag;
  } station_t;

  // Destination of a bank's owed read, decoded
  typedef struct packed {
    logic            io;
    logic            cpu;
    logic            wq;
    logic [WQ_W-1:0] line;
  } owed_slot_t;

  localparam int COMMAND_W = $bits(command_t);
  localparam int OWED_W = 2 + WQ_W;
  localparam int OWED_DEPTH = 8;
  localparam int MRSP_W = 1 + 2 + ID_W + 1 + BEAT_W;

  // Pick the first requester at or after the pointer, one-hot
  // Every requester is checked against the ones ahead of it in parallel, and a pointer of four starts at bank 0.
  function automatic logic [3:0] rotate_pick(input logic [3:0] requests, input logic [2:0] pointer);
    logic [1:0] start;
    logic [3:0] pick;
    start = pointer[2] ? 2'd0 : pointer[1:0];
    for (int b = 0; b < 4; b++) begin
      pick[b] = requests[b];
      for (int j = 0; j < 4; j++) begin
        if (j != b && requests[j] && 2'(j) - start < 2'(b) - start) begin
          pick[b] = 1'b0;
        end
      end
    end
    return pick;
  endfunction

  function automatic logic [1:0] bank_of(input logic [3:0] pick);
    return {pick[3] || pick[2], pick[3] || pick[1]};
  endfunction

  // Pick the first requester at or after the pointer, returning found and index
  function automatic logic [3:0] round_robin(input logic [3:0] requests, input logic [2:0] pointer);
    logic [3:0] pick;
    pick = rotate_pick(requests, pointer);
    return {pick != 4'b0000, 1'b0, bank_of(pick)};
  endfunction

  // Pick the first requester in round-robin order, given which banks come ahead of each
  function automatic logic [3:0] first_pick(input logic [3:0] requests, input logic [3:0][3:0] ahead);
    logic [3:0] result;
    for (int b = 0; b < 4; b++) begin
      result[b] = requests[b] && (requests & ahead[b]) == 4'b0000;
    end
    return result;
  endfunction

  function automatic logic port_room(input logic [1:0] route, input logic [1:0] rooms, input logic wq_room);
    return route == ROUTE_IO ? rooms[0] : (route == ROUTE_CPU ? rooms[1] : wq_room);
  endfunction

  function automatic owed_slot_t owed_slot(input logic [OWED_W-1:0] entry);
    owed_slot_t slot;
    slot.io = entry[WQ_W +: 2] == ROUTE_IO;
    slot.cpu = entry[WQ_W +: 2] == ROUTE_CPU;
    slot.wq = entry[WQ_W +: 2] == ROUTE_WQ;
    slot.line = entry[WQ_W-1:0];
    return slot;
  endfunction

  function automatic logic [RTAG_W-1:0] port_rtag(input logic dest, input logic [2:0] index, input logic [ID_W-1:0] id);
    return {dest ? ROUTE_CPU : ROUTE_IO, 1'b0, index, id};
  endfunction

  // Command intake
  logic                   tc_ready_q;
  logic                   tc_ready_n_q;
  logic                   tc_ready_d;
  logic                   tc_take;
  logic [1:0]             tc_bank;
  logic                   tc_tracked;
  command_t               incoming;
  logic [3:0]             bypass;
  logic [3:0]             push;
  logic [3:0]             pop;
  logic [3:0]             full;
  logic [3:0]             nearly_full;
  logic [3:0]             pop_held;
  logic [3:0]             pop_sent;
  logic [3:0]             fits_popped;
  logic [3:0]             fits_held;
  logic                   ready_held;
  logic                   ready_sent;
  logic [3:0]             head_valid;
  logic [COMMAND_W-1:0]   head_bits [4];
  command_t               head [4];

  // CPU read responses inside the slice
  logic [CPU_READS-1:0]                  cpu_valid_q;
  logic [CPU_READS-1:0][LINE_ADDR_W-1:0] cpu_addr_q;
  logic [CPU_READS-1:0][1:0]             cpu_core_q;
  logic [2:0]                            cpu_free;
  logic                                  hc_cpu_done_n_q;

  // CPU acks inside the slice, per bank in the order that they leave, with the line and core of each
  // A bank's acks are counted from the command's intake to the report that the ack has left the CPU
  // port: at most three in the bank queue, one held ack, three in the port's places and one in the
  // report's cycle, so eight places never overflow.
  localparam int ACK_PLACES = 8;
  localparam int ACK_W = $clog2(ACK_PLACES);

  logic [3:0][ACK_PLACES-1:0]                  cpu_ack_live_q;
  logic [3:0][ACK_PLACES-1:0][LINE_ADDR_W-1:0] cpu_ack_addr_q;
  logic [3:0][ACK_PLACES-1:0][1:0]             cpu_ack_core_q;
  logic [3:0][ACK_W-1:0]                       cpu_ack_write_q;
  logic [3:0][ACK_W-1:0]                       cpu_ack_read_q;
  logic                                        cpu_ack_kind;
  logic [3:0]                                  cpu_ack_take;
  logic [3:0]                                  cpu_ack_left;
  logic [3:0][ACK_PLACES-1:0]                  snp_ack_match;
  logic                                        snp_ack_wait;

  // Bank port ownership
  logic [3:0]             fill_want;
  logic [3:0]             fill_lock;
  logic [3:0]             fill_own;
  logic [3:0]             head_lock;
  logic [3:0]             head_may;
  logic [3:0]             fill_busy_q;
  logic [3:0]             fread_valid_q;
  logic [3:0][7:0]        fread_row_q;
  logic [3:0]             fread_group_q;
  logic [3:0]             fread_single_q;
  logic [3:0]             fread_beat_q;
  logic [3:0][RTAG_W-1:0] fread_rtag_q;
  logic [3:0]             fill_fire;
  logic [3:0]             fill_write_fire;

  // Head decode
  logic [3:0]             phase_q;
  logic [3:0]             started_q;
  logic [3:0]             kind_read;
  logic [3:0]             kind_evict;
  logic [3:0]             kind_write;
  logic [3:0]             kind_memwr;
  logic [3:0]             kind_snpwr;
  logic [3:0]             kind_memrd;
  logic [3:0]             kind_ack;
  logic [3:0]             ack_ok;
  logic [3:0][7:0]        head_row;
  logic [3:0]             head_group;
  logic [3:0][LINE_DWORDS-1:0] head_write_mask;
  logic [3:0]             read_fire;
  logic [3:0]             evict_empty;
  logic [3:0]             evict_skip;
  logic [3:0]             evict_fire;
  logic [3:0]             evict_done;
  logic [3:0]             ack_fire;

  // Mark arbiter: victim reads and memory writes, one write-queue line a cycle
  logic [3:0]             mark_request;
  logic [3:0]             mark_pick;
  logic [3:0]             head_snooped;
  logic                   mark_found;
  logic [1:0]             mark_bank;
  logic [2:0]             mark_pointer_q;
  logic                   mark_memwr;
  logic [1:0]             mark_source;

  // Write-buffer read engine
  logic [3:0]             write_request;
  logic [3:0]             write_pick;
  logic                   write_found;
  logic [1:0]             write_bank;
  logic [2:0]             write_pointer_q;
  logic                   engine_free;
  logic                   eng_start;
  logic [1:0]             eng_start_bank;
  logic                   eng_valid_q;
  logic [1:0]             eng_bank_q;
  logic                   eng_beat_q;
  logic                   eng_wq_q;
  logic [WQ_W-1:0]        eng_line_q;
  command_t               eng_head;
  logic                   eng_deliver;
  logic                   eng_done;
  logic                   eng_wq_grant;
  logic [BEAT_W-1:0]      write_bus;

  // Snoop data to banks
  logic                   snw_busy_q;
  logic [1:0]             snw_bank_q;
  logic                   snw_beat_q;
  logic [2:0]             snw_pointer_q;
  logic [3:0]             snw_empty;
  logic [3:0]             snw_drop;
  logic [3:0]             snw_request;
  logic [3:0]             snw_pick;
  logic                   snw_send;
  logic                   snw_done;
  logic                   wq_read_request;
  logic [WQ_W-1:0]        wq_read_line;
  logic                   wq_read_grant;
  logic                   wq_read_valid;
  logic [BEAT_W-1:0]      wq_read_data;

  // Memory reads
  logic [3:0]             mrd_request;
  logic                   mrd_found;
  logic [1:0]             mrd_bank;
  logic [2:0]             mrd_pointer_q;
  logic [3:0]             mrd_check_hit;
  logic [3:0]             mrd_pick;
  logic                   mrd_blocked;
  logic [3:0][LINE_ADDR_W-1:0] head_addr;
  logic                   mrd_fire;
  logic                   mrd_issue;
  logic                   mrd_valid_q;
  logic [ADDR_W-1:0]      mrd_addr_q;
  logic [READ_W-1:0]      mrd_id_q;
  logic [READS-1:0]       read_valid_q;
  read_t                  read_table [READS];
  logic                   read_free_found;
  logic [READ_W-1:0]      read_free;
  read_t                  read_new;

  // Memory responses
  logic                   mrsp_valid;
  logic                   mrsp_pop;
  logic [MRSP_W-1:0]      mrsp_head;
  logic [ID_W-1:0]        mrsp_id;
  logic                   mrsp_last;
  logic [BEAT_W-1:0]      mrsp_data;
  logic                   mrsp_beat_q;
  read_t                  mrsp_read;
  logic                   mrsp_fill;
  logic [1:0]             mrsp_bank;
  read_t                  arriving;
  logic                   mrsp_drop;
  logic                   mrsp_port_pop;
  logic                   hf_valid_n_q;
  logic [ENTRY_W-1:0]     hf_entry_n_q;

  // Snoop requests
  logic                   snq_push;
  snoop_t                 snq_in;
  logic [1:0]             snq_valid_q;
  logic [1:0]             snq_pop_valid;
  logic [1:0]             snq_stay_valid;
  logic                   snq_pop_ready_n;
  logic                   snq_stay_ready_n;
  snoop_t                 snq_q [2];
  logic                   snq_read_q;
  logic                   snq_write_q;
  snoop_t                 snq_stay;
  logic                   snq_send_q;
  snoop_t                 snq_head;
  logic                   snp_conflict_d;
  logic [CPU_READS-1:0]   snp_read_match;
  logic [CPU_READS-1:0]   snp_read_left;
  logic                   ts_ready_n_q;
  logic                   snp_fire;
  logic                   snp_out_ready;
  logic                   snp_out_valid;
  logic [CORES-1:0]       snp_out_cores;

  // Acknowledgements
  logic [3:0]             ack_pend_q;
  logic [3:0]             ack_dest_q;
  logic [3:0][ID_W-1:0]   ack_id_q;
  logic [3:0]             ack_set;
  logic [3:0]             ack_clear;
  logic [2:0]             ack_io_pointer_q;
  logic [2:0]             ack_cpu_pointer_q;
  logic [3:0]             ack_io_pick;
  logic [3:0]             ack_cpu_pick;

  // Bank command stations
  logic [3:0]             load;
  station_t               load_fields [4];
  logic [BEAT_W-1:0]      load_data;
  logic                   load_fill;
  logic                   bus_send;
  logic [3:0]             accept;
  logic [3:0]             out_valid_q;
  station_t [3:0]         out_q;
  logic [3:0]             spare_valid_q;
  station_t [3:0]         spare_q;
  logic [3:0]             room_q;
  logic [1:0]             data_count_q;
  logic [1:0]             data_owner_q;
  logic [1:0]             data_spare_owner_q;
  logic [BEAT_W-1:0]      data_q;
  logic [BEAT_W-1:0]      data_spare_q;
  logic                   data_spare_clk;
  logic                   data_load;
  logic                   data_accept;
  logic [3:0]             data_head_write;
  logic [1:0]             data_count_held;
  logic [1:0]             data_load_bank;
  logic                   data_head_sure;
  logic [3:0]             data_ok;

  // Write queue ports
  logic                   alloc_ok;
  logic [WQ_W-1:0]        alloc_line;
  logic                   alloc_take;
  logic                   alloc_may;
  logic                   mark_valid;
  logic [WQ_W-1:0]        mark_line;
  logic [WQ_LINES-1:0]    release_lines;
  logic [WQ_LINES-1:0][LINE_DWORDS-1:0] snoop_masks;
  logic [WQ_LINES-1:0]    snoop_any;
  logic [LINE_DWORDS-1:0] snw_strb;
  logic [3:0]             grant_q;
  logic                   busy_q;
  logic [1:0]             busy_bank_q;
  logic [1:0]             busy_route_q;
  logic [2:0]             grant_pointer_q;
  logic [3:0][3:0]        pending_q;
  logic [3:0]             owed_ready;
  logic [3:0]             owed_push;
  logic [3:0][2:0]        owed_write_q;
  logic [3:0][2:0]        owed_read_q;
  logic [3:0][OWED_W-1:0] owed_first;
  logic [3:0][OWED_W-1:0] owed_second;
  owed_slot_t [3:0]       first_slot;
  owed_slot_t [3:0]       second_slot;
  logic [3:0]             take;
  logic                   beat_taken;
  logic [3:0]             done;
  logic [3:0][1:0]        route;
  logic [3:0][3:0]        ahead;
  logic [3:0]             busy_mask;
  logic [3:0]             open_mask;
  owed_slot_t             busy_slot;
  owed_slot_t             open_slot;
  logic [3:0]             park_request;
  logic [3:0]             park_pick;
  logic                   busy_next;
  logic [3:0]             grant_next;
  logic [1:0]             grant_bank;
  logic [1:0]             grant_route;
  logic                   wq_room_q;
  logic [3:0]             return_select_q;
  logic [3:0][3:0]        grant_option;
  owed_slot_t [3:0]       slot_option;
  owed_slot_t             expect_slot;
  logic                   expect_io_q;
  logic                   expect_cpu_q;
  logic                   expect_wq_q;
  logic [WQ_W-1:0]        expect_line_q;
  logic                   expect_beat_q;
  logic                   wq_write_load;
  logic                   wq_write_valid;
  logic [WQ_W-1:0]        wq_write_line;
  logic                   wq_write_beat;
  logic [BEAT_W-1:0]      wq_write_data;

  // Take a command when every bank queue has room
  assign tc_take = tc_valid && tc_ready_q;
  assign tc_bank = tc_addr[9:8];
  assign tc_tracked = tc_dest == DEST_CPU && (tc_kind == TC_READ || (tc_kind == TC_FILL && tc_respond));

  always_comb begin
    incoming.kind.read = tc_kind == TC_READ;
    incoming.kind.write = tc_kind == TC_WRITE;
    incoming.kind.evict = tc_kind == TC_EVICT;
    incoming.kind.fill = tc_kind == TC_FILL;
    incoming.kind.memrd = tc_kind == TC_FILL || tc_kind == TC_MEMRD;
    incoming.kind.memwr = tc_kind == TC_MEMWR;
    incoming.kind.snpwr = tc_kind == TC_SNPWR;
    incoming.kind.ack = tc_kind == TC_ACK;
    incoming.addr = tc_addr;
    incoming.way = tc_way;
    incoming.mask = tc_mask;
    incoming.bytes = tc_bytes;
    incoming.sub = tc_sub;
    incoming.slot = tc_slot;
    incoming.line = tc_line;
    incoming.snooped = tc_snooped;
    incoming.dest = tc_dest;
    incoming.id = tc_id;
    incoming.single = tc_single;
    incoming.beat = tc_beat;
    incoming.respond = tc_respond;
    incoming.entry = tc_entry;
    incoming.index = cpu_free;
    incoming.write = tc_kind == TC_EVICT && tc_write;
    incoming.write_mask = tc_write_mask;
  end

  // Offer the next command while every queue keeps room, counting a push whenever one may come
  // The tag's pin has its own copy, stored inverted so that the flop output drives the pin directly.
  // The room is worked out for both values of mem_rd_ready, which arrives late and only chooses.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fits_popped[b] = !tc_ready_q || !full[b];
      fits_held[b] = tc_ready_q ? !nearly_full[b] : !full[b];
    end
  end

  assign ready_held = ((pop_held & fits_popped) | (~pop_held & fits_held)) == 4'hF;
  assign ready_sent = ((pop_sent & fits_popped) | (~pop_sent & fits_held)) == 4'hF;
  assign tc_ready_d = init_done && (mem_rd_ready ? ready_sent : ready_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tc_ready_q <= 1'b0;
      tc_ready_n_q <= 1'b1;
    end else begin
      tc_ready_q <= tc_ready_d;
      tc_ready_n_q <= !tc_ready_d;
    end
  end

  assign tc_ready = !tc_ready_n_q;

  // Send an uncontended read straight to an idle bank
  for (genvar b = 0; b < 4; b++) begin : g_queue
    assign bypass[b] = tc_take && tc_kind == TC_READ && tc_bank == 2'(b) && !head_valid[b] && head_may[b] && room_q[b];
    assign push[b] = tc_take && tc_bank == 2'(b) && !bypass[b];

    slc_hub_queue #(
      .WIDTH (COMMAND_W),
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (push[b]),
      .push_data  (incoming),
      .pop        (pop[b]),
      .head_valid (head_valid[b]),
      .head_data  (head_bits[b]),
      .full        (full[b]),
      .nearly_full (nearly_full[b])
    );

    assign head[b] = command_t'(head_bits[b]);
  end

  // Track CPU read responses until their last beat leaves
  always_comb begin
    cpu_free = '0;
    for (int i = CPU_READS - 1; i >= 0; i--) begin
      if (!cpu_valid_q[i]) begin
        cpu_free = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpu_valid_q <= '0;
      hc_cpu_done_n_q <= 1'b1;
    end else begin
      if (cpu_done) begin
        cpu_valid_q[cpu_done_index] <= 1'b0;
      end
      if (tc_take && tc_tracked) begin
        cpu_valid_q[cpu_free] <= 1'b1;
      end
      hc_cpu_done_n_q <= !cpu_done;
    end
  end

  for (genvar i = 0; i < CPU_READS; i++) begin : g_cpu_read
    logic                   entry_clk;
    logic [LINE_ADDR_W-1:0] addr_q;
    logic [1:0]             core_q;

    // Load a free entry on every cycle, so the command valid reaches only the valid bits
    slc_clock_gate u_gate (
      .clk       (clk),
      .enable    (!cpu_valid_q[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr_q <= tc_addr;
      core_q <= tc_core;
    end

    assign cpu_addr_q[i] = addr_q;
    assign cpu_core_q[i] = core_q;
  end

  // Keep the line and core of each CPU ack from the command's intake until the ack leaves the CPU port
  // Exactly the commands kept here set an ack when they retire: a TC_ACK and every engine job. A bank
  // retires its commands in order and the port sends its acks in order, so a bank's acks leave in the
  // order of their intake and each report frees the bank's oldest place.
  assign cpu_ack_kind = tc_dest == DEST_CPU && tc_respond
                     && (tc_kind == TC_ACK || tc_kind == TC_WRITE || tc_kind == TC_MEMWR || (tc_kind == TC_EVICT && tc_write));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      cpu_ack_take[b] = tc_take && tc_bank == 2'(b) && cpu_ack_kind;
      cpu_ack_left[b] = ack_cpu_done && cpu_done_index[1:0] == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpu_ack_live_q <= '0;
      cpu_ack_write_q <= '0;
      cpu_ack_read_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (cpu_ack_left[b]) begin
          cpu_ack_live_q[b][cpu_ack_read_q[b]] <= 1'b0;
          cpu_ack_read_q[b] <= cpu_ack_read_q[b] + 1'b1;
        end
        if (cpu_ack_take[b]) begin
          cpu_ack_live_q[b][cpu_ack_write_q[b]] <= 1'b1;
          cpu_ack_write_q[b] <= cpu_ack_write_q[b] + 1'b1;
        end
      end
    end
  end

  // Load the place at a bank's write pointer on every cycle while it is free, so the command valid
  // reaches only the live bits
  for (genvar b = 0; b < 4; b++) begin : g_cpu_ack
    for (genvar e = 0; e < ACK_PLACES; e++) begin : g_place
      logic                   place_clk;
      logic [LINE_ADDR_W-1:0] addr_q;
      logic [1:0]             core_q;

      slc_clock_gate u_gate (
        .clk       (clk),
        .enable    (!cpu_ack_live_q[b][e] && cpu_ack_write_q[b] == ACK_W'(e)),
        .scan_en   (scan_en),
        .gated_clk (place_clk)
      );

      always_ff @(posedge place_clk) begin
        addr_q <= tc_addr;
        core_q <= tc_core;
      end

      assign cpu_ack_addr_q[b][e] = addr_q;
      assign cpu_ack_core_q[b][e] = core_q;
    end
  end

  // Keep the registers at the tag's input pins inverted, so that no inverter follows the flop output
  assign hc_cpu_done = !hc_cpu_done_n_q;

  // Decode the queue heads
  for (genvar b = 0; b < 4; b++) begin : g_head
    assign kind_read[b] = head_valid[b] && head[b].kind.read;
    assign kind_evict[b] = head_valid[b] && head[b].kind.evict && !phase_q[b];
    assign kind_write[b] = head_valid[b] && (head[b].kind.write || (head[b].kind.evict && phase_q[b]));
    assign kind_memwr[b] = head_valid[b] && head[b].kind.memwr;
    assign kind_snpwr[b] = head_valid[b] && head[b].kind.snpwr;
    assign kind_memrd[b] = head_valid[b] && head[b].kind.memrd;
    assign kind_ack[b] = head_valid[b] && head[b].kind.ack;
    assign ack_ok[b] = !head[b].respond || !ack_pend_q[b];
    assign head_row[b] = {head[b].addr[9:4], head[b].way[1:0]};
    assign head_group[b] = head[b].way[2];
    assign head_write_mask[b] = head[b].kind.evict ? head[b].write_mask : head[b].mask;

    // Share the bank port between fills and the queue head
    assign fill_want[b] = fread_valid_q[b] || (mrsp_valid && mrsp_fill && mrsp_bank == 2'(b));
    assign fill_lock[b] = fill_busy_q[b] || fread_valid_q[b];
    assign head_lock[b] = (eng_valid_q && !eng_wq_q && eng_bank_q == 2'(b) && eng_beat_q) || (snw_busy_q && snw_bank_q == 2'(b));
    assign fill_own[b] = fill_want[b] && !head_lock[b];
    assign head_may[b] = !fill_lock[b] && !fill_own[b];
    assign fill_fire[b] = fill_own[b] && room_q[b] && (fread_valid_q[b] || (data_ok[b] && !bus_send));
    assign fill_write_fire[b] = fill_fire[b] && !fread_valid_q[b];

    assign read_fire[b] = kind_read[b] && head_may[b] && room_q[b];

    // A victim with no dirty dword and no snooped dword is not written back
    assign evict_empty[b] = head[b].mask == '0 && !(head[b].snooped && snoop_any[head[b].line]);
    assign evict_skip[b] = kind_evict[b] && evict_empty[b];
    assign evict_fire[b] = mark_pick[b] && !mark_memwr;
    assign evict_done[b] = evict_skip[b] || evict_fire[b];

    assign snw_empty[b] = !snoop_any[head[b].line];
    assign snw_drop[b] = kind_snpwr[b] && snw_empty[b];

    assign ack_fire[b] = kind_ack[b] && ack_ok[b];

    assign head_snooped[b] = head[b].snooped;
    assign mark_request[b] = kind_evict[b] && !evict_empty[b] && head_may[b] && room_q[b] && (head[b].snooped || alloc_ok);
    assign write_request[b] = (kind_write[b] || (kind_memwr[b] && alloc_ok)) && !started_q[b] && ack_ok[b];
    assign snw_request[b] = kind_snpwr[b] && !snw_empty[b] && head_may[b];
    assign mrd_request[b] = kind_memrd[b];
  end

  // Pick the next engine job without looking at the engine, so the buffer read address comes from registers
  assign write_pick = rotate_pick(write_request, write_pointer_q);
  assign write_found = write_pick != 4'b0000;
  assign write_bank = bank_of(write_pick);

  assign eng_start = write_found && engine_free;
  assign eng_start_bank = write_bank;
  assign mark_memwr = eng_start && (write_pick & kind_memwr) != 4'b0000;

  // Pick one victim read a cycle, unless a memory write claims the write-queue line
  assign mark_pick = rotate_pick(mark_request, mark_pointer_q);
  assign mark_found = mark_pick != 4'b0000 && !mark_memwr;
  assign mark_bank = bank_of(mark_pick);

  // Claim a write-queue line and make it memory-bound
  assign alloc_take = mark_memwr || (mark_found && (mark_pick & head_snooped) == 4'b0000);

  // Tell the write queue whether a line may be claimed, without waiting for the picks
  assign alloc_may = (write_request & kind_memwr) != 4'b0000 || (mark_request & ~head_snooped) != 4'b0000;
  assign mark_valid = mark_found || mark_memwr;
  assign mark_line = (mark_found && head[mark_bank].snooped) ? head[mark_bank].line : alloc_line;
  assign mark_source = mark_memwr ? write_bank : mark_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_pointer_q <= '0;
      write_pointer_q <= '0;
      started_q <= '0;
      phase_q <= '0;
    end else begin
      if (mark_found) begin
        mark_pointer_q <= {1'b0, mark_bank} + 3'd1;
      end
      if (eng_start) begin
        write_pointer_q <= {1'b0, write_bank} + 3'd1;
      end
      for (int b = 0; b < 4; b++) begin
        if (pop[b]) begin
          started_q[b] <= 1'b0;
          phase_q[b] <= 1'b0;
        end else begin
          if (eng_start && eng_start_bank == 2'(b)) begin
            started_q[b] <= 1'b1;
          end
          if (evict_done[b]) begin
            phase_q[b] <= 1'b1;
          end
        end
      end
    end
  end

  // Read write-buffer beats for bank writes and memory writes
  // The register file output is valid only in the cycle after a read, so a beat that its consumer refuses
  // is read again in every cycle that it waits.
  assign eng_head = head[eng_bank_q];
  assign eng_deliver = eng_valid_q && (eng_wq_q ? eng_wq_grant : (head_may[eng_bank_q] && room_q[eng_bank_q] && data_ok[eng_bank_q] && !wq_read_valid));
  assign eng_done = eng_deliver && eng_beat_q;
  assign engine_free = !eng_valid_q || eng_done;

  assign wb_read_valid = eng_start || (eng_valid_q && !eng_done);
  assign wb_read_addr = (eng_valid_q && !eng_done) ? {eng_head.slot, eng_beat_q || eng_deliver} : {head[write_bank].slot, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_valid_q <= 1'b0;
      eng_beat_q <= 1'b0;
    end else if (eng_start) begin
      eng_valid_q <= 1'b1;
      eng_beat_q <= 1'b0;
    end else if (eng_deliver) begin
      eng_valid_q <= !eng_beat_q;
      eng_beat_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (eng_start) begin
      eng_bank_q <= eng_start_bank;
      eng_wq_q <= mark_memwr;
      eng_line_q <= alloc_line;
    end
  end

  // Carry snoop data or write-buffer data to the banks; an engine beat waits while snoop data is out
  assign write_bus = ({BEAT_W{wq_read_valid}} & wq_read_data) | ({BEAT_W{eng_valid_q && !wq_read_valid}} & wb_read_data);

  always_comb begin
    for (int l = 0; l < WQ_LINES; l++) begin
      snoop_any[l] = snoop_masks[l] != '0;
    end
  end

  assign snw_strb = snoop_masks[head[snw_bank_q].line];

  // Move snoop data from a write-queue line into its bank, one beat at a time
  always_comb begin
    logic [3:0] pick;
    pick = round_robin(snw_request, snw_pointer_q);
    snw_pick = pick;
  end

  assign snw_send = snw_busy_q && wq_read_valid && room_q[snw_bank_q] && data_ok[snw_bank_q];
  assign snw_done = snw_send && snw_beat_q;
  assign wq_read_request = snw_busy_q ? (snw_send && !snw_beat_q) : snw_pick[3];
  assign wq_read_line = snw_busy_q ? head[snw_bank_q].line : head[snw_pick[1:0]].line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snw_busy_q <= 1'b0;
      snw_bank_q <= '0;
      snw_beat_q <= 1'b0;
      snw_pointer_q <= '0;
    end else if (!snw_busy_q) begin
      if (wq_read_grant) begin
        snw_busy_q <= 1'b1;
        snw_bank_q <= snw_pick[1:0];
        snw_beat_q <= 1'b0;
        snw_pointer_q <= {1'b0, snw_pick[1:0]} + 3'd1;
      end
    end else if (snw_send) begin
      snw_busy_q <= !snw_beat_q;
      snw_beat_q <= 1'b1;
    end
  end

  // Issue memory reads after the same-line check
  // Every head is checked, so that the check starts from the head registers and the pick only selects.
  assign mrd_pick = rotate_pick(mrd_request, mrd_pointer_q);
  assign mrd_found = mrd_pick != 4'b0000;
  assign mrd_bank = bank_of(mrd_pick);

  for (genvar b = 0; b < 4; b++) begin : g_check
    assign head_addr[b] = head[b].addr;
  end

  assign mrd_blocked = (mrd_pick & mrd_check_hit) != 4'b0000;

  always_comb begin
    read_free_found = 1'b0;
    read_free = '0;
    for (int i = READS - 1; i >= 0; i--) begin
      if (!read_valid_q[i]) begin
        read_free_found = 1'b1;
        read_free = READ_W'(i);
      end
    end
  end

  assign mrd_issue = mrd_found && !mrd_blocked && read_free_found;
  assign mrd_fire = mrd_issue && (!mrd_valid_q || mem_rd_ready);

  always_comb begin
    read_new.fill = head[mrd_bank].kind.fill;
    read_new.bank = mrd_bank;
    read_new.row = head_row[mrd_bank];
    read_new.group = head_group[mrd_bank];
    read_new.mask = head[mrd_bank].mask;
    read_new.entry = head[mrd_bank].entry;
    read_new.respond = head[mrd_bank].respond;
    read_new.dest = head[mrd_bank].dest;
    read_new.id = head[mrd_bank].id;
    read_new.index = head[mrd_bank].index;
    read_new.single = head[mrd_bank].single;
    read_new.beat = head[mrd_bank].beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_port) begin
      mrd_valid_q <= 1'b0;
    end else if (mrd_fire) begin
      mrd_valid_q <= 1'b1;
    end else if (mem_rd_ready) begin
      mrd_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrd_pointer_q <= '0;
      read_valid_q <= '0;
    end else begin
      if (mrd_found) begin
        mrd_pointer_q <= {1'b0, mrd_bank} + 3'd1;
      end
      if (mrsp_pop && mrsp_beat_q) begin
        read_valid_q[mrsp_id[READ_W-1:0]] <= 1'b0;
      end
      if (mrd_fire) begin
        read_valid_q[read_free] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mrd_fire) begin
      mrd_addr_q <= {head[mrd_bank].addr, 6'd0};
      mrd_id_q <= read_free;
    end
  end

  for (genvar i = 0; i < READS; i++) begin : g_read
    logic  entry_clk;
    read_t entry_q;

    // Load a free entry on every cycle, so the read arbitration reaches only the valid bits
    slc_clock_gate u_gate (
      .clk       (clk),
      .enable    (!read_valid_q[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= read_new;
    end

    assign read_table[i] = entry_q;
  end

  assign mem_rd_valid = mrd_valid_q;
  assign mem_rd_addr = mrd_addr_q;
  assign mem_rd_id = ID_W'(mrd_id_q);

  // Memory response input
  slc_front_skid #(
    .WIDTH (MRSP_W)
  ) u_mrsp_skid (
    .clk       (clk),
    .rst_n     (rst_n_port),
    .scan_en   (scan_en),
    .enable    (init_done),
    .in_valid  (mem_rsp_valid),
    .in_ready  (mem_rsp_ready),
    .in_data   ({arriving.fill, arriving.bank, mem_rsp_id, mem_rsp_last, mem_rsp_data}),
    .out_valid (mrsp_valid),
    .out_ready (mrsp_pop),
    .out_data  (mrsp_head)
  );

  // Look up the fill flag and bank on arrival, so that the bank port owners do not wait for the table
  assign arriving = read_table[mem_rsp_id[READ_W-1:0]];
  assign {mrsp_fill, mrsp_bank, mrsp_id, mrsp_last, mrsp_data} = mrsp_head;
  assign mrsp_read = read_table[mrsp_id[READ_W-1:0]];

  // Route uncached data to its port, dropping the beat a single-beat read does not want
  assign mrsp_drop = mrsp_read.single && (mrsp_beat_q != mrsp_read.beat);
  assign mem_io_valid = mrsp_valid && !mrsp_fill && !mrsp_drop && mrsp_read.dest == DEST_IO;
  assign mem_cpu_valid = mrsp_valid && !mrsp_fill && !mrsp_drop && mrsp_read.dest == DEST_CPU;
  assign mem_last = mrsp_read.single || mrsp_beat_q;
  assign mem_id = mrsp_read.id;
  assign mem_data = mrsp_data;
  assign mrsp_port_pop = mrsp_valid && !mrsp_fill && (mrsp_drop || mem_io_grant || mem_cpu_grant);
  assign mrsp_pop = mrsp_port_pop || (fill_write_fire != 4'b0000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrsp_beat_q <= 1'b0;
      fill_busy_q <= '0;
      fread_valid_q <= '0;
      hf_valid_n_q <= 1'b1;
    end else begin
      if (mrsp_pop) begin
        mrsp_beat_q <= !mrsp_last;
      end
      for (int b = 0; b < 4; b++) begin
        if (fill_write_fire[b]) begin
          fill_busy_q[b] <= !mrsp_beat_q;
        end
        if (fill_write_fire[b] && mrsp_beat_q) begin
          fread_valid_q[b] <= mrsp_read.respond;
        end else if (fill_fire[b]) begin
          fread_valid_q[b] <= 1'b0;
        end
      end
      hf_valid_n_q <= !((fill_write_fire != 4'b0000) && mrsp_beat_q);
    end
  end

  // Hold the read that follows a fill
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (fill_write_fire[b] && mrsp_beat_q) begin
        fread_row_q[b] <= mrsp_read.row;
        fread_group_q[b] <= mrsp_read.group;
        fread_single_q[b] <= mrsp_read.single;
        fread_beat_q[b] <= mrsp_read.beat;
        fread_rtag_q[b] <= port_rtag(mrsp_read.dest, mrsp_read.index, mrsp_read.id);
      end
    end
    if ((fill_write_fire != 4'b0000) && mrsp_beat_q) begin
      hf_entry_n_q <= ~mrsp_read.entry;
    end
  end

  assign hf_valid = !hf_valid_n_q;
  assign hf_entry = ~hf_entry_n_q;

  // Build the command that each bank station loads this cycle
  // Every condition here comes from hub registers, so that cmd_ready only enables the stations.
  assign bus_send = snw_send || (eng_deliver && !eng_wq_q);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      load[b] = 1'b0;
      load_fields[b].write = 1'b0;
      load_fields[b].row = head_row[b];
      load_fields[b].group = head_group[b];
      load_fields[b].beat = 1'b0;
      load_fields[b].last = 1'b0;
      load_fields[b].strb = '0;
      load_fields[b].single = 1'b0;
      load_fields[b].rtag = port_rtag(head[b].dest, head[b].index, head[b].id);
      if (fill_own[b]) begin
        load[b] = fill_fire[b];
        if (fread_valid_q[b]) begin
          load_fields[b].row = fread_row_q[b];
          load_fields[b].group = fread_group_q[b];
          load_fields[b].single = fread_single_q[b];
          load_fields[b].beat = fread_beat_q[b];
          load_fields[b].rtag = fread_rtag_q[b];
        end else begin
          load_fields[b].write = 1'b1;
          load_fields[b].row = mrsp_read.row;
          load_fields[b].group = mrsp_read.group;
          load_fields[b].beat = mrsp_beat_q;
          load_fields[b].last = mrsp_beat_q;
          load_fields[b].strb = mrsp_read.mask[BEAT_DWORDS*mrsp_beat_q +: BEAT_DWORDS];
        end
      end else if (head_may[b] && !head_valid[b]) begin
        load[b] = bypass[b];
        load_fields[b].row = {tc_addr[15:10], tc_way[1:0]};
        load_fields[b].group = tc_way[2];
        load_fields[b].single = tc_single;
        load_fields[b].beat = tc_beat;
        load_fields[b].rtag = port_rtag(tc_dest, cpu_free, tc_id);
      end else if (head_may[b]) begin
        if (kind_read[b]) begin
          load[b] = read_fire[b];
          load_fields[b].single = head[b].single;
          load_fields[b].beat = head[b].beat;
        end else if (kind_evict[b]) begin
          load[b] = evict_fire[b];
          load_fields[b].rtag = {ROUTE_WQ, {(RTAG_W - 2 - WQ_W){1'b0}}, mark_line};
        end else if (kind_snpwr[b]) begin
          load[b] = snw_send && snw_bank_q == 2'(b);
          load_fields[b].write = 1'b1;
          load_fields[b].beat = snw_beat_q;
          load_fields[b].last = snw_beat_q;
          load_fields[b].strb = snw_strb[BEAT_DWORDS*snw_beat_q +: BEAT_DWORDS];
        end else begin
          load[b] = eng_deliver && !eng_wq_q && eng_bank_q == 2'(b);
          load_fields[b].write = 1'b1;
          load_fields[b].beat = eng_beat_q;
          load_fields[b].last = eng_beat_q;
          load_fields[b].strb = head_write_mask[b][BEAT_DWORDS*eng_beat_q +: BEAT_DWORDS];
        end
      end
    end
  end

  // Carry one write beat a cycle, from memory or from the write bus
  assign load_fill = fill_write_fire != 4'b0000;
  assign load_data = load_fill ? mrsp_data : write_bus;
  assign data_load = load_fill || bus_send;

  // Hold each bank command in a two-place station whose first place drives the bank pins
  for (genvar b = 0; b < 4; b++) begin : g_station
    logic [1:0] count;
    logic [1:0] count_held;
    logic [1:0] count_sent;
    logic       out_clk;
    logic       spare_clk;

    assign accept[b] = out_valid_q[b] && cmd_ready[b];
    assign count = 2'(out_valid_q[b]) + 2'(spare_valid_q[b]);
    assign count_held = count + 2'(load[b]);
    assign count_sent = count_held - 2'(out_valid_q[b]);

    // Count both ways and let cmd_ready, which arrives late, choose
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid_q[b] <= 1'b0;
        spare_valid_q[b] <= 1'b0;
        room_q[b] <= 1'b0;
      end else if (cmd_ready[b]) begin
        out_valid_q[b] <= count_sent != 2'd0;
        spare_valid_q[b] <= count_sent == 2'd2;
        room_q[b] <= count_sent != 2'd2;
      end else begin
        out_valid_q[b] <= count_held != 2'd0;
        spare_valid_q[b] <= count_held == 2'd2;
        room_q[b] <= count_held != 2'd2;
      end
    end

    // Load each place behind a clock gate on every cycle that it is free
    // A load never meets a full station, so the spare place is free whenever it is not valid. The station
    // load, which comes out of the bank arbitration, then reaches only the valid bits.
    slc_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (!out_valid_q[b] || accept[b]),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    slc_clock_gate u_spare_gate (
      .clk       (clk),
      .enable    (!spare_valid_q[b]),
      .scan_en   (scan_en),
      .gated_clk (spare_clk)
    );

    always_ff @(posedge out_clk) begin
      out_q[b] <= spare_valid_q[b] ? spare_q[b] : load_fields[b];
    end

    always_ff @(posedge spare_clk) begin
      spare_q[b] <= load_fields[b];
    end

    assign cmd_valid[b] = out_valid_q[b];
    assign cmd_write[b] = out_q[b].write;
    assign cmd_row[b] = out_q[b].row;
    assign cmd_group[b] = out_q[b].group;
    assign cmd_beat[b] = out_q[b].beat;
    assign cmd_last[b] = out_q[b].last;
    assign cmd_strb[b] = out_q[b].strb;
    assign cmd_data[b] = data_q;
    assign cmd_single[b] = out_q[b].single;
    assign cmd_rtag[b] = out_q[b].rtag;
  end

  // Share one write-data register among the banks, with a second place behind it
  // A write beat of another bank may follow only when the head beat is the last beat of a write at its
  // bank pins, because the bank takes a write's second beat in any case.
  for (genvar b = 0; b < 4; b++) begin : g_data_head
    assign data_head_write[b] = data_owner_q == 2'(b) && out_valid_q[b] && out_q[b].write;
  end

  assign data_accept = (cmd_ready & data_head_write) != 4'b0000;
  assign data_head_sure = out_valid_q[data_owner_q] && out_q[data_owner_q].write && out_q[data_owner_q].last;

  for (genvar b = 0; b < 4; b++) begin : g_data_ok
    assign data_ok[b] = data_count_q == 2'd0
                     || (data_count_q == 2'd1 && (data_owner_q == 2'(b) || data_head_sure));
  end

  assign data_count_held = data_count_q + 2'(data_load);

  always_comb begin
    data_load_bank = '0;
    for (int b = 0; b < 4; b++) begin
      if (load[b] && load_fields[b].write) begin
        data_load_bank = 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_count_q <= '0;
      data_owner_q <= '0;
      data_spare_owner_q <= '0;
    end else begin
      data_count_q <= data_accept ? data_count_held - 2'd1 : data_count_held;
      if (data_count_q == 2'd2 && data_accept) begin
        data_owner_q <= data_spare_owner_q;
      end else if (data_load && (data_count_q == 2'd0 || data_accept)) begin
        data_owner_q <= data_load_bank;
      end
      if (data_load && data_count_q != 2'd0 && !data_accept) begin
        data_spare_owner_q <= data_load_bank;
      end
    end
  end

  // Load each place whenever it is free, whether or not a beat comes
  // No beat is loaded while both places are full, so the second place is free at a count below two.
  // The first place holds through a multiplexer, not a clock gate: data_accept follows the banks'
  // cmd_ready late in the cycle, and behind the gate's enable it missed by about 470 ps before
  // repair in the top's tree trial cts-top-s4.
  slc_clock_gate u_data_spare_gate (
    .clk       (clk),
    .enable    (data_count_q != 2'd2),
    .scan_en   (scan_en),
    .gated_clk (data_spare_clk)
  );

  always_ff @(posedge clk) begin
    if (data_count_q == 2'd0 || data_accept) begin
      data_q <= (data_count_q == 2'd2) ? data_spare_q : load_data;
    end
  end

  always_ff @(posedge data_spare_clk) begin
    data_spare_q <= load_data;
  end

  // Queue snoops from the tag in a ring of two places
  // Entries never move, so a pop from the late snp_req_ready only steps the read pointer and the valid
  // bits. The valid bits count from the head (bit 0 is the head) and take the state with or without a pop.
  assign snq_push = ts_valid && !ts_ready_n_q;
  assign snq_in = {ts_addr, ts_cores, ts_entry};
  assign snq_head = snq_q[snq_read_q];
  assign snq_stay = snq_valid_q[0] ? snq_head : snq_in;

  assign snq_pop_valid = snq_push ? {snq_valid_q[1], 1'b1} : {1'b0, snq_valid_q[1]};
  assign snq_stay_valid = snq_push ? {snq_valid_q[0], 1'b1} : snq_valid_q;
  assign snq_pop_ready_n = !init_done || snq_pop_valid[1];
  assign snq_stay_ready_n = !init_done || snq_stay_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snq_valid_q <= '0;
      snq_read_q <= 1'b0;
      snq_write_q <= 1'b0;
      ts_ready_n_q <= 1'b1;
    end else begin
      snq_valid_q <= snp_fire ? snq_pop_valid : snq_stay_valid;
      snq_read_q <= snq_read_q ^ snp_fire;
      snq_write_q <= snq_write_q ^ snq_push;
      ts_ready_n_q <= snp_fire ? snq_pop_ready_n : snq_stay_ready_n;
    end
  end

  always_ff @(posedge clk) begin
    if (snq_push) begin
      snq_q[snq_write_q] <= snq_in;
    end
  end

  assign ts_ready = !ts_ready_n_q;

  // A snoop waits while a CPU read response of its line to one of its cores is inside
  // Check the head that stays against the next table a cycle ahead, so that the snoop port registers load
  // from a short path. A head that moves up after a pop is checked in its first cycle and waits for it.
  // The late cpu_done only chooses whether the read it retires still counts
  // A snoop also waits while a CPU ack of its line to one of its cores is inside. A core answers a snoop
  // of a line in its write-back buffer with the buffer's dwords until the ack arrives, and a core that
  // kept the line or read it again could otherwise be snooped before then. Lookups of the line wait
  // while its snoop is pending, so no new ack of the line follows and the wait ends.
  always_comb begin
    for (int i = 0; i < CPU_READS; i++) begin
      snp_read_match[i] = cpu_valid_q[i] && cpu_addr_q[i] == snq_stay.addr && snq_stay.cores[cpu_core_q[i]];
    end
  end

  assign snp_read_left = snp_read_match & ~(CPU_READS'(1) << cpu_done_index);
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < ACK_PLACES; e++) begin
        snp_ack_match[b][e] = cpu_ack_live_q[b][e] && cpu_ack_addr_q[b][e] == snq_stay.addr
                           && snq_stay.cores[cpu_ack_core_q[b][e]];
      end
    end
  end

  assign snp_ack_wait = (tc_take && cpu_ack_kind && tc_addr == snq_stay.addr && snq_stay.cores[tc_core])
                     || snp_ack_match != '0;
  assign snp_conflict_d = (tc_take && tc_tracked && tc_addr == snq_stay.addr && snq_stay.cores[tc_core])
                       || (cpu_done ? snp_read_left != '0 : snp_read_match != '0)
                       || snp_ack_wait;

  // Register whether the head may be sent, a valid head without a conflict
  // A popped head always waits a cycle, so the flop clears on every send.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snq_send_q <= 1'b0;
    end else begin
      snq_send_q <= !snp_fire && snq_stay_valid[0] && !snp_conflict_d;
    end
  end

  // Send the head into a two-entry port buffer
  // The buffer's ready is a flop, so snp_req_ready reaches only the buffer's own count and pointers.
  assign snp_fire = snq_send_q && snp_out_ready;

  slc_front_skid #(
    .WIDTH (ADDR_W + CORES + SNOOP_ID_W)
  ) u_snp_skid (
    .clk       (clk),
    .rst_n     (rst_n_port),
    .scan_en   (scan_en),
    .enable    (init_done),
    .in_valid  (snq_send_q),
    .in_ready  (snp_out_ready),
    .in_data   ({snq_head.addr, 6'd0, snq_head.cores, SNOOP_ID_W'(snq_head.entry)}),
    .out_valid (snp_out_valid),
    .out_ready (snp_req_ready),
    .out_data  ({snp_req_addr, snp_out_cores, snp_req_id})
  );

  // Hold the snooped cores low while no snoop is offered, since the buffer entries have no reset
  assign snp_req_valid = snp_out_valid;
  assign snp_req_cores = snp_out_valid ? snp_out_cores : '0;

  // Retire queue heads, with and without a memory read that waits for mem_rd_ready
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pop_held[b] = read_fire[b]
                 || (evict_done[b] && !head[b].write)
                 || (eng_done && eng_bank_q == 2'(b))
                 || snw_drop[b]
                 || (snw_done && snw_bank_q == 2'(b))
                 || (mrd_issue && !mrd_valid_q && mrd_pick[b])
                 || ack_fire[b];
      pop_sent[b] = pop_held[b] || (mrd_issue && mrd_pick[b]);
    end
  end

  assign pop = mem_rd_ready ? pop_sent : pop_held;

  // Free buffer slots and write-queue lines
  always_comb begin
    slot_release = '0;
    release_lines = '0;
    if (eng_done) begin
      slot_release[eng_head.slot] = 1'b1;
    end
    for (int b = 0; b < 4; b++) begin
      if (ack_fire[b] && head[b].sub) begin
        slot_release[head[b].slot] = 1'b1;
      end
      if ((evict_skip[b] && head[b].snooped) || snw_drop[b] || (snw_done && snw_bank_q == 2'(b))) begin
        release_lines[head[b].line] = 1'b1;
      end
    end
  end

  // Hold one acknowledgement per bank
  assign ack_io_pick = round_robin(ack_pend_q & ~ack_dest_q, ack_io_pointer_q);
  assign ack_cpu_pick = round_robin(ack_pend_q & ack_dest_q, ack_cpu_pointer_q);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ack_set[b] = (ack_fire[b] && head[b].respond) || (eng_done && eng_bank_q == 2'(b) && eng_head.respond);
    end
    ack_clear = '0;
    if (ack_io_grant) begin
      ack_clear[ack_io_pick[1:0]] = 1'b1;
    end
    if (ack_cpu_grant) begin
      ack_clear[ack_cpu_pick[1:0]] = 1'b1;
    end
  end

  assign ack_io_valid = ack_io_pick[3];
  assign ack_io_id = ack_id_q[ack_io_pick[1:0]];
  assign ack_cpu_valid = ack_cpu_pick[3];
  assign ack_cpu_id = ack_id_q[ack_cpu_pick[1:0]];
  assign ack_cpu_bank = ack_cpu_pick[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pend_q <= '0;
      ack_io_pointer_q <= '0;
      ack_cpu_pointer_q <= '0;
    end else begin
      ack_pend_q <= (ack_pend_q & ~ack_clear) | ack_set;
      if (ack_io_grant) begin
        ack_io_pointer_q <= {1'b0, ack_io_pick[1:0]} + 3'd1;
      end
      if (ack_cpu_grant) begin
        ack_cpu_pointer_q <= {1'b0, ack_cpu_pick[1:0]} + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (ack_set[b]) begin
        ack_dest_q[b] <= head[b].dest;
        ack_id_q[b] <= head[b].id;
      end
    end
  end

  // Route bank returns to a port or to a write-queue line
  // A bank sends only under its registered grant, and a grant is given only while every place its
  // beat can go is sure to be free in the next cycle, so no bank output reaches a bank input.
  for (genvar b = 0; b < 4; b++) begin : g_return
    assign take[b] = rsp_valid[b] && grant_q[b];
    assign done[b] = take[b] && rsp_last[b];
    assign rsp_ready[b] = grant_q[b];
  end

  assign beat_taken = take != 4'b0000;

  // Keep the route and write-queue line of every read a bank owes, in command order
  // A bank answers its reads in order, so the destination of its next beat is known from these
  // registers a cycle ahead, and the return leg needs no decode of rsp_rtag.
  for (genvar b = 0; b < 4; b++) begin : g_owed
    logic [OWED_W-1:0] entry_q [OWED_DEPTH];

    assign owed_ready[b] = out_valid_q[b] && !out_q[b].write;
    assign owed_push[b] = owed_ready[b] && cmd_ready[b];

    always_ff @(posedge clk) begin
      if (owed_push[b]) begin
        entry_q[owed_write_q[b]] <= {out_q[b].rtag[RTAG_W-1 -: 2], out_q[b].rtag[WQ_W-1:0]};
      end
    end

    // A beat that is offered or taken belongs to the first read; a parked bank may just have ended it
    assign owed_first[b] = entry_q[owed_read_q[b]];
    assign owed_second[b] = entry_q[owed_read_q[b] + 3'd1];
    assign route[b] = owed_first[b][WQ_W +: 2];
    assign first_slot[b] = owed_slot(owed_first[b]);
    assign second_slot[b] = owed_slot(owed_second[b]);
  end

  // Count the reads owed, choosing among precomputed counts by cmd_ready and the last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      owed_write_q <= '0;
      owed_read_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        case ({owed_push[b], done[b]})
          2'b10: pending_q[b] <= pending_q[b] + 4'd1;
          2'b01: pending_q[b] <= pending_q[b] - 4'd1;
          default: pending_q[b] <= pending_q[b];
        endcase
        if (owed_push[b]) begin
          owed_write_q[b] <= owed_write_q[b] + 3'd1;
        end
        if (done[b]) begin
          owed_read_q[b] <= owed_read_q[b] + 3'd1;
        end
      end
    end
  end

  // Grant one bank a cycle: finish a response, else a waiting beat, else park on a bank owing one
  // Only rsp_valid, rsp_last and the port rooms arrive late. Everything else is worked out from
  // registers, a grant is formed for each pair of room values, and the rooms choose among them last.
  // At most one bank holds a grant, so the granted bank's fields are picked with AND-OR selects.
  always_comb begin
    logic [1:0] start;
    start = grant_pointer_q[2] ? 2'd0 : grant_pointer_q[1:0];
    for (int b = 0; b < 4; b++) begin
      for (int j = 0; j < 4; j++) begin
        ahead[b][j] = 2'(j) - start < 2'(b) - start;
      end
    end
  end

  assign busy_mask = busy_q ? grant_q & (4'b0001 << busy_bank_q) : 4'b0000;
  assign open_mask = busy_q ? 4'b0000 : grant_q;
  assign busy_next = (busy_q && (rsp_valid & rsp_last & busy_mask) == 4'b0000)
                  || (rsp_valid & ~rsp_last & open_mask) != 4'b0000;

  always_comb begin
    busy_slot = first_slot[busy_bank_q];
    open_slot = '0;
    for (int b = 0; b < 4; b++) begin
      open_slot = open_slot | ({$bits(owed_slot_t){grant_q[b]}} & first_slot[b]);
    end
  end

  // Park on a bank that will still owe a beat, whether or not its valid and last bits come
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (!rsp_valid[b]) begin
        park_request[b] = pending_q[b] != 4'd0;
      end else if (rsp_last[b]) begin
        park_request[b] = grant_q[b] && pending_q[b] != 4'd1;
      end else begin
        park_request[b] = grant_q[b] && pending_q[b] != 4'd0;
      end
    end
  end

  assign park_pick = first_pick(park_request, ahead);

  always_comb begin
    logic [3:0]   first_room;
    logic [3:0]   second_room;
    logic         busy_room;
    logic [3:0]   hold_grant;
    logic [3:0]   grant_pick;
    logic [3:0]   park_grant;
    owed_slot_t   hold_slot;
    owed_slot_t   pick_slot;
    for (int option = 0; option < 4; option++) begin
      for (int b = 0; b < 4; b++) begin
        first_room[b] = port_room(owed_first[b][WQ_W +: 2], option[1:0], wq_room_q);
        second_room[b] = port_room(owed_second[b][WQ_W +: 2], option[1:0], wq_room_q);
      end
      busy_room = port_room(busy_route_q, option[1:0], wq_room_q);

      // Hold the port for the rest of a response
      hold_grant = busy_q ? ((4'b0001 << busy_bank_q) & {4{busy_room}}) : take & first_room;
      hold_slot = busy_q ? (busy_room ? busy_slot : '0)
                         : (((take & first_room) != 4'b0000) ? open_slot : '0);

      // Otherwise give a waiting beat the port, else park
      grant_pick = first_pick(rsp_valid & ~grant_q & first_room, ahead);
      park_grant = park_pick & ((done & second_room) | (~done & first_room));
      pick_slot = '0;
      for (int b = 0; b < 4; b++) begin
        pick_slot = pick_slot | ({$bits(owed_slot_t){grant_pick[b]}} & first_slot[b]);
      end
      if (grant_pick == 4'b0000) begin
        for (int b = 0; b < 4; b++) begin
          pick_slot = pick_slot | ({$bits(owed_slot_t){park_grant[b] && !done[b]}} & first_slot[b])
                                | ({$bits(owed_slot_t){park_grant[b] && done[b]}} & second_slot[b]);
        end
      end

      grant_option[option] = busy_next ? hold_grant : (grant_pick != 4'b0000 ? grant_pick : park_grant);
      slot_option[option] = busy_next ? hold_slot : pick_slot;
    end
  end

  assign grant_next = grant_option[{cpu_room, io_room}];
  assign expect_slot = slot_option[{cpu_room, io_room}];

  // Register where the granted bank's next beat goes, so that every destination loads on registers alone
  // A destination that is reserved but gets no beat takes nothing else in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_io_q <= 1'b0;
      expect_cpu_q <= 1'b0;
      expect_wq_q <= 1'b0;
    end else begin
      expect_io_q <= expect_slot.io;
      expect_cpu_q <= expect_slot.cpu;
      expect_wq_q <= expect_slot.wq;
    end
  end

  // A victim is a whole line, beat 0 first
  always_ff @(posedge clk) begin
    expect_line_q <= expect_slot.line;
    expect_beat_q <= busy_next;
  end

  assign bank_io_slot = expect_io_q;
  assign bank_cpu_slot = expect_cpu_q;
  assign bank_io_valid = expect_io_q && beat_taken;
  assign bank_cpu_valid = expect_cpu_q && beat_taken;

  // Select the granted bank's beat once for every destination
  // A separate copy of the grant, held while no bank is granted, steers the data, so the rsp_ready
  // registers drive little more than their pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_select_q <= '0;
    end else if (grant_next != 4'b0000) begin
      return_select_q <= grant_next;
    end
  end

  always_comb begin
    return_data = '0;
    return_last = 1'b0;
    return_id = '0;
    return_index = '0;
    for (int b = 0; b < 4; b++) begin
      return_data = return_data | ({BEAT_W{return_select_q[b]}} & rsp_data[b]);
      return_last = return_last | (return_select_q[b] & rsp_last[b]);
      return_id = return_id | ({ID_W{return_select_q[b]}} & rsp_rtag[b][ID_W-1:0]);
      return_index = return_index | ({3{return_select_q[b]}} & rsp_rtag[b][ID_W +: 3]);
    end
  end

  // Take the granted bank's number, route and next pointer from the grant, which is one-hot
  assign grant_bank = {grant_q[3] || grant_q[2], grant_q[3] || grant_q[1]};

  always_comb begin
    grant_route = '0;
    for (int b = 0; b < 4; b++) begin
      grant_route = grant_route | ({2{grant_q[b]}} & route[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      busy_q <= 1'b0;
      busy_bank_q <= '0;
      busy_route_q <= '0;
      grant_pointer_q <= '0;
      wq_room_q <= 1'b0;
    end else begin
      grant_q <= grant_next;
      wq_room_q <= !(eng_valid_q && eng_wq_q && expect_wq_q && !busy_next);
      busy_q <= busy_next;
      if (!busy_q && take != 4'b0000) begin
        busy_bank_q <= grant_bank;
        busy_route_q <= grant_route;
      end
      if (done != 4'b0000) begin
        grant_pointer_q <= {1'b0, grant_bank + 2'd1};
      end
    end
  end

  // Give a reserved victim beat the write-queue write port ahead of the buffer engine
  // The engine gets the port back through wq_room_q, which withholds write-queue grants for a cycle.
  assign eng_wq_grant = eng_valid_q && eng_wq_q && !expect_wq_q;

  assign wq_write_load = expect_wq_q || eng_wq_grant;
  assign wq_write_valid = (expect_wq_q && beat_taken) || eng_wq_grant;
  assign wq_write_line = expect_wq_q ? expect_line_q : eng_line_q;
  assign wq_write_beat = expect_wq_q ? expect_beat_q : eng_beat_q;
  assign wq_write_data = expect_wq_q ? return_data : wb_read_data;

  slc_hub_wq u_wq (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_n_port    (rst_n_port),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .snp_rsp_valid (snp_rsp_valid),
    .snp_rsp_ready (snp_rsp_ready),
    .snp_rsp_id    (snp_rsp_id),
    .snp_rsp_last  (snp_rsp_last),
    .snp_rsp_data  (snp_rsp_data),
    .snp_rsp_strb  (snp_rsp_strb),
    .hs_valid      (hs_valid),
    .hs_entry      (hs_entry),
    .hs_line       (hs_line),
    .hs_strb       (hs_strb),
    .alloc_ok      (alloc_ok),
    .alloc_line    (alloc_line),
    .alloc_take    (alloc_take),
    .alloc_may     (alloc_may),
    .mark_valid    (mark_valid),
    .mark_line     (mark_line),
    .mark_addr     (head[mark_source].addr),
    .mark_mask     (head[mark_source].mask),
    .mark_sub      (mark_memwr && head[mark_source].sub),
    .mark_bytes    (head[mark_source].bytes),
    .release_lines (release_lines),
    .snoop_masks   (snoop_masks),
    .write_load    (wq_write_load),
    .write_valid   (wq_write_valid),
    .write_line    (wq_write_line),
    .write_beat    (wq_write_beat),
    .write_data    (wq_write_data),
    .read_request  (wq_read_request),
    .read_line     (wq_read_line),
    .read_beat     (snw_busy_q),
    .read_grant    (wq_read_grant),
    .read_valid    (wq_read_valid),
    .read_take     (snw_send),
    .read_data     (wq_read_data),
    .check_addr    (head_addr),
    .check_hit     (mrd_check_hit),
    .mem_rd_held   (mrd_valid_q),
    .mem_rd_line   (mrd_addr_q[ADDR_W-1:6]),
    .mem_wr_valid  (mem_wr_valid),
    .mem_wr_ready  (mem_wr_ready),
    .mem_wr_addr   (mem_wr_addr),
    .mem_wr_last   (mem_wr_last),
    .mem_wr_data   (mem_wr_data),
    .mem_wr_strb   (mem_wr_strb)
  );

endmodule
