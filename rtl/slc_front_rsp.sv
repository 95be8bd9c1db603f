// Response port register and arbiter

module slc_front_rsp import slc_pkg::*; #(
  parameter int SOURCES = 7,
  parameter int DATA_SOURCES = 5
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [SOURCES-1:0]                  src_valid,
  input  logic [SOURCES-1:0]                  src_last,
  input  logic [SOURCES-1:0]                  src_track,
  input  logic [SOURCES-1:0][ID_W-1:0]        src_id,
  input  logic [SOURCES-1:0][2:0]             src_index,
  input  logic [DATA_SOURCES-1:0][BEAT_W-1:0] src_data,
  output logic [SOURCES-1:0]                  src_grant,

  output logic                                rsp_valid,
  input  logic                                rsp_ready,
  output logic [ID_W-1:0]                     rsp_id,
  output logic                                rsp_op,
  output logic                                rsp_last,
  output logic [BEAT_W-1:0]                   rsp_data,

  output logic                                done_valid,
  output logic [2:0]                          done_index
);

  localparam int SEL_W = $clog2(SOURCES);

  logic              valid_q;
  logic              last_q;
  logic              op_q;
  logic              track_q;
  logic [ID_W-1:0]   id_q;
  logic [2:0]        index_q;
  logic [BEAT_W-1:0] data_q;
  logic              lock_q;
  logic [SEL_W-1:0]  lock_source_q;
  logic [SEL_W-1:0]  pointer_q;

  logic              load_ok;
  logic              found;
  logic [SEL_W-1:0]  select;
  logic              load;
  logic [BEAT_W-1:0] data_mux;
  logic              data_clk;

  assign load_ok = !valid_q || rsp_ready;

  // Pick a source, round robin, holding the port for the rest of a response
  always_comb begin
    int candidate;
    found = 1'b0;
    select = '0;
    candidate = 0;
    if (lock_q) begin
      found = src_valid[lock_source_q];
      select = lock_source_q;
    end else begin
      for (int i = SOURCES - 1; i >= 0; i--) begin
        candidate = int'(pointer_q) + i;
        if (candidate >= SOURCES) begin
          candidate = candidate - SOURCES;
        end
        if (src_valid[candidate]) begin
          found = 1'b1;
          select = SEL_W'(candidate);
        end
      end
    end
  end

  assign load = found && load_ok;

  always_comb begin
    src_grant = '0;
    src_grant[select] = load;
  end

  // Merge the data sources (acknowledgements carry zero data)
  always_comb begin
    data_mux = '0;
    for (int i = 0; i < DATA_SOURCES; i++) begin
      if (select == SEL_W'(i)) begin
        data_mux = data_mux | src_data[i];
      end
    end
  end

  // Control and port fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      lock_q <= 1'b0;
      lock_source_q <= '0;
      pointer_q <= '0;
    end else begin
      if (load) begin
        valid_q <= 1'b1;
        lock_q <= !src_last[select];
        lock_source_q <= select;
      end else if (rsp_ready) begin
        valid_q <= 1'b0;
      end
      if (load && src_last[select]) begin
        pointer_q <= (select == SEL_W'(SOURCES - 1)) ? '0 : select + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      last_q <= src_last[select];
      op_q <= (int'(select) >= DATA_SOURCES) ? RSP_ACK : RSP_DATA;
      track_q <= src_track[select];
      id_q <= src_id[select];
      index_q <= src_index[select];
    end
  end

  slc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= data_mux;
  end

  assign rsp_valid = valid_q;
  assign rsp_id = id_q;
  assign rsp_op = op_q;
  assign rsp_last = last_q;
  assign rsp_data = data_q;

  // Report a tracked read response that has left
  assign done_valid = valid_q && rsp_ready && last_q && track_q;
  assign done_index = index_q;

endmodule
