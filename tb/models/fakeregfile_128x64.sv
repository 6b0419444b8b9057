// Simulation model of the two-port register file macro with the pins of its LEF view.

// Every copy of the model counts its accesses here, so that a testbench can
// check what the SRAM pins see without reaching into the design.
package trf_sram_count_pkg;

  longint unsigned sram_reads;         // read enables, one for each SRAM
  longint unsigned sram_write_bytes;   // bytes enabled by writes
  longint unsigned sram_odd_accesses;  // unknown enables, empty writes, mask bytes neither all set nor all clear

  function automatic void count_sram_read(logic enable);
    if (enable === 1'b1)
      sram_reads++;
    else if (enable !== 1'b0)
      sram_odd_accesses++;
  endfunction

  function automatic void count_sram_write(logic enable, logic [63:0] mask);
    if (enable === 1'b1) begin
      if (mask === 64'd0)
        sram_odd_accesses++;
      for (int b = 0; b < 8; b++)
        if (mask[8*b +: 8] === 8'hFF)
          sram_write_bytes++;
        else if (mask[8*b +: 8] !== 8'h00)
          sram_odd_accesses++;
    end else if (enable !== 1'b0) begin
      sram_odd_accesses++;
    end
  endfunction

endpackage

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic        wclk,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // READ PORT
  // The read output holds its value in cycles without a read.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // ACCESS COUNTS
  always @(posedge rclk)
    trf_sram_count_pkg::count_sram_read(ren_in);

  always @(posedge wclk)
    trf_sram_count_pkg::count_sram_write(wen_in, wmask_in);

  // WRITE PORT
  // A read of the address written at the same edge returns the old word.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
