// Victim tracker

module slc_tag_tracker
  import slc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Allocation from the decision stage
  input  logic                       alloc_offer,
  input  logic                       alloc_valid,
  input  logic [LINE_ADDR_W-1:0]     alloc_addr,
  input  logic [2:0]                 alloc_way,
  input  logic [25:0]                alloc_victim_tag,
  input  logic [CORES-1:0]           alloc_cores,
  input  logic [LINE_DWORDS-1:0]     alloc_dirty,
  input  logic [LINE_DWORDS-1:0]     alloc_mask,
  input  logic [3:0]                 alloc_bytes,
  input  logic [SLOT_W-1:0]          alloc_slot,
  input  logic                       alloc_dest,
  input  logic [ID_W-1:0]            alloc_id,
  input  logic [1:0]                 alloc_core,
  input  logic                       alloc_single,
  input  logic                       alloc_beat,
  input  logic                       alloc_snoop,
  input  logic                       alloc_snoop_write,
  input  logic                       alloc_evict,
  input  logic                       alloc_write,
  input  logic                       alloc_read,
  input  logic                       alloc_memwr,
  input  logic                       alloc_fill,

  // Busy sets
  output logic [ENTRY_W-1:0]         alloc_entry,
  output logic [TRACKER_ENTRIES-1:0] entry_valid,
  output logic [TRACKER_ENTRIES-1:0][7:0] entry_set,
  output logic [ENTRY_W-1:0]         free_entries,

  // Hub events
  input  logic                       hs_valid,
  input  logic [ENTRY_W-1:0]         hs_entry,
  input  logic [WQ_W-1:0]            hs_line,
  input  logic [LINE_DWORDS-1:0]     hs_strb,
  input  logic                       hf_valid,
  input  logic [ENTRY_W-1:0]         hf_entry,

  // Snoop dirty update
  output logic                       res_valid,
  output logic [ENTRY_W-1:0]         res_entry,
  output logic [7:0]                 res_set,
  output logic [2:0]                 res_way,
  output logic [LINE_DWORDS-1:0]     res_strb,
  input  logic                       res_launch,
  input  logic                       res_done,
  input  logic [ENTRY_W-1:0]         res_done_entry,

  // Snoops
  input  logic                       snoop_direct,
  output logic                       snoop_waiting,
  input  logic                       snoop_hold_free,
  output logic                       snoop_load,

  // Commands
  input  logic                       queue_room_one,
  output logic                       cmd_valid,
  output logic [3:0]                 cmd_kind,
  output logic [LINE_ADDR_W-1:0]     cmd_addr,
  output logic [2:0]                 cmd_way,
  output logic [LINE_DWORDS-1:0]     cmd_mask,
  output logic [3:0]                 cmd_bytes,
  output logic                       cmd_sub,
  output logic [SLOT_W-1:0]          cmd_slot,
  output logic [WQ_W-1:0]            cmd_line,
  output logic                       cmd_snooped,
  output logic                       cmd_dest,
  output logic [ID_W-1:0]            cmd_id,
  output logic [1:0]                 cmd_core,
  output logic [CORES-1:0]           cmd_cores,
  output logic                       cmd_single,
  output logic                       cmd_beat,
  output logic                       cmd_respond,
  output logic [ENTRY_W-1:0]         cmd_entry,
  output logic                       cmd_write,
  output logic [LINE_DWORDS-1:0]     cmd_write_mask
);

  localparam int INDEX_W = $clog2(TRACKER_ENTRIES);

  // Request fields, written once per entry
  logic [TRACKER_ENTRIES-1:0][LINE_ADDR_W-1:0] addr;
  logic [TRACKER_ENTRIES-1:0][2:0] way;
  logic [TRACKER_ENTRIES-1:0][25:0] victim_tag;
  logic [TRACKER_ENTRIES-1:0][CORES-1:0] cores;
  logic [TRACKER_ENTRIES-1:0][LINE_DWORDS-1:0] mask;
  logic [TRACKER_ENTRIES-1:0][3:0] bytes;
  logic [TRACKER_ENTRIES-1:0][SLOT_W-1:0] slot;
  logic [TRACKER_ENTRIES-1:0] dest;
  logic [TRACKER_ENTRIES-1:0][ID_W-1:0] id;
  logic [TRACKER_ENTRIES-1:0][1:0] core;
  logic [TRACKER_ENTRIES-1:0] single;
  logic [TRACKER_ENTRIES-1:0] beat;
  logic [TRACKER_ENTRIES-1:0] snooped;
  logic [TRACKER_ENTRIES-1:0] write;

  // Victim dirty mask, or the snoop strobes of a hit
  logic [TRACKER_ENTRIES-1:0][LINE_DWORDS-1:0] dirty;
  logic [TRACKER_ENTRIES-1:0][WQ_W-1:0] line;

  // Steps still to do
  logic [TRACKER_ENTRIES-1:0] need_snoop;
  logic [TRACKER_ENTRIES-1:0] wait_snoop;
  logic [TRACKER_ENTRIES-1:0] need_snoop_write;
  logic [TRACKER_ENTRIES-1:0] need_evict;
  logic [TRACKER_ENTRIES-1:0] need_write;
  logic [TRACKER_ENTRIES-1:0] need_read;
  logic [TRACKER_ENTRIES-1:0] need_memwr;
  logic [TRACKER_ENTRIES-1:0] need_fill;
  logic [TRACKER_ENTRIES-1:0] wait_fill;
  logic [TRACKER_ENTRIES-1:0] need_update;
  logic [TRACKER_ENTRIES-1:0] wait_update;

  logic [TRACKER_ENTRIES-1:0] need_snoop_next;
  logic [TRACKER_ENTRIES-1:0] wait_snoop_next;
  logic [TRACKER_ENTRIES-1:0] need_snoop_write_next;
  logic [TRACKER_ENTRIES-1:0] need_evict_next;
  logic [TRACKER_ENTRIES-1:0] need_write_next;
  logic [TRACKER_ENTRIES-1:0] need_read_next;
  logic [TRACKER_ENTRIES-1:0] need_memwr_next;
  logic [TRACKER_ENTRIES-1:0] need_fill_next;
  logic [TRACKER_ENTRIES-1:0] wait_fill_next;
  logic [TRACKER_ENTRIES-1:0] need_update_next;
  logic [TRACKER_ENTRIES-1:0] wait_update_next;
  logic [TRACKER_ENTRIES-1:0] entry_stays;
  logic [TRACKER_ENTRIES-1:0] entry_valid_next;

  logic [TRACKER_ENTRIES-1:0] hs_hit;
  logic [TRACKER_ENTRIES-1:0] pending;
  logic [TRACKER_ENTRIES-1:0] request;
  logic [TRACKER_ENTRIES-1:0] snoop_ready;
  logic                       hs_known;
  logic [INDEX_W-1:0]         hs_index;
  logic                       snoop_woken;
  logic [TRACKER_ENTRIES-1:0] alloc_select;
  logic [TRACKER_ENTRIES-1:0] alloc_load;
  logic [TRACKER_ENTRIES-1:0] entry_clk;
  logic [TRACKER_ENTRIES-1:0] alloc_first;
  logic [3:0]                 next_kind [TRACKER_ENTRIES];
  logic [TRACKER_ENTRIES-1:0] above_last;
  logic                       request_above;
  logic [TRACKER_ENTRIES-1:0] pick_early;
  logic [TRACKER_ENTRIES-1:0] late_first;
  logic [TRACKER_ENTRIES-1:0] late_able;
  logic                       late_win;
  logic [TRACKER_ENTRIES-1:0] pick;
  logic [3:0]                 kind_early;
  logic [3:0]                 kind_late;
  logic                       merge_early;
  logic                       merge_late;
  logic [TRACKER_ENTRIES-1:0] above_early;
  logic [TRACKER_ENTRIES-1:0] above_late;
  logic [3:0]                 pick_kind;
  logic                       pick_merge;
  logic                       select_valid;
  logic                       issue_valid;
  logic [TRACKER_ENTRIES-1:0] issue_grant;
  logic [3:0]                 issue_kind;
  logic                       issue_merge;
  logic                       issue_done;
  logic [TRACKER_ENTRIES-1:0] held;
  logic [ENTRY_W-1:0]         update_index;
  logic                       update_found;
  logic                       update_take;
  logic [TRACKER_ENTRIES-1:0] held_early;
  logic [TRACKER_ENTRIES-1:0] stays_early;
  logic [TRACKER_ENTRIES-1:0] free_early;
  logic [TRACKER_ENTRIES-1:0] idle;
  logic [TRACKER_ENTRIES-1:0] snoop_frees_alone;
  logic [TRACKER_ENTRIES-1:0] snoop_frees_with_fill;
  logic [TRACKER_ENTRIES-1:0] fill_frees_alone;
  logic                       hf_known;
  logic [INDEX_W-1:0]         hf_index;
  logic [ENTRY_W-1:0]         free_base;
  // Kept so that synthesis does not merge the late releases back into the
  // count's adder, where they would arrive at its first stage.
  (* keep *) logic [3:0][ENTRY_W-1:0] free_plus;
  logic [1:0]                 free_late;
  logic [ENTRY_W-1:0]         free_count;

  // Pick the lowest free entry
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      alloc_first[e] = !entry_valid[e] && !taken;
      taken = taken || !entry_valid[e];
      alloc_load[e] = alloc_offer && alloc_first[e];
      alloc_select[e] = alloc_valid && alloc_first[e];
    end
  end

  // Number it for a snoop sent by the decision
  always_comb begin
    alloc_entry = '0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      alloc_entry = alloc_entry | ({ENTRY_W{alloc_first[e]}} & ENTRY_W'(e));
    end
  end

  // Load the lowest free entry with every lookup of stage 4, so that the load
  // enable does not wait for the decision. A free entry's fields are unused.
  for (genvar e = 0; e < TRACKER_ENTRIES; e++) begin : g_entry
    slc_clock_gate u_gate (
      .clk       (clk),
      .enable    (alloc_load[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [LINE_ADDR_W-1:0] entry_addr;
    logic [2:0]             entry_way;
    logic [25:0]            entry_victim_tag;
    logic [CORES-1:0]       entry_cores;
    logic [LINE_DWORDS-1:0] entry_mask;
    logic [3:0]             entry_bytes;
    logic [SLOT_W-1:0]      entry_slot;
    logic                   entry_dest;
    logic [ID_W-1:0]        entry_id;
    logic [1:0]             entry_core;
    logic                   entry_single;
    logic                   entry_beat;
    logic                   entry_snooped;
    logic                   entry_write;

    always_ff @(posedge entry_clk[e]) begin
      entry_addr <= alloc_addr;
      entry_way <= alloc_way;
      entry_victim_tag <= alloc_victim_tag;
      entry_cores <= alloc_cores;
      entry_mask <= alloc_mask;
      entry_bytes <= alloc_bytes;
      entry_slot <= alloc_slot;
      entry_dest <= alloc_dest;
      entry_id <= alloc_id;
      entry_core <= alloc_core;
      entry_single <= alloc_single;
      entry_beat <= alloc_beat;
      entry_snooped <= alloc_snoop;
      entry_write <= alloc_write;
    end

    assign addr[e] = entry_addr;
    assign way[e] = entry_way;
    assign victim_tag[e] = entry_victim_tag;
    assign cores[e] = entry_cores;
    assign mask[e] = entry_mask;
    assign bytes[e] = entry_bytes;
    assign slot[e] = entry_slot;
    assign dest[e] = entry_dest;
    assign id[e] = entry_id;
    assign core[e] = entry_core;
    assign single[e] = entry_single;
    assign beat[e] = entry_beat;
    assign snooped[e] = entry_snooped;
    assign write[e] = entry_write;

    assign entry_set[e] = addr[e][9:2];
    assign hs_hit[e] = hs_valid && (hs_entry == ENTRY_W'(e));
  end

  assign hs_known = hs_valid && (hs_entry < ENTRY_W'(TRACKER_ENTRIES));
  assign hs_index = hs_entry[INDEX_W-1:0];
  assign hf_known = hf_valid && (hf_entry < ENTRY_W'(TRACKER_ENTRIES));
  assign hf_index = hf_entry[INDEX_W-1:0];

  // Snoop results
  always_ff @(posedge clk) begin
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      if (alloc_load[e]) begin
        dirty[e] <= alloc_dirty;
      end else if (hs_hit[e] && need_snoop_write[e]) begin
        dirty[e] <= hs_strb;
      end
      if (hs_hit[e]) begin
        line[e] <= hs_line;
      end
    end
  end

  // Next command of each entry, in the order of its steps. A snoop response
  // is used in the cycle it arrives, which saves a cycle of entry life.
  always_comb begin
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      pending[e] = need_snoop_write[e] || need_evict[e] || need_write[e] || need_read[e] || need_memwr[e] || need_fill[e];
      request[e] = need_snoop[e] || (!wait_snoop[e] && pending[e]);
      snoop_ready[e] = wait_snoop[e] && !need_snoop[e] && pending[e];
      if (need_snoop[e]) begin
        next_kind[e] = TC_SNOOP;
      end else if (need_snoop_write[e]) begin
        next_kind[e] = TC_SNPWR;
      end else if (need_evict[e]) begin
        next_kind[e] = TC_EVICT;
      end else if (need_write[e]) begin
        next_kind[e] = TC_WRITE;
      end else if (need_read[e]) begin
        next_kind[e] = TC_READ;
      end else if (need_memwr[e]) begin
        next_kind[e] = TC_MEMWR;
      end else begin
        next_kind[e] = TC_FILL;
      end
    end
  end

  // Round robin, starting above the last grant. The arbitration runs on the
  // requests held in flops; the one entry that a snoop response wakes in this
  // cycle is merged at the end, where it wins if it comes first in the turn.
  always_comb begin
    logic [TRACKER_ENTRIES-1:0] candidates;
    logic                       seen;
    logic                       seen_above;
    request_above = |(request & above_last);
    candidates = request_above ? (request & above_last) : request;
    seen = 1'b0;
    seen_above = 1'b0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      pick_early[e] = candidates[e] && !seen;
      late_first[e] = above_last[e] ? !seen_above : (!request_above && !seen);
      seen = seen || candidates[e];
      seen_above = seen_above || (request[e] && above_last[e]);
    end

    late_able = snoop_ready & late_first;

    kind_early = '0;
    merge_early = 1'b0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      kind_early = kind_early | ({4{pick_early[e]}} & next_kind[e]);
      merge_early = merge_early | (pick_early[e] && need_write[e]);
      above_early[e] = |(pick_early & TRACKER_ENTRIES'((1 << e) - 1));
    end

    // Merge the woken entry. It is looked up by its number rather than
    // through the one-hot hits, so that synthesis cannot fold the response
    // into the long chains of the arbiter.
    snoop_woken = hs_known && snoop_ready[hs_index];
    late_win = hs_known && late_able[hs_index];
    kind_late = next_kind[hs_index];
    merge_late = need_write[hs_index];
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      pick[e] = (hs_hit[e] && late_able[e]) || (pick_early[e] && !late_win);
      above_late[e] = INDEX_W'(e) > hs_index;
    end
    pick_kind = late_win ? kind_late : kind_early;
    pick_merge = late_win ? merge_late : merge_early;
  end

  // Register the grant so that the field select starts from a flop. Snoops
  // that the decision could not send go to the snoop unit, the rest to the
  // command queue.
  assign snoop_waiting = |need_snoop;
  assign snoop_load = issue_valid && (issue_kind == TC_SNOOP) && snoop_hold_free;
  assign cmd_valid = issue_valid && (issue_kind != TC_SNOOP) && queue_room_one;
  assign issue_done = cmd_valid || snoop_load;
  assign select_valid = (|request || snoop_woken) && (!issue_valid || issue_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_grant <= '0;
      above_last <= '0;
    end else if (select_valid) begin
      issue_valid <= 1'b1;
      issue_grant <= pick;
      above_last <= late_win ? above_late : above_early;
    end else if (issue_done) begin
      issue_valid <= 1'b0;
    end
  end

  // An eviction takes the new line's write along
  always_ff @(posedge clk) begin
    if (select_valid) begin
      issue_kind <= pick_kind;
      issue_merge <= (pick_kind == TC_EVICT) && pick_merge;
    end
  end

  assign held = (issue_valid && !issue_done) ? issue_grant : '0;

  // Build the command from the granted entry
  always_comb begin
    logic [LINE_ADDR_W-1:0] sel_addr;
    logic [25:0]            sel_victim_tag;
    logic [LINE_DWORDS-1:0] sel_mask;
    logic [LINE_DWORDS-1:0] sel_dirty;
    logic                   sel_write;
    sel_addr = '0;
    sel_victim_tag = '0;
    sel_mask = '0;
    sel_dirty = '0;
    sel_write = 1'b0;
    cmd_way = '0;
    cmd_bytes = '0;
    cmd_slot = '0;
    cmd_line = '0;
    cmd_snooped = 1'b0;
    cmd_dest = 1'b0;
    cmd_id = '0;
    cmd_core = '0;
    cmd_cores = '0;
    cmd_single = 1'b0;
    cmd_beat = 1'b0;
    cmd_entry = '0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      sel_addr = sel_addr | ({LINE_ADDR_W{issue_grant[e]}} & addr[e]);
      sel_victim_tag = sel_victim_tag | ({26{issue_grant[e]}} & victim_tag[e]);
      sel_mask = sel_mask | ({LINE_DWORDS{issue_grant[e]}} & mask[e]);
      sel_dirty = sel_dirty | ({LINE_DWORDS{issue_grant[e]}} & dirty[e]);
      sel_write = sel_write | (issue_grant[e] & write[e]);
      cmd_way = cmd_way | ({3{issue_grant[e]}} & way[e]);
      cmd_bytes = cmd_bytes | ({4{issue_grant[e]}} & bytes[e]);
      cmd_slot = cmd_slot | ({SLOT_W{issue_grant[e]}} & slot[e]);
      cmd_line = cmd_line | ({WQ_W{issue_grant[e]}} & line[e]);
      cmd_snooped = cmd_snooped | (issue_grant[e] & snooped[e]);
      cmd_dest = cmd_dest | (issue_grant[e] & dest[e]);
      cmd_id = cmd_id | ({ID_W{issue_grant[e]}} & id[e]);
      cmd_core = cmd_core | ({2{issue_grant[e]}} & core[e]);
      cmd_cores = cmd_cores | ({CORES{issue_grant[e]}} & cores[e]);
      cmd_single = cmd_single | (issue_grant[e] & single[e]);
      cmd_beat = cmd_beat | (issue_grant[e] & beat[e]);
      cmd_entry = cmd_entry | ({ENTRY_W{issue_grant[e]}} & ENTRY_W'(e));
    end
    cmd_kind = issue_kind;
    if ((issue_kind == TC_SNOOP) || (issue_kind == TC_EVICT)) begin
      cmd_addr = {sel_victim_tag[25:2], sel_addr[9:2], sel_victim_tag[1:0]};
    end else begin
      cmd_addr = sel_addr;
    end
    if (issue_kind == TC_EVICT) begin
      cmd_mask = sel_dirty;
    end else if ((issue_kind == TC_FILL) && sel_write) begin
      cmd_mask = ~sel_mask;
    end else if (issue_kind == TC_FILL) begin
      cmd_mask = '1;
    end else begin
      cmd_mask = sel_mask;
    end
    cmd_sub = (issue_kind == TC_MEMWR);
    cmd_write = issue_merge;
    cmd_write_mask = sel_mask;
    if (issue_kind == TC_EVICT) begin
      cmd_respond = issue_merge;
    end else begin
      cmd_respond = !((issue_kind == TC_FILL) && sel_write);
    end
  end

  // Pick a snoop dirty update for the pipeline
  always_comb begin
    update_index = '0;
    update_found = 1'b0;
    for (int e = TRACKER_ENTRIES - 1; e >= 0; e--) begin
      if (need_update[e]) begin
        update_index = ENTRY_W'(e);
        update_found = 1'b1;
      end
    end
  end

  assign update_take = update_found && (!res_valid || res_launch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (update_take) begin
      res_valid <= 1'b1;
    end else if (res_launch) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (update_take) begin
      res_entry <= update_index;
      res_set <= addr[update_index][9:2];
      res_way <= way[update_index];
      res_strb <= dirty[update_index];
    end
  end

  // Advance the steps of every entry
  always_comb begin
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      need_snoop_next[e] = need_snoop[e];
      wait_snoop_next[e] = wait_snoop[e] && !hs_hit[e];
      need_snoop_write_next[e] = need_snoop_write[e];
      need_evict_next[e] = need_evict[e];
      need_write_next[e] = need_write[e];
      need_read_next[e] = need_read[e];
      need_memwr_next[e] = need_memwr[e];
      need_fill_next[e] = need_fill[e];
      wait_fill_next[e] = wait_fill[e] && !(hf_valid && (hf_entry == ENTRY_W'(e)));
      need_update_next[e] = need_update[e];
      wait_update_next[e] = wait_update[e];

      // Step handed to the issue register; an eviction takes the write along
      if (select_valid && pick[e]) begin
        case (next_kind[e])
          TC_SNOOP: need_snoop_next[e] = 1'b0;
          TC_SNPWR: need_snoop_write_next[e] = 1'b0;
          TC_EVICT: begin
            need_evict_next[e] = 1'b0;
            need_write_next[e] = 1'b0;
          end
          TC_WRITE: need_write_next[e] = 1'b0;
          TC_READ: need_read_next[e] = 1'b0;
          TC_MEMWR: need_memwr_next[e] = 1'b0;
          default: need_fill_next[e] = 1'b0;
        endcase
      end

      // Snoop response with dirty dwords on a hit
      if (hs_hit[e] && need_snoop_write[e] && (hs_strb != '0)) begin
        need_update_next[e] = 1'b1;
      end

      // Dirty update launched and written
      if (update_take && (update_index == ENTRY_W'(e))) begin
        need_update_next[e] = 1'b0;
        wait_update_next[e] = 1'b1;
      end
      if (res_done && (res_done_entry == ENTRY_W'(e))) begin
        wait_update_next[e] = 1'b0;
      end

      // Start an entry
      if (alloc_select[e]) begin
        need_snoop_next[e] = alloc_snoop && !snoop_direct;
        wait_snoop_next[e] = alloc_snoop;
        need_snoop_write_next[e] = alloc_snoop_write;
        need_evict_next[e] = alloc_evict;
        need_write_next[e] = alloc_write;
        need_read_next[e] = alloc_read;
        need_memwr_next[e] = alloc_memwr;
        need_fill_next[e] = alloc_fill;
        wait_fill_next[e] = alloc_fill;
        need_update_next[e] = 1'b0;
        wait_update_next[e] = 1'b0;
      end

      // Retire on the edge that hands the last step on. A step picked now
      // keeps its entry in the issue register, so the pick is left out here.
      entry_stays[e] = entry_valid[e] && (held[e] || need_snoop[e] || wait_snoop_next[e] || pending[e] || wait_fill_next[e]
                     || need_update_next[e] || wait_update_next[e]);
      entry_valid_next[e] = alloc_select[e] || entry_stays[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      need_snoop <= '0;
      wait_snoop <= '0;
      need_snoop_write <= '0;
      need_evict <= '0;
      need_write <= '0;
      need_read <= '0;
      need_memwr <= '0;
      need_fill <= '0;
      wait_fill <= '0;
      need_update <= '0;
      wait_update <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      need_snoop <= need_snoop_next;
      wait_snoop <= wait_snoop_next;
      need_snoop_write <= need_snoop_write_next;
      need_evict <= need_evict_next;
      need_write <= need_write_next;
      need_read <= need_read_next;
      need_memwr <= need_memwr_next;
      need_fill <= need_fill_next;
      wait_fill <= wait_fill_next;
      need_update <= need_update_next;
      wait_update <= wait_update_next;
    end
  end

  // Count free entries as they will be after this edge, but for the
  // allocation of this edge, which the lookup stage counts itself. The hub
  // events and the command handshake arrive late, and each one releases at
  // most the entry that it names, so the other entries are counted from flops
  // and the late releases are added at the end. A snoop response that sets a
  // dirty update also leaves a step pending, so it is left out of the early
  // test.
  always_comb begin
    logic snoop_frees;
    logic fill_frees;
    logic issue_frees;
    logic grant_idle;
    logic grant_snoop;
    logic grant_fill;
    logic update_now;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      held_early[e] = issue_valid && issue_grant[e];
      update_now = update_take && (update_index == ENTRY_W'(e));
      stays_early[e] = need_snoop[e] || pending[e] || (need_update[e] && !update_now)
                     || ((wait_update[e] || update_now) && !(res_done && (res_done_entry == ENTRY_W'(e))));
      idle[e] = entry_valid[e] && !stays_early[e];
      free_early[e] = !entry_valid[e] || (idle[e] && !wait_snoop[e] && !wait_fill[e] && !held_early[e]);
      snoop_frees_alone[e] = idle[e] && wait_snoop[e] && !wait_fill[e] && !held_early[e];
      snoop_frees_with_fill[e] = idle[e] && wait_snoop[e] && wait_fill[e] && !held_early[e];
      fill_frees_alone[e] = idle[e] && !wait_snoop[e] && wait_fill[e] && !held_early[e];
    end

    free_base = '0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      free_base = free_base + ENTRY_W'(free_early[e]);
    end
    for (int k = 0; k < 4; k++) begin
      free_plus[k] = free_base + ENTRY_W'(k);
    end

    // Add the late releases, one entry at most for each event
    grant_idle = |(issue_grant & idle);
    grant_snoop = |(issue_grant & wait_snoop);
    grant_fill = |(issue_grant & wait_fill);
    snoop_frees = hs_known && (snoop_frees_alone[hs_index]
                               || (snoop_frees_with_fill[hs_index] && hf_valid && (hf_entry == hs_entry)));
    fill_frees = hf_known && fill_frees_alone[hf_index];
    issue_frees = issue_valid && issue_done && grant_idle
               && (!grant_snoop || (hs_valid && (hs_entry == cmd_entry)))
               && (!grant_fill || (hf_valid && (hf_entry == cmd_entry)));
    free_late = 2'(snoop_frees) + 2'(fill_frees) + 2'(issue_frees);
    free_count = free_plus[free_late];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= '0;
    end else begin
      free_entries <= free_count;
    end
  end

endmodule
