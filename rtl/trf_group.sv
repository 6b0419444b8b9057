// One group of eight SRAMs with its write port mux and read data register.
module trf_group #(
  parameter int GROUP = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [7:0]       rd_en,          // cycle 0, one copy per slice
  input  logic [7:0][6:0]  rd_addr,        // cycle 0, one copy per slice
  input  logic             rd_capture,     // cycle 1
  output logic [511:0]     rd_raw,         // cycle 1
  output logic [511:0]     rd_q,           // cycle 2

  input  logic             ld_wr_valid,
  input  logic [6:0]       ld_wr_addr,
  input  logic [511:0]     ld_wr_data,
  input  logic [63:0]      ld_wr_mask,

  input  logic             wb_valid,
  input  logic [6:0]       wb_addr,
  input  logic [511:0]     wb_data,
  input  logic [63:0]      wb_mask
);

  // WRITE PORT MUX
  logic [6:0]   write_addr;
  logic [511:0] write_data;
  logic [63:0]  write_mask;

  assign write_addr = wb_valid ? wb_addr : ld_wr_addr;
  assign write_data = wb_valid ? wb_data : ld_wr_data;
  assign write_mask = wb_valid ? wb_mask : ld_wr_mask;

  // A slice is written only when its byte mask has a bit set, so its clock
  // gate stays closed for rows that leave it alone.
  logic [7:0] slice_write;

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      slice_write[slice] = (ld_wr_valid | wb_valid) & (|write_mask[8*slice+:8]);
    end
  end

  // WRITE REGISTER
  logic [7:0] sram_wen;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_wen <= '0;
    end else begin
      sram_wen <= slice_write;
    end
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic        write_clk;
    logic        read_clk;
    logic [6:0]  sram_waddr;
    logic [63:0] sram_wdata;
    logic [7:0]  sram_wmask;
    logic [63:0] read_q;

    trf_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (slice_write[slice]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      sram_waddr <= write_addr;
      sram_wdata <= write_data[64*slice+:64];
      sram_wmask <= write_mask[8*slice+:8];
    end

    // SRAM
    trf_sram u_sram (
      .clk   (clk),
      .ren   (rd_en[slice]),
      .raddr (rd_addr[slice]),
      .rdata (rd_raw[64*slice+:64]),
      .wen   (sram_wen[slice]),
      .waddr (sram_waddr),
      .wdata (sram_wdata),
      .wmask (sram_wmask)
    );

    // READ DATA REGISTER
    trf_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (rd_capture),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_q <= rd_raw[64*slice+:64];
    end

    assign rd_q[64*slice+:64] = read_q;
  end

  // WRITE PORT RULE
  // The sequencer reserves the write port before a load or a pass starts,
  // because neither a load row nor a write-back can wait.
  write_port_exclusive : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(ld_wr_valid && wb_valid))
    else $error("group %0d: load row and C write-back in the same cycle", GROUP);

endmodule
