// Tag lookup decision

module slc_tag_decide
  import slc_pkg::*;
(
  input  logic                   reserved,
  input  logic                   src,
  input  logic [2:0]             op,
  input  logic [LINE_ADDR_W-1:0] line_addr,
  input  logic [LINE_DWORDS-1:0] mask,
  input  logic [1:0]             core,
  input  logic                   keep,
  input  logic [WAYS-1:0]        way_mask,
  input  logic                   alloc,
  input  logic [2:0]             reserved_way,
  input  logic [127:0]           tag_lo,
  input  logic [127:0]           tag_hi,
  input  logic [127:0]           dirty,
  input  logic [6:0]             tree,
  input  logic [WAYS-1:0]        hit_ways,
  input  logic [2:0]             hit_way,
  input  logic [2:0]             victim_way,

  // Direct command
  output logic                   cmd_valid,
  output logic [3:0]             cmd_kind,
  output logic                   cmd_sub,

  // Tracker entry
  output logic                   entry_alloc,
  output logic [25:0]            entry_victim_tag,
  output logic [CORES-1:0]       entry_cores,
  output logic [LINE_DWORDS-1:0] entry_dirty,
  output logic                   entry_snoop,
  output logic                   entry_snoop_write,
  output logic                   entry_evict,
  output logic                   entry_write,
  output logic                   entry_read,
  output logic                   entry_memwr,
  output logic                   entry_fill,

  // Array update
  output logic [2:0]             way,
  output logic                   tag_write,
  output logic                   dirty_write,
  output logic [31:0]            word,
  output logic [LINE_DWORDS-1:0] dirty_mask,
  output logic                   tree_write,
  output logic [6:0]             tree_next
);

  logic [25:0]            request_tag;
  logic [31:0]            way_word [WAYS];
  logic                   hit;
  logic [CORES-1:0]       hit_presence;
  logic [LINE_DWORDS-1:0] hit_dirty;
  logic [31:0]            victim_word;
  logic [LINE_DWORDS-1:0] victim_dirty;
  logic                   victim_held;
  logic                   victim_modified;
  logic [CORES-1:0]       core_bit;
  logic                   core_present;
  logic                   allocate;
  logic [2:0]             touch_way;

  assign request_tag = {line_addr[LINE_ADDR_W-1:10], line_addr[1:0]};
  assign core_bit = CORES'(1) << core;

  // Split the words by way
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (w < 4) begin
        way_word[w] = tag_lo[32*w +: 32];
      end else begin
        way_word[w] = tag_hi[32*(w-4) +: 32];
      end
    end
  end

  // Gather the state of the hit way
  always_comb begin
    hit_presence = '0;
    hit_dirty = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_presence = hit_presence | ({CORES{hit_ways[w]}} & way_word[w][30:27]);
      hit_dirty = hit_dirty | ({LINE_DWORDS{hit_ways[w]}} & dirty[16*w +: 16]);
    end
  end

  assign hit = |hit_ways;
  assign core_present = |(hit_presence & core_bit);

  // Victim chosen at stage 3
  assign victim_word = way_word[victim_way];
  assign victim_dirty = dirty[16*victim_way +: 16];
  assign victim_held = victim_word[26] && (|victim_word[30:27]);
  assign victim_modified = victim_word[26] && (|victim_dirty);

  assign allocate = (src == DEST_CPU) || (alloc && (|way_mask));

  // Decide per operation
  always_comb begin
    cmd_valid = 1'b0;
    cmd_kind = TC_ACK;
    cmd_sub = 1'b0;
    entry_alloc = 1'b0;
    entry_victim_tag = request_tag;
    entry_cores = hit_presence;
    entry_dirty = hit_dirty;
    entry_snoop = 1'b0;
    entry_snoop_write = 1'b0;
    entry_evict = 1'b0;
    entry_write = 1'b0;
    entry_read = 1'b0;
    entry_memwr = 1'b0;
    entry_fill = 1'b0;
    way = hit_way;
    tag_write = 1'b0;
    dirty_write = 1'b0;
    word = way_word[hit_way];
    dirty_mask = hit_dirty;
    tree_write = hit;
    touch_way = hit_way;

    if (reserved) begin
      // Merge snoop strobes into the dirty mask
      way = reserved_way;
      dirty_write = 1'b1;
      dirty_mask = dirty[16*reserved_way +: 16] | mask;
      tree_write = 1'b0;
    end else if (hit) begin
      case (op)
        LK_READ: begin
          if (src == DEST_CPU) begin
            cmd_valid = 1'b1;
            cmd_kind = TC_READ;
            tag_write = !core_present;
            word[30:27] = hit_presence | core_bit;
          end else if (|hit_presence) begin
            entry_alloc = 1'b1;
            entry_snoop = 1'b1;
            entry_snoop_write = 1'b1;
            entry_read = 1'b1;
            tag_write = 1'b1;
            word[30:27] = '0;
          end else begin
            cmd_valid = 1'b1;
            cmd_kind = TC_READ;
          end
        end

        LK_WRITE: begin
          dirty_write = |(mask & ~hit_dirty);
          dirty_mask = hit_dirty | mask;
          if (|hit_presence) begin
            entry_alloc = 1'b1;
            entry_snoop = 1'b1;
            entry_snoop_write = 1'b1;
            entry_write = 1'b1;
            tag_write = 1'b1;
            word[30:27] = '0;
          end else begin
            cmd_valid = 1'b1;
            cmd_kind = TC_WRITE;
          end
        end

        LK_SUBDWORD: begin
          tag_write = 1'b1;
          word = '0;
          dirty_write = |hit_dirty;
          dirty_mask = '0;
          if ((|hit_presence) || (|hit_dirty)) begin
            entry_alloc = 1'b1;
            entry_snoop = |hit_presence;
            entry_evict = 1'b1;
            entry_memwr = 1'b1;
          end else begin
            cmd_valid = 1'b1;
            cmd_kind = TC_MEMWR;
            cmd_sub = 1'b1;
          end
        end

        LK_WRITEBACK: begin
          cmd_valid = 1'b1;
          if (core_present) begin
            cmd_kind = TC_WRITE;
            dirty_write = |(mask & ~hit_dirty);
            dirty_mask = hit_dirty | mask;
            tag_write = !keep;
            word[30:27] = hit_presence & ~core_bit;
          end else begin
            cmd_kind = TC_ACK;
            cmd_sub = 1'b1;
          end
        end

        default: begin
          cmd_valid = 1'b1;
          cmd_kind = TC_ACK;
          tag_write = core_present;
          word[30:27] = hit_presence & ~core_bit;
        end
      endcase
    end else begin
      tree_write = 1'b0;
      case (op)
        LK_READ, LK_WRITE: begin
          if (allocate) begin
            // Replace the victim with the new line
            entry_alloc = 1'b1;
            entry_victim_tag = victim_word[25:0];
            entry_cores = victim_word[30:27];
            entry_dirty = victim_dirty;
            entry_snoop = victim_held;
            entry_evict = victim_held || victim_modified;
            entry_write = (op == LK_WRITE);
            entry_fill = (op == LK_READ) || (mask != '1);
            way = victim_way;
            touch_way = victim_way;
            tree_write = 1'b1;
            tag_write = 1'b1;
            word = {1'b0, (src == DEST_CPU) ? core_bit : CORES'(0), 1'b1, request_tag};
            dirty_mask = (op == LK_WRITE) ? mask : '0;
            dirty_write = (op == LK_WRITE) || (|victim_dirty);
          end else begin
            cmd_valid = 1'b1;
            cmd_kind = (op == LK_WRITE) ? TC_MEMWR : TC_MEMRD;
          end
        end

        LK_SUBDWORD: begin
          cmd_valid = 1'b1;
          cmd_kind = TC_MEMWR;
          cmd_sub = 1'b1;
        end

        LK_WRITEBACK: begin
          cmd_valid = 1'b1;
          cmd_kind = TC_ACK;
          cmd_sub = 1'b1;
        end

        default: begin
          cmd_valid = 1'b1;
          cmd_kind = TC_ACK;
        end
      endcase
    end
  end

  // Point the tree away from the touched way
  always_comb begin
    tree_next = tree;
    tree_next[0] = !touch_way[2];
    tree_next[1 + touch_way[2]] = !touch_way[1];
    tree_next[3 + touch_way[2:1]] = !touch_way[0];
  end

endmodule
