module fp32_check;
  import trf_ref_pkg::*;

  import "DPI-C" function int unsigned fp32_hw_add(input int unsigned a, input int unsigned b);

  logic [63:0] state = 64'h2545_F491_4F6C_DD1D;
  longint unsigned passed;
  longint unsigned failed;

  function automatic logic [63:0] next_random();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic void check(logic [31:0] a, logic [31:0] b);
    logic [31:0] model, hardware;
    model = fp32_add(a, b);
    hardware = fp32_hw_add(a, b);
    if (model === hardware) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("MISMATCH %08h + %08h: model %08h, hardware %08h", a, b, model, hardware);
    end
  endfunction

  // Operand pair from one of a few families, most with nearby exponents.
  function automatic void random_pair(output logic [31:0] a, output logic [31:0] b);
    logic [63:0] r, s;
    int exponent;
    r = next_random();
    s = next_random();
    a = r[31:0];
    b = s[31:0];
    case (r[63:61])
      3'd0, 3'd1: ;
      3'd2, 3'd3, 3'd4: begin
        exponent = int'(a[30:23]) + int'(s[47:40] % 61) - 30;
        if (exponent < 0)
          exponent = 0;
        if (exponent > 255)
          exponent = 255;
        b[30:23] = 8'(exponent);
      end
      3'd5: begin
        b = a ^ 32'h8000_0000;
        b[2:0] = s[34:32];
      end
      3'd6: begin
        a[30:27] = 4'd0;
        b[30:27] = 4'd0;
      end
      default: begin
        b = a ^ 32'h8000_0000;
        b[22:0] = a[22:0] + 23'(s[37:32]) - 23'd32;
        b[30:23] = a[30:23] - 8'(s[39:38]);
      end
    endcase
  endfunction

  logic [31:0] corners[] = '{
    32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h8000_0001, 32'h007F_FFFF, 32'h807F_FFFF,
    32'h0040_0000, 32'h0080_0000, 32'h8080_0000, 32'h0080_0001, 32'h8080_0001, 32'h00FF_FFFF,
    32'h80FF_FFFF, 32'h0100_0000, 32'h8100_0000, 32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h7F7F_FFFE,
    32'h7F00_0000, 32'hFF00_0000, 32'h7E80_0000, 32'h7F80_0000, 32'hFF80_0000, 32'h7FC0_0000,
    32'hFFC0_0000, 32'h7F80_0001, 32'hFF80_0001, 32'h7FBF_FFFF, 32'hFFFF_FFFF, 32'h3F80_0000,
    32'hBF80_0000, 32'h3F80_0001, 32'hBF80_0001, 32'h3F7F_FFFF, 32'hBF7F_FFFF, 32'h3FFF_FFFF,
    32'h3380_0000, 32'hB380_0000, 32'h33C0_0000, 32'h3400_0000, 32'h3300_0000, 32'h4B80_0000,
    32'h4B7F_FFFF, 32'hCB80_0000, 32'h4040_0000, 32'hC040_0000
  };

  initial begin
    longint unsigned count;
    logic [31:0] a, b;

    if (!$value$plusargs("count=%d", count))
      count = 4_000_000;

    foreach (corners[i])
      foreach (corners[j])
        check(corners[i], corners[j]);

    for (longint unsigned n = 0; n < count; n++) begin
      random_pair(a, b);
      check(a, b);
    end

    $display("fp32 add: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $display("FP32 CHECK FAIL");
    else
      $display("FP32 CHECK PASS");
    $finish;
  end
endmodule
