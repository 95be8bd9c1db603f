// Tag command queue

module slc_tag_queue
  import slc_pkg::*;
#(
  parameter int PLACES = 4
)
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Slots held for lookups in flight
  input  logic                   reserve,
  input  logic                   release_slot,
  output logic                   room_one,
  output logic                   room_two,

  // Decision stage command
  input  logic                   a_valid,
  input  logic [3:0]             a_kind,
  input  logic [LINE_ADDR_W-1:0] a_addr,
  input  logic [2:0]             a_way,
  input  logic [LINE_DWORDS-1:0] a_mask,
  input  logic [3:0]             a_bytes,
  input  logic                   a_sub,
  input  logic [SLOT_W-1:0]      a_slot,
  input  logic                   a_dest,
  input  logic [ID_W-1:0]        a_id,
  input  logic [1:0]             a_core,
  input  logic                   a_single,
  input  logic                   a_beat,

  // Tracker command
  input  logic                   b_valid,
  input  logic [3:0]             b_kind,
  input  logic [LINE_ADDR_W-1:0] b_addr,
  input  logic [2:0]             b_way,
  input  logic [LINE_DWORDS-1:0] b_mask,
  input  logic [3:0]             b_bytes,
  input  logic                   b_sub,
  input  logic [SLOT_W-1:0]      b_slot,
  input  logic [WQ_W-1:0]        b_line,
  input  logic                   b_snooped,
  input  logic                   b_dest,
  input  logic [ID_W-1:0]        b_id,
  input  logic [1:0]             b_core,
  input  logic                   b_single,
  input  logic                   b_beat,
  input  logic                   b_respond,
  input  logic [ENTRY_W-1:0]     b_entry,
  input  logic                   b_write,
  input  logic [LINE_DWORDS-1:0] b_write_mask,

  // Sets of the queued commands
  output logic [PLACES-1:0]      place_valid,
  output logic [PLACES-1:0][7:0] place_set,

  // Command port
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
  output logic [LINE_DWORDS-1:0] tc_write_mask
);

  // Four places cover three lookups in flight and one tracker command
  localparam int DEPTH = PLACES;
  localparam int WIDTH = 4 + LINE_ADDR_W + 3 + LINE_DWORDS + 4 + 1 + SLOT_W + WQ_W + 1 + 1 + ID_W + 2 + 1 + 1 + 1 + ENTRY_W + 1
                       + LINE_DWORDS;

  logic [WIDTH-1:0]   a_command;
  logic [WIDTH-1:0]   b_command;
  logic [DEPTH-1:0][WIDTH-1:0] command;
  logic [DEPTH-1:0][WIDTH-1:0] command_next;
  logic [DEPTH-1:0]   valid;
  logic [DEPTH-1:0]   kept;
  logic [DEPTH-1:0]   first_free;
  logic [DEPTH-1:0]   second_free;
  logic [DEPTH-1:0]   write_a;
  logic [DEPTH-1:0]   write_b;
  logic [DEPTH-1:0]   load;
  logic [DEPTH-1:0]   place_clk;
  logic               dequeue;
  logic [2:0]         credit;

  assign a_command = {a_kind, a_addr, a_way, a_mask, a_bytes, a_sub, a_slot, WQ_W'(0), 1'b0, a_dest, a_id, a_core,
                      a_single, a_beat, 1'b1, ENTRY_W'(0), 1'b0, LINE_DWORDS'(0)};
  assign b_command = {b_kind, b_addr, b_way, b_mask, b_bytes, b_sub, b_slot, b_line, b_snooped, b_dest, b_id, b_core,
                      b_single, b_beat, b_respond, b_entry, b_write, b_write_mask};

  assign dequeue = valid[0] && tc_ready;

  // Shift toward the head and append both writers
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (dequeue) begin
        kept[i] = (i < DEPTH - 1) ? valid[i + 1] : 1'b0;
      end else begin
        kept[i] = valid[i];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      first_free[i] = !kept[i] && ((i == 0) || kept[i - 1]);
      second_free[i] = (i > 0) && first_free[i - 1];
      write_a[i] = a_valid && first_free[i];
      write_b[i] = b_valid && (a_valid ? second_free[i] : first_free[i]);
      load[i] = write_a[i] || write_b[i] || (dequeue && kept[i]);
      if (write_a[i]) begin
        command_next[i] = a_command;
      end else if (write_b[i]) begin
        command_next[i] = b_command;
      end else begin
        command_next[i] = (i < DEPTH - 1) ? command[i + 1] : command[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= kept | write_a | write_b;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_place
    slc_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[i]),
      .scan_en   (scan_en),
      .gated_clk (place_clk[i])
    );

    logic [WIDTH-1:0] place;

    always_ff @(posedge place_clk[i]) begin
      place <= command_next[i];
    end

    assign command[i] = place;
  end

  // Count places not yet promised to a lookup or taken by the tracker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 3'(DEPTH);
    end else begin
      credit <= credit - 3'(reserve) - 3'(b_valid) + 3'(dequeue) + 3'(release_slot);
    end
  end

  // Count the place that the hub frees at this edge as room already
  assign room_one = (credit != 3'd0) || dequeue;
  assign room_two = (credit >= 3'd2) || ((credit == 3'd1) && dequeue);

  assign tc_valid = valid[0];
  assign {tc_kind, tc_addr, tc_way, tc_mask, tc_bytes, tc_sub, tc_slot, tc_line, tc_snooped, tc_dest, tc_id, tc_core,
          tc_single, tc_beat, tc_respond, tc_entry, tc_write, tc_write_mask} = command[0];

  // Export the set of every queued command
  assign place_valid = valid;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      place_set[i] = command[i][WIDTH-4-LINE_ADDR_W+9 -: 8];
    end
  end

endmodule
