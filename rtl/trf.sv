// Tile register file and tile load unit of one core's matrix extension.
module trf #(
  parameter int LANES = 16,
  parameter int ARRAY_LATENCY = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         op_valid,
  output logic         op_ready,
  input  logic [127:0] op_data,
  output logic         op_idle,

  output logic         cache_req_valid,
  input  logic         cache_req_ready,
  output logic [63:0]  cache_req_addr,
  input  logic         cache_rsp_valid,
  input  logic [511:0] cache_rsp_data,
  output logic         cache_st_valid,
  input  logic         cache_st_ready,
  output logic [63:0]  cache_st_addr,
  output logic [511:0] cache_st_data,
  output logic [63:0]  cache_st_mask,

  output logic         array_a_valid,
  output logic         array_a_buf,
  output logic [511:0] array_a_data,
  output logic         array_b_valid,
  output logic         array_b_buf,
  output logic [3:0]   array_b_row,
  output logic [511:0] array_b_data,
  input  logic [511:0] array_sum_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,            // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int STEPS = 16 / LANES;
  localparam int STEP_BITS = STEPS > 1 ? $clog2(STEPS) : 1;
  localparam int LANE_BITS = 32 * STEPS;

  // RESET PIPELINE

  logic rst_pin_n;
  logic rst_tree;
  logic rst;

  always_ff @(posedge clk) begin
    rst_pin_n <= rst_n;
    rst_tree <= !rst_pin_n;
    rst <= rst_tree;
  end

  assign scan_out = 16'd0;

  // OP QUEUE

  logic        head_valid;
  logic        head_cfg;
  logic        head_cfg_ok;
  logic        head_load;
  logic        head_store;
  logic        head_zero;
  logic        head_mma;
  logic [2:0]  head_tile_c;
  logic [2:0]  head_tile_a;
  logic [2:0]  head_tile_b;
  logic [63:0] head_base;
  logic [31:0] head_stride;
  logic [4:0]  head_rows_c;
  logic [6:0]  head_colsb_c;
  logic [4:0]  head_rows_a;
  logic [6:0]  head_colsb_a;
  logic [4:0]  head_rows_b;
  logic [6:0]  head_colsb_b;
  logic [7:0]  queued_mma_c;
  logic        dispatch;
  logic        units_idle;

  trf_op_queue u_op_queue (
    .clk          (clk),
    .rst          (rst),
    .port_rst     (rst_tree),
    .scan_en      (scan_en),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op_data      (op_data),
    .op_idle      (op_idle),
    .head_valid   (head_valid),
    .head_cfg     (head_cfg),
    .head_cfg_ok  (head_cfg_ok),
    .head_load    (head_load),
    .head_store   (head_store),
    .head_zero    (head_zero),
    .head_mma     (head_mma),
    .head_tile_c  (head_tile_c),
    .head_tile_a  (head_tile_a),
    .head_tile_b  (head_tile_b),
    .head_base    (head_base),
    .head_stride  (head_stride),
    .head_rows_c  (head_rows_c),
    .head_colsb_c (head_colsb_c),
    .head_rows_a  (head_rows_a),
    .head_colsb_a (head_colsb_a),
    .head_rows_b  (head_rows_b),
    .head_colsb_b (head_colsb_b),
    .queued_mma_c (queued_mma_c),
    .dispatch     (dispatch),
    .units_idle   (units_idle)
  );

  // RENAME AND DISPATCH

  logic        ld_valid;
  logic        ld_ready;
  logic [3:0]  ld_phys;
  logic        ld_done;
  logic [3:0]  ld_done_phys;
  logic        st_valid;
  logic        st_ready;
  logic [3:0]  st_phys;
  logic        st_zero;
  logic        st_done;
  logic [3:0]  st_done_phys;
  logic        mma_valid;
  logic        mma_ready;
  logic [3:0]  mma_a_phys;
  logic        mma_a_zero;
  logic [3:0]  mma_b_phys;
  logic        mma_b_zero;
  logic [3:0]  mma_c_rd_phys;
  logic        mma_c_zero;
  logic [3:0]  mma_c_wr_phys;
  logic        mma_c_move;
  logic        release_a;
  logic [3:0]  release_a_phys;
  logic        release_b;
  logic [3:0]  release_b_phys;
  logic        release_c;
  logic [3:0]  release_c_phys;
  logic        release_move;
  logic [3:0]  release_move_phys;
  logic [15:0] ld_writing;
  logic [47:0] mma_writers;
  logic [15:0] tile_freed;

  trf_rename u_rename (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_cfg          (head_cfg),
    .head_cfg_ok       (head_cfg_ok),
    .head_load         (head_load),
    .head_store        (head_store),
    .head_zero         (head_zero),
    .head_mma          (head_mma),
    .head_tile_c       (head_tile_c),
    .head_tile_a       (head_tile_a),
    .head_tile_b       (head_tile_b),
    .head_rows_c       (head_rows_c),
    .head_rows_a       (head_rows_a),
    .queued_mma_c      (queued_mma_c),
    .dispatch          (dispatch),
    .units_idle        (units_idle),
    .ld_ready          (ld_ready),
    .ld_valid          (ld_valid),
    .ld_phys           (ld_phys),
    .ld_done           (ld_done),
    .ld_done_phys      (ld_done_phys),
    .st_ready          (st_ready),
    .st_valid          (st_valid),
    .st_phys           (st_phys),
    .st_zero           (st_zero),
    .st_done           (st_done),
    .st_done_phys      (st_done_phys),
    .mma_ready         (mma_ready),
    .mma_valid         (mma_valid),
    .mma_a_phys        (mma_a_phys),
    .mma_a_zero        (mma_a_zero),
    .mma_b_phys        (mma_b_phys),
    .mma_b_zero        (mma_b_zero),
    .mma_c_rd_phys     (mma_c_rd_phys),
    .mma_c_zero        (mma_c_zero),
    .mma_c_wr_phys     (mma_c_wr_phys),
    .mma_c_move        (mma_c_move),
    .release_a         (release_a),
    .release_a_phys    (release_a_phys),
    .release_b         (release_b),
    .release_b_phys    (release_b_phys),
    .release_c         (release_c),
    .release_c_phys    (release_c_phys),
    .release_move      (release_move),
    .release_move_phys (release_move_phys),
    .ld_writing        (ld_writing),
    .mma_writers       (mma_writers),
    .tile_freed        (tile_freed)
  );

  // SEQUENCER

  logic [1:0]           ld_busy;
  logic [1:0]           wb_due;
  logic [15:0]          st_reading;
  logic                 st_rd_req;
  logic [3:0]           st_rd_phys;
  logic [3:0]           st_rd_row;
  logic                 st_rd_grant;
  logic [7:0]           rd_en_g0;
  logic [7:0][6:0]      rd_addr_g0;
  logic [7:0]           rd_en_g1;
  logic [7:0][6:0]      rd_addr_g1;
  logic                 rd_capture_g0;
  logic                 rd_capture_g1;
  logic                 a_valid_s2;
  logic                 a_group_s2;
  logic [63:0]          a_mask_s2;
  logic                 a_buf_s2;
  logic                 b_valid_s2;
  logic                 b_group_s2;
  logic [63:0]          b_mask_s2;
  logic                 b_buf_s2;
  logic [3:0]           b_row_s2;
  logic                 sum_capture;
  logic                 c_valid_s1;
  logic                 c_group_s1;
  logic [63:0]          c_mask_s1;
  logic [STEP_BITS-1:0] c_step_s1;
  logic [1:0]           wb_valid;
  logic [6:0]           wb_addr;
  logic [63:0]          wb_mask;
  logic                 a_read_pin;
  logic                 c_read_pin;
  logic                 sequencer_idle;

  trf_sequencer #(
    .LANES         (LANES),
    .ARRAY_LATENCY (ARRAY_LATENCY)
  ) u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .mma_valid         (mma_valid),
    .mma_ready         (mma_ready),
    .mma_rows          (head_rows_c),
    .mma_a_phys        (mma_a_phys),
    .mma_a_zero        (mma_a_zero),
    .mma_a_colsb       (head_colsb_a),
    .mma_b_phys        (mma_b_phys),
    .mma_b_zero        (mma_b_zero),
    .mma_b_rows        (head_rows_b),
    .mma_b_colsb       (head_colsb_b),
    .mma_c_rd_phys     (mma_c_rd_phys),
    .mma_c_zero        (mma_c_zero),
    .mma_c_wr_phys     (mma_c_wr_phys),
    .mma_c_move        (mma_c_move),
    .mma_c_colsb       (head_colsb_c),
    .ld_writing        (ld_writing),
    .mma_writers       (mma_writers),
    .tile_freed        (tile_freed),
    .st_reading        (st_reading),
    .ld_busy           (ld_busy),
    .wb_due            (wb_due),
    .release_a         (release_a),
    .release_a_phys    (release_a_phys),
    .release_b         (release_b),
    .release_b_phys    (release_b_phys),
    .release_c         (release_c),
    .release_c_phys    (release_c_phys),
    .release_move      (release_move),
    .release_move_phys (release_move_phys),
    .st_rd_req         (st_rd_req),
    .st_rd_phys        (st_rd_phys),
    .st_rd_row         (st_rd_row),
    .st_rd_grant       (st_rd_grant),
    .rd_en_g0          (rd_en_g0),
    .rd_addr_g0        (rd_addr_g0),
    .rd_en_g1          (rd_en_g1),
    .rd_addr_g1        (rd_addr_g1),
    .rd_capture_g0     (rd_capture_g0),
    .rd_capture_g1     (rd_capture_g1),
    .a_valid_s2        (a_valid_s2),
    .a_group_s2        (a_group_s2),
    .a_mask_s2         (a_mask_s2),
    .a_buf_s2          (a_buf_s2),
    .b_valid_s2        (b_valid_s2),
    .b_group_s2        (b_group_s2),
    .b_mask_s2         (b_mask_s2),
    .b_buf_s2          (b_buf_s2),
    .b_row_s2          (b_row_s2),
    .sum_capture       (sum_capture),
    .c_valid_s1        (c_valid_s1),
    .c_group_s1        (c_group_s1),
    .c_mask_s1         (c_mask_s1),
    .c_step_s1         (c_step_s1),
    .wb_valid          (wb_valid),
    .wb_addr           (wb_addr),
    .wb_mask           (wb_mask),
    .a_read_pin        (a_read_pin),
    .c_read_pin        (c_read_pin),
    .idle              (sequencer_idle)
  );

  // LOAD UNIT

  logic         ld_req_pending;
  logic         st_busy;
  logic [1:0]   ld_wr_valid;
  logic [6:0]   ld_wr_addr;
  logic [511:0] ld_wr_data;
  logic [63:0]  ld_wr_mask;

  trf_load u_load (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ld_valid        (ld_valid),
    .ld_ready        (ld_ready),
    .ld_phys         (ld_phys),
    .ld_base         (head_base),
    .ld_stride       (head_stride),
    .ld_rows         (head_rows_c),
    .ld_colsb        (head_colsb_c),
    .st_busy         (st_busy),
    .ld_req_pending  (ld_req_pending),
    .wb_due          (wb_due),
    .ld_busy         (ld_busy),
    .ld_done         (ld_done),
    .ld_done_phys    (ld_done_phys),
    .cache_req_valid (cache_req_valid),
    .cache_req_ready (cache_req_ready),
    .cache_req_addr  (cache_req_addr),
    .cache_rsp_valid (cache_rsp_valid),
    .cache_rsp_data  (cache_rsp_data),
    .ld_wr_valid     (ld_wr_valid),
    .ld_wr_addr      (ld_wr_addr),
    .ld_wr_data      (ld_wr_data),
    .ld_wr_mask      (ld_wr_mask)
  );

  // STORE PATH

  logic [511:0] rd_q_g0;
  logic [511:0] rd_q_g1;

  trf_store u_store (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_phys        (st_phys),
    .st_zero        (st_zero),
    .st_base        (head_base),
    .st_stride      (head_stride),
    .st_rows        (head_rows_c),
    .st_colsb       (head_colsb_c),
    .st_rd_req      (st_rd_req),
    .st_rd_phys     (st_rd_phys),
    .st_rd_row      (st_rd_row),
    .st_rd_grant    (st_rd_grant),
    .rd_q_g0        (rd_q_g0),
    .rd_q_g1        (rd_q_g1),
    .st_reading     (st_reading),
    .st_done        (st_done),
    .st_done_phys   (st_done_phys),
    .ld_req_pending (ld_req_pending),
    .st_busy        (st_busy),
    .cache_st_valid (cache_st_valid),
    .cache_st_ready (cache_st_ready),
    .cache_st_addr  (cache_st_addr),
    .cache_st_data  (cache_st_data),
    .cache_st_mask  (cache_st_mask)
  );

  assign units_idle = sequencer_idle && ld_busy == 2'b00 && !st_busy;

  // GROUPS

  logic [511:0] rd_raw_g0;
  logic [511:0] rd_raw_g1;
  logic [511:0] wb_data;

  trf_group #(
    .GROUP (0)
  ) u_group_0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .rd_en       (rd_en_g0),
    .rd_addr     (rd_addr_g0),
    .rd_capture  (rd_capture_g0),
    .rd_raw      (rd_raw_g0),
    .rd_q        (rd_q_g0),
    .ld_wr_valid (ld_wr_valid[0]),
    .ld_wr_addr  (ld_wr_addr),
    .ld_wr_data  (ld_wr_data),
    .ld_wr_mask  (ld_wr_mask),
    .wb_valid    (wb_valid[0]),
    .wb_addr     (wb_addr),
    .wb_data     (wb_data),
    .wb_mask     (wb_mask)
  );

  trf_group #(
    .GROUP (1)
  ) u_group_1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .rd_en       (rd_en_g1),
    .rd_addr     (rd_addr_g1),
    .rd_capture  (rd_capture_g1),
    .rd_raw      (rd_raw_g1),
    .rd_q        (rd_q_g1),
    .ld_wr_valid (ld_wr_valid[1]),
    .ld_wr_addr  (ld_wr_addr),
    .ld_wr_data  (ld_wr_data),
    .ld_wr_mask  (ld_wr_mask),
    .wb_valid    (wb_valid[1]),
    .wb_addr     (wb_addr),
    .wb_data     (wb_data),
    .wb_mask     (wb_mask)
  );

  // ARRAY PORT

  logic [511:0] sum_q;

  trf_array_port u_array_port (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rd_q_g0        (rd_q_g0),
    .rd_q_g1        (rd_q_g1),
    .a_valid_s2     (a_valid_s2),
    .a_group_s2     (a_group_s2),
    .a_mask_s2      (a_mask_s2),
    .a_buf_s2       (a_buf_s2),
    .b_valid_s2     (b_valid_s2),
    .b_group_s2     (b_group_s2),
    .b_mask_s2      (b_mask_s2),
    .b_buf_s2       (b_buf_s2),
    .b_row_s2       (b_row_s2),
    .sum_capture    (sum_capture),
    .array_a_valid  (array_a_valid),
    .array_a_buf    (array_a_buf),
    .array_a_data   (array_a_data),
    .array_b_valid  (array_b_valid),
    .array_b_buf    (array_b_buf),
    .array_b_row    (array_b_row),
    .array_b_data   (array_b_data),
    .array_sum_data (array_sum_data),
    .sum_q          (sum_q)
  );

  // LANES

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    trf_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .c_valid     (c_valid_s1),
      .c_group     (c_group_s1),
      .c_step      (c_step_s1),
      .c_byte_mask (c_mask_s1[4 * STEPS * l +: 4 * STEPS]),
      .c_raw_g0    (rd_raw_g0[LANE_BITS * l +: LANE_BITS]),
      .c_raw_g1    (rd_raw_g1[LANE_BITS * l +: LANE_BITS]),
      .sum_words   (sum_q[LANE_BITS * l +: LANE_BITS]),
      .wb_words    (wb_data[LANE_BITS * l +: LANE_BITS])
    );
  end

  // ASSERTIONS

  // A reset between a read and its result clears the pipeline, so the
  // forward checks need the reset low over the whole span.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(a_read_pin, 3) && !($past(rst, 1) || $past(rst, 2) || $past(rst, 3)) |-> array_a_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) array_a_valid |-> $past(a_read_pin, 3));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(c_read_pin, 5) && !($past(rst, 1) || $past(rst, 2) || $past(rst, 3) || $past(rst, 4) || $past(rst, 5)) |-> wb_valid != 2'b00);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) wb_valid != 2'b00 |-> $past(c_read_pin, 5));

  for (genvar g = 0; g < 2; g++) begin : g_write_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(ld_wr_valid[g] && wb_valid[g]));
  end

endmodule
