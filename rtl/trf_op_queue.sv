// Op port register, op FIFO, head decode and the tile shape table.
module trf_op_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,           // the reset one cycle ahead, for the port flops

  input  logic         op_valid,
  output logic         op_ready,
  input  logic [127:0] op_data,
  output logic         op_idle,

  output logic         head_valid,
  output logic         head_cfg,
  output logic         head_cfg_ok,
  output logic         head_load,
  output logic         head_store,
  output logic         head_zero,
  output logic         head_mma,
  output logic [2:0]   head_tile_c,        // T of LOAD, STORE and ZERO
  output logic [2:0]   head_tile_a,
  output logic [2:0]   head_tile_b,
  output logic [63:0]  head_base,
  output logic [31:0]  head_stride,
  output logic [4:0]   head_rows_c,
  output logic [6:0]   head_colsb_c,
  output logic [4:0]   head_rows_a,
  output logic [6:0]   head_colsb_a,
  output logic [4:0]   head_rows_b,
  output logic [6:0]   head_colsb_b,
  output logic [7:0]   queued_mma_c,       // tiles named as C by MMAs behind the head
  input  logic         dispatch,
  input  logic         units_idle
);

  localparam int DEPTH = 4;

  localparam logic [3:0] OPCODE_CFG   = 4'h1;
  localparam logic [3:0] OPCODE_LOAD  = 4'h2;
  localparam logic [3:0] OPCODE_STORE = 4'h3;
  localparam logic [3:0] OPCODE_ZERO  = 4'h4;
  localparam logic [3:0] OPCODE_MMA   = 4'h5;

  // PORT REGISTER

  logic         port_valid;
  logic [127:0] port_data;
  logic         accept;

  assign accept = op_valid && op_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_data <= op_data;
    end
  end

  // DECODE

  logic [3:0] port_opcode;
  logic       port_cfg_ok;

  assign port_opcode = port_data[3:0];

  always_comb begin
    port_cfg_ok = 1'b1;
    for (int t = 0; t < 8; t++) begin
      if (port_data[32 + 12 * t +: 5] == 5'd0 || port_data[32 + 12 * t +: 5] > 5'd16) begin
        port_cfg_ok = 1'b0;
      end
      if (port_data[37 + 12 * t +: 7] == 7'd0 || port_data[37 + 12 * t +: 7] > 7'd64) begin
        port_cfg_ok = 1'b0;
      end
    end
  end

  // FIFO

  logic [2:0]   count;
  logic [DEPTH-1:0] entry_cfg;
  logic [DEPTH-1:0] entry_cfg_ok;
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_store;
  logic [DEPTH-1:0] entry_zero;
  logic [DEPTH-1:0] entry_mma;
  logic [127:0] entry_data [DEPTH];
  logic         push;
  logic         pop;
  logic [2:0]   write_index;
  logic [2:0]   count_next;

  assign push = port_valid;
  assign pop = dispatch && head_valid;
  assign write_index = count - {2'b00, pop};
  assign count_next = count + {2'b00, push} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 3'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (push && write_index == 3'(k)) begin
        entry_cfg[k] <= port_opcode == OPCODE_CFG;
        entry_cfg_ok[k] <= port_cfg_ok;
        entry_load[k] <= port_opcode == OPCODE_LOAD;
        entry_store[k] <= port_opcode == OPCODE_STORE;
        entry_zero[k] <= port_opcode == OPCODE_ZERO;
        entry_mma[k] <= port_opcode == OPCODE_MMA;
        entry_data[k] <= port_data;
      end else if (pop && k < DEPTH - 1) begin
        entry_cfg[k] <= entry_cfg[k + 1];
        entry_cfg_ok[k] <= entry_cfg_ok[k + 1];
        entry_load[k] <= entry_load[k + 1];
        entry_store[k] <= entry_store[k + 1];
        entry_zero[k] <= entry_zero[k + 1];
        entry_mma[k] <= entry_mma[k + 1];
        entry_data[k] <= entry_data[k + 1];
      end
    end
  end

  // An accepted op spends one cycle in the port register before it needs a
  // FIFO entry, and op_ready comes from a flop, so the count is checked
  // against the worst case without the pop of the coming cycle.
  // op_ready and op_idle take the reset one cycle early, so that they are
  // already low in the first cycle of the internal reset without a gate on
  // the port path.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= 4'(count_next) + {3'b000, accept} < 4'd4;
    end
  end

  // HEAD

  assign head_valid = count != 3'd0;
  assign head_cfg = entry_cfg[0];
  assign head_cfg_ok = entry_cfg_ok[0];
  assign head_load = entry_load[0];
  assign head_store = entry_store[0];
  assign head_zero = entry_zero[0];
  assign head_mma = entry_mma[0];
  assign head_tile_c = entry_data[0][6:4];
  assign head_tile_a = entry_data[0][10:8];
  assign head_tile_b = entry_data[0][14:12];
  assign head_stride = entry_data[0][63:32];
  assign head_base = entry_data[0][127:64];

  always_comb begin
    queued_mma_c = 8'd0;
    for (int k = 1; k < DEPTH; k++) begin
      if (3'(k) < count && entry_mma[k]) begin
        queued_mma_c[entry_data[k][6:4]] = 1'b1;
      end
    end
    if (port_valid && port_opcode == OPCODE_MMA) begin
      queued_mma_c[port_data[6:4]] = 1'b1;
    end
  end

  // SHAPE TABLE

  logic [4:0] shape_rows  [8];
  logic [6:0] shape_colsb [8];
  logic       apply_cfg;

  assign apply_cfg = pop && head_cfg && head_cfg_ok;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (rst) begin
        shape_rows[t] <= 5'd16;
        shape_colsb[t] <= 7'd64;
      end else if (apply_cfg) begin
        shape_rows[t] <= entry_data[0][32 + 12 * t +: 5];
        shape_colsb[t] <= entry_data[0][37 + 12 * t +: 7];
      end
    end
  end

  assign head_rows_c = shape_rows[head_tile_c];
  assign head_colsb_c = shape_colsb[head_tile_c];
  assign head_rows_a = shape_rows[head_tile_a];
  assign head_colsb_a = shape_colsb[head_tile_a];
  assign head_rows_b = shape_rows[head_tile_b];
  assign head_colsb_b = shape_colsb[head_tile_b];

  // IDLE

  always_ff @(posedge clk) begin
    if (port_rst) begin
      op_idle <= 1'b0;
    end else begin
      op_idle <= !accept && count_next == 3'd0 && !pop && units_idle;
    end
  end

endmodule
