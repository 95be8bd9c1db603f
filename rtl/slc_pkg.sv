// Leda-SLC package

package slc_pkg;

  // Sizing
  localparam int TRACKER_ENTRIES = 16;
  localparam int ENTRY_W = 5;

  // Cache geometry
  localparam int WAYS = 8;
  localparam int SETS = 256;
  localparam int ADDR_W = 40;
  localparam int LINE_ADDR_W = 34;
  localparam int BEAT_W = 256;
  localparam int BEAT_DWORDS = 8;
  localparam int LINE_DWORDS = 16;
  localparam int CORES = 4;

  // Port fields
  localparam int ID_W = 6;
  localparam int SNOOP_ID_W = 5;

  // Top buffers
  localparam int WB_SLOTS = 32;
  localparam int SLOT_W = 5;
  localparam int WQ_LINES = 8;
  localparam int WQ_W = 3;
  localparam int CPU_READS = 8;

  // Bank return routing tag, defined by the hub
  localparam int RTAG_W = 12;

  // Scan chains at each level
  localparam int TOP_CHAINS = 10;
  localparam int TAG_CHAINS = 6;
  localparam int BANK_CHAINS = 4;
  localparam int CHAINS = 32;

  // Reset pipeline depth, equal at every level
  localparam int RESET_STAGES = 2;

  // Port request ops
  localparam logic [1:0] IO_READ = 2'd0;
  localparam logic [1:0] IO_WRITE = 2'd1;
  localparam logic [1:0] IO_CONFIG = 2'd2;
  localparam logic [1:0] CPU_READ = 2'd0;
  localparam logic [1:0] CPU_WRITEBACK = 2'd1;
  localparam logic [1:0] CPU_EVICT = 2'd2;

  // Request sizes
  localparam logic [1:0] SIZE_BYTE = 2'd0;
  localparam logic [1:0] SIZE_HALF = 2'd1;
  localparam logic [1:0] SIZE_BEAT = 2'd2;
  localparam logic [1:0] SIZE_LINE = 2'd3;

  // Response ops
  localparam logic RSP_DATA = 1'b0;
  localparam logic RSP_ACK = 1'b1;

  // Lookup ops, front end to slc_tag
  localparam logic [2:0] LK_READ = 3'd0;
  localparam logic [2:0] LK_WRITE = 3'd1;
  localparam logic [2:0] LK_SUBDWORD = 3'd2;
  localparam logic [2:0] LK_WRITEBACK = 3'd3;
  localparam logic [2:0] LK_EVICT = 3'd4;

  // Commands, slc_tag to hub
  localparam logic [3:0] TC_READ = 4'd0;
  localparam logic [3:0] TC_WRITE = 4'd1;
  localparam logic [3:0] TC_EVICT = 4'd2;
  localparam logic [3:0] TC_FILL = 4'd3;
  localparam logic [3:0] TC_MEMRD = 4'd4;
  localparam logic [3:0] TC_MEMWR = 4'd5;
  localparam logic [3:0] TC_SNPWR = 4'd6;
  localparam logic [3:0] TC_ACK = 4'd7;
  localparam logic [3:0] TC_SNOOP = 4'd8;

  // Destination port of a response
  localparam logic DEST_IO = 1'b0;
  localparam logic DEST_CPU = 1'b1;

endpackage
