module trf_sram_probe (
  input logic        rclk,
  input logic        ren_in,
  input logic        wclk,
  input logic        wen_in,
  input logic [63:0] wmask_in
);
  import trf_tb_pkg::*;

  always @(posedge rclk)
    count_sram_read(ren_in);

  always @(posedge wclk)
    count_sram_write(wen_in, wmask_in);

endmodule

// The probe sees only the model's pins, so it works on the RTL and on a netlist alike.
bind fakeregfile_128x64 trf_sram_probe u_probe (.*);
