// Snoop request channel

module slc_tag_snoop
  import slc_pkg::*;
#(
  parameter int PLACES = 4
)
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Snoop of an entry that the decision stage allocates now
  input  logic                   direct_valid,
  input  logic [LINE_ADDR_W-1:0] direct_addr,
  input  logic [CORES-1:0]       direct_cores,
  input  logic [ENTRY_W-1:0]     direct_entry,
  output logic                   direct_taken,

  // Snoop that an entry sends later
  input  logic                   waiting,
  output logic                   hold_free,
  input  logic                   hold_load,
  input  logic [LINE_ADDR_W-1:0] load_addr,
  input  logic [CORES-1:0]       load_cores,
  input  logic [ENTRY_W-1:0]     load_entry,

  // Command queue contents
  input  logic [PLACES-1:0]      place_valid,
  input  logic [PLACES-1:0][7:0] place_set,

  // Snoop port
  output logic                   ts_valid,
  input  logic                   ts_ready,
  output logic [ADDR_W-1:6]      ts_addr,
  output logic [CORES-1:0]       ts_cores,
  output logic [ENTRY_W-1:0]     ts_entry
);

  logic                   hold_valid;
  logic [LINE_ADDR_W-1:0] hold_addr;
  logic [CORES-1:0]       hold_cores;
  logic [ENTRY_W-1:0]     hold_entry;
  logic                   hold_queued;
  logic                   direct_queued;
  logic                   ready;
  logic                   from_hold;

  // Hold a snoop while a command of its set waits in the queue. Only
  // earlier decisions can be there, because the entry keeps the set busy.
  always_comb begin
    hold_queued = 1'b0;
    direct_queued = 1'b0;
    for (int i = 0; i < PLACES; i++) begin
      hold_queued = hold_queued || (place_valid[i] && (place_set[i] == hold_addr[9:2]));
      direct_queued = direct_queued || (place_valid[i] && (place_set[i] == direct_addr[9:2]));
    end
  end

  // Let an older snoop go first
  assign ready = !ts_valid || ts_ready;
  assign from_hold = hold_valid && !hold_queued && ready;
  assign direct_taken = direct_valid && !direct_queued && ready && !hold_valid && !waiting;
  assign hold_free = !hold_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
    end else if (from_hold) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_addr <= load_addr;
      hold_cores <= load_cores;
      hold_entry <= load_entry;
    end
  end

  // Snoop output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_valid <= 1'b0;
    end else if (from_hold || direct_taken) begin
      ts_valid <= 1'b1;
    end else if (ts_ready) begin
      ts_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (from_hold) begin
      ts_addr <= hold_addr;
      ts_cores <= hold_cores;
      ts_entry <= hold_entry;
    end else if (direct_taken) begin
      ts_addr <= direct_addr;
      ts_cores <= direct_cores;
      ts_entry <= direct_entry;
    end
  end

endmodule
