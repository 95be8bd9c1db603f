// Bank command queue

module slc_bank_queue import slc_pkg::*; (
  input  logic                clk,
  input  logic                rst_n_sync,
  input  logic                scan_en,

  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic                cmd_write,
  input  logic [7:0]          cmd_row,
  input  logic                cmd_group,
  input  logic                cmd_beat,
  input  logic                cmd_last,
  input  logic [7:0]          cmd_strb,
  input  logic [BEAT_W-1:0]   cmd_data,
  input  logic                cmd_single,
  input  logic [RTAG_W-1:0]   cmd_rtag,

  output logic                head_valid,
  output logic                head_write,
  output logic                head_full,
  output logic                head_empty,
  output logic [7:0]          head_row,
  output logic                head_group,
  output logic                head_single,
  output logic                head_beat,
  output logic [RTAG_W-1:0]   head_rtag,
  output logic [15:0]         head_strb,
  output logic [2*BEAT_W-1:0] head_data,
  input  logic                pop
);

  localparam int DEPTH = 4;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic accept;
  logic allocate;
  logic complete;
  logic write_open;
  logic write_open_next;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] open_pointer;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic queue_full;

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_complete;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_full;
  logic [DEPTH-1:0] entry_empty;
  logic [DEPTH-1:0] entry_group;
  logic [DEPTH-1:0] entry_single;
  logic [DEPTH-1:0] entry_beat;
  logic [DEPTH-1:0][7:0] entry_row;
  logic [DEPTH-1:0][RTAG_W-1:0] entry_rtag;
  logic [DEPTH-1:0][15:0] entry_strb;
  logic [DEPTH-1:0][BEAT_W-1:0] entry_beat0;
  logic [DEPTH-1:0][BEAT_W-1:0] entry_beat1;

  function automatic logic [POINTER_W-1:0] step(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Classify the transfer
  assign accept = cmd_valid & cmd_ready;
  assign complete = accept & cmd_write & cmd_last;
  assign allocate = accept & ~complete;

  // Count the entries
  assign queue_full = (count == COUNT_W'(DEPTH));
  assign count_next = count + COUNT_W'(allocate) - COUNT_W'(pop);
  assign write_open_next = allocate ? cmd_write : (write_open & ~complete);

  // Keep ready high for the second beat of a write even when both entries are taken, because that beat needs no new entry.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      count <= '0;
      write_open <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      cmd_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_open <= write_open_next;
      cmd_ready <= (count_next < COUNT_W'(DEPTH)) | write_open_next;
      if (allocate) begin
        write_pointer <= step(write_pointer);
      end
      if (pop) begin
        read_pointer <= step(read_pointer);
      end
    end
  end

  // Remember the entry of an open write
  always_ff @(posedge clk) begin
    if (allocate) begin
      open_pointer <= write_pointer;
    end
  end

  // Load the entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic allocate_here;
    logic complete_here;
    logic beat0_enable;
    logic beat1_enable;
    logic beat0_clk;
    logic beat1_clk;
    logic [BEAT_W-1:0] beat0_data;
    logic [BEAT_W-1:0] beat1_data;

    assign allocate_here = allocate & (write_pointer == POINTER_W'(e));
    assign complete_here = complete & (open_pointer == POINTER_W'(e));

    always_ff @(posedge clk) begin
      if (!rst_n_sync) begin
        entry_valid[e] <= 1'b0;
      end else if (allocate_here) begin
        entry_valid[e] <= 1'b1;
      end else if (pop && read_pointer == POINTER_W'(e)) begin
        entry_valid[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_here) begin
        entry_complete[e] <= ~cmd_write;
        entry_write[e] <= cmd_write;
        entry_row[e] <= cmd_row;
        entry_group[e] <= cmd_group;
        entry_single[e] <= cmd_single;
        entry_beat[e] <= cmd_beat;
        entry_rtag[e] <= cmd_rtag;
        entry_strb[e][7:0] <= cmd_strb;
      end else if (complete_here) begin
        entry_complete[e] <= 1'b1;
        entry_strb[e][15:8] <= cmd_strb;
        entry_full[e] <= &{cmd_strb, entry_strb[e][7:0]};
        entry_empty[e] <= ~|{cmd_strb, entry_strb[e][7:0]};
      end
    end

    // Gate the write data by beat, from registered state only
    // The free entry at the write pointer takes cmd_data in every cycle, so that it holds the first
    // beat once a command allocates it; the entry of an open write takes cmd_data until the cycle of
    // its last beat, after which write_open falls. Neither enable waits for cmd_valid, whose budget
    // leaves the clock gates too little time once the tree clocks them early. A read's entry keeps a
    // beat that nothing reads.
    assign beat0_enable = (write_pointer == POINTER_W'(e)) & ~queue_full;
    assign beat1_enable = write_open & (open_pointer == POINTER_W'(e));

    slc_clock_gate u_beat0_gate (
      .clk       (clk),
      .enable    (beat0_enable),
      .scan_en   (scan_en),
      .gated_clk (beat0_clk)
    );

    slc_clock_gate u_beat1_gate (
      .clk       (clk),
      .enable    (beat1_enable),
      .scan_en   (scan_en),
      .gated_clk (beat1_clk)
    );

    always_ff @(posedge beat0_clk) begin
      beat0_data <= cmd_data;
    end

    always_ff @(posedge beat1_clk) begin
      beat1_data <= cmd_data;
    end

    assign entry_beat0[e] = beat0_data;
    assign entry_beat1[e] = beat1_data;
  end

  // Present the head entry
  assign head_valid = entry_valid[read_pointer] & entry_complete[read_pointer];
  assign head_write = entry_write[read_pointer];
  assign head_full = entry_full[read_pointer];
  assign head_empty = entry_empty[read_pointer];
  assign head_row = entry_row[read_pointer];
  assign head_group = entry_group[read_pointer];
  assign head_single = entry_single[read_pointer];
  assign head_beat = entry_beat[read_pointer];
  assign head_rtag = entry_rtag[read_pointer];
  assign head_strb = entry_strb[read_pointer];
  assign head_data = {entry_beat1[read_pointer], entry_beat0[read_pointer]};

endmodule
