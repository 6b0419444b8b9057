// Accumulate lane that adds one partial sum into one C word per cycle.
module trf_lane #(
  parameter int LANES = 16,
  localparam int STEPS = 16 / LANES,
  localparam int STEP_BITS = (STEPS > 1) ? $clog2(STEPS) : 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  c_valid,        // c0+1
  input  logic                  c_group,        // c0+1, C row read from group 1
  input  logic [STEP_BITS-1:0]  c_step,         // c0+1
  input  logic [4*STEPS-1:0]    c_byte_mask,    // c0+1, bytes of the lane's columns
  input  logic [32*STEPS-1:0]   c_raw_g0,       // c0+1, straight from the SRAMs
  input  logic [32*STEPS-1:0]   c_raw_g1,       // c0+1
  input  logic [32*STEPS-1:0]   sum_words,      // sum port register
  output logic [32*STEPS-1:0]   wb_words        // c0+5, result in every column
);

  // BYTE ENABLES
  // The enables come from registers and settle while the SRAMs are read, so
  // the group select, step select and byte mask cost one AND-OR on the data.
  logic [4*STEPS-1:0] take_g0;
  logic [4*STEPS-1:0] take_g1;
  logic [STEPS-1:0]   step_hit;

  always_comb begin
    for (int column = 0; column < STEPS; column++) begin
      step_hit[column] = (STEPS == 1) || (c_step == column[STEP_BITS-1:0]);
      for (int index = 0; index < 4; index++) begin
        take_g0[4*column+index] = c_byte_mask[4*column+index] & ~c_group & step_hit[column];
        take_g1[4*column+index] = c_byte_mask[4*column+index] & c_group & step_hit[column];
      end
    end
  end

  // OPERAND SELECT
  logic [31:0] c_word;
  logic [31:0] sum_word;

  always_comb begin
    c_word = '0;
    sum_word = '0;
    for (int column = 0; column < STEPS; column++) begin
      for (int index = 0; index < 4; index++) begin
        c_word[8*index+:8] |= c_raw_g0[32*column+8*index+:8] & {8{take_g0[4*column+index]}};
        c_word[8*index+:8] |= c_raw_g1[32*column+8*index+:8] & {8{take_g1[4*column+index]}};
      end
      sum_word |= sum_words[32*column+:32] & {32{step_hit[column]}};
    end
  end

  // ADDER
  logic [31:0] result;

  trf_fp32_add u_add (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (c_valid),
    .in_a     (c_word),
    .in_b     (sum_word),
    .out_sum  (result)
  );

  assign wb_words = {STEPS{result}};

endmodule
