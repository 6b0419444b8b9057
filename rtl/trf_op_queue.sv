// Op port register, op FIFO, head decode and the tile shape table.
module trf_op_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,           // the reset one cycle ahead, for the port flops
  input  logic         scan_en,

  input  logic         op_valid,
  output logic         op_ready,
  input  logic [127:0] op_data,
  output logic         op_idle,

  output logic         head_valid,
  output logic         head_cfg,
  output logic         head_cfg_ok,        // a CFG with valid shapes, or a ZEROALL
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
  localparam logic [3:0] OPCODE_ZEROALL = 4'h6;

  // PORT REGISTER

  logic         port_valid;
  logic [127:0] port_data;
  logic         port_clk;
  logic         accept;

  assign accept = op_valid && op_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  trf_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= op_data;
  end

  // DECODE

  logic [3:0] port_opcode;
  logic       port_cfg_ok;
  logic       port_clear;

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

  // An entry's cfg_ok flag marks an op that unmaps every tile when it is
  // dispatched: a CFG whose shapes are all in range, or a ZEROALL. For a CFG it
  // also says that the shapes are taken. ZEROALL was added to the op set after
  // release 1.3 as a metal-only change, so it reuses this flag and keeps its
  // registers' names rather than adding a flag of its own.
  assign port_clear = port_opcode == OPCODE_CFG ? port_cfg_ok : port_opcode == OPCODE_ZEROALL;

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

  // Each entry takes the port register on a push into it and the entry above
  // it on a pop. The last entry only takes pushes, so it names itself as the
  // entry above.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    localparam int ABOVE = k < DEPTH - 1 ? k + 1 : k;

    logic         push_here;
    logic         shift_here;
    logic         entry_clk;
    logic         cfg_q;
    logic         cfg_ok_q;
    logic         load_q;
    logic         store_q;
    logic         zero_q;
    logic         mma_q;
    logic [127:0] data_q;

    assign push_here = push && write_index == 3'(k);
    assign shift_here = pop && k < DEPTH - 1;

    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_here || shift_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push_here) begin
        cfg_q <= port_opcode == OPCODE_CFG;
        cfg_ok_q <= port_clear;
        load_q <= port_opcode == OPCODE_LOAD;
        store_q <= port_opcode == OPCODE_STORE;
        zero_q <= port_opcode == OPCODE_ZERO;
        mma_q <= port_opcode == OPCODE_MMA;
        data_q <= port_data;
      end else begin
        cfg_q <= entry_cfg[ABOVE];
        cfg_ok_q <= entry_cfg_ok[ABOVE];
        load_q <= entry_load[ABOVE];
        store_q <= entry_store[ABOVE];
        zero_q <= entry_zero[ABOVE];
        mma_q <= entry_mma[ABOVE];
        data_q <= entry_data[ABOVE];
      end
    end

    assign entry_cfg[k] = cfg_q;
    assign entry_cfg_ok[k] = cfg_ok_q;
    assign entry_load[k] = load_q;
    assign entry_store[k] = store_q;
    assign entry_zero[k] = zero_q;
    assign entry_mma[k] = mma_q;
    assign entry_data[k] = data_q;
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
  logic       shape_clk;
  logic       apply_cfg;

  assign apply_cfg = pop && head_cfg && head_cfg_ok;

  // The gate opens in reset too, so that the table takes its reset shapes.
  trf_clock_gate u_shape_gate (
    .clk         (clk),
    .enable      (rst || apply_cfg),
    .test_enable (scan_en),
    .gated_clk   (shape_clk)
  );

  always_ff @(posedge shape_clk) begin
    for (int t = 0; t < 8; t++) begin
      if (rst) begin
        shape_rows[t] <= 5'd16;
        shape_colsb[t] <= 7'd64;
      end else begin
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
