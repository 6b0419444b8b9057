// Byte rotator that turns a merged line into a row write with its byte mask.
module trf_rotator #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // MERGED LINE, CYCLE Q+1
  input  logic [1:0]           in_valid,   // one bit per group
  input  logic [511:0]         in_data,
  input  logic [5:0]           in_shift,   // byte of the line that becomes row byte 0
  input  logic [6:0]           in_colsb,
  input  logic [TAG_WIDTH-1:0] in_tag,

  // ROW WRITE, CYCLE Q+3
  output logic [1:0]           out_valid,
  output logic [511:0]         out_data,
  output logic [63:0]          out_mask,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // MERGE REGISTER

  logic [1:0]           merge_valid;
  logic [63:0][7:0]     merge_data;
  logic [2:0]           coarse_rot;
  logic [2:0]           merge_fine;
  logic [6:0]           merge_colsb;
  logic [TAG_WIDTH-1:0] merge_tag;
  logic [7:0]           merge_clk;
  logic                 merge_meta_clk;
  logic                 merge_enable;

  assign merge_enable = |in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= '0;
    end else begin
      merge_valid <= in_valid;
    end
  end

  trf_clock_gate u_merge_meta_gate (
    .clk         (clk),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_meta_clk)
  );

  // The rotate amounts load with the line they belong to. The layout clones
  // them next to their mux columns, and the copies share this gated clock.
  always_ff @(posedge merge_meta_clk) begin
    coarse_rot <= in_shift[5:3];
    merge_fine <= in_shift[2:0];
    merge_colsb <= in_colsb;
    merge_tag <= in_tag;
  end

  for (genvar s = 0; s < 8; s++) begin : g_merge_slice
    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (merge_enable),
      .test_enable (scan_en),
      .gated_clk   (merge_clk[s])
    );

    logic [63:0] slice_q;

    always_ff @(posedge merge_clk[s]) begin
      slice_q <= in_data[64*s +: 64];
    end

    assign merge_data[8*s +: 8] = slice_q;
  end

  // COARSE ROTATE, 8-BYTE STEPS

  logic [63:0][7:0] coarse_next;

  for (genvar b = 0; b < 64; b++) begin : g_coarse_byte
    logic [7:0][7:0] choice;

    for (genvar k = 0; k < 8; k++) begin : g_choice
      assign choice[k] = merge_data[(b + 8 * k) % 64];
    end

    assign coarse_next[b] = choice[coarse_rot];
  end

  // COARSE REGISTER

  logic [1:0]           coarse_valid;
  logic [63:0][7:0]     coarse_data;
  logic [2:0]           fine_rot;
  logic [63:0]          mask_q;
  logic [TAG_WIDTH-1:0] coarse_tag;
  logic [7:0]           coarse_clk;
  logic                 coarse_meta_clk;
  logic                 coarse_enable;
  logic [63:0]          mask_next;

  assign coarse_enable = |merge_valid;

  for (genvar b = 0; b < 64; b++) begin : g_mask
    assign mask_next[b] = 7'(b) < merge_colsb;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_valid <= '0;
    end else begin
      coarse_valid <= merge_valid;
    end
  end

  trf_clock_gate u_coarse_meta_gate (
    .clk         (clk),
    .enable      (coarse_enable),
    .test_enable (scan_en),
    .gated_clk   (coarse_meta_clk)
  );

  always_ff @(posedge coarse_meta_clk) begin
    fine_rot <= merge_fine;
    mask_q <= mask_next;
    coarse_tag <= merge_tag;
  end

  for (genvar s = 0; s < 8; s++) begin : g_coarse_slice
    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (coarse_enable),
      .test_enable (scan_en),
      .gated_clk   (coarse_clk[s])
    );

    logic [63:0] slice_q;

    always_ff @(posedge coarse_clk[s]) begin
      slice_q <= coarse_next[8*s +: 8];
    end

    assign coarse_data[8*s +: 8] = slice_q;
  end

  // FINE ROTATE, BYTE STEPS

  for (genvar b = 0; b < 64; b++) begin : g_fine_byte
    logic [7:0][7:0] choice;

    for (genvar k = 0; k < 8; k++) begin : g_choice
      assign choice[k] = coarse_data[(b + k) % 64];
    end

    assign out_data[8*b +: 8] = choice[fine_rot];
  end

  assign out_valid = coarse_valid;
  assign out_mask = mask_q;
  assign out_tag = coarse_tag;

endmodule
