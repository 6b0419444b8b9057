// Two-port 128x64 register file macro with a byte write mask.
module trf_sram (
  input  logic       clk,
  input  logic       ren,
  input  logic [6:0] raddr,
  output logic [63:0] rdata,
  input  logic       wen,
  input  logic [6:0] waddr,
  input  logic [63:0] wdata,
  input  logic [7:0] wmask
);

  logic [63:0] bit_mask;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      bit_mask[8*index+:8] = {8{wmask[index]}};
    end
  end

  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (clk),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wclk      (clk),
    .wdata_in  (wdata),
    .wmask_in  (bit_mask)
  );

endmodule
