// Port registers of the array interface and the partial-sum register.
module trf_array_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [511:0] rd_q_g0,          // cycle 2
  input  logic [511:0] rd_q_g1,          // cycle 2

  input  logic         a_valid_s2,
  input  logic         a_group_s2,
  input  logic [63:0]  a_mask_s2,
  input  logic         a_buf_s2,

  input  logic         b_valid_s2,
  input  logic         b_group_s2,
  input  logic [63:0]  b_mask_s2,
  input  logic         b_buf_s2,
  input  logic [3:0]   b_row_s2,

  input  logic         sum_capture,      // cycle of the sum on the port
  input  logic [511:0] array_sum_data,
  output logic [511:0] sum_q,

  output logic         array_a_valid,
  output logic         array_a_buf,
  output logic [511:0] array_a_data,
  output logic         array_b_valid,
  output logic         array_b_buf,
  output logic [3:0]   array_b_row,
  output logic [511:0] array_b_data
);

  // GROUP SELECT AND BYTE MASK
  // The per-byte selects come from registers, so each data bit costs one
  // AND-OR behind the read data registers.
  logic [63:0]  a_take_g0;
  logic [63:0]  a_take_g1;
  logic [63:0]  b_take_g0;
  logic [63:0]  b_take_g1;
  logic [511:0] a_row;
  logic [511:0] b_row;

  assign a_take_g0 = a_mask_s2 & {64{~a_group_s2}};
  assign a_take_g1 = a_mask_s2 & {64{a_group_s2}};
  assign b_take_g0 = b_mask_s2 & {64{~b_group_s2}};
  assign b_take_g1 = b_mask_s2 & {64{b_group_s2}};

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      a_row[8*index+:8] = (rd_q_g0[8*index+:8] & {8{a_take_g0[index]}}) | (rd_q_g1[8*index+:8] & {8{a_take_g1[index]}});
      b_row[8*index+:8] = (rd_q_g0[8*index+:8] & {8{b_take_g0[index]}}) | (rd_q_g1[8*index+:8] & {8{b_take_g1[index]}});
    end
  end

  // PORT CONTROL REGISTERS
  logic a_valid_q;
  logic b_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid_q <= 1'b0;
      array_a_buf <= 1'b0;
      b_valid_q <= 1'b0;
      array_b_buf <= 1'b0;
      array_b_row <= '0;
    end else begin
      a_valid_q <= a_valid_s2;
      b_valid_q <= b_valid_s2;
      if (a_valid_s2) begin
        array_a_buf <= a_buf_s2;
      end
      if (b_valid_s2) begin
        array_b_buf <= b_buf_s2;
        array_b_row <= b_row_s2;
      end
    end
  end

  // The valids are cleared by the reset's first cycle, so they are also masked by it to stay low in that cycle.
  assign array_a_valid = a_valid_q & ~rst;
  assign array_b_valid = b_valid_q & ~rst;

  // PORT DATA REGISTERS
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic        a_clk;
    logic        b_clk;
    logic        sum_clk;
    logic [63:0] a_q;
    logic [63:0] b_q;
    logic [63:0] partial_q;

    trf_clock_gate u_a_gate (
      .clk         (clk),
      .enable      (a_valid_s2),
      .test_enable (scan_en),
      .gated_clk   (a_clk)
    );

    trf_clock_gate u_b_gate (
      .clk         (clk),
      .enable      (b_valid_s2),
      .test_enable (scan_en),
      .gated_clk   (b_clk)
    );

    trf_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_capture),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge a_clk) begin
      a_q <= a_row[64*slice+:64];
    end

    always_ff @(posedge b_clk) begin
      b_q <= b_row[64*slice+:64];
    end

    always_ff @(posedge sum_clk) begin
      partial_q <= array_sum_data[64*slice+:64];
    end

    assign array_a_data[64*slice+:64] = a_q;
    assign array_b_data[64*slice+:64] = b_q;
    assign sum_q[64*slice+:64] = partial_q;
  end

endmodule
