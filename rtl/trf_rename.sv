// Tile rename table, free list, scoreboard and op dispatch.
module trf_rename (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic        head_cfg,
  input  logic        head_cfg_ok,         // a CFG with valid shapes, or a ZEROALL
  input  logic        head_load,
  input  logic        head_store,
  input  logic        head_zero,
  input  logic        head_mma,
  input  logic [2:0]  head_tile_c,
  input  logic [2:0]  head_tile_a,
  input  logic [2:0]  head_tile_b,
  input  logic [4:0]  head_rows_c,
  input  logic [4:0]  head_rows_a,
  input  logic [7:0]  queued_mma_c,
  output logic        dispatch,
  input  logic        units_idle,

  input  logic        ld_ready,
  output logic        ld_valid,
  output logic [3:0]  ld_phys,
  input  logic        ld_done,
  input  logic [3:0]  ld_done_phys,

  input  logic        st_ready,
  output logic        st_valid,
  output logic [3:0]  st_phys,
  output logic        st_zero,
  input  logic        st_done,             // a STORE of a mapped tile read its last row
  input  logic [3:0]  st_done_phys,

  input  logic        mma_ready,
  output logic        mma_valid,
  output logic [3:0]  mma_a_phys,
  output logic        mma_a_zero,
  output logic [3:0]  mma_b_phys,
  output logic        mma_b_zero,
  output logic [3:0]  mma_c_rd_phys,
  output logic        mma_c_zero,
  output logic [3:0]  mma_c_wr_phys,
  output logic        mma_c_move,

  input  logic        release_a,
  input  logic [3:0]  release_a_phys,
  input  logic        release_b,
  input  logic [3:0]  release_b_phys,
  input  logic        release_c,
  input  logic [3:0]  release_c_phys,
  input  logic        release_move,
  input  logic [3:0]  release_move_phys,

  output logic [15:0] ld_writing,
  output logic [47:0] mma_writers,         // 3 bits per physical tile
  output logic [15:0] tile_freed
);

  // STATE

  logic [3:0]  map_phys [8];
  logic [7:0]  map_valid;
  logic [7:0]  role;                       // contents last consumed as an MMA's C
  logic [15:0] free;
  logic [15:0] mapped;
  logic [15:0] ld_wr;
  logic [2:0]  wr_count [16];
  logic [2:0]  rd_count [16];

  // FREE LIST

  logic       any_free_0;
  logic       any_free_1;
  logic [2:0] first_free_0;
  logic [2:0] first_free_1;

  assign any_free_0 = |free[7:0];
  assign any_free_1 = |free[15:8];

  always_comb begin
    first_free_0 = 3'd0;
    first_free_1 = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (free[i]) begin
        first_free_0 = 3'(i);
      end
      if (free[8 + i]) begin
        first_free_1 = 3'(i);
      end
    end
  end

  // HEAD OPERANDS

  logic [3:0] t_phys;
  logic       t_mapped;
  logic [3:0] a_phys;
  logic       a_mapped;
  logic [3:0] b_phys;
  logic       b_mapped;

  assign t_phys = map_phys[head_tile_c];
  assign t_mapped = map_valid[head_tile_c];
  assign a_phys = map_phys[head_tile_a];
  assign a_mapped = map_valid[head_tile_a];
  assign b_phys = map_phys[head_tile_b];
  assign b_mapped = map_valid[head_tile_b];

  // GROUP CHOICE

  logic load_group;
  logic a_group;
  logic c_move;
  logic c_alloc;
  logic c_group;
  logic alloc_group;
  logic alloc_ok;
  logic [3:0] alloc_phys;

  // An accumulator goes to group 1 and a source to group 0, each to the other
  // group only when its own is full.
  assign load_group = (role[head_tile_c] || queued_mma_c[head_tile_c]) ? any_free_1 : !any_free_0;

  // C is placed opposite A. A C that already lies in A's group moves to a fresh
  // tile in the other group when one is free, also while an earlier MMA still
  // writes it, since the sequencer's row spacing orders each row's read after
  // the earlier write-back.
  assign a_group = a_mapped && a_phys[3];
  assign c_move = t_mapped && a_mapped && t_phys[3] == a_phys[3] && (a_group ? any_free_0 : any_free_1);
  assign c_alloc = !t_mapped || c_move;
  assign c_group = a_group ? !any_free_0 : any_free_1;

  assign alloc_group = head_load ? load_group : c_group;
  assign alloc_ok = any_free_0 || any_free_1;
  assign alloc_phys = alloc_group ? {1'b1, first_free_1} : {1'b0, first_free_0};

  // DISPATCH DECISION

  logic store_ok;
  logic mma_shape_ok;
  logic mma_counts_ok;
  logic go;

  assign store_ok = !t_mapped || (!ld_wr[t_phys] && wr_count[t_phys] == 3'd0 && rd_count[t_phys] < 3'd7);
  assign mma_shape_ok = head_rows_a == head_rows_c;
  assign mma_counts_ok = (!a_mapped || rd_count[a_phys] < 3'd5) && (!b_mapped || rd_count[b_phys] < 3'd5) && (!c_move || rd_count[t_phys] < 3'd5) && (c_alloc || wr_count[t_phys] < 3'd7);

  always_comb begin
    if (head_cfg) begin
      go = !head_cfg_ok || units_idle;
    end else if (head_load) begin
      go = ld_ready && alloc_ok;
    end else if (head_store) begin
      go = st_ready && store_ok;
    end else if (head_mma) begin
      go = !mma_shape_ok || (mma_ready && (!c_alloc || alloc_ok) && mma_counts_ok);
    end else begin
      go = 1'b1;
    end
  end

  // An op is decided in one cycle and leaves the queue in the next, from
  // registers. No decision is made in the cycle in which an op leaves, since
  // the tables do not show it yet. Every condition of a decision can only be
  // undone by a dispatch, so it still holds when the op leaves.
  logic       dispatch_q;
  logic       mma_ok_q;
  logic       c_move_q;
  logic       c_alloc_q;
  logic [3:0] alloc_phys_q;
  logic [3:0] t_phys_q;
  logic       t_mapped_q;
  logic [3:0] a_phys_q;
  logic       a_mapped_q;
  logic [3:0] b_phys_q;
  logic       b_mapped_q;
  logic       decision_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_q <= 1'b0;
    end else begin
      dispatch_q <= head_valid && !dispatch_q && go;
    end
  end

  trf_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (!dispatch_q),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    mma_ok_q <= mma_shape_ok;
    c_move_q <= c_move;
    c_alloc_q <= c_alloc;
    alloc_phys_q <= alloc_phys;
    t_phys_q <= t_phys;
    t_mapped_q <= t_mapped;
    a_phys_q <= a_phys;
    a_mapped_q <= a_mapped;
    b_phys_q <= b_phys;
    b_mapped_q <= b_mapped;
  end

  // DISPATCH

  assign dispatch = dispatch_q;

  assign ld_valid = dispatch_q && head_load;
  assign ld_phys = alloc_phys_q;

  assign st_valid = dispatch_q && head_store;
  assign st_phys = t_phys_q;
  assign st_zero = !t_mapped_q;

  assign mma_valid = dispatch_q && head_mma && mma_ok_q;
  assign mma_a_phys = a_phys_q;
  assign mma_a_zero = !a_mapped_q;
  assign mma_b_phys = b_phys_q;
  assign mma_b_zero = !b_mapped_q;
  assign mma_c_rd_phys = t_phys_q;
  assign mma_c_zero = !t_mapped_q;
  assign mma_c_wr_phys = c_alloc_q ? alloc_phys_q : t_phys_q;
  assign mma_c_move = c_move_q;

  // MAP TABLE

  logic do_clear;
  logic do_zero;
  logic do_alloc;
  logic do_remap;

  // A CFG with valid shapes and a ZEROALL both unmap every tile. The head's
  // cfg_ok flag is set for exactly these two ops.
  assign do_clear = dispatch_q && head_cfg_ok;
  assign do_zero = dispatch_q && head_zero;
  assign do_alloc = ld_valid || (mma_valid && c_alloc_q);
  assign do_remap = do_zero || do_alloc;

  always_ff @(posedge clk) begin
    if (rst) begin
      map_valid <= 8'd0;
    end else if (do_clear) begin
      map_valid <= 8'd0;
    end else if (do_zero) begin
      map_valid[head_tile_c] <= 1'b0;
    end else if (do_alloc) begin
      map_valid[head_tile_c] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (do_alloc) begin
      map_phys[head_tile_c] <= alloc_phys_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      role <= 8'd0;
    end else if (mma_valid) begin
      role[head_tile_a] <= 1'b0;
      role[head_tile_b] <= 1'b0;
      role[head_tile_c] <= 1'b1;
    end
  end

  // PHYSICAL TILES

  logic [15:0] freeable;
  logic [2:0]  rd_increment [16];
  logic [2:0]  rd_decrement [16];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      freeable[p] = !free[p] && !mapped[p] && !ld_wr[p] && wr_count[p] == 3'd0 && rd_count[p] == 3'd0;
      rd_increment[p] = 3'd0;
      rd_decrement[p] = 3'd0;
      if (mma_valid && a_mapped_q && a_phys_q == 4'(p)) begin
        rd_increment[p] = rd_increment[p] + 3'd1;
      end
      if (mma_valid && b_mapped_q && b_phys_q == 4'(p)) begin
        rd_increment[p] = rd_increment[p] + 3'd1;
      end
      if (mma_valid && c_move_q && t_phys_q == 4'(p)) begin
        rd_increment[p] = rd_increment[p] + 3'd1;
      end
      if (st_valid && t_mapped_q && t_phys_q == 4'(p)) begin
        rd_increment[p] = rd_increment[p] + 3'd1;
      end
      if (release_a && release_a_phys == 4'(p)) begin
        rd_decrement[p] = rd_decrement[p] + 3'd1;
      end
      if (release_b && release_b_phys == 4'(p)) begin
        rd_decrement[p] = rd_decrement[p] + 3'd1;
      end
      if (release_move && release_move_phys == 4'(p)) begin
        rd_decrement[p] = rd_decrement[p] + 3'd1;
      end
      if (st_done && st_done_phys == 4'(p)) begin
        rd_decrement[p] = rd_decrement[p] + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 16; p++) begin
      if (rst) begin
        free[p] <= 1'b1;
        mapped[p] <= 1'b0;
        ld_wr[p] <= 1'b0;
        wr_count[p] <= 3'd0;
        rd_count[p] <= 3'd0;
      end else begin
        if (do_alloc && alloc_phys_q == 4'(p)) begin
          free[p] <= 1'b0;
        end else if (freeable[p]) begin
          free[p] <= 1'b1;
        end

        if (do_alloc && alloc_phys_q == 4'(p)) begin
          mapped[p] <= 1'b1;
        end else if (do_clear || (do_remap && t_mapped_q && t_phys_q == 4'(p))) begin
          mapped[p] <= 1'b0;
        end

        if (ld_valid && alloc_phys_q == 4'(p)) begin
          ld_wr[p] <= 1'b1;
        end else if (ld_done && ld_done_phys == 4'(p)) begin
          ld_wr[p] <= 1'b0;
        end

        if (mma_valid && mma_c_wr_phys == 4'(p) && !(release_c && release_c_phys == 4'(p))) begin
          wr_count[p] <= wr_count[p] + 3'd1;
        end else if (!(mma_valid && mma_c_wr_phys == 4'(p)) && release_c && release_c_phys == 4'(p)) begin
          wr_count[p] <= wr_count[p] - 3'd1;
        end

        rd_count[p] <= rd_count[p] + rd_increment[p] - rd_decrement[p];
      end
    end
  end

  // SCOREBOARD OUTPUTS

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      mma_writers[3 * p +: 3] = wr_count[p];
    end
  end

  assign ld_writing = ld_wr;
  assign tile_freed = freeable;

  // ASSERTIONS

  for (genvar p = 0; p < 16; p++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(release_c && release_c_phys == 4'(p) && wr_count[p] == 3'd0));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) 4'(rd_count[p]) + 4'(rd_increment[p]) >= 4'(rd_decrement[p]));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) 4'(rd_count[p]) + 4'(rd_increment[p]) <= 4'd7);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(ld_done && ld_done_phys == 4'(p) && !ld_wr[p]));
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(do_alloc && !free[alloc_phys_q]));

endmodule
