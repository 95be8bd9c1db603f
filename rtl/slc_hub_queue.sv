// Bank command queue

module slc_hub_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full,
  output logic             nearly_full
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] count_d;
  logic [DEPTH-1:0]   read_q;
  logic [DEPTH-1:0]   read_next;
  logic [DEPTH-1:0]   write_q;
  logic [WIDTH-1:0]   entries [DEPTH];
  logic [WIDTH-1:0]   next_data;
  logic [WIDTH-1:0]   head_q;

  assign count_d = count_q + COUNT_W'(push) - COUNT_W'(pop);
  assign read_next = {read_q[DEPTH-2:0], read_q[DEPTH-1]};

  // Rotate one-hot pointers so that the entry behind the head needs only an AND-OR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      read_q <= DEPTH'(1);
      write_q <= DEPTH'(1);
    end else begin
      count_q <= count_d;
      if (push) begin
        write_q <= {write_q[DEPTH-2:0], write_q[DEPTH-1]};
      end
      if (pop) begin
        read_q <= read_next;
      end
    end
  end

  // Decode the count for the room checks, which take the pop themselves
  assign head_valid = count_q != '0;
  assign full = count_q == COUNT_W'(DEPTH);
  assign nearly_full = count_q >= COUNT_W'(DEPTH - 1);

  always_comb begin
    next_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      next_data = next_data | ({WIDTH{read_next[e]}} & entries[e]);
    end
  end

  // Hold the head in its own register, so that the head fields leave a flop
  // A pop moves up the entry behind the head, or the incoming command when that entry is the write
  // entry. An empty queue loads the incoming command, which is the head if a push comes.
  always_ff @(posedge clk) begin
    if (pop) begin
      head_q <= (count_q > COUNT_W'(1)) ? next_data : push_data;
    end else if (count_q == '0) begin
      head_q <= push_data;
    end
  end

  assign head_data = head_q;

  // Store each entry behind its own clock gate
  // The write entry is free whenever the queue is not full, so it loads on every such cycle and the push
  // reaches only the pointers.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    slc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_q[e] && count_q != COUNT_W'(DEPTH)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entries[e] = entry_q;
  end

endmodule
