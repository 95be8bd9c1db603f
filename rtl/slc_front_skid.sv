// Two-entry port input buffer

module slc_front_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       count_q;
  logic [1:0]       count_d;
  logic             ready_q;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             tail_load;
  logic             head_clk;
  logic             tail_clk;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] tail_q;

  assign push = in_valid && ready_q;
  assign pop = out_valid && out_ready;
  assign count_d = count_q + {1'b0, push} - {1'b0, pop};

  assign in_ready = ready_q;
  assign out_valid = count_q != 2'd0;
  assign out_data = head_q;

  // Count entries and keep ready high only while a second beat fits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      count_q <= count_d;
      ready_q <= enable && (count_d != 2'd2);
    end
  end

  // Load the head from the input or from the tail
  assign head_load = (push && (count_q == 2'd0 || pop)) || (pop && count_q == 2'd2);
  assign tail_load = push && count_q == 2'd1 && !pop;

  slc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  slc_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= (count_q == 2'd2) ? tail_q : in_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_q <= in_data;
  end

endmodule
