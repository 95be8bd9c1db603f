// Leda-SLC top-level testbench

`timescale 1ns/1ps

module slc_tb;

  import slc_pkg::*;

  localparam logic [1:0] SLICE = 2'd1;
  localparam int INIT_CYCLES = 256;
  localparam int NO_SET = 256;

  // Performance limits of the specification
  localparam int READ_HIT_EDGES = 10;
  localparam real WRITE_INTERVAL_CYCLES = 2.0;
  localparam int LINK_EDGES = 2;
  localparam int OPEN_ANSWERS = 7;

  // Clock
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ports
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  logic io_req_valid = 1'b0;
  logic io_req_ready;
  logic [1:0] io_req_op = '0;
  logic [5:0] io_req_id = '0;
  logic [39:0] io_req_addr = '0;
  logic [1:0] io_req_size = '0;
  logic io_req_last = 1'b0;
  logic [255:0] io_req_data = '0;
  logic [7:0] io_req_strb = '0;
  logic io_rsp_valid;
  logic io_rsp_ready = 1'b0;
  logic [5:0] io_rsp_id;
  logic io_rsp_op;
  logic io_rsp_last;
  logic [255:0] io_rsp_data;

  logic cpu_req_valid = 1'b0;
  logic cpu_req_ready;
  logic [1:0] cpu_req_op = '0;
  logic [5:0] cpu_req_id = '0;
  logic [39:0] cpu_req_addr = '0;
  logic [1:0] cpu_req_size = '0;
  logic cpu_req_last = 1'b0;
  logic [255:0] cpu_req_data = '0;
  logic [7:0] cpu_req_strb = '0;
  logic [1:0] cpu_req_core = '0;
  logic cpu_req_keep = 1'b0;
  logic cpu_rsp_valid;
  logic cpu_rsp_ready = 1'b0;
  logic [5:0] cpu_rsp_id;
  logic cpu_rsp_op;
  logic cpu_rsp_last;
  logic [255:0] cpu_rsp_data;

  logic snp_req_valid;
  logic snp_req_ready = 1'b0;
  logic [39:0] snp_req_addr;
  logic [3:0] snp_req_cores;
  logic [4:0] snp_req_id;
  logic snp_rsp_valid = 1'b0;
  logic snp_rsp_ready;
  logic [4:0] snp_rsp_id = '0;
  logic snp_rsp_last = 1'b0;
  logic [255:0] snp_rsp_data = '0;
  logic [7:0] snp_rsp_strb = '0;

  logic mem_rd_valid;
  logic mem_rd_ready = 1'b0;
  logic [39:0] mem_rd_addr;
  logic [5:0] mem_rd_id;
  logic mem_wr_valid;
  logic mem_wr_ready = 1'b0;
  logic [39:0] mem_wr_addr;
  logic mem_wr_last;
  logic [255:0] mem_wr_data;
  logic [31:0] mem_wr_strb;
  logic mem_rsp_valid = 1'b0;
  logic mem_rsp_ready;
  logic [5:0] mem_rsp_id = '0;
  logic mem_rsp_last = 1'b0;
  logic [255:0] mem_rsp_data = '0;

  logic [299:0] fab_s_in = '0;
  logic [299:0] fab_s_out;
  logic [299:0] fab_n_in = '0;
  logic [299:0] fab_n_out;

  slc dut (.*);

  // Bench types
  typedef struct packed {
    logic cpu;
    logic [1:0] op;
    logic [5:0] id;
    logic [39:0] addr;
    logic [1:0] size;
    logic [1:0] core;
    logic keep;
    logic [15:0] strb;
    logic [511:0] data;
    logic [1:0] beats;
  } request_t;

  typedef struct packed {
    logic valid;
    logic cpu;
    logic [1:0] req_op;
    logic op;
    logic [1:0] beats;
    logic [511:0] data;
    logic [33:0] line;
    logic [8:0] set;
    logic [1:0] core;
    logic beat_sel;
    logic hit;
    logic [63:0] accept_edge;
    logic [31:0] after_snoop;
    logic wb_kept;
  } expect_t;

  typedef struct packed {
    logic valid;
    logic [33:0] line;
    logic [3:0] pres;
    logic [15:0] dirty;
  } way_t;

  typedef struct packed {
    logic [31:0] serial;
    logic [33:0] line;
    logic [3:0] cores;
    logic [3:0] optional;
    logic [3:0] acks_owed;
    logic [3:0][5:0] ack_ids;
    logic [15:0] strb;
    logic [511:0] data;
    logic [15:0] either;
    logic [511:0] either_data;
  } snoop_t;

  typedef struct packed {
    logic [31:0] serial;
    logic reduced;
    logic started;
    logic [4:0] id;
    logic [63:0] due;
    logic [33:0] line;
    logic [3:0] cores;
    logic [15:0] strb;
    logic [511:0] data;
    logic [15:0] either;
    logic [511:0] either_data;
  } snoop_answer_t;

  typedef struct packed {
    logic wr;
    logic [33:0] line;
    logic [63:0] bytes;
    logic [511:0] data;
  } memop_t;

  typedef struct packed {
    logic [5:0] id;
    logic [63:0] due;
    logic [33:0] line;
    logic [511:0] data;
  } mem_read_t;

  // Run state
  longint edge_no = 0;
  longint last_progress_edge = 0;
  longint watchdog_edges = 400000;
  string test_name = "random";
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;
  int errors = 0;
  bit in_reset = 1'b1;
  int reset_edges = 0;
  longint reset_release_edge = 0;
  int responses_seen = 0;
  int requests_accepted = 0;
  int writes_open = 0;
  int io_writes_open = 0;

  // Channel behaviour
  int ready_io_rsp = 100;
  int ready_cpu_rsp = 100;
  int ready_snp_req = 100;
  int ready_mem_rd = 100;
  int ready_mem_wr = 100;
  int snoop_latency_min = 4;
  int snoop_latency_max = 4;
  int mem_latency_min = 10;
  int mem_latency_max = 10;
  int beat_gap = 0;
  int snoop_mix = 0;
  int snoop_gap = 0;
  bit force_io_rsp_low = 1'b0;
  bit force_cpu_rsp_low = 1'b0;
  bit force_mem_wr_low = 1'b0;
  bit force_snp_req_low = 1'b0;
  bit force_mem_rd_low = 1'b0;
  int io_rsp_stop_id = -1;
  int cpu_rsp_stop_id = -1;

  // Slice model
  way_t tag_model [256][8];
  logic [511:0] data_model [256][8];
  logic [6:0] plru_model [256];
  logic [7:0] cfg_way_mask = 8'hFF;
  logic cfg_alloc = 1'b1;
  logic [511:0] model_memory [logic [33:0]];
  logic [511:0] real_memory [logic [33:0]];

  // Cluster
  logic [511:0] core_data [logic [35:0]];
  logic [15:0] core_mod [logic [35:0]];
  logic [511:0] wb_data [logic [35:0]];
  logic [15:0] wb_mod [logic [35:0]];

  // Outstanding work
  request_t io_queue [$];
  request_t cpu_queue [$];
  request_t io_current;
  request_t cpu_current;
  bit io_busy = 1'b0;
  bit cpu_busy = 1'b0;
  int io_beat = 0;
  int cpu_beat = 0;
  bit io_drive = 1'b0;
  bit cpu_drive = 1'b0;
  expect_t io_expect [64];
  expect_t cpu_expect [64];
  int io_outstanding = 0;
  int cpu_outstanding = 0;
  bit io_id_busy [64];
  bit cpu_id_busy [64];
  logic [511:0] io_last_data [64];
  logic [511:0] cpu_last_data [64];
  int busy_io [257];
  int busy_cpu [257];
  int busy_snoop [257];
  logic [33:0] busy_io_line [257];
  logic [33:0] busy_cpu_line [257];

  snoop_t snoop_expected [$];
  int snoop_serial = 0;
  bit snoop_done [int];
  snoop_answer_t snoop_pending [$];
  bit snoop_id_busy [32];
  bit snp_holding = 1'b0;
  logic [31:0] snp_held_serial;
  logic snp_held_beat;
  logic [4:0] snp_held_id;
  logic [7:0] snp_held_strb;
  logic [255:0] snp_held_data;
  int snoops_seen = 0;

  // Snoop beat order given by a case, idle cycles as beat -1
  logic [33:0] order_line [$];
  int order_beat [$];
  int order_pos = 0;
  bit order_running = 1'b0;

  memop_t mem_expected [$];
  mem_read_t mem_reads [$];
  bit mem_rd_id_busy [64];
  bit mem_sending = 1'b0;
  int mem_send_beat = 0;
  mem_read_t mem_current;
  bit mem_wr_half = 1'b0;
  logic [39:0] mem_wr_first_addr;
  logic [255:0] mem_wr_first_data;
  logic [31:0] mem_wr_first_strb;
  int mem_writes_seen = 0;
  int mem_reads_seen = 0;
  int overtaken_reads = 0;

  // Response channel tracking
  bit io_rsp_open = 1'b0;
  int io_rsp_beat = 0;
  logic [5:0] io_rsp_open_id;
  bit cpu_rsp_open = 1'b0;
  int cpu_rsp_beat = 0;
  logic [5:0] cpu_rsp_open_id;
  bit io_seen_first [64];
  bit cpu_seen_first [64];
  longint max_hit_latency = 0;
  bit measure_latency = 1'b0;

  // Stability tracking
  logic [299:0] prev_io_rsp;
  logic [299:0] prev_cpu_rsp;
  logic [63:0] prev_snp_req;
  logic [63:0] prev_mem_rd;
  logic [339:0] prev_mem_wr;
  bit prev_io_rsp_hold = 1'b0;
  bit prev_cpu_rsp_hold = 1'b0;
  bit prev_snp_req_hold = 1'b0;
  bit prev_mem_rd_hold = 1'b0;
  bit prev_mem_wr_hold = 1'b0;

  // Link history
  logic [299:0] fab_s_history [longint];
  logic [299:0] fab_n_history [longint];
  int link_min = 99;
  int link_max = 0;

  // Workload figures
  longint write_accept_edge [$];
  bit record_writes = 1'b0;
  longint read_accept_edge [$];
  bit record_reads = 1'b0;
  int stream_wait_ready = 0;
  int stream_no_request = 0;

  // Loop bounds kept in variables, so that loops stay loops in the compiled bench
  int line_bytes = 64;
  int line_dwords = 16;
  int beat_dwords = 8;
  int link_words = 10;
  int id_count = 64;

  // Failure report
  function automatic void bench_fail(string message);
    $display("BENCH FAIL edge %0d test %s: %s", edge_no, test_name, message);
    errors++;
    $error("BENCH FAIL %s", message);
    $finish;
  endfunction

  // Random numbers
  function automatic logic [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function automatic int rnd_below(int n);
    if (n <= 1) return 0;
    return int'(rnd() % n);
  endfunction

  function automatic bit chance(int percent);
    return rnd_below(100) < percent;
  endfunction

  function automatic logic [255:0] rnd_beat();
    logic [255:0] value;
    for (int i = 0; i < beat_dwords; i++) value[32*i +: 32] = rnd();
    return value;
  endfunction

  function automatic logic [299:0] rnd_link();
    logic [319:0] value;
    for (int i = 0; i < link_words; i++) value[32*i +: 32] = rnd();
    return value[299:0];
  endfunction

  // Address functions
  function automatic int set_of(logic [33:0] line);
    return int'(line[9:2]);
  endfunction

  function automatic logic [33:0] make_line(int tag, int set);
    logic [23:0] tag_bits = 24'(tag);
    logic [7:0] set_bits = 8'(set);
    return {tag_bits, set_bits, SLICE};
  endfunction

  function automatic logic [63:0] expand_mask(logic [15:0] mask);
    logic [63:0] bytes;
    for (int d = 0; d < line_dwords; d++) bytes[4*d +: 4] = {4{mask[d]}};
    return bytes;
  endfunction

  function automatic logic [511:0] merge_bytes(logic [511:0] base, logic [511:0] value, logic [63:0] bytes);
    logic [511:0] bits;
    for (int b = 0; b < line_bytes; b++) bits[8*b +: 8] = {8{bytes[b]}};
    return (base & ~bits) | (value & bits);
  endfunction

  function automatic logic [511:0] merge_dwords(logic [511:0] base, logic [511:0] value, logic [15:0] mask);
    return merge_bytes(base, value, expand_mask(mask));
  endfunction

  // Untouched memory holds a pattern of its address
  function automatic logic [511:0] init_line(logic [33:0] line);
    logic [511:0] value;
    for (int d = 0; d < line_dwords; d++) value[32*d +: 32] = {6'h2A, line[21:0], 4'(d)};
    return value;
  endfunction

  function automatic logic [511:0] model_memory_line(logic [33:0] line);
    if (model_memory.exists(line)) return model_memory[line];
    return init_line(line);
  endfunction

  function automatic logic [511:0] real_memory_line(logic [33:0] line);
    if (real_memory.exists(line)) return real_memory[line];
    return init_line(line);
  endfunction

  // Pseudo-LRU tree, bit set = evict from the upper half next
  function automatic void plru_touch(int set, int way);
    logic [2:0] w = 3'(way);
    logic [6:0] tree = plru_model[set];
    tree[0] = ~w[2];
    if (w[2]) tree[2] = ~w[1];
    else tree[1] = ~w[1];
    tree[3 + int'(w[2:1])] = ~w[0];
    plru_model[set] = tree;
  endfunction

  function automatic int plru_victim(int set, logic [7:0] allowed);
    logic [6:0] tree = plru_model[set];
    logic [3:0] half;
    logic [1:0] pair;
    logic upper;
    logic middle;
    logic low;
    upper = tree[0];
    if (!upper && allowed[3:0] == 0) upper = 1'b1;
    if (upper && allowed[7:4] == 0) upper = 1'b0;
    half = upper ? allowed[7:4] : allowed[3:0];
    middle = upper ? tree[2] : tree[1];
    if (!middle && half[1:0] == 0) middle = 1'b1;
    if (middle && half[3:2] == 0) middle = 1'b0;
    pair = middle ? half[3:2] : half[1:0];
    low = tree[3 + int'({upper, middle})];
    if (!low && !pair[0]) low = 1'b1;
    if (low && !pair[1]) low = 1'b0;
    return int'({upper, middle, low});
  endfunction

  function automatic int find_way(logic [33:0] line);
    int set = set_of(line);
    for (int w = 0; w < 8; w++) begin
      if (tag_model[set][w].valid && tag_model[set][w].line == line) return w;
    end
    return -1;
  endfunction

  // Memory expectations
  function automatic void expect_mem_write(logic [33:0] line, logic [63:0] bytes, logic [511:0] data);
    memop_t op;
    op.wr = 1'b1;
    op.line = line;
    op.bytes = bytes;
    op.data = data;
    mem_expected.push_back(op);
    model_memory[line] = merge_bytes(model_memory_line(line), data, bytes);
  endfunction

  function automatic void expect_mem_read(logic [33:0] line);
    memop_t op;
    op.wr = 1'b0;
    op.line = line;
    op.bytes = '0;
    op.data = '0;
    mem_expected.push_back(op);
  endfunction

  // Snoop answer from the cluster copies and write-back buffers
  function automatic snoop_t cluster_answer(logic [33:0] line, logic [3:0] cores);
    snoop_t answer = '0;
    answer.line = line;
    answer.cores = cores;
    for (int c = 0; c < 4; c++) begin
      logic [35:0] key = {2'(c), line};
      if (!cores[c]) continue;
      if (wb_mod.exists(key)) begin
        answer.data = merge_dwords(answer.data, wb_data[key], wb_mod[key]);
        answer.strb |= wb_mod[key];
      end
      if (core_data.exists(key)) begin
        answer.data = merge_dwords(answer.data, core_data[key], core_mod[key]);
        answer.strb |= core_mod[key];
      end
    end
    return answer;
  endfunction

  function automatic int taken_writeback(int core, logic [33:0] line);
    for (int id = 0; id < id_count; id++) begin
      if (cpu_expect[id].valid && cpu_expect[id].req_op == CPU_WRITEBACK && cpu_expect[id].core == 2'(core) && cpu_expect[id].line == line) return id;
    end
    return -1;
  endfunction

  // A write-back buffer answers only the snoops of requests taken before the write-back. A later
  // snoop must wait for the write-back's ack, except that a merged write-back with keep set leaves
  // the same dwords in the line either way.
  function automatic snoop_t model_snoop(logic [33:0] line, logic [3:0] cores);
    snoop_t answer = '0;
    answer.line = line;
    answer.cores = cores;
    for (int c = 0; c < 4; c++) begin
      logic [35:0] key = {2'(c), line};
      int owed;
      if (!cores[c]) continue;
      owed = taken_writeback(c, line);
      if (wb_mod.exists(key)) begin
        if (owed < 0) begin
          answer.data = merge_dwords(answer.data, wb_data[key], wb_mod[key]);
          answer.strb |= wb_mod[key];
        end else if (cpu_expect[owed].wb_kept) begin
          answer.either_data = merge_dwords(answer.either_data, wb_data[key], wb_mod[key]);
          answer.either |= wb_mod[key];
        end else begin
          answer.acks_owed[c] = 1'b1;
          answer.ack_ids[c] = 6'(owed);
        end
      end
      if (core_data.exists(key)) begin
        answer.data = merge_dwords(answer.data, core_data[key], core_mod[key]);
        answer.strb |= core_mod[key];
      end
    end
    answer.either &= ~answer.strb;
    snoop_serial++;
    answer.serial = 32'(snoop_serial);
    snoop_expected.push_back(answer);
    busy_snoop[set_of(line)]++;
    return answer;
  endfunction

  // Victim eviction: snoop holders, then write back dirty or snooped dwords
  function automatic void model_evict(int set, int way);
    way_t entry = tag_model[set][way];
    logic [511:0] data = data_model[set][way];
    logic [15:0] strobes = entry.dirty;
    if (!entry.valid) return;
    if (entry.pres != 0) begin
      snoop_t answer = model_snoop(entry.line, entry.pres);
      data = merge_dwords(data, answer.data, answer.strb);
      strobes |= answer.strb;
    end
    if (strobes != 0) expect_mem_write(entry.line, expand_mask(strobes), data);
    tag_model[set][way] = '0;
  endfunction

  function automatic int model_allocate(logic [33:0] line, logic [7:0] allowed);
    int set = set_of(line);
    int way = -1;
    for (int w = 0; w < 8; w++) begin
      if (way < 0 && allowed[w] && !tag_model[set][w].valid) way = w;
    end
    if (way < 0) way = plru_victim(set, allowed);
    model_evict(set, way);
    tag_model[set][way].valid = 1'b1;
    tag_model[set][way].line = line;
    tag_model[set][way].pres = '0;
    tag_model[set][way].dirty = '0;
    plru_touch(set, way);
    return way;
  endfunction

  // Snoop a hit line and merge the answer into the slice copy
  function automatic logic [31:0] model_snoop_hit(int set, int way);
    snoop_t answer;
    if (tag_model[set][way].pres == 0) return 0;
    answer = model_snoop(tag_model[set][way].line, tag_model[set][way].pres);
    data_model[set][way] = merge_dwords(data_model[set][way], answer.data, answer.strb);
    tag_model[set][way].dirty |= answer.strb;
    tag_model[set][way].pres = '0;
    return answer.serial;
  endfunction

  function automatic logic [63:0] subdword_bytes(request_t r);
    logic [63:0] bytes = '0;
    if (r.size == SIZE_BYTE) bytes[r.addr[5:0]] = 1'b1;
    else begin
      bytes[{r.addr[5:1], 1'b0}] = 1'b1;
      bytes[{r.addr[5:1], 1'b1}] = 1'b1;
    end
    return bytes;
  endfunction

  function automatic logic [511:0] subdword_line(request_t r);
    logic [511:0] value = '0;
    value[256*r.addr[5] +: 256] = r.data[255:0];
    return value;
  endfunction

  // A write-back or eviction that overlaps an I/O request still waiting for
  // its snoop may be ordered first, and the snoop then leaves that core out
  function automatic void allow_reorder(logic [33:0] line, logic [1:0] core);
    for (int i = 0; i < snoop_expected.size(); i++) begin
      if (snoop_expected[i].line == line && snoop_expected[i].cores[core]) snoop_expected[i].optional[core] = 1'b1;
    end
  endfunction

  function automatic bit snoop_dropped(logic [31:0] serial);
    for (int i = 0; i < snoop_expected.size(); i++) begin
      if (snoop_expected[i].serial == serial && (snoop_expected[i].cores & ~snoop_expected[i].optional) == 0) begin
        busy_snoop[set_of(snoop_expected[i].line)]--;
        snoop_expected.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Model one accepted request in port order
  function automatic expect_t model_request(request_t r);
    expect_t e = '0;
    logic [33:0] line = r.addr[39:6];
    int set = set_of(line);
    int way = find_way(line);
    logic [511:0] value;
    e.valid = 1'b1;
    e.cpu = r.cpu;
    e.req_op = r.op;
    e.op = RSP_ACK;
    e.beats = 2'd1;
    e.line = line;
    e.set = 9'(set);
    e.core = r.core;
    e.accept_edge = 64'(edge_no);
    if (!r.cpu) begin
      case (r.op)
        IO_READ: begin
          e.op = RSP_DATA;
          if (way >= 0) begin
            e.hit = (tag_model[set][way].pres == 0);
            void'(model_snoop_hit(set, way));
            plru_touch(set, way);
            value = data_model[set][way];
          end else if (cfg_alloc && cfg_way_mask != 0) begin
            way = model_allocate(line, cfg_way_mask);
            expect_mem_read(line);
            data_model[set][way] = model_memory_line(line);
            value = data_model[set][way];
          end else begin
            expect_mem_read(line);
            value = model_memory_line(line);
          end
          if (r.size == SIZE_LINE) begin
            e.beats = 2'd2;
            e.data = value;
          end else begin
            e.beat_sel = r.addr[5];
            e.data[255:0] = value[256*r.addr[5] +: 256];
          end
        end
        IO_WRITE: begin
          if (r.size == SIZE_BEAT || r.size == SIZE_LINE) begin
            if (way >= 0) begin
              e.after_snoop = model_snoop_hit(set, way);
              data_model[set][way] = merge_dwords(data_model[set][way], r.data, r.strb);
              tag_model[set][way].dirty |= r.strb;
              plru_touch(set, way);
            end else if (cfg_alloc && cfg_way_mask != 0) begin
              way = model_allocate(line, cfg_way_mask);
              value = '0;
              if (r.strb != 16'hFFFF) begin
                expect_mem_read(line);
                value = model_memory_line(line);
              end
              data_model[set][way] = merge_dwords(value, r.data, r.strb);
              tag_model[set][way].dirty = r.strb;
            end else begin
              expect_mem_write(line, expand_mask(r.strb), r.data);
            end
          end else begin
            if (way >= 0) begin
              plru_touch(set, way);
              model_evict(set, way);
            end
            expect_mem_write(line, subdword_bytes(r), subdword_line(r));
          end
        end
        IO_CONFIG: begin
          cfg_way_mask = r.data[7:0];
          cfg_alloc = r.data[8];
          e.set = 9'(NO_SET);
        end
        default: e.set = 9'(NO_SET);
      endcase
    end else begin
      case (r.op)
        CPU_READ: begin
          e.op = RSP_DATA;
          e.beats = 2'd2;
          if (way >= 0) begin
            e.hit = 1'b1;
            tag_model[set][way].pres[r.core] = 1'b1;
            plru_touch(set, way);
          end else begin
            way = model_allocate(line, 8'hFF);
            expect_mem_read(line);
            data_model[set][way] = model_memory_line(line);
            tag_model[set][way].pres[r.core] = 1'b1;
          end
          e.data = data_model[set][way];
        end
        CPU_WRITEBACK: begin
          allow_reorder(line, r.core);
          if (way >= 0) plru_touch(set, way);
          if (way >= 0 && tag_model[set][way].pres[r.core]) begin
            data_model[set][way] = merge_dwords(data_model[set][way], r.data, r.strb);
            tag_model[set][way].dirty |= r.strb;
            if (!r.keep) tag_model[set][way].pres[r.core] = 1'b0;
            e.wb_kept = r.keep;
          end
        end
        CPU_EVICT: begin
          allow_reorder(line, r.core);
          if (way >= 0) begin
            plru_touch(set, way);
            tag_model[set][way].pres[r.core] = 1'b0;
          end
        end
        default: e.set = 9'(NO_SET);
      endcase
    end
    return e;
  endfunction

  // Reset every piece of bench state that a slice reset abandons
  function automatic void clear_state();
    for (int s = 0; s < 256; s++) begin
      plru_model[s] = '0;
      for (int w = 0; w < 8; w++) begin
        tag_model[s][w] = '0;
        data_model[s][w] = '0;
      end
    end
    for (int s = 0; s <= 256; s++) begin
      busy_io[s] = 0;
      busy_cpu[s] = 0;
      busy_snoop[s] = 0;
    end
    for (int i = 0; i < id_count; i++) begin
      io_expect[i] = '0;
      cpu_expect[i] = '0;
      io_id_busy[i] = 1'b0;
      cpu_id_busy[i] = 1'b0;
      mem_rd_id_busy[i] = 1'b0;
      io_seen_first[i] = 1'b0;
      cpu_seen_first[i] = 1'b0;
    end
    for (int i = 0; i < 32; i++) snoop_id_busy[i] = 1'b0;
    io_outstanding = 0;
    writes_open = 0;
    io_writes_open = 0;
    cpu_outstanding = 0;
    cfg_way_mask = 8'hFF;
    cfg_alloc = 1'b1;
    model_memory = real_memory;
    core_data.delete();
    core_mod.delete();
    wb_data.delete();
    wb_mod.delete();
    io_queue.delete();
    cpu_queue.delete();
    io_busy = 1'b0;
    cpu_busy = 1'b0;
    snoop_expected.delete();
    snoop_pending.delete();
    snoop_done.delete();
    snp_holding = 1'b0;
    end_order();
    mem_expected.delete();
    mem_reads.delete();
    mem_sending = 1'b0;
    mem_wr_half = 1'b0;
    io_rsp_open = 1'b0;
    cpu_rsp_open = 1'b0;
    io_rsp_beat = 0;
    cpu_rsp_beat = 0;
    prev_io_rsp_hold = 1'b0;
    prev_cpu_rsp_hold = 1'b0;
    prev_snp_req_hold = 1'b0;
    prev_mem_rd_hold = 1'b0;
    prev_mem_wr_hold = 1'b0;
  endfunction

  // Request construction
  function automatic int free_id(bit cpu);
    int start = rnd_below(64);
    for (int i = 0; i < id_count; i++) begin
      int id = (start + i) % 64;
      if (cpu ? !cpu_id_busy[id] : !io_id_busy[id]) return id;
    end
    return -1;
  endfunction

  function automatic logic [1:0] beats_of(request_t r);
    if (!r.cpu && r.op == IO_WRITE && r.size == SIZE_LINE) return 2'd2;
    if (r.cpu && r.op == CPU_WRITEBACK) return 2'd2;
    return 2'd1;
  endfunction

  function automatic void queue_request(request_t r);
    int set = set_of(r.addr[39:6]);
    r.beats = beats_of(r);
    if ((r.cpu && r.op == 2'd3) || (!r.cpu && (r.op == IO_CONFIG || r.op == 2'd3))) set = NO_SET;
    if (r.cpu) begin
      if (cpu_id_busy[r.id]) bench_fail($sformatf("bench reuses busy cpu id %0d", r.id));
      cpu_id_busy[r.id] = 1'b1;
      cpu_outstanding++;
      busy_cpu[set]++;
      busy_cpu_line[set] = r.addr[39:6];
      cpu_queue.push_back(r);
    end else begin
      if (io_id_busy[r.id]) bench_fail($sformatf("bench reuses busy io id %0d", r.id));
      io_id_busy[r.id] = 1'b1;
      io_outstanding++;
      busy_io[set]++;
      busy_io_line[set] = r.addr[39:6];
      io_queue.push_back(r);
    end
  endfunction

  function automatic request_t io_read(int id, logic [39:0] addr, logic [1:0] size);
    request_t r = '0;
    r.op = IO_READ;
    r.id = 6'(id);
    r.addr = addr;
    r.size = size;
    r.data = {rnd_beat(), rnd_beat()};
    r.strb = 16'(rnd());
    return r;
  endfunction

  function automatic request_t io_write(int id, logic [39:0] addr, logic [1:0] size, logic [15:0] strb, logic [511:0] data);
    request_t r = '0;
    r.op = IO_WRITE;
    r.id = 6'(id);
    r.addr = addr;
    r.size = size;
    r.data = data;
    r.strb = strb;
    if (size == SIZE_BEAT) begin
      logic [511:0] other = {rnd_beat(), rnd_beat()};
      r.strb = addr[5] ? {strb[15:8], 8'h00} : {8'h00, strb[7:0]};
      r.data = addr[5] ? {data[511:256], other[255:0]} : {other[511:256], data[255:0]};
    end
    if (size == SIZE_BYTE || size == SIZE_HALF) r.strb = 16'(rnd());
    return r;
  endfunction

  function automatic request_t io_config(int id, logic [7:0] way_mask, logic alloc);
    request_t r = '0;
    r.op = IO_CONFIG;
    r.id = 6'(id);
    r.addr = {rnd(), 8'(rnd())};
    r.data = {rnd_beat(), rnd_beat()};
    r.data[8:0] = {alloc, way_mask};
    return r;
  endfunction

  function automatic request_t cpu_request(int id, logic [1:0] op, int core, logic [39:0] addr);
    request_t r = '0;
    r.cpu = 1'b1;
    r.op = op;
    r.id = 6'(id);
    r.core = 2'(core);
    r.addr = addr;
    r.size = 2'(rnd());
    r.data = {rnd_beat(), rnd_beat()};
    r.strb = 16'(rnd());
    return r;
  endfunction

  // Core-side transitions when a write-back or eviction is sent
  function automatic request_t cpu_writeback(int id, int core, logic [33:0] line, logic keep);
    logic [35:0] key = {2'(core), line};
    request_t r = cpu_request(id, CPU_WRITEBACK, core, {line, 6'(rnd())});
    r.keep = keep;
    r.strb = core_mod[key];
    r.data = core_data[key];
    for (int d = 0; d < line_dwords; d++) if (!r.strb[d]) r.data[32*d +: 32] = rnd();
    wb_data[key] = core_data[key];
    wb_mod[key] = core_mod[key];
    if (keep) core_mod[key] = '0;
    else begin
      core_data.delete(key);
      core_mod.delete(key);
    end
    return r;
  endfunction

  function automatic request_t cpu_evict(int id, int core, logic [33:0] line);
    logic [35:0] key = {2'(core), line};
    request_t r = cpu_request(id, CPU_EVICT, core, {line, 6'(rnd())});
    core_data.delete(key);
    core_mod.delete(key);
    return r;
  endfunction

  function automatic void core_modify(int core, logic [33:0] line, logic [15:0] mask, logic [511:0] value);
    logic [35:0] key = {2'(core), line};
    if (!core_data.exists(key)) bench_fail($sformatf("core %0d modifies line %h that it does not hold", core, line));
    core_data[key] = merge_dwords(core_data[key], value, mask);
    core_mod[key] |= mask;
  endfunction

  // Beat fields of a request
  function automatic logic [255:0] beat_data(request_t r, int beat);
    if (r.beats == 2) return r.data[256*beat +: 256];
    if (!r.cpu && r.op == IO_WRITE && r.size == SIZE_BEAT) return r.data[256*r.addr[5] +: 256];
    return r.data[255:0];
  endfunction

  function automatic logic [7:0] beat_strb(request_t r, int beat);
    if (r.beats == 2) return r.strb[8*beat +: 8];
    if (!r.cpu && r.op == IO_WRITE && r.size == SIZE_BEAT) return r.strb[8*r.addr[5] +: 8];
    return r.strb[7:0];
  endfunction

  // Snoop answers in flight
  function automatic int answer_of_line(logic [33:0] line);
    foreach (snoop_pending[i]) if (snoop_pending[i].line == line) return i;
    return -1;
  endfunction

  function automatic bit ordered_line(logic [33:0] line);
    foreach (order_line[i]) if (order_beat[i] >= 0 && order_line[i] == line) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void end_order();
    order_line.delete();
    order_beat.delete();
    order_pos = 0;
    order_running = 1'b0;
  endfunction

  // Follow a case's beat order once every answer that it names is due
  function automatic int pick_ordered_beat(output logic beat);
    int pick;
    beat = 1'b0;
    if (!order_running) begin
      bit ready = 1'b1;
      foreach (order_line[i]) begin
        if (order_beat[i] != 0) continue;
        pick = answer_of_line(order_line[i]);
        if (pick < 0 || snoop_pending[pick].started || snoop_pending[pick].due > 64'(edge_no)) ready = 1'b0;
      end
      order_running = ready;
      if (!ready) return -1;
      $display("[tb] edge %0d: snoop beats in the case's order", edge_no);
    end
    if (order_beat[order_pos] < 0) begin
      order_pos++;
      if (order_pos == order_line.size()) end_order();
      return -1;
    end
    pick = answer_of_line(order_line[order_pos]);
    beat = order_beat[order_pos] == 1;
    if (pick < 0 || snoop_pending[pick].started != beat) begin
      bench_fail($sformatf("snoop order names beat %0d of line %h, which is not next", beat, order_line[order_pos]));
    end
    return pick;
  endfunction

  // Choose the next snoop beat: beat 1 of an open answer, else the oldest due answer, or with
  // snoop_mix any due beat, so that the beats of different answers interleave. No answer begins
  // while OPEN_ANSWERS are begun and not finished (Leda-SLC interface, cluster rule 1).
  function automatic int pick_snoop_beat(output logic beat);
    int pick = -1;
    int count = 0;
    int open = 0;
    beat = 1'b0;
    foreach (snoop_pending[i]) if (snoop_pending[i].started) open++;
    if (order_running) return pick_ordered_beat(beat);
    if (order_line.size() != 0) begin
      pick = pick_ordered_beat(beat);
      if (order_running) return pick;
      pick = -1;
    end
    for (int i = 0; i < snoop_pending.size(); i++) begin
      if (snoop_pending[i].due > 64'(edge_no) || (order_line.size() != 0 && ordered_line(snoop_pending[i].line))) continue;
      if (pick < 0 || (snoop_pending[i].started && !snoop_pending[pick].started) ||
          (snoop_pending[i].started == snoop_pending[pick].started && snoop_pending[i].due < snoop_pending[pick].due)) pick = i;
      count++;
    end
    if (count > 1 && snoop_mix > 0 && chance(snoop_mix)) begin
      int skip;
      count = 0;
      for (int i = 0; i < snoop_pending.size(); i++) begin
        if (snoop_pending[i].due > 64'(edge_no) || (order_line.size() != 0 && ordered_line(snoop_pending[i].line))) continue;
        if (!snoop_pending[i].started && open >= OPEN_ANSWERS) continue;
        count++;
      end
      skip = count > 0 ? rnd_below(count) : -1;
      for (int i = 0; i < snoop_pending.size(); i++) begin
        if (snoop_pending[i].due > 64'(edge_no) || (order_line.size() != 0 && ordered_line(snoop_pending[i].line))) continue;
        if (!snoop_pending[i].started && open >= OPEN_ANSWERS) continue;
        if (skip == 0) pick = i;
        skip--;
      end
    end
    if (pick >= 0 && !snoop_pending[pick].started && open >= OPEN_ANSWERS) pick = -1;
    if (pick >= 0) beat = snoop_pending[pick].started;
    return pick;
  endfunction

  function automatic bit answer_matches(snoop_t answer, snoop_answer_t expected);
    logic [15:0] fixed = ~expected.either;
    logic [15:0] loose = answer.strb & expected.either;
    if ((answer.strb & fixed) != (expected.strb & fixed)) return 1'b0;
    if (merge_dwords('0, answer.data, answer.strb & fixed) != merge_dwords('0, expected.data, expected.strb & fixed)) return 1'b0;
    return merge_dwords('0, answer.data, loose) == merge_dwords('0, expected.either_data, loose);
  endfunction

  // Cores answer from their state when beat 0 leaves, and drop their copies
  function automatic void start_answer(int pick);
    snoop_answer_t expected = snoop_pending[pick];
    snoop_t answer = cluster_answer(expected.line, expected.cores);
    if (!expected.reduced && !answer_matches(answer, expected)) begin
      bench_fail($sformatf("cluster state of line %h changed while its snoop was pending", expected.line));
    end
    for (int c = 0; c < 4; c++) begin
      if (expected.cores[c]) begin
        core_data.delete({2'(c), expected.line});
        core_mod.delete({2'(c), expected.line});
      end
    end
    snoop_pending[pick].started = 1'b1;
    snoop_pending[pick].strb = answer.strb;
    snoop_pending[pick].data = answer.data;
  endfunction

  // Drive every bench output for the coming edge
  task automatic drive_inputs();
    fab_s_in = rnd_link();
    fab_n_in = rnd_link();
    fab_s_history[edge_no] = fab_s_in;
    fab_n_history[edge_no] = fab_n_in;
    if (fab_s_history.exists(edge_no - 8)) begin
      fab_s_history.delete(edge_no - 8);
      fab_n_history.delete(edge_no - 8);
    end
    scan_en = 1'b0;
    scan_in = rnd();

    if (in_reset) begin
      io_req_valid = 1'b0;
      cpu_req_valid = 1'b0;
      io_rsp_ready = 1'b0;
      cpu_rsp_ready = 1'b0;
      snp_req_ready = 1'b0;
      snp_rsp_valid = 1'b0;
      mem_rd_ready = 1'b0;
      mem_wr_ready = 1'b0;
      mem_rsp_valid = 1'b0;
      io_req_data = rnd_beat();
      cpu_req_data = rnd_beat();
      return;
    end

    // I/O request
    if (!io_busy && io_queue.size() > 0) begin
      io_current = io_queue.pop_front();
      io_busy = 1'b1;
      io_beat = 0;
      io_drive = 1'b0;
    end
    if (io_busy && !io_drive) io_drive = (io_beat == 0) || !chance(beat_gap);
    io_req_valid = io_busy && io_drive;
    if (io_req_valid) begin
      io_req_op = io_current.op;
      io_req_id = io_current.id;
      io_req_addr = io_current.addr;
      io_req_size = io_current.size;
      io_req_last = (io_beat == int'(io_current.beats) - 1);
      io_req_data = beat_data(io_current, io_beat);
      io_req_strb = beat_strb(io_current, io_beat);
    end else begin
      io_req_op = 2'(rnd());
      io_req_id = 6'(rnd());
      io_req_addr = {rnd(), 8'(rnd())};
      io_req_size = 2'(rnd());
      io_req_last = rnd() % 2 == 1;
      io_req_data = rnd_beat();
      io_req_strb = 8'(rnd());
    end

    // CPU request
    if (!cpu_busy && cpu_queue.size() > 0) begin
      cpu_current = cpu_queue.pop_front();
      cpu_busy = 1'b1;
      cpu_beat = 0;
      cpu_drive = 1'b0;
    end
    if (cpu_busy && !cpu_drive) cpu_drive = (cpu_beat == 0) || !chance(beat_gap);
    cpu_req_valid = cpu_busy && cpu_drive;
    if (cpu_req_valid) begin
      cpu_req_op = cpu_current.op;
      cpu_req_id = cpu_current.id;
      cpu_req_addr = cpu_current.addr;
      cpu_req_size = cpu_current.size;
      cpu_req_core = cpu_current.core;
      cpu_req_keep = cpu_current.keep;
      cpu_req_last = (cpu_beat == int'(cpu_current.beats) - 1);
      cpu_req_data = beat_data(cpu_current, cpu_beat);
      cpu_req_strb = beat_strb(cpu_current, cpu_beat);
    end else begin
      cpu_req_op = 2'(rnd());
      cpu_req_id = 6'(rnd());
      cpu_req_addr = {rnd(), 8'(rnd())};
      cpu_req_size = 2'(rnd());
      cpu_req_core = 2'(rnd());
      cpu_req_keep = rnd() % 2 == 1;
      cpu_req_last = rnd() % 2 == 1;
      cpu_req_data = rnd_beat();
      cpu_req_strb = 8'(rnd());
    end

    // Response and request-side readies
    io_rsp_ready = !force_io_rsp_low && chance(ready_io_rsp);
    cpu_rsp_ready = !force_cpu_rsp_low && chance(ready_cpu_rsp);
    snp_req_ready = !force_snp_req_low && chance(ready_snp_req);
    mem_rd_ready = !force_mem_rd_low && chance(ready_mem_rd);
    mem_wr_ready = !force_mem_wr_low && chance(ready_mem_wr);

    // Snoop answers
    if (!snp_holding) begin
      logic beat;
      int pick = pick_snoop_beat(beat);
      if (pick >= 0) begin
        if (!beat) start_answer(pick);
        snp_holding = 1'b1;
        snp_held_serial = snoop_pending[pick].serial;
        snp_held_beat = beat;
        snp_held_id = snoop_pending[pick].id;
        snp_held_strb = snoop_pending[pick].strb[8*beat +: 8];
        snp_held_data = snoop_pending[pick].data[256*beat +: 256];
        for (int d = 0; d < beat_dwords; d++) if (!snp_held_strb[d]) snp_held_data[32*d +: 32] = rnd();
      end
    end
    snp_rsp_valid = snp_holding;
    if (snp_holding) begin
      snp_rsp_id = snp_held_id;
      snp_rsp_last = snp_held_beat;
      snp_rsp_strb = snp_held_strb;
      snp_rsp_data = snp_held_data;
    end else begin
      snp_rsp_id = 5'(rnd());
      snp_rsp_last = rnd() % 2 == 1;
      snp_rsp_strb = 8'(rnd());
      snp_rsp_data = rnd_beat();
    end

    // Memory read data, two contiguous beats, any order between reads
    if (!mem_sending) begin
      int count = 0;
      int pick = -1;
      for (int i = 0; i < mem_reads.size(); i++) begin
        if (mem_reads[i].due <= 64'(edge_no)) begin
          count++;
          if (rnd_below(count) == 0) pick = i;
        end
      end
      if (pick >= 0) begin
        mem_current = mem_reads[pick];
        mem_reads.delete(pick);
        mem_sending = 1'b1;
        mem_send_beat = 0;
        if (mem_current.data != real_memory_line(mem_current.line)) overtaken_reads++;
      end
    end
    mem_rsp_valid = mem_sending;
    if (mem_sending) begin
      mem_rsp_id = mem_current.id;
      mem_rsp_last = (mem_send_beat == 1);
      mem_rsp_data = mem_current.data[256*mem_send_beat +: 256];
    end else begin
      mem_rsp_id = 6'(rnd());
      mem_rsp_last = rnd() % 2 == 1;
      mem_rsp_data = rnd_beat();
    end
  endtask

  // Count the rising edges that have sampled rst_n low in a row
  always @(posedge clk) reset_edges = rst_n ? 0 : reset_edges + 1;

  // Output checks and transfers at the coming edge
  // Outputs come from registers, so they must be low once an edge has sampled rst_n low, and
  // they stay low through the init walk
  function automatic void check_quiet();
    longint shown = edge_no - 1;
    string phase;
    if (reset_edges != 0) phase = $sformatf("at rising edge %0d with rst_n low", reset_edges + 1);
    else if (!in_reset && shown < reset_release_edge + INIT_CYCLES) phase = "in the init walk";
    else return;
    if (io_req_ready !== 1'b0 || cpu_req_ready !== 1'b0 || snp_rsp_ready !== 1'b0 || mem_rsp_ready !== 1'b0) begin
      bench_fail($sformatf("a ready output is not low %s (io %b cpu %b snp_rsp %b mem_rsp %b)",
                           phase, io_req_ready, cpu_req_ready, snp_rsp_ready, mem_rsp_ready));
    end
    if (io_rsp_valid !== 1'b0 || cpu_rsp_valid !== 1'b0 || snp_req_valid !== 1'b0 || mem_rd_valid !== 1'b0 || mem_wr_valid !== 1'b0) begin
      bench_fail($sformatf("a valid output is not low %s (io_rsp %b cpu_rsp %b snp_req %b mem_rd %b mem_wr %b)",
                           phase, io_rsp_valid, cpu_rsp_valid, snp_req_valid, mem_rd_valid, mem_wr_valid));
    end
  endfunction

  function automatic void check_links();
    int found_s = -1;
    int found_n = -1;
    if (edge_no < 8) return;
    for (int d = 0; d < 6; d++) begin
      longint k = edge_no - longint'(d);
      if (found_s < 0 && fab_s_history.exists(k) && fab_s_history[k] === fab_s_out) found_s = d;
      if (found_n < 0 && fab_n_history.exists(k) && fab_n_history[k] === fab_n_out) found_n = d;
    end
    if (found_s != LINK_EDGES || found_n != LINK_EDGES) begin
      bench_fail($sformatf("fabric links are not %0d edges deep (south %0d, north %0d)", LINK_EDGES, found_s, found_n));
    end
    if (found_s < link_min) link_min = found_s;
    if (found_n < link_min) link_min = found_n;
    if (found_s > link_max) link_max = found_s;
    if (found_n > link_max) link_max = found_n;
  endfunction

  function automatic void release_request(expect_t e);
    int set = int'(e.set);
    if (e.cpu) begin
      busy_cpu[set]--;
      cpu_outstanding--;
    end else begin
      busy_io[set]--;
      io_outstanding--;
    end
  endfunction

  // Response port monitor, shared by both ports
  function automatic void check_response(bit cpu, logic valid, logic ready, logic [5:0] id, logic op, logic last, logic [255:0] data);
    string port = cpu ? "cpu_rsp" : "io_rsp";
    expect_t e;
    int beat;
    if (!valid) return;
    if (cpu ? cpu_rsp_open : io_rsp_open) begin
      if (id != (cpu ? cpu_rsp_open_id : io_rsp_open_id)) begin
        bench_fail($sformatf("%s beats of id %0d interleave with open response id %0d", port, id, cpu ? cpu_rsp_open_id : io_rsp_open_id));
      end
    end
    e = cpu ? cpu_expect[id] : io_expect[id];
    if (!e.valid) bench_fail($sformatf("%s id %0d has no outstanding request", port, id));
    beat = cpu ? cpu_rsp_beat : io_rsp_beat;
    if (cpu ? !cpu_seen_first[id] : !io_seen_first[id]) begin
      longint latency = edge_no - 1 - longint'(e.accept_edge);
      if (cpu) cpu_seen_first[id] = 1'b1;
      else io_seen_first[id] = 1'b1;
      if (measure_latency && e.hit && e.op == RSP_DATA) begin
        if (latency > max_hit_latency) max_hit_latency = latency;
        if (latency > READ_HIT_EDGES) begin
          bench_fail($sformatf("%s id %0d read hit of line %h presents its first beat %0d edges after acceptance, limit %0d",
                               port, id, e.line, latency, READ_HIT_EDGES));
        end
      end
    end
    if (op != e.op) bench_fail($sformatf("%s id %0d op %0d, expected %0d", port, id, op, e.op));
    if (last != (beat == int'(e.beats) - 1)) bench_fail($sformatf("%s id %0d beat %0d last %b, expected %0d beats", port, id, beat, last, e.beats));
    if (e.op == RSP_ACK && data != '0) bench_fail($sformatf("%s id %0d ack carries nonzero data", port, id));
    if (e.op == RSP_DATA && data != e.data[256*beat +: 256]) begin
      bench_fail($sformatf("%s id %0d beat %0d line %h data %h, expected %h", port, id, beat, e.line, data, e.data[256*beat +: 256]));
    end
    if (!ready) return;

    // Transfer
    if (e.after_snoop != 0 && !snoop_done.exists(int'(e.after_snoop)) && !snoop_dropped(e.after_snoop)) begin
      bench_fail($sformatf("%s id %0d acks a write to line %h before its snoop response", port, id, e.line));
    end
    if (cpu) begin
      cpu_rsp_open = !last;
      cpu_rsp_open_id = id;
      cpu_rsp_beat = last ? 0 : beat + 1;
    end else begin
      io_rsp_open = !last;
      io_rsp_open_id = id;
      io_rsp_beat = last ? 0 : beat + 1;
    end
    if (!last) return;
    if (cpu && int'(id) == cpu_rsp_stop_id) begin
      force_cpu_rsp_low = 1'b1;
      cpu_rsp_stop_id = -1;
    end
    if (!cpu && int'(id) == io_rsp_stop_id) begin
      force_io_rsp_low = 1'b1;
      io_rsp_stop_id = -1;
    end
    responses_seen++;
    if (cpu ? e.req_op == CPU_WRITEBACK : e.req_op == IO_WRITE) writes_open--;
    if (!cpu && e.req_op == IO_WRITE) io_writes_open--;
    last_progress_edge = edge_no;
    if (cpu) begin
      logic [35:0] key = {e.core, e.line};
      cpu_last_data[id] = e.data;
      cpu_expect[id] = '0;
      cpu_id_busy[id] = 1'b0;
      cpu_seen_first[id] = 1'b0;
      if (e.req_op == CPU_READ) begin
        core_data[key] = e.data;
        core_mod[key] = '0;
      end
      if (e.req_op == CPU_WRITEBACK) begin
        wb_data.delete(key);
        wb_mod.delete(key);
      end
    end else begin
      io_last_data[id] = e.beats == 2 ? e.data : (e.beat_sel ? {e.data[255:0], 256'b0} : {256'b0, e.data[255:0]});
      io_expect[id] = '0;
      io_id_busy[id] = 1'b0;
      io_seen_first[id] = 1'b0;
    end
    release_request(e);
  endfunction

  // Snoop request monitor
  function automatic void check_snoop_request();
    logic [33:0] line = snp_req_addr[39:6];
    int match = -1;
    snoop_answer_t pending;
    if (!snp_req_valid) return;
    if (snp_req_addr[5:0] != 0) bench_fail($sformatf("snoop address %h is not line aligned", snp_req_addr));
    if (snp_req_cores == 0) bench_fail("snoop names no core");
    if (snp_req_id >= TRACKER_ENTRIES) bench_fail($sformatf("snoop id %0d out of range", snp_req_id));
    for (int i = 0; i < snoop_expected.size(); i++) begin
      if (match < 0 && snoop_expected[i].line == line && (snp_req_cores & ~snoop_expected[i].cores) == 0 &&
          ((snoop_expected[i].cores & ~snoop_expected[i].optional) & ~snp_req_cores) == 0) match = i;
    end
    if (match < 0) bench_fail($sformatf("unexpected snoop of line %h to cores %b", line, snp_req_cores));
    if (!snp_req_ready) return;
    if (snoop_id_busy[snp_req_id]) bench_fail($sformatf("snoop id %0d reused while outstanding", snp_req_id));

    // Cluster takes the snoop after every response beat it has accepted
    for (int c = 0; c < 4; c++) begin
      if (!snp_req_cores[c]) continue;
      for (int id = 0; id < id_count; id++) begin
        if (cpu_expect[id].valid && cpu_expect[id].req_op == CPU_READ && cpu_expect[id].core == 2'(c) && cpu_expect[id].line == line) begin
          bench_fail($sformatf("snoop of line %h to core %0d overtakes its read response id %0d", line, c, id));
        end
      end
    end

    // Cluster takes the snoop after the ack of a write-back that the slice took before the snoop's request
    for (int c = 0; c < 4; c++) begin
      int id = int'(snoop_expected[match].ack_ids[c]);
      if (!snp_req_cores[c] || !snoop_expected[match].acks_owed[c]) continue;
      if (cpu_expect[id].valid && cpu_expect[id].req_op == CPU_WRITEBACK && cpu_expect[id].core == 2'(c) && cpu_expect[id].line == line) begin
        bench_fail($sformatf("snoop of line %h to core %0d overtakes the ack of its write-back id %0d", line, c, id));
      end
    end
    snoop_id_busy[snp_req_id] = 1'b1;
    pending = '0;
    pending.serial = snoop_expected[match].serial;
    pending.id = snp_req_id;
    pending.due = 64'(edge_no + snoop_latency_min + rnd_below(snoop_latency_max - snoop_latency_min + 1));
    pending.line = line;
    pending.cores = snp_req_cores;
    pending.reduced = snp_req_cores != snoop_expected[match].cores;
    pending.strb = snoop_expected[match].strb;
    pending.data = snoop_expected[match].data;
    pending.either = snoop_expected[match].either;
    pending.either_data = snoop_expected[match].either_data;
    snoop_pending.push_back(pending);
    snoop_expected.delete(match);
    snoops_seen++;
    last_progress_edge = edge_no;
  endfunction

  function automatic void check_snoop_response_transfer();
    int pick;
    if (!(snp_rsp_valid && snp_rsp_ready)) return;
    last_progress_edge = edge_no;
    snp_holding = 1'b0;
    if (order_running) begin
      order_pos++;
      if (order_pos == order_line.size()) end_order();
    end
    pick = -1;
    foreach (snoop_pending[i]) if (snoop_pending[i].serial == snp_held_serial) pick = i;
    if (!snp_held_beat) begin
      snoop_pending[pick].due = 64'(edge_no + 1 + (snoop_gap > 0 ? rnd_below(snoop_gap + 1) : 0));
      return;
    end
    snoop_id_busy[snp_held_id] = 1'b0;
    snoop_done[int'(snp_held_serial)] = 1'b1;
    busy_snoop[set_of(snoop_pending[pick].line)]--;
    snoop_pending.delete(pick);
  endfunction

  // Memory read monitor
  function automatic void check_mem_read();
    logic [33:0] line = mem_rd_addr[39:6];
    int match = -1;
    mem_read_t read;
    if (!mem_rd_valid) return;
    if (mem_rd_addr[5:0] != 0) bench_fail($sformatf("memory read address %h is not line aligned", mem_rd_addr));

    // A read may only be presented once every earlier write of its line has left
    for (int i = 0; i < mem_expected.size(); i++) begin
      if (match < 0 && mem_expected[i].line == line) match = i;
    end
    if (match < 0) bench_fail($sformatf("unexpected memory read of line %h", line));
    if (mem_expected[match].wr) bench_fail($sformatf("memory read of line %h overtakes a write of that line", line));
    if (!mem_rd_ready) return;
    if (mem_rd_id_busy[mem_rd_id]) bench_fail($sformatf("memory read id %0d reused while outstanding", mem_rd_id));
    mem_expected.delete(match);
    mem_rd_id_busy[mem_rd_id] = 1'b1;

    // Take the data now, so a write accepted later stays out of the answer
    read.id = mem_rd_id;
    read.due = 64'(edge_no + mem_latency_min + rnd_below(mem_latency_max - mem_latency_min + 1));
    read.line = line;
    read.data = real_memory_line(line);
    mem_reads.push_back(read);
    mem_reads_seen++;
    last_progress_edge = edge_no;
  endfunction

  function automatic void check_mem_response_transfer();
    if (!(mem_rsp_valid && mem_rsp_ready)) return;
    last_progress_edge = edge_no;
    if (mem_send_beat == 0) begin
      mem_send_beat = 1;
      return;
    end
    mem_sending = 1'b0;
    mem_rd_id_busy[mem_current.id] = 1'b0;
  endfunction

  // Memory write monitor
  function automatic void check_mem_write();
    logic [33:0] line;
    int match = -1;
    logic [63:0] bytes;
    logic [511:0] data;
    if (!mem_wr_valid) return;
    if (mem_wr_addr[5:0] != 0) bench_fail($sformatf("memory write address %h is not line aligned", mem_wr_addr));
    if (mem_wr_last != mem_wr_half) bench_fail($sformatf("memory write beat %0d has last %b", mem_wr_half, mem_wr_last));
    if (mem_wr_half && mem_wr_addr != mem_wr_first_addr) bench_fail("memory write address changes between beats");
    if (!mem_wr_ready) return;
    last_progress_edge = edge_no;
    if (!mem_wr_half) begin
      mem_wr_half = 1'b1;
      mem_wr_first_addr = mem_wr_addr;
      mem_wr_first_data = mem_wr_data;
      mem_wr_first_strb = mem_wr_strb;
      return;
    end
    mem_wr_half = 1'b0;
    line = mem_wr_addr[39:6];
    bytes = {mem_wr_strb, mem_wr_first_strb};
    data = {mem_wr_data, mem_wr_first_data};
    for (int i = 0; i < mem_expected.size(); i++) begin
      if (match < 0 && mem_expected[i].line == line && mem_expected[i].wr) match = i;
    end
    if (match < 0) bench_fail($sformatf("unexpected memory write of line %h strobes %h", line, bytes));

    // A write may only reach memory once every earlier read of its line has been taken
    for (int i = 0; i < match; i++) begin
      if (!mem_expected[i].wr && mem_expected[i].line == line && bytes != 0) begin
        bench_fail($sformatf("memory write of line %h overtakes an earlier read of that line that memory has not taken", line));
      end
    end
    if (bytes != mem_expected[match].bytes) begin
      bench_fail($sformatf("memory write of line %h strobes %h, expected %h", line, bytes, mem_expected[match].bytes));
    end
    if (merge_bytes('0, data, bytes) != merge_bytes('0, mem_expected[match].data, bytes)) begin
      bench_fail($sformatf("memory write of line %h data %h, expected %h", line, merge_bytes('0, data, bytes), merge_bytes('0, mem_expected[match].data, bytes)));
    end
    mem_expected.delete(match);
    real_memory[line] = merge_bytes(real_memory_line(line), data, bytes);
    mem_writes_seen++;
  endfunction

  // Request transfers and the model step
  function automatic void accept_request(bit cpu);
    request_t r = cpu ? cpu_current : io_current;
    expect_t e;
    int beat = cpu ? cpu_beat : io_beat;
    last_progress_edge = edge_no;
    if (beat == 0 && (r.cpu ? r.op == CPU_WRITEBACK : r.op == IO_WRITE)) writes_open++;
    if (beat == 0 && !r.cpu && r.op == IO_WRITE) io_writes_open++;
    if (beat < int'(r.beats) - 1) begin
      if (cpu) begin
        cpu_beat++;
        cpu_drive = 1'b0;
      end else begin
        io_beat++;
        io_drive = 1'b0;
      end
      return;
    end
    if (cpu) cpu_busy = 1'b0;
    else io_busy = 1'b0;
    requests_accepted++;
    e = model_request(r);
    if (cpu) cpu_expect[r.id] = e;
    else io_expect[r.id] = e;
    if (record_writes && !cpu && r.op == IO_WRITE && r.size == SIZE_LINE) write_accept_edge.push_back(edge_no);
    if (record_reads && !cpu && r.op == IO_READ) read_accept_edge.push_back(edge_no);
  endfunction

  function automatic void stability_checks();
    logic [299:0] io_now = {io_rsp_id, io_rsp_op, io_rsp_last, io_rsp_data};
    logic [299:0] cpu_now = {cpu_rsp_id, cpu_rsp_op, cpu_rsp_last, cpu_rsp_data};
    logic [63:0] snp_now = {15'b0, snp_req_addr, snp_req_cores, snp_req_id};
    logic [63:0] rd_now = {18'b0, mem_rd_addr, mem_rd_id};
    logic [339:0] wr_now = {11'b0, mem_wr_addr, mem_wr_last, mem_wr_data, mem_wr_strb};
    if (prev_io_rsp_hold && (!io_rsp_valid || io_now != prev_io_rsp)) bench_fail("io_rsp changed before its transfer");
    if (prev_cpu_rsp_hold && (!cpu_rsp_valid || cpu_now != prev_cpu_rsp)) bench_fail("cpu_rsp changed before its transfer");
    if (prev_snp_req_hold && (!snp_req_valid || snp_now != prev_snp_req)) bench_fail("snp_req changed before its transfer");
    if (prev_mem_rd_hold && (!mem_rd_valid || rd_now != prev_mem_rd)) bench_fail("mem_rd changed before its transfer");
    if (prev_mem_wr_hold && (!mem_wr_valid || wr_now != prev_mem_wr)) bench_fail("mem_wr changed before its transfer");
    prev_io_rsp = io_now;
    prev_cpu_rsp = cpu_now;
    prev_snp_req = snp_now;
    prev_mem_rd = rd_now;
    prev_mem_wr = wr_now;
    prev_io_rsp_hold = io_rsp_valid && !io_rsp_ready;
    prev_cpu_rsp_hold = cpu_rsp_valid && !cpu_rsp_ready;
    prev_snp_req_hold = snp_req_valid && !snp_req_ready;
    prev_mem_rd_hold = mem_rd_valid && !mem_rd_ready;
    prev_mem_wr_hold = mem_wr_valid && !mem_wr_ready;
  endfunction

  function automatic void monitor();
    check_links();
    check_quiet();
    if (in_reset) return;
    if ($isunknown({io_req_ready, cpu_req_ready, snp_rsp_ready, mem_rsp_ready, io_rsp_valid, cpu_rsp_valid, snp_req_valid, mem_rd_valid, mem_wr_valid})) begin
      bench_fail("a valid or ready output is unknown");
    end
    stability_checks();
    check_response(1'b1, cpu_rsp_valid, cpu_rsp_ready, cpu_rsp_id, cpu_rsp_op, cpu_rsp_last, cpu_rsp_data);
    check_response(1'b0, io_rsp_valid, io_rsp_ready, io_rsp_id, io_rsp_op, io_rsp_last, io_rsp_data);
    check_snoop_request();
    check_snoop_response_transfer();
    check_mem_read();
    check_mem_write();
    check_mem_response_transfer();
    if (record_writes && io_req_valid && !io_req_ready) stream_wait_ready++;
    if (record_writes && !io_req_valid) stream_no_request++;
    if (io_req_valid && io_req_ready) accept_request(1'b0);
    if (cpu_req_valid && cpu_req_ready) accept_request(1'b1);
  endfunction

  // Bench cycle: drive before the edge, sample a quarter period later
  event cycle_done;

  initial begin
    forever begin
      edge_no++;
      @(negedge clk);
      drive_inputs();
      #(period_ns / 4.0);
      monitor();
      if (edge_no > watchdog_edges) bench_fail("watchdog: run exceeds its edge budget");
      if (!in_reset && !idle() && edge_no - last_progress_edge > 3000) bench_fail({"no transfer for 3000 cycles: ", outstanding()});
      ->cycle_done;
    end
  end

  task automatic step();
    @(cycle_done);
  endtask

  // Describe the oldest outstanding work for a hang report
  function automatic string outstanding();
    string text = $sformatf("io %0d cpu %0d outstanding, %0d snoops expected, %0d answers pending, %0d memory ops expected, %0d memory reads open",
                            io_outstanding, cpu_outstanding, snoop_expected.size(), snoop_pending.size(), mem_expected.size(), mem_reads.size());
    for (int id = 0; id < id_count; id++) begin
      if (io_expect[id].valid) text = {text, $sformatf("; io id %0d op %0d line %h since edge %0d", id, io_expect[id].req_op, io_expect[id].line, io_expect[id].accept_edge)};
      if (cpu_expect[id].valid) text = {text, $sformatf("; cpu id %0d op %0d line %h since edge %0d", id, cpu_expect[id].req_op, cpu_expect[id].line, cpu_expect[id].accept_edge)};
    end
    foreach (snoop_expected[i]) text = {text, $sformatf("; snoop of line %h to cores %b expected", snoop_expected[i].line, snoop_expected[i].cores)};
    foreach (mem_expected[i]) text = {text, $sformatf("; memory %s of line %h expected", mem_expected[i].wr ? "write" : "read", mem_expected[i].line)};
    if (order_line.size() != 0) text = {text, $sformatf("; snoop order at token %0d of %0d", order_pos, order_line.size())};
    if (io_busy) text = {text, $sformatf("; io request id %0d waiting at the port", io_current.id)};
    if (cpu_busy) text = {text, $sformatf("; cpu request id %0d waiting at the port", cpu_current.id)};
    return text;
  endfunction

  function automatic bit idle();
    if (io_queue.size() != 0 || cpu_queue.size() != 0 || io_busy || cpu_busy) return 1'b0;
    if (io_outstanding != 0 || cpu_outstanding != 0 || mem_reads.size() != 0 || mem_sending || mem_wr_half) return 1'b0;
    if (snoop_pending.size() != 0 || snp_holding || order_line.size() != 0 || mem_expected.size() != 0) return 1'b0;
    foreach (snoop_expected[i]) if ((snoop_expected[i].cores & ~snoop_expected[i].optional) != 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain(string what);
    longint start = edge_no;
    while (!idle()) begin
      step();
      if (edge_no - start > 20000) begin
        bench_fail({what, " does not drain: ", outstanding()});
      end
    end
    repeat (4) step();
    if (!idle()) bench_fail($sformatf("%s: activity after drain", what));
    while (snoop_expected.size() != 0) begin
      busy_snoop[set_of(snoop_expected[0].line)]--;
      snoop_expected.delete(0);
    end
  endtask

  // Reset with the bench quiet, then wait out the init walk
  task automatic apply_reset(int cycles);
    in_reset = 1'b1;
    rst_n = 1'b0;
    clear_state();
    repeat (cycles) begin
      rst_n = 1'b0;
      step();
    end
    rst_n = 1'b1;
    reset_release_edge = edge_no + 1;
    in_reset = 1'b0;
    $display("[tb] edge %0d: reset released after %0d cycles", edge_no, cycles);
  endtask

  task automatic wait_ready();
    longint start = edge_no;
    while (!(io_req_ready === 1'b1 && cpu_req_ready === 1'b1)) begin
      step();
      if (edge_no - start > 4000) bench_fail("request readies never rise after reset");
    end
    $display("[tb] edge %0d: init walk done after %0d cycles", edge_no, edge_no - reset_release_edge);
  endtask

  task automatic progress(string what);
    $display("[tb] edge %0d: %s (requests %0d, responses %0d, snoops %0d, memory reads %0d, writes %0d)",
             edge_no, what, requests_accepted, responses_seen, snoops_seen, mem_reads_seen, mem_writes_seen);
  endtask

  // Final consistency of memory against the model image
  function automatic void check_memory_image();
    logic [33:0] line;
    if (model_memory.first(line)) begin
      do begin
        if (real_memory_line(line) != model_memory[line]) begin
          bench_fail($sformatf("memory line %h holds %h, expected %h", line, real_memory_line(line), model_memory[line]));
        end
      end while (model_memory.next(line));
    end
  endfunction

  // Traffic rules that keep the order of effect known
  function automatic logic [39:0] addr_in(logic [33:0] line);
    return {line, 6'(rnd())};
  endfunction

  function automatic bit io_may_issue(logic [33:0] line);
    int set = set_of(line);
    if (busy_cpu[set] != 0) return 1'b0;
    if (busy_io[set] != 0 && busy_io_line[set] != line) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit cpu_may_issue(logic [33:0] line);
    int set = set_of(line);
    if (busy_io[set] != 0 || busy_snoop[set] != 0) return 1'b0;
    if (busy_cpu[set] != 0 && busy_cpu_line[set] != line) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit set_idle(logic [33:0] line);
    int set = set_of(line);
    return busy_io[set] == 0 && busy_cpu[set] == 0 && busy_snoop[set] == 0;
  endfunction

  function automatic bit read_pending(int core, logic [33:0] line);
    for (int id = 0; id < id_count; id++) begin
      if (cpu_expect[id].valid && cpu_expect[id].req_op == CPU_READ && cpu_expect[id].core == 2'(core) && cpu_expect[id].line == line) return 1'b1;
    end
    foreach (cpu_queue[i]) if (cpu_queue[i].op == CPU_READ && cpu_queue[i].core == 2'(core) && cpu_queue[i].addr[39:6] == line) return 1'b1;
    if (cpu_busy && cpu_current.op == CPU_READ && cpu_current.core == 2'(core) && cpu_current.addr[39:6] == line) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit cpu_read_allowed(int core, logic [33:0] line);
    if (!cpu_may_issue(line)) return 1'b0;
    if (read_pending(core, line)) return 1'b0;
    for (int c = 0; c < 4; c++) begin
      logic [35:0] key = {2'(c), line};
      if (wb_mod.exists(key)) return 1'b0;
      if (c == core && core_data.exists(key)) return 1'b0;
      if (c != core && core_data.exists(key) && core_mod[key] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Random traffic
  logic [33:0] pool [$];
  int io_rate = 60;
  int cpu_rate = 50;
  int modify_rate = 20;

  function automatic void build_pool(int sets, int tags);
    int set_list [$];
    pool.delete();
    while (set_list.size() < sets) begin
      int s = (set_list.size() < 4) ? set_list.size() + 4 * rnd_below(64) : rnd_below(256);
      bit seen = 1'b0;
      foreach (set_list[i]) if (set_list[i] == s) seen = 1'b1;
      if (!seen) set_list.push_back(s);
    end
    foreach (set_list[i]) begin
      for (int t = 0; t < tags; t++) pool.push_back(make_line(t * 24'h1235 + 1, set_list[i]));
    end
  endfunction

  function automatic logic [511:0] rnd_line();
    return {rnd_beat(), rnd_beat()};
  endfunction

  function automatic void random_io();
    int id;
    int pick;
    logic [33:0] line;
    if (io_queue.size() != 0 || io_busy || !chance(io_rate)) return;
    id = free_id(1'b0);
    if (id < 0) return;
    pick = rnd_below(100);
    line = pool[rnd_below(pool.size())];
    if (pick < 3) begin
      request_t r = io_read(id, addr_in(line), 2'(rnd()));
      r.op = 2'd3;
      queue_request(r);
    end else if (pick < 9) begin
      logic [7:0] mask;
      int kind = rnd_below(100);
      if (kind < 40) mask = 8'hFF;
      else if (kind < 50) mask = 8'h00;
      else if (kind < 75) mask = 8'h01 << rnd_below(8);
      else mask = 8'(rnd());
      queue_request(io_config(id, mask, chance(85)));
    end else begin
      if (!io_may_issue(line)) return;
      if (pick < 42) begin
        queue_request(io_read(id, addr_in(line), 2'(rnd())));
      end else if (pick < 88) begin
        logic [15:0] strb;
        int kind = rnd_below(100);
        if (kind < 45) strb = 16'hFFFF;
        else if (kind < 90) strb = 16'(rnd());
        else strb = 16'h0000;
        queue_request(io_write(id, addr_in(line), chance(70) ? SIZE_LINE : SIZE_BEAT, strb, rnd_line()));
      end else begin
        queue_request(io_write(id, addr_in(line), chance(50) ? SIZE_BYTE : SIZE_HALF, '0, rnd_line()));
      end
    end
  endfunction

  function automatic void random_cpu();
    int id;
    int core = rnd_below(4);
    int pick;
    logic [33:0] line;
    logic [35:0] key;
    logic [33:0] held [$];
    if (cpu_queue.size() != 0 || cpu_busy || !chance(cpu_rate)) return;
    id = free_id(1'b1);
    if (id < 0) return;
    pick = rnd_below(100);
    if (pick < 3) begin
      queue_request(cpu_request(id, 2'd3, core, addr_in(pool[rnd_below(pool.size())])));
      return;
    end
    if (pick < 55) begin
      line = pool[rnd_below(pool.size())];
      if (cpu_read_allowed(core, line)) queue_request(cpu_request(id, CPU_READ, core, addr_in(line)));
      return;
    end
    foreach (pool[i]) if (core_data.exists({2'(core), pool[i]}) && cpu_may_issue(pool[i])) held.push_back(pool[i]);
    if (held.size() == 0) return;
    line = held[rnd_below(held.size())];
    key = {2'(core), line};
    if (wb_mod.exists(key)) return;
    if (core_mod[key] != 0) queue_request(cpu_writeback(id, core, line, chance(30)));
    else queue_request(cpu_evict(id, core, line));
  endfunction

  function automatic void random_modify();
    int core = rnd_below(4);
    logic [33:0] line = pool[rnd_below(pool.size())];
    if (!chance(modify_rate)) return;
    if (!core_data.exists({2'(core), line}) || !set_idle(line)) return;
    for (int c = 0; c < 4; c++) if (c != core && core_data.exists({2'(c), line})) return;
    core_modify(core, line, 16'(rnd()) & 16'(rnd()), rnd_line());
  endfunction

  task automatic random_traffic(int cycles);
    for (int i = 0; i < cycles; i++) begin
      random_io();
      random_cpu();
      random_modify();
      step();
      if (i % 4000 == 3999) progress("random traffic");
    end
  endtask

  task automatic run_random();
    int seed = 1;
    int cycles = 30000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h1000_0000_01B3);
    void'(rnd());
    case (seed % 3)
      1: begin
        snoop_latency_min = 2; snoop_latency_max = 12;
        mem_latency_min = 4; mem_latency_max = 20;
        ready_io_rsp = 90; ready_cpu_rsp = 90; ready_snp_req = 90; ready_mem_rd = 90; ready_mem_wr = 90;
        beat_gap = 0;
        snoop_mix = 40; snoop_gap = 3;
      end
      2: begin
        snoop_latency_min = 1; snoop_latency_max = 30;
        mem_latency_min = 10; mem_latency_max = 40;
        ready_io_rsp = 55; ready_cpu_rsp = 60; ready_snp_req = 50; ready_mem_rd = 60; ready_mem_wr = 50;
        beat_gap = 25;
        snoop_mix = 60; snoop_gap = 8;
      end
      default: begin
        snoop_latency_min = 20; snoop_latency_max = 60;
        mem_latency_min = 30; mem_latency_max = 80;
        ready_io_rsp = 80; ready_cpu_rsp = 75; ready_snp_req = 85; ready_mem_rd = 70; ready_mem_wr = 75;
        beat_gap = 10;
        snoop_mix = 25; snoop_gap = 20;
      end
    endcase
    $display("[tb] random seed %0d: snoop latency %0d..%0d, memory latency %0d..%0d, readies %0d/%0d/%0d/%0d/%0d",
             seed, snoop_latency_min, snoop_latency_max, mem_latency_min, mem_latency_max,
             ready_io_rsp, ready_cpu_rsp, ready_snp_req, ready_mem_rd, ready_mem_wr);
    void'($value$plusargs("snoop_mix=%d", snoop_mix));
    void'($value$plusargs("snoop_gap=%d", snoop_gap));
    $display("[tb] random seed %0d: snoop beats interleaved at %0d%% of picks, beat 1 up to %0d cycles after beat 0",
             seed, snoop_mix, snoop_gap);
    apply_reset(10);
    wait_ready();
    build_pool(10, 11);
    random_traffic(cycles);
    drain("random traffic");
    check_memory_image();
    progress("random traffic done");
  endtask

  // Streams of full-line writes over lines that cores hold dirty
  function automatic logic [33:0] stream_line(int index, int set_step);
    int position = index * set_step;
    return make_line(24'h40 + position / 256, position % 256);
  endfunction

  task automatic stream_writes(int first, int count, int set_step);
    int index = first;
    while (index < first + count) begin
      int id = free_id(1'b0);
      if (io_queue.size() < 2 && id >= 0) begin
        queue_request(io_write(id, {stream_line(index, set_step), 6'd0}, SIZE_LINE, 16'hFFFF, rnd_line()));
        index++;
      end else begin
        step();
      end
    end
  endtask

  task automatic preload_core_held(int lines, int set_step);
    int index = 0;
    stream_writes(0, lines, set_step);
    drain("preload writes");
    progress("preload lines written");
    while (index < lines) begin
      int id = free_id(1'b1);
      if (cpu_queue.size() < 2 && id >= 0) begin
        queue_request(cpu_request(id, CPU_READ, index % 4, {stream_line(index, set_step), 6'd0}));
        index++;
      end else begin
        step();
      end
    end
    drain("preload reads");
    for (int i = 0; i < lines; i++) begin
      core_modify(i % 4, stream_line(i, set_step), 16'h0101 | (16'(rnd()) & 16'h3C3C), rnd_line());
    end
    progress("preload lines held dirty by the cores");
  endtask

  task automatic run_stream(int set_step, string figure, real limit);
    int lines = (set_step == 1) ? 2048 : 512;
    real interval;
    snoop_latency_min = 20;
    snoop_latency_max = 20;
    mem_latency_min = 10;
    mem_latency_max = 10;
    apply_reset(10);
    wait_ready();
    preload_core_held(lines, set_step);
    record_writes = 1'b1;
    write_accept_edge.delete();
    stream_writes(lines, 576, set_step);
    drain("write stream");
    record_writes = 1'b0;
    check_memory_image();
    if (write_accept_edge.size() != 576) bench_fail($sformatf("stream recorded %0d writes", write_accept_edge.size()));
    interval = real'(write_accept_edge[575] - write_accept_edge[63]) / 512.0;
    progress("write stream done");
    $display("[tb] stream: %0d cycles with io_req_valid waiting on io_req_ready, %0d cycles without a request",
             stream_wait_ready, stream_no_request);
    $display("FIGURE %s %0.2f", figure, interval);
    if (limit > 0.0 && interval > limit) bench_fail($sformatf("write interval %0.3f cycles exceeds the limit of %0.1f", interval, limit));
  endtask

  // Uncontended read hits on every bank from both ports
  task automatic run_latency();
    logic [33:0] lines [$];
    longint burst_cycles;
    apply_reset(10);
    wait_ready();
    for (int bank = 0; bank < 4; bank++) begin
      for (int way = 0; way < 8; way++) lines.push_back(make_line(way * 3 + 7, bank + 4 * way));
    end
    foreach (lines[i]) begin
      queue_request(io_write(free_id(1'b0), {lines[i], 6'd0}, SIZE_LINE, 16'hFFFF, rnd_line()));
      drain("latency preload");
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int way = 0; way < 8; way++) lines.push_back(make_line(way * 5 + 9, bank + 8 * way));
    end
    for (int i = 32; i < 64; i++) begin
      queue_request(io_write(free_id(1'b0), {lines[i], 6'd0}, SIZE_LINE, 16'h00FF, rnd_line()));
      drain("latency preload");
    end
    measure_latency = 1'b1;
    foreach (lines[i]) begin
      repeat (3) step();
      queue_request(io_read(free_id(1'b0), {lines[i], 6'(rnd())}, (i % 2 == 0) ? SIZE_LINE : SIZE_BEAT));
      drain("latency read");
    end
    progress("I/O read hits done");

    // Take one-beat read hits to different sets back to back, one a cycle
    measure_latency = 1'b0;
    record_reads = 1'b1;
    read_accept_edge.delete();
    for (int i = 0; i < 32; i++) queue_request(io_read(free_id(1'b0), {lines[i], 6'(rnd())}, SIZE_BEAT));
    drain("read hit burst");
    record_reads = 1'b0;
    if (read_accept_edge.size() != 32) bench_fail($sformatf("burst recorded %0d reads", read_accept_edge.size()));
    burst_cycles = read_accept_edge[31] - read_accept_edge[0];
    progress($sformatf("read hit burst taken in %0d cycles", burst_cycles));
    if (burst_cycles > 31) bench_fail($sformatf("32 read hits to different sets take %0d cycles, not one a cycle", burst_cycles + 1));
    measure_latency = 1'b1;
    foreach (lines[i]) begin
      repeat (3) step();
      queue_request(cpu_request(free_id(1'b1), CPU_READ, i % 4, {lines[i], 6'(rnd())}));
      drain("latency read");
    end
    measure_latency = 1'b0;
    progress("CPU read hits done");
    $display("FIGURE read_hit_cycles %0d", max_hit_latency);
    $display("FIGURE passthrough_cycles %0d", link_max);
    if (link_min != LINK_EDGES || link_max != LINK_EDGES) begin
      bench_fail($sformatf("fabric links take %0d to %0d edges, not %0d", link_min, link_max, LINK_EDGES));
    end
  endtask

  // Resets in mid-traffic and during the init walk
  task automatic run_reset();
    logic [33:0] hits [$];
    snoop_latency_min = 3;
    snoop_latency_max = 15;
    mem_latency_min = 5;
    mem_latency_max = 25;
    ready_mem_wr = 70;
    apply_reset(10);
    wait_ready();
    build_pool(8, 10);
    for (int bank = 0; bank < 4; bank++) hits.push_back(make_line(24'h777 + bank, bank + 40));
    foreach (hits[i]) queue_request(io_write(free_id(1'b0), {hits[i], 6'd0}, SIZE_LINE, 16'hFFFF, rnd_line()));
    drain("reset preload");
    queue_request(io_config(free_id(1'b0), 8'h00, 1'b0));
    random_traffic(600);
    progress("traffic before reset");

    // Hold the response ports so that every bank keeps a beat
    force_io_rsp_low = 1'b1;
    force_cpu_rsp_low = 1'b1;
    for (int i = 0; i < 40; i++) begin
      if (i < 4 && !io_busy && io_queue.size() == 0) queue_request(io_read(free_id(1'b0), {hits[i], 6'd0}, SIZE_LINE));
      random_io();
      random_cpu();
      step();
    end
    force_io_rsp_low = 1'b0;
    force_cpu_rsp_low = 1'b0;
    progress("reset in mid-traffic");
    apply_reset(8);

    // Present requests from the first cycle after reset
    queue_request(io_read(free_id(1'b0), {hits[0], 6'd0}, SIZE_LINE));
    queue_request(cpu_request(free_id(1'b1), CPU_READ, 1, {hits[1], 6'd0}));
    wait_ready();
    drain("first accesses after reset");
    queue_request(io_read(free_id(1'b0), {hits[0], 6'd32}, SIZE_BEAT));
    drain("hit after reset");
    random_traffic(500);
    progress("traffic after reset");

    // Second reset, during the init walk
    apply_reset(8);
    queue_request(io_read(free_id(1'b0), {hits[2], 6'd0}, SIZE_LINE));
    repeat (100) step();
    progress("reset during the init walk");
    apply_reset(8);
    queue_request(io_write(free_id(1'b0), {hits[3], 6'd0}, SIZE_LINE, 16'hF00F, rnd_line()));
    queue_request(cpu_request(free_id(1'b1), CPU_READ, 2, {hits[3], 6'd0}));
    wait_ready();
    random_traffic(800);
    drain("traffic after second reset");
    check_memory_image();
    progress("reset run done");
  endtask

  // Directed cases read from text files
  int case_snoops_start = 0;
  int case_reads_start = 0;
  int case_writes_start = 0;
  int case_overtaken_start = 0;

  function automatic logic [511:0] counting_line(logic [31:0] value);
    logic [511:0] line;
    for (int d = 0; d < line_dwords; d++) line[32*d +: 32] = value + 32'(d);
    return line;
  endfunction

  function automatic void split_words(string text, ref string words [$]);
    string word = "";
    words.delete();
    for (int i = 0; i < text.len(); i++) begin
      byte c = text[i];
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (word.len() != 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(c)};
      end
    end
    if (word.len() != 0) words.push_back(word);
  endfunction

  function automatic bit all_digits(string word, bit hex);
    if (word.len() == 0) return 1'b0;
    for (int i = 0; i < word.len(); i++) begin
      byte c = word[i];
      if (!(c >= "0" && c <= "9") && !(hex && ((c >= "a" && c <= "f") || (c >= "A" && c <= "F")))) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Take beat tokens LINE:BEAT, or - for a cycle without a beat
  function automatic void case_snoop_order(string text, string path);
    string words [$];
    int seen [logic [33:0]];
    split_words(text, words);
    if (order_line.size() != 0) bench_fail($sformatf("%s: a snoop order is still open at '%s'", path, text));
    if (words.size() < 4) bench_fail($sformatf("%s: snoop order without beats in '%s'", path, text));
    for (int i = 3; i < words.size(); i++) begin
      logic [39:0] addr;
      int beat;
      int colon = -1;
      byte digit = "x";
      for (int k = 0; k < words[i].len(); k++) if (words[i][k] == ":") colon = k;
      if (colon >= 0 && colon == words[i].len() - 2) digit = words[i][colon + 1];
      if (words[i] == "-") begin
        order_line.push_back('0);
        order_beat.push_back(-1);
        continue;
      end
      if (colon < 1 || (digit != "0" && digit != "1") || !all_digits(words[i].substr(0, colon - 1), 1'b1) ||
          $sscanf(words[i].substr(0, colon - 1), "%h", addr) != 1) begin
        bench_fail($sformatf("%s: cannot read snoop beat '%s' in '%s'", path, words[i], text));
      end
      beat = digit == "1";
      if (!seen.exists(addr[39:6])) seen[addr[39:6]] = 0;
      if (seen[addr[39:6]] != beat) bench_fail($sformatf("%s: beat %0d of line %h out of turn in '%s'", path, beat, addr[39:6], text));
      seen[addr[39:6]]++;
      order_line.push_back(addr[39:6]);
      order_beat.push_back(beat);
    end
    foreach (seen[line]) if (seen[line] != 2) bench_fail($sformatf("%s: line %h lacks beat 1 in '%s'", path, line, text));
    $display("[tb] edge %0d: snoop beats held for an order of %0d tokens", edge_no, order_line.size());
  endfunction

  task automatic case_command(string text, string path);
    int cycle;
    int id;
    int core;
    int size;
    int length;
    int flag;
    int count;
    logic [39:0] addr;
    logic [31:0] value;
    logic [15:0] mask;
    string kind;
    string action;
    void'($sscanf(text, "%d %s", cycle, kind));
    case (kind)
      "io": begin
        void'($sscanf(text, "%d %s %s %d %h", cycle, kind, action, id, addr));
        case (action)
          "read": begin
            void'($sscanf(text, "%d %s %s %d %h %d", cycle, kind, action, id, addr, size));
            queue_request(io_read(id, addr, 2'(size)));
          end
          "write": begin
            void'($sscanf(text, "%d %s %s %d %h %d %h %h", cycle, kind, action, id, addr, size, mask, value));
            if (size == 2) mask = addr[5] ? {mask[7:0], 8'h00} : {8'h00, mask[7:0]};
            queue_request(io_write(id, addr, 2'(size), mask, counting_line(value)));
          end
          "subword": begin
            logic [511:0] line = {16{32'hEEEE_EEEE}};
            void'($sscanf(text, "%d %s %s %d %h %d %h", cycle, kind, action, id, addr, size, value));
            if (size == 0) line[8*addr[4:0] +: 8] = value[7:0];
            else line[16*addr[4:1] +: 16] = value[15:0];
            queue_request(io_write(id, addr, 2'(size), '0, line));
          end
          "config": begin
            void'($sscanf(text, "%d %s %s %d %h %d", cycle, kind, action, id, value, flag));
            queue_request(io_config(id, value[7:0], flag != 0));
          end
          "reserved": begin
            request_t r = io_read(id, 40'h0, SIZE_LINE);
            r.op = 2'd3;
            queue_request(r);
          end
          default: bench_fail($sformatf("%s: unknown I/O action in '%s'", path, text));
        endcase
      end
      "cpu": begin
        void'($sscanf(text, "%d %s %s %d %d %h %d", cycle, kind, action, id, core, addr, flag));
        case (action)
          "read": queue_request(cpu_request(id, CPU_READ, core, addr));
          "writeback": begin
            if (!core_data.exists({2'(core), addr[39:6]})) bench_fail($sformatf("%s: core %0d writes back a line it does not hold", path, core));
            queue_request(cpu_writeback(id, core, addr[39:6], flag != 0));
          end
          "evict": queue_request(cpu_evict(id, core, addr[39:6]));
          "reserved": queue_request(cpu_request(id, 2'd3, core, addr));
          default: bench_fail($sformatf("%s: unknown CPU action in '%s'", path, text));
        endcase
      end
      "core": begin
        void'($sscanf(text, "%d %s %d %s %h %h %h", cycle, kind, core, action, addr, mask, value));
        core_modify(core, addr[39:6], mask, counting_line(value));
      end
      "ready": begin
        string words [$];
        split_words(text, words);
        void'($sscanf(text, "%d %s %s %d", cycle, kind, action, flag));
        if (words.size() == 6 && words[4] == "after" && words[3] == "0" && all_digits(words[5], 1'b0) &&
            (action == "io_rsp" || action == "cpu_rsp")) begin
          id = words[5].atoi();
          if (action == "io_rsp") io_rsp_stop_id = id;
          else cpu_rsp_stop_id = id;
          return;
        end
        if (words.size() != 4) bench_fail($sformatf("%s: cannot read '%s'", path, text));
        case (action)
          "io_rsp": force_io_rsp_low = (flag == 0);
          "cpu_rsp": force_cpu_rsp_low = (flag == 0);
          "mem_wr": force_mem_wr_low = (flag == 0);
          "mem_rd": force_mem_rd_low = (flag == 0);
          "snp_req": force_snp_req_low = (flag == 0);
          default: bench_fail($sformatf("%s: unknown channel in '%s'", path, text));
        endcase
      end
      "reset": begin
        void'($sscanf(text, "%d %s %d", cycle, kind, length));
        apply_reset(length);
      end
      "latency": begin
        void'($sscanf(text, "%d %s %s %d", cycle, kind, action, length));
        case (action)
          "snoop": begin
            snoop_latency_min = length;
            snoop_latency_max = length;
          end
          "memory": begin
            mem_latency_min = length;
            mem_latency_max = length;
          end
          default: bench_fail($sformatf("%s: unknown latency in '%s'", path, text));
        endcase
      end
      "snoop": begin
        void'($sscanf(text, "%d %s %s", cycle, kind, action));
        if (action != "order") bench_fail($sformatf("%s: unknown snoop setting in '%s'", path, text));
        case_snoop_order(text, path);
      end
      "drain": drain(path);
      "check": begin
        void'($sscanf(text, "%d %s %s %d", cycle, kind, action, count));
        if (action == "writes") begin
          if (writes_open != count) bench_fail($sformatf("%s: %0d writes taken and not answered, expected %0d", path, writes_open, count));
          $display("[tb] edge %0d: %0d writes taken and not answered", edge_no, writes_open);
        end else if (action == "io_writes") begin
          if (io_writes_open != count) bench_fail($sformatf("%s: %0d I/O writes taken and not answered, expected %0d", path, io_writes_open, count));
          $display("[tb] edge %0d: %0d I/O writes taken and not answered", edge_no, io_writes_open);
        end else begin
          bench_fail($sformatf("%s: unknown check in '%s'", path, text));
        end
      end
      default: bench_fail($sformatf("%s: unknown command '%s'", path, text));
    endcase
  endtask

  function automatic void case_expect(string text, string path);
    string word;
    string what;
    int core;
    int id;
    int dword;
    int count;
    logic [39:0] addr;
    logic [31:0] value;
    logic [31:0] seen;
    void'($sscanf(text, "%s %s", word, what));
    case (what)
      "memory": begin
        void'($sscanf(text, "%s %s %h %d %h", word, what, addr, dword, value));
        seen = real_memory_line(addr[39:6])[32*dword +: 32];
        if (seen != value) bench_fail($sformatf("%s: memory line %h dword %0d holds %h, expected %h", path, addr[39:6], dword, seen, value));
      end
      "core": begin
        void'($sscanf(text, "%s %s %d %h %d %h", word, what, core, addr, dword, value));
        if (!core_data.exists({2'(core), addr[39:6]})) bench_fail($sformatf("%s: core %0d does not hold line %h", path, core, addr[39:6]));
        seen = core_data[{2'(core), addr[39:6]}][32*dword +: 32];
        if (seen != value) bench_fail($sformatf("%s: core %0d line %h dword %0d holds %h, expected %h", path, core, addr[39:6], dword, seen, value));
      end
      "absent": begin
        void'($sscanf(text, "%s %s %d %h", word, what, core, addr));
        if (core_data.exists({2'(core), addr[39:6]})) bench_fail($sformatf("%s: core %0d still holds line %h", path, core, addr[39:6]));
      end
      "io_rsp", "cpu_rsp": begin
        void'($sscanf(text, "%s %s %d %d %h", word, what, id, dword, value));
        seen = (what == "io_rsp") ? io_last_data[id][32*dword +: 32] : cpu_last_data[id][32*dword +: 32];
        if (seen != value) bench_fail($sformatf("%s: %s id %0d dword %0d is %h, expected %h", path, what, id, dword, seen, value));
      end
      "snoops", "memory_reads", "memory_writes", "overtaken_reads": begin
        void'($sscanf(text, "%s %s %d", word, what, count));
        if (what == "snoops") id = snoops_seen - case_snoops_start;
        else if (what == "memory_reads") id = mem_reads_seen - case_reads_start;
        else if (what == "memory_writes") id = mem_writes_seen - case_writes_start;
        else id = overtaken_reads - case_overtaken_start;
        if (id != count) bench_fail($sformatf("%s: %0d %s, expected %0d", path, id, what, count));
      end
      default: bench_fail($sformatf("%s: unknown expectation '%s'", path, text));
    endcase
  endfunction

  task automatic run_case(string path);
    int fd;
    string text;
    string first;
    string setting;
    int number;
    int cycle;
    string commands [$];
    int command_cycle [$];
    bit command_drains [$];
    int last_cycle = 0;
    string expects [$];
    int index = 0;
    int clock = 0;
    fd = $fopen(path, "r");
    if (fd == 0) bench_fail($sformatf("cannot open case file %s", path));
    snoop_latency_min = 4;
    snoop_latency_max = 4;
    mem_latency_min = 10;
    mem_latency_max = 10;
    while ($fgets(text, fd) > 0) begin
      if ($sscanf(text, "%s", first) != 1) continue;
      if (first.substr(0, 0) == "#") continue;
      if (first == "latency") begin
        void'($sscanf(text, "%s %s %d", first, setting, number));
        if (setting == "snoop") begin
          snoop_latency_min = number;
          snoop_latency_max = number;
        end else if (setting == "memory") begin
          mem_latency_min = number;
          mem_latency_max = number;
        end else begin
          bench_fail($sformatf("%s: unknown latency in '%s'", path, text));
        end
      end else if (first == "expect") begin
        expects.push_back(text);
      end else if ($sscanf(text, "%d", cycle) == 1) begin
        string kind;
        void'($sscanf(text, "%d %s", cycle, kind));
        if (cycle < last_cycle) bench_fail($sformatf("%s: cycles out of order at '%s'", path, text));
        last_cycle = (kind == "drain") ? 0 : cycle;
        commands.push_back(text);
        command_cycle.push_back(cycle);
        command_drains.push_back(kind == "drain");
      end else begin
        bench_fail($sformatf("%s: cannot read '%s'", path, text));
      end
    end
    $fclose(fd);
    $display("[tb] case %s: %0d commands, %0d expectations", path, commands.size(), expects.size());
    apply_reset(10);
    wait_ready();
    case_snoops_start = snoops_seen;
    case_reads_start = mem_reads_seen;
    case_writes_start = mem_writes_seen;
    case_overtaken_start = overtaken_reads;
    while (index < commands.size()) begin
      while (index < commands.size() && command_cycle[index] <= clock) begin
        case_command(commands[index], path);
        if (command_drains[index]) clock = -1;
        index++;
        if (clock < 0) break;
      end
      step();
      clock++;
    end
    drain(path);
    force_io_rsp_low = 1'b0;
    force_cpu_rsp_low = 1'b0;
    force_mem_wr_low = 1'b0;
    force_mem_rd_low = 1'b0;
    force_snp_req_low = 1'b0;
    io_rsp_stop_id = -1;
    cpu_rsp_stop_id = -1;
    foreach (expects[i]) case_expect(expects[i], path);
    check_memory_image();
    $display("[tb] case %s passed (%0d snoops, %0d memory reads, %0d memory writes)", path,
             snoops_seen - case_snoops_start, mem_reads_seen - case_reads_start, mem_writes_seen - case_writes_start);
  endtask

  task automatic run_case_list(string list);
    int fd;
    string text;
    string path;
    int count = 0;
    fd = $fopen(list, "r");
    if (fd == 0) bench_fail($sformatf("cannot open case list %s", list));
    while ($fgets(text, fd) > 0) begin
      if ($sscanf(text, "%s", path) != 1) continue;
      if (path.substr(0, 0) == "#") continue;
      run_case(path);
      count++;
    end
    $fclose(fd);
    if (count == 0) bench_fail($sformatf("case list %s names no case", list));
    $display("[tb] %0d cases passed", count);
  endtask

  // Test selection
  initial begin
    string list;
    string single;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog=%d", watchdog_edges));
    clear_state();
    $display("[tb] test %s, clock period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": run_stream(1, "write_interval_cycles", WRITE_INTERVAL_CYCLES);
      "stride": run_stream(4, "one_bank_interval_cycles", 0.0);
      "latency": run_latency();
      "random": run_random();
      "reset": run_reset();
      "cases": begin
        if ($value$plusargs("case=%s", single)) run_case(single);
        else begin
          if (!$value$plusargs("list=%s", list)) list = "tests/cases/review.lst";
          run_case_list(list);
        end
      end
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
