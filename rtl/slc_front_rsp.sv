// Response port register and arbiter

module slc_front_rsp import slc_pkg::*; #(
  parameter int SOURCES = 4,
  parameter int DATA_SOURCES = 2,
  parameter int PLACES = 2
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                bank_slot,
  input  logic [SOURCES-1:0]                  src_valid,
  input  logic [SOURCES-1:0]                  src_last,
  input  logic [SOURCES-1:0]                  src_track,
  input  logic [SOURCES-1:0][ID_W-1:0]        src_id,
  input  logic [SOURCES-1:0][2:0]             src_index,
  input  logic [DATA_SOURCES-1:0][BEAT_W-1:0] src_data,
  output logic [SOURCES-1:0]                  src_grant,
  output logic                                room,

  output logic                                rsp_valid,
  input  logic                                rsp_ready,
  output logic [ID_W-1:0]                     rsp_id,
  output logic                                rsp_op,
  output logic                                rsp_last,
  output logic [BEAT_W-1:0]                   rsp_data,

  output logic                                done_valid,
  output logic                                done_ack,
  output logic [2:0]                          done_index
);

  localparam int SEL_W = $clog2(SOURCES);
  localparam int INFO_W = 1 + 1 + 1 + ID_W + 3;
  localparam int QUEUE = PLACES - 1;

  logic                   occupied;
  logic                   queued;
  logic [1:0]             count_q;
  logic [QUEUE-1:0]       write_q;
  logic [QUEUE-1:0]       read_q;
  logic [QUEUE-1:0][INFO_W-1:0]  place_info;
  logic [QUEUE-1:0][BEAT_W-1:0]  place_data;
  logic [INFO_W-1:0]      queue_info;
  logic [BEAT_W-1:0]      queue_data;
  logic                   head_load;
  logic                   valid_q;
  logic                   last_q;
  logic                   op_q;
  logic [INFO_W-3:0]      info_q;
  logic [BEAT_W-1:0]      data_q;
  logic                   done_valid_q;
  logic                   done_ack_q;
  logic [2:0]             done_index_q;
  logic                   lock_q;
  logic [SEL_W-1:0]       lock_source_q;
  logic [SEL_W-1:0]       pointer_q;

  logic                   found;
  logic [SEL_W-1:0]       select;
  logic [SOURCES-1:0]     offered;
  logic                   load;
  logic                   pop;
  logic [INFO_W-1:0]      info_mux;
  logic [BEAT_W-1:0]      data_mux;
  logic                   track;
  logic [2:0]             index;
  logic [1:0]             count_next;
  logic                   lock_next;
  logic [SEL_W-1:0]       lock_source_next;
  logic                   yield_q;

  // Pick a source, round robin, holding the port for the rest of a response
  // Source 0 is the bank return. The hub reserves its cycle a cycle ahead (bank_slot), and its valid
  // only counts the beat, so the select and the entry enables never wait for a bank output.
  assign offered = {src_valid[SOURCES-1:1], 1'b0};

  always_comb begin
    int candidate;
    found = 1'b0;
    select = '0;
    candidate = 0;
    if (bank_slot) begin
      found = src_valid[0];
    end else if (lock_q) begin
      found = offered[lock_source_q];
      select = lock_source_q;
    end else begin
      for (int i = SOURCES - 1; i >= 0; i--) begin
        candidate = int'(pointer_q) + i;
        if (candidate >= SOURCES) begin
          candidate = candidate - SOURCES;
        end
        if (offered[candidate]) begin
          found = 1'b1;
          select = SEL_W'(candidate);
        end
      end
    end
  end

  // Take a beat only while a place is sure to be free, so the port ready reaches no source
  assign load = found && count_q != 2'(PLACES);

  always_comb begin
    src_grant = '0;
    src_grant[select] = load;
  end

  // Merge the data sources (acknowledgements carry zero data)
  always_comb begin
    data_mux = '0;
    for (int i = 0; i < DATA_SOURCES; i++) begin
      if (int'(select) == i) begin
        data_mux = src_data[i];
      end
    end
  end

  assign info_mux = {src_last[select], (int'(select) >= DATA_SOURCES) ? RSP_ACK : RSP_DATA, src_track[select], src_id[select], src_index[select]};

  // Hold the oldest beat in the head register, the others in a ring behind it
  assign occupied = valid_q;
  assign queued = count_q >= 2'd2;
  assign pop = occupied && rsp_ready;

  assign count_next = count_q + 2'(load) - 2'(pop);
  assign lock_next = load ? !src_last[select] : lock_q;
  assign lock_source_next = load ? select : lock_source_q;

  // Promise a place for the next cycle unless another source holds the port mid-response
  // With two places the port ready is applied last, because it arrives late. A third place covers a beat
  // that the port does not take, so rsp_ready then stays out of the promise and the hub's grant. After a
  // granted response ends while another source waits, no place is promised for one cycle, so that source
  // cannot be starved.
  if (PLACES > 2) begin : g_room_held
    assign room = count_q + 2'(load) != 2'(PLACES) && !yield_q
               && !(lock_next && lock_source_next != '0);
  end else begin : g_room_ready
    assign room = (count_q + 2'(load) != 2'(PLACES) || rsp_ready) && !yield_q
               && !(lock_next && lock_source_next != '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      lock_q <= 1'b0;
      lock_source_q <= '0;
      pointer_q <= '0;
      yield_q <= 1'b0;
    end else begin
      yield_q <= load && select == '0 && src_last[0] && offered != '0;
      count_q <= count_next;
      if (load) begin
        lock_q <= !src_last[select];
        lock_source_q <= select;
      end
      if (load && src_last[select]) begin
        pointer_q <= (select == SEL_W'(SOURCES - 1)) ? '0 : select + 1'b1;
      end
    end
  end

  // Step the ring pointers
  // Every beat taken while the head is occupied enters the ring. When the head empties in the same cycle
  // it also takes that beat, and the read pointer passes over the copy, so the write side never sees the
  // port ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= QUEUE'(1);
      read_q <= QUEUE'(1);
    end else begin
      if (load && occupied) begin
        write_q <= (write_q << 1) | (write_q >> (QUEUE - 1));
      end
      if (pop && (queued || load)) begin
        read_q <= (read_q << 1) | (read_q >> (QUEUE - 1));
      end
    end
  end

  // Load the write place on every cycle that the head is occupied and the ring has room
  // The place is free then, so a reserved bank cycle writes it whether or not the beat comes, and neither
  // the source arbitration nor the port ready reaches a place's clock gate.
  for (genvar p = 0; p < QUEUE; p++) begin : g_place
    logic                place_clk;
    logic [INFO_W-1:0]   place_info_q;
    logic [BEAT_W-1:0]   place_data_q;

    slc_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_q[p] && occupied && count_q != 2'(PLACES)),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place_info_q <= info_mux;
      place_data_q <= data_mux;
    end

    assign place_info[p] = place_info_q;
    assign place_data[p] = place_data_q;
  end

  // Read the oldest ring place with the one-hot pointer
  always_comb begin
    queue_info = '0;
    queue_data = '0;
    for (int p = 0; p < QUEUE; p++) begin
      queue_info = queue_info | ({INFO_W{read_q[p]}} & place_info[p]);
      queue_data = queue_data | ({BEAT_W{read_q[p]}} & place_data[p]);
    end
  end

  // Refill the head on a pop, and on every cycle while it is empty
  // The head holds its value through a multiplexer, not a clock gate: the port ready arrives late
  // from the edge, and behind a gate's enable it lost about 230 ps to the gate's early clock and
  // setup time in the top's tree trial (cts-top-s3). The refill source is chosen by the registered
  // count alone.
  assign head_load = !occupied || rsp_ready;

  always_ff @(posedge clk) begin
    if (head_load) begin
      info_q <= queued ? queue_info[INFO_W-3:0] : info_mux[INFO_W-3:0];
      data_q <= queued ? queue_data : data_mux;
    end
  end

  // Keep valid, last and op in reset flops, low while no beat is offered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q <= 1'b0;
      op_q <= 1'b0;
    end else begin
      valid_q <= count_next != '0;
      if (head_load) begin
        last_q <= queued ? queue_info[INFO_W-1] : load && info_mux[INFO_W-1];
        op_q <= queued ? queue_info[INFO_W-2] : load && info_mux[INFO_W-2];
      end
    end
  end

  assign rsp_valid = valid_q;
  assign rsp_last = last_q;
  assign rsp_op = op_q;
  assign rsp_data = data_q;
  assign {track, rsp_id, index} = info_q;

  // Report a tracked response or ack that has left, a cycle later so the port ready stays local
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid_q <= 1'b0;
      done_ack_q <= 1'b0;
    end else begin
      done_valid_q <= pop && last_q && track && op_q == RSP_DATA;
      done_ack_q <= pop && last_q && track && op_q == RSP_ACK;
    end
  end

  always_ff @(posedge clk) begin
    done_index_q <= index;
  end

  assign done_valid = done_valid_q;
  assign done_ack = done_ack_q;
  assign done_index = done_index_q;

endmodule
