// Front end

module slc_front import slc_pkg::*; (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rst_n_port,
  input  logic                       scan_en,
  input  logic                       init_done,

  input  logic                       io_req_valid,
  output logic                       io_req_ready,
  input  logic [1:0]                 io_req_op,
  input  logic [ID_W-1:0]            io_req_id,
  input  logic [ADDR_W-1:0]          io_req_addr,
  input  logic [1:0]                 io_req_size,
  input  logic [BEAT_W-1:0]          io_req_data,
  input  logic [BEAT_DWORDS-1:0]     io_req_strb,

  output logic                       io_rsp_valid,
  input  logic                       io_rsp_ready,
  output logic [ID_W-1:0]            io_rsp_id,
  output logic                       io_rsp_op,
  output logic                       io_rsp_last,
  output logic [BEAT_W-1:0]          io_rsp_data,

  input  logic                       cpu_req_valid,
  output logic                       cpu_req_ready,
  input  logic [1:0]                 cpu_req_op,
  input  logic [ID_W-1:0]            cpu_req_id,
  input  logic [ADDR_W-1:0]          cpu_req_addr,
  input  logic [BEAT_W-1:0]          cpu_req_data,
  input  logic [BEAT_DWORDS-1:0]     cpu_req_strb,
  input  logic [1:0]                 cpu_req_core,
  input  logic                       cpu_req_keep,

  output logic                       cpu_rsp_valid,
  input  logic                       cpu_rsp_ready,
  output logic [ID_W-1:0]            cpu_rsp_id,
  output logic                       cpu_rsp_op,
  output logic                       cpu_rsp_last,
  output logic [BEAT_W-1:0]          cpu_rsp_data,

  output logic                       lk_valid,
  input  logic                       lk_ready,
  output logic                       lk_src,
  output logic [2:0]                 lk_op,
  output logic [ID_W-1:0]            lk_id,
  output logic [ADDR_W-1:0]          lk_addr,
  output logic                       lk_line,
  output logic [LINE_DWORDS-1:0]     lk_mask,
  output logic [3:0]                 lk_bytes,
  output logic [SLOT_W-1:0]          lk_slot,
  output logic [1:0]                 lk_core,
  output logic                       lk_keep,
  output logic [WAYS-1:0]            lk_way_mask,
  output logic                       lk_alloc,

  input  logic                       wb_read_valid,
  input  logic [5:0]                 wb_read_addr,
  output logic [BEAT_W-1:0]          wb_read_data,
  input  logic [WB_SLOTS-1:0]        slot_release,

  input  logic [BEAT_W-1:0]          bank_data,
  input  logic                       bank_last,
  input  logic [ID_W-1:0]            bank_id,
  input  logic [2:0]                 bank_index,
  input  logic                       bank_io_slot,
  input  logic                       bank_io_valid,
  input  logic                       bank_cpu_slot,
  input  logic                       bank_cpu_valid,
  output logic                       io_room,
  output logic                       cpu_room,

  input  logic                       mem_io_valid,
  input  logic                       mem_cpu_valid,
  input  logic                       mem_last,
  input  logic [ID_W-1:0]            mem_id,
  input  logic [BEAT_W-1:0]          mem_data,
  output logic                       mem_io_grant,
  output logic                       mem_cpu_grant,

  input  logic                       ack_io_valid,
  input  logic [ID_W-1:0]            ack_io_id,
  output logic                       ack_io_grant,
  input  logic                       ack_cpu_valid,
  input  logic [ID_W-1:0]            ack_cpu_id,
  input  logic [1:0]                 ack_cpu_bank,
  output logic                       ack_cpu_grant,
  output logic                       ack_cpu_done,

  output logic                       cpu_done,
  output logic [2:0]                 cpu_done_index
);

  // The beat count follows from op and size, so last is not kept
  localparam int IO_W = 2 + ID_W + ADDR_W + 2 + BEAT_DWORDS + BEAT_W;
  localparam int CPU_W = 2 + ID_W + ADDR_W + BEAT_DWORDS + 3 + BEAT_W;

  // Port input buffers
  logic                   io_head_valid;
  logic                   io_head_ready;
  logic [IO_W-1:0]        io_head;
  logic [1:0]             io_op;
  logic [ID_W-1:0]        io_id;
  logic [ADDR_W-1:0]      io_addr;
  logic [1:0]             io_size;
  logic [BEAT_DWORDS-1:0] io_strb;
  logic [BEAT_W-1:0]      io_data;

  logic                   cpu_head_valid;
  logic                   cpu_head_ready;
  logic [CPU_W-1:0]       cpu_head;
  logic [1:0]             cpu_op;
  logic [ID_W-1:0]        cpu_id;
  logic [ADDR_W-1:0]      cpu_addr;
  logic [BEAT_DWORDS-1:0] cpu_strb;
  logic [1:0]             cpu_core;
  logic                   cpu_keep;
  logic [BEAT_W-1:0]      cpu_data;

  // Request state per port
  logic                   io_second_q;
  logic [SLOT_W-1:0]      io_slot_q;
  logic [BEAT_DWORDS-1:0] io_mask_low_q;
  logic                   cpu_second_q;
  logic [SLOT_W-1:0]      cpu_slot_q;
  logic [BEAT_DWORDS-1:0] cpu_mask_low_q;
  logic [WAYS-1:0]        way_mask_q;
  logic                   alloc_q;
  logic                   priority_q;

  // Head decode and arbitration
  logic                   io_ack_op;
  logic                   io_write;
  logic                   io_two;
  logic                   io_final;
  logic                   io_wants_lookup;
  logic                   io_needs_slot;
  logic                   io_can;
  logic                   io_go;
  logic                   cpu_ack_op;
  logic                   cpu_write;
  logic                   cpu_final;
  logic                   cpu_wants_lookup;
  logic                   cpu_needs_slot;
  logic                   cpu_can;
  logic                   cpu_go;
  logic                   io_write_ok;
  logic                   cpu_write_ok;
  logic                   write_conflict;
  logic                   write_cpu;
  logic                   conflict;
  logic                   conflict_free;
  logic                   io_go_free;
  logic                   cpu_go_free;
  logic                   io_go_held;
  logic                   cpu_go_held;
  logic                   lookup_free;
  logic                   lookup_load;
  logic                   lookup_from_cpu;

  // Write buffer
  logic                   slot_valid;
  logic [SLOT_W-1:0]      slot_candidate;
  logic                   slot_take;
  logic                   buffer_write;
  logic                   buffer_write_go;
  logic [5:0]             buffer_addr;
  logic [BEAT_W-1:0]      buffer_data;
  logic [SLOT_W-1:0]      io_slot;
  logic [SLOT_W-1:0]      cpu_slot;
  logic                   io_beat;

  // Lookup register
  logic                   lk_valid_q;
  logic                   lk_src_q;
  logic [2:0]             lk_op_q;
  logic [ID_W-1:0]        lk_id_q;
  logic [ADDR_W-1:0]      lk_addr_q;
  logic                   lk_line_q;
  logic [LINE_DWORDS-1:0] lk_mask_q;
  logic [3:0]             lk_bytes_q;
  logic [SLOT_W-1:0]      lk_slot_q;
  logic [1:0]             lk_core_q;
  logic                   lk_keep_q;
  logic [WAYS-1:0]        lk_way_mask_q;
  logic                   lk_alloc_q;
  logic                   lookup_clk;
  logic [2:0]             io_lk_op;
  logic [LINE_DWORDS-1:0] io_lk_mask;
  logic [3:0]             io_lk_bytes;
  logic [2:0]             cpu_lk_op;

  // Local acknowledgements
  logic                   io_ack_valid_q;
  logic [ID_W-1:0]        io_ack_id_q;
  logic                   cpu_ack_valid_q;
  logic [ID_W-1:0]        cpu_ack_id_q;

  // Response sources: bank return, memory, hub acknowledgement, local acknowledgement
  logic [3:0]             io_src_valid;
  logic [3:0]             io_src_last;
  logic [3:0][ID_W-1:0]   io_src_id;
  logic [3:0]             io_src_grant;
  logic [3:0]             cpu_src_valid;
  logic [3:0]             cpu_src_last;
  logic [3:0]             cpu_src_track;
  logic [3:0][ID_W-1:0]   cpu_src_id;
  logic [3:0][2:0]        cpu_src_index;
  logic [3:0]             cpu_src_grant;
  logic [1:0][BEAT_W-1:0] src_data;

  // Buffer both request ports
  slc_front_skid #(
    .WIDTH (IO_W)
  ) u_io_skid (
    .clk       (clk),
    .rst_n     (rst_n_port),
    .scan_en   (scan_en),
    .enable    (init_done),
    .in_valid  (io_req_valid),
    .in_ready  (io_req_ready),
    .in_data   ({io_req_op, io_req_id, io_req_addr, io_req_size, io_req_strb, io_req_data}),
    .out_valid (io_head_valid),
    .out_ready (io_head_ready),
    .out_data  (io_head)
  );

  slc_front_skid #(
    .WIDTH (CPU_W)
  ) u_cpu_skid (
    .clk       (clk),
    .rst_n     (rst_n_port),
    .scan_en   (scan_en),
    .enable    (init_done),
    .in_valid  (cpu_req_valid),
    .in_ready  (cpu_req_ready),
    .in_data   ({cpu_req_op, cpu_req_id, cpu_req_addr, cpu_req_strb, cpu_req_core, cpu_req_keep, cpu_req_data}),
    .out_valid (cpu_head_valid),
    .out_ready (cpu_head_ready),
    .out_data  (cpu_head)
  );

  assign {io_op, io_id, io_addr, io_size, io_strb, io_data} = io_head;
  assign {cpu_op, cpu_id, cpu_addr, cpu_strb, cpu_core, cpu_keep, cpu_data} = cpu_head;

  // Decode the I/O head
  assign io_ack_op = io_op == IO_CONFIG || io_op == 2'd3;
  assign io_write = io_op == IO_WRITE;
  assign io_two = io_write && io_size == SIZE_LINE;
  assign io_final = !io_two || io_second_q;
  assign io_wants_lookup = !io_ack_op && io_final;
  assign io_needs_slot = io_write && !io_second_q;

  // Decode the CPU head
  assign cpu_ack_op = cpu_op == 2'd3;
  assign cpu_write = cpu_op == CPU_WRITEBACK;
  assign cpu_final = !cpu_write || cpu_second_q;
  assign cpu_wants_lookup = !cpu_ack_op && cpu_final;
  assign cpu_needs_slot = cpu_write && !cpu_second_q;

  // Give the buffer write port to one head before the lookup register is known
  // The port's address and data then come from registers alone, and a head that does not go this cycle
  // rewrites the same beat next time.
  assign io_write_ok = io_head_valid && io_write && (!io_needs_slot || slot_valid);
  assign cpu_write_ok = cpu_head_valid && cpu_write && (!cpu_needs_slot || slot_valid);
  assign write_conflict = io_write_ok && cpu_write_ok;
  assign write_cpu = cpu_write_ok && (!io_write_ok || priority_q);

  // Check what each head needs, apart from a free lookup register
  assign io_can = io_head_valid
               && (!io_ack_op || !io_ack_valid_q)
               && (!io_needs_slot || slot_valid)
               && (!io_write || !write_cpu);
  assign cpu_can = cpu_head_valid
                && (!cpu_ack_op || !cpu_ack_valid_q)
                && (!cpu_needs_slot || slot_valid)
                && (!cpu_write || write_cpu);

  // Alternate between the ports when both need the buffer or the lookup register
  // Both outcomes are worked out before lk_ready, which comes late over a long wire, chooses one.
  assign lookup_free = !lk_valid_q || lk_ready;
  assign conflict_free = io_can && cpu_can && io_wants_lookup && cpu_wants_lookup;
  assign io_go_free = io_can && (!conflict_free || !priority_q);
  assign cpu_go_free = cpu_can && (!conflict_free || priority_q);
  assign io_go_held = io_can && !io_wants_lookup;
  assign cpu_go_held = cpu_can && !cpu_wants_lookup;
  assign conflict = lookup_free && conflict_free;
  assign io_go = lookup_free ? io_go_free : io_go_held;
  assign cpu_go = lookup_free ? cpu_go_free : cpu_go_held;
  assign io_head_ready = io_go;
  assign cpu_head_ready = cpu_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= 1'b0;
    end else if (conflict || (write_conflict && buffer_write_go)) begin
      priority_q <= io_go;
    end
  end

  // Track two-beat requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      io_second_q <= 1'b0;
      cpu_second_q <= 1'b0;
    end else begin
      if (io_go && io_two) begin
        io_second_q <= !io_second_q;
      end
      if (cpu_go && cpu_write) begin
        cpu_second_q <= !cpu_second_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (io_go && io_needs_slot) begin
      io_slot_q <= slot_candidate;
      io_mask_low_q <= io_strb;
    end
    if (cpu_go && cpu_needs_slot) begin
      cpu_slot_q <= slot_candidate;
      cpu_mask_low_q <= cpu_strb;
    end
  end

  // Apply configuration in I/O port order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_mask_q <= '1;
      alloc_q <= 1'b1;
    end else if (io_go && io_op == IO_CONFIG) begin
      way_mask_q <= io_data[WAYS-1:0];
      alloc_q <= io_data[WAYS];
    end
  end

  // Write the beat into the buffer
  assign io_slot = io_needs_slot ? slot_candidate : io_slot_q;
  assign cpu_slot = cpu_needs_slot ? slot_candidate : cpu_slot_q;
  assign io_beat = io_two ? io_second_q : io_addr[5];
  assign slot_take = (io_go && io_needs_slot) || (cpu_go && cpu_needs_slot);
  assign buffer_write_go = (io_go && io_write) || (cpu_go && cpu_write);
  assign buffer_write = io_write_ok || cpu_write_ok;
  assign buffer_addr = write_cpu ? {cpu_slot, cpu_second_q} : {io_slot, io_beat};
  assign buffer_data = write_cpu ? cpu_data : io_data;

  slc_front_wbuf u_wbuf (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_valid  (buffer_write),
    .write_addr   (buffer_addr),
    .write_data   (buffer_data),
    .read_valid   (wb_read_valid),
    .read_addr    (wb_read_addr),
    .read_data    (wb_read_data),
    .slot_valid   (slot_valid),
    .slot         (slot_candidate),
    .slot_take    (slot_take),
    .slot_release (slot_release)
  );

  // Build the I/O lookup fields
  always_comb begin
    if (io_op == IO_READ) begin
      io_lk_op = LK_READ;
    end else if (io_size == SIZE_BEAT || io_size == SIZE_LINE) begin
      io_lk_op = LK_WRITE;
    end else begin
      io_lk_op = LK_SUBDWORD;
    end
  end

  always_comb begin
    io_lk_mask = '0;
    io_lk_bytes = 4'hF;
    if (io_write) begin
      case (io_size)
        SIZE_LINE: io_lk_mask = {io_strb, io_mask_low_q};
        SIZE_BEAT: io_lk_mask = io_addr[5] ? {io_strb, 8'h00} : {8'h00, io_strb};
        default: io_lk_mask = LINE_DWORDS'(1) << io_addr[5:2];
      endcase
      if (io_size == SIZE_BYTE) begin
        io_lk_bytes = 4'b0001 << io_addr[1:0];
      end else if (io_size == SIZE_HALF) begin
        io_lk_bytes = io_addr[1] ? 4'b1100 : 4'b0011;
      end
    end
  end

  always_comb begin
    case (cpu_op)
      CPU_WRITEBACK: cpu_lk_op = LK_WRITEBACK;
      CPU_EVICT: cpu_lk_op = LK_EVICT;
      default: cpu_lk_op = LK_READ;
    endcase
  end

  // Load the lookup register
  // A head asks for a lookup only while the register is free, so the load is worked out as if it were.
  assign lookup_from_cpu = cpu_go && cpu_wants_lookup;
  assign lookup_load = lookup_free && ((io_go_free && io_wants_lookup) || (cpu_go_free && cpu_wants_lookup));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid_q <= 1'b0;
    end else if (lookup_load) begin
      lk_valid_q <= 1'b1;
    end else if (lk_ready) begin
      lk_valid_q <= 1'b0;
    end
  end

  // Load the fields on every cycle that the register is free
  // The port arbitration then reaches only lk_valid_q, and a free register may take a value nobody reads.
  slc_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (lookup_free),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    if (lookup_from_cpu) begin
      lk_src_q <= 1'b1;
      lk_op_q <= cpu_lk_op;
      lk_id_q <= cpu_id;
      lk_addr_q <= cpu_addr;
      lk_line_q <= 1'b1;
      lk_mask_q <= cpu_write ? {cpu_strb, cpu_mask_low_q} : '0;
      lk_bytes_q <= 4'hF;
      lk_slot_q <= cpu_slot;
      lk_core_q <= cpu_core;
      lk_keep_q <= cpu_keep;
      lk_way_mask_q <= '1;
      lk_alloc_q <= 1'b1;
    end else begin
      lk_src_q <= 1'b0;
      lk_op_q <= io_lk_op;
      lk_id_q <= io_id;
      lk_addr_q <= io_addr;
      lk_line_q <= io_size == SIZE_LINE;
      lk_mask_q <= io_lk_mask;
      lk_bytes_q <= io_lk_bytes;
      lk_slot_q <= io_slot;
      lk_core_q <= '0;
      lk_keep_q <= 1'b0;
      lk_way_mask_q <= way_mask_q;
      lk_alloc_q <= alloc_q;
    end
  end

  assign lk_valid = lk_valid_q;
  assign lk_src = lk_src_q;
  assign lk_op = lk_op_q;
  assign lk_id = lk_id_q;
  assign lk_addr = lk_addr_q;
  assign lk_line = lk_line_q;
  assign lk_mask = lk_mask_q;
  assign lk_bytes = lk_bytes_q;
  assign lk_slot = lk_slot_q;
  assign lk_core = lk_core_q;
  assign lk_keep = lk_keep_q;
  assign lk_way_mask = lk_way_mask_q;
  assign lk_alloc = lk_alloc_q;

  // Answer configuration and reserved ops here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      io_ack_valid_q <= 1'b0;
      cpu_ack_valid_q <= 1'b0;
    end else begin
      if (io_go && io_ack_op) begin
        io_ack_valid_q <= 1'b1;
      end else if (io_src_grant[3]) begin
        io_ack_valid_q <= 1'b0;
      end
      if (cpu_go && cpu_ack_op) begin
        cpu_ack_valid_q <= 1'b1;
      end else if (cpu_src_grant[3]) begin
        cpu_ack_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (io_go && io_ack_op) begin
      io_ack_id_q <= io_id;
    end
    if (cpu_go && cpu_ack_op) begin
      cpu_ack_id_q <= cpu_id;
    end
  end

  // Gather the response sources
  assign src_data = {mem_data, bank_data};

  assign io_src_valid = {io_ack_valid_q, ack_io_valid, mem_io_valid, bank_io_valid};
  assign io_src_last = {2'b11, mem_last, bank_last};
  assign io_src_id = {io_ack_id_q, ack_io_id, mem_id, bank_id};

  assign cpu_src_valid = {cpu_ack_valid_q, ack_cpu_valid, mem_cpu_valid, bank_cpu_valid};
  assign cpu_src_last = {2'b11, mem_last, bank_last};
  assign cpu_src_track = 4'b0101;
  assign cpu_src_id = {cpu_ack_id_q, ack_cpu_id, mem_id, bank_id};
  assign cpu_src_index = {3'd0, {1'b0, ack_cpu_bank}, 3'd0, bank_index};

  slc_front_rsp u_io_rsp (
    .clk        (clk),
    .rst_n      (rst_n_port),
    .scan_en    (scan_en),
    .bank_slot  (bank_io_slot),
    .src_valid  (io_src_valid),
    .src_last   (io_src_last),
    .src_track  (4'd0),
    .src_id     (io_src_id),
    .src_index  ('0),
    .src_data   (src_data),
    .src_grant  (io_src_grant),
    .room       (io_room),
    .rsp_valid  (io_rsp_valid),
    .rsp_ready  (io_rsp_ready),
    .rsp_id     (io_rsp_id),
    .rsp_op     (io_rsp_op),
    .rsp_last   (io_rsp_last),
    .rsp_data   (io_rsp_data),
    .done_valid (),
    .done_ack   (),
    .done_index ()
  );

  // The CPU port has a third place, so that the north-edge cpu_rsp_ready reaches only the port's own count
  slc_front_rsp #(
    .PLACES (3)
  ) u_cpu_rsp (
    .clk        (clk),
    .rst_n      (rst_n_port),
    .scan_en    (scan_en),
    .bank_slot  (bank_cpu_slot),
    .src_valid  (cpu_src_valid),
    .src_last   (cpu_src_last),
    .src_track  (cpu_src_track),
    .src_id     (cpu_src_id),
    .src_index  (cpu_src_index),
    .src_data   (src_data),
    .src_grant  (cpu_src_grant),
    .room       (cpu_room),
    .rsp_valid  (cpu_rsp_valid),
    .rsp_ready  (cpu_rsp_ready),
    .rsp_id     (cpu_rsp_id),
    .rsp_op     (cpu_rsp_op),
    .rsp_last   (cpu_rsp_last),
    .rsp_data   (cpu_rsp_data),
    .done_valid (cpu_done),
    .done_ack   (ack_cpu_done),
    .done_index (cpu_done_index)
  );

  assign mem_io_grant = io_src_grant[1];
  assign ack_io_grant = io_src_grant[2];
  assign mem_cpu_grant = cpu_src_grant[1];
  assign ack_cpu_grant = cpu_src_grant[2];

endmodule
