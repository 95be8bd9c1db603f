// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  import slc_pkg::RESET_STAGES;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 420;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [31:0]  scan_in;
  wire  [31:0]  scan_out;

  logic         io_req_valid, io_req_last, io_rsp_ready;
  logic [1:0]   io_req_op, io_req_size;
  logic [5:0]   io_req_id;
  logic [39:0]  io_req_addr;
  logic [255:0] io_req_data;
  logic [7:0]   io_req_strb;
  wire          io_req_ready, io_rsp_valid, io_rsp_op, io_rsp_last;
  wire  [5:0]   io_rsp_id;
  wire  [255:0] io_rsp_data;

  logic         cpu_req_valid, cpu_req_last, cpu_req_keep, cpu_rsp_ready;
  logic [1:0]   cpu_req_op, cpu_req_size, cpu_req_core;
  logic [5:0]   cpu_req_id;
  logic [39:0]  cpu_req_addr;
  logic [255:0] cpu_req_data;
  logic [7:0]   cpu_req_strb;
  wire          cpu_req_ready, cpu_rsp_valid, cpu_rsp_op, cpu_rsp_last;
  wire  [5:0]   cpu_rsp_id;
  wire  [255:0] cpu_rsp_data;

  logic         snp_req_ready, snp_rsp_valid, snp_rsp_last;
  logic [4:0]   snp_rsp_id;
  logic [255:0] snp_rsp_data;
  logic [7:0]   snp_rsp_strb;
  wire          snp_req_valid, snp_rsp_ready;
  wire  [39:0]  snp_req_addr;
  wire  [3:0]   snp_req_cores;
  wire  [4:0]   snp_req_id;

  logic         mem_rd_ready, mem_wr_ready, mem_rsp_valid, mem_rsp_last;
  logic [5:0]   mem_rsp_id;
  logic [255:0] mem_rsp_data;
  wire          mem_rd_valid, mem_wr_valid, mem_wr_last, mem_rsp_ready;
  wire  [39:0]  mem_rd_addr, mem_wr_addr;
  wire  [5:0]   mem_rd_id;
  wire  [255:0] mem_wr_data;
  wire  [31:0]  mem_wr_strb;

  logic [299:0] fab_s_in, fab_n_in;
  wire  [299:0] fab_s_out, fab_n_out;

  slc dut (.*);

  localparam int CONTROLS = 16;

  int    edges_since_reset = -1;
  int    unknown_edges [CONTROLS];
  int    first_edge [CONTROLS];
  int    last_edge [CONTROLS];
  string names [CONTROLS];
  int    unknown_outputs = 0;
  int    unknown_samples = 0;
  int    ready_cycle = -1;
  int    cycle = 0;

  // Drive every input but the clock unknown
  task automatic drive_unknown();
    {scan_en, scan_in} = 'x;
    {io_req_valid, io_req_last, io_rsp_ready, io_req_op, io_req_size, io_req_id, io_req_addr,
     io_req_data, io_req_strb} = 'x;
    {cpu_req_valid, cpu_req_last, cpu_req_keep, cpu_rsp_ready, cpu_req_op, cpu_req_size,
     cpu_req_core, cpu_req_id, cpu_req_addr, cpu_req_data, cpu_req_strb} = 'x;
    {snp_req_ready, snp_rsp_valid, snp_rsp_last, snp_rsp_id, snp_rsp_data, snp_rsp_strb} = 'x;
    {mem_rd_ready, mem_wr_ready, mem_rsp_valid, mem_rsp_last, mem_rsp_id, mem_rsp_data} = 'x;
    {fab_s_in, fab_n_in} = 'x;
  endtask

  // Drive random inputs with every request and response channel idle
  task automatic drive_idle();
    scan_en = 1'b0;
    scan_in = $urandom;
    {io_req_last, io_req_op, io_req_size, io_req_id, io_req_addr, io_req_strb} = {$urandom, $urandom};
    {cpu_req_last, cpu_req_keep, cpu_req_op, cpu_req_size, cpu_req_core, cpu_req_id, cpu_req_addr,
     cpu_req_strb} = {$urandom, $urandom};
    {snp_rsp_last, snp_rsp_id, snp_rsp_strb} = $urandom;
    {mem_rsp_last, mem_rsp_id} = $urandom;
    for (int word = 0; word < 8; word++) begin
      io_req_data[32 * word +: 32] = $urandom;
      cpu_req_data[32 * word +: 32] = $urandom;
      snp_rsp_data[32 * word +: 32] = $urandom;
      mem_rsp_data[32 * word +: 32] = $urandom;
    end
    for (int word = 0; word < 10; word++) begin
      fab_s_in[30 * word +: 30] = $urandom;
      fab_n_in[30 * word +: 30] = $urandom;
    end
    {io_req_valid, cpu_req_valid, snp_rsp_valid, mem_rsp_valid} = '0;
    {io_rsp_ready, cpu_rsp_ready, snp_req_ready, mem_rd_ready, mem_wr_ready} = $urandom;
  endtask

  // Report an unknown control output
  task automatic control(int index, string name, logic [31:0] value, string edge_name);
    names[index] = name;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_edges[index] == 0) begin
        unknown_outputs++;
        first_edge[index] = edges_since_reset;
        $display("unknown %s = %b at the %s edge, %0d rising edges after rst_n fell",
                 name, value, edge_name, edges_since_reset);
      end
      unknown_edges[index]++;
      last_edge[index] = edges_since_reset;
    end
  endtask

  // Check every control output once the reset pipeline has acted
  task automatic check(string edge_name);
    if (edges_since_reset < RESET_STAGES + 1) return;
    control(0, "io_req_ready", 32'(io_req_ready), edge_name);
    control(1, "io_rsp_valid", 32'(io_rsp_valid), edge_name);
    control(2, "io_rsp_op", 32'(io_rsp_op), edge_name);
    control(3, "io_rsp_last", 32'(io_rsp_last), edge_name);
    control(4, "cpu_req_ready", 32'(cpu_req_ready), edge_name);
    control(5, "cpu_rsp_valid", 32'(cpu_rsp_valid), edge_name);
    control(6, "cpu_rsp_op", 32'(cpu_rsp_op), edge_name);
    control(7, "cpu_rsp_last", 32'(cpu_rsp_last), edge_name);
    control(8, "snp_req_valid", 32'(snp_req_valid), edge_name);
    control(9, "snp_req_cores", 32'(snp_req_cores), edge_name);
    control(10, "snp_rsp_ready", 32'(snp_rsp_ready), edge_name);
    control(11, "mem_rd_valid", 32'(mem_rd_valid), edge_name);
    control(12, "mem_wr_valid", 32'(mem_wr_valid), edge_name);
    control(13, "mem_wr_last", 32'(mem_wr_last), edge_name);
    control(14, "mem_wr_strb", mem_wr_strb, edge_name);
    control(15, "mem_rsp_ready", 32'(mem_rsp_ready), edge_name);
  endtask

  always @(posedge clk) begin
    if (edges_since_reset >= 0) edges_since_reset++;
    #0.1 check("rising");
  end

  always @(negedge clk) begin
    #0.1 check("falling");
  end

  // Stop a hung simulation
  initial begin
    #(2.0 * (RESET_CYCLES + RUN_CYCLES + 20));
    $display("RESET FAIL watchdog expired");
    $finish;
  end

  initial begin
    rst_n = 1'b1;
    drive_unknown();
    #0.5;
    forever #0.5 clk = ~clk;
  end

  initial begin
    $display("holding rst_n low for %0d cycles with unknown inputs", RESET_CYCLES);
    #0.2 rst_n = 1'b0;
    edges_since_reset = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2 rst_n = 1'b1;
    drive_idle();
    $display("released rst_n, running %0d cycles through the init walk", RUN_CYCLES);
    for (cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(posedge clk);
      #0.2 drive_idle();
      if (ready_cycle < 0 && io_req_ready === 1'b1 && cpu_req_ready === 1'b1) begin
        ready_cycle = cycle;
        $display("io_req_ready and cpu_req_ready high %0d cycles after release", cycle);
      end
    end
    if (ready_cycle < 0) $display("note: the request ports were not ready within %0d cycles", RUN_CYCLES);
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_edges[index] > 0) begin
        $display("%s unknown at %0d edges, rising edges %0d to %0d after rst_n fell (released at %0d)",
                 names[index], unknown_edges[index], first_edge[index], last_edge[index], RESET_CYCLES);
      end
    end
    if (unknown_samples == 0) $display("RESET PASS no unknown control output after reset");
    else $display("RESET FAIL %0d unknown control outputs", unknown_outputs);
    $finish;
  end

endmodule
