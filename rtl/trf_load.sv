// Tile load unit: strided line requests, line merge and masked row writes.
module trf_load #(
  parameter int TAG_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // LOAD COMMAND
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [3:0]   ld_phys,
  input  logic [63:0]  ld_base,
  input  logic [31:0]  ld_stride,
  input  logic [4:0]   ld_rows,
  input  logic [6:0]   ld_colsb,

  // MEMORY ORDER
  input  logic         st_busy,
  output logic         ld_req_pending,

  // GROUP WRITE PORT
  input  logic [1:0]   wb_due,
  output logic [1:0]   ld_busy,
  output logic         ld_done,
  output logic [3:0]   ld_done_phys,

  // CACHE PORT
  output logic         cache_req_valid,
  input  logic         cache_req_ready,
  output logic [63:0]  cache_req_addr,
  input  logic         cache_rsp_valid,
  input  logic [511:0] cache_rsp_data,

  // ROW WRITE
  output logic [1:0]   ld_wr_valid,
  output logic [6:0]   ld_wr_addr,
  output logic [511:0] ld_wr_data,
  output logic [63:0]  ld_wr_mask
);

  localparam int TAG_PTR = $clog2(TAG_DEPTH);

  typedef struct packed {
    logic [3:0] phys;
    logic [3:0] row;
    logic [5:0] offset;   // byte of the first line that holds row byte 0
    logic [6:0] colsb;
    logic       hold;     // first line of a split row, kept in the line buffer
    logic       merge;    // second line of a split row
    logic       last;     // completes the last row of its LOAD
  } load_tag_t;

  // COMMAND BUFFER

  logic        ld_accept;
  logic        next_valid;
  logic [3:0]  next_phys;
  logic [63:0] next_base;
  logic [31:0] next_stride;
  logic [4:0]  next_rows;
  logic [6:0]  next_colsb;
  logic        next_clk;
  logic        gen_start;

  assign ld_accept = ld_valid && ld_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (ld_accept) begin
      next_valid <= 1'b1;
    end else if (gen_start) begin
      next_valid <= 1'b0;
    end
  end

  trf_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (ld_accept),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_phys <= ld_phys;
    next_base <= ld_base;
    next_stride <= ld_stride;
    next_rows <= ld_rows;
    next_colsb <= ld_colsb;
  end

  // MEMORY ORDER

  // A LOAD accepted while a STORE still has rows in flight waits for that
  // STORE. Neither unit takes a new op while both hold work, so the STOREs
  // seen here are all older than the waiting LOAD.
  logic wait_store;
  logic skid_empty;
  logic req_valid_q;
  logic gen_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_store <= 1'b0;
    end else begin
      wait_store <= st_busy && (wait_store || ld_accept);
    end
  end

  assign ld_req_pending = next_valid || gen_active || !skid_empty || req_valid_q;
  assign ld_ready = !next_valid && !(st_busy && ld_req_pending) && !rst;

  // ROW ADDRESS GENERATOR

  logic [3:0]  gen_phys;
  logic [31:0] gen_low;         // address bits 31:0
  logic [31:0] gen_high_q;      // address bits 63:32 before the pending step
  logic [1:0]  gen_high_step;   // +1, 0 or -1, not yet added to gen_high_q
  logic [31:0] gen_high;
  logic [32:0] gen_low_sum;
  logic [31:0] gen_high_next;   // gen_high + 1
  logic [25:0] gen_line_low_next;
  logic        gen_line_carry;
  logic [31:0] gen_stride;
  logic [6:0]  gen_colsb;
  logic [3:0]  gen_row;
  logic [4:0]  gen_rows_left;
  logic        gen_second;
  logic [57:0] gen_second_line;
  logic        gen_split;
  logic        gen_issue;
  logic        gen_row_done;
  logic        gen_last;
  logic        skid_full;
  logic        tag_full;
  logic [57:0] gen_line;
  load_tag_t   gen_tag;
  logic        gen_clk;
  logic        gen_step_clk;
  logic        gen_second_clk;

  assign gen_split = ({1'b0, gen_low[5:0]} + gen_colsb) > 7'd64;
  assign gen_issue = gen_active && !wait_store && !wb_due[gen_phys[3]] && !skid_full && !tag_full;
  assign gen_row_done = gen_issue && (gen_second || !gen_split);
  assign gen_last = gen_row_done && gen_rows_left == 5'd1;
  assign gen_start = next_valid && (!gen_active || gen_last);
  assign gen_line = gen_second ? gen_second_line : {gen_high, gen_low[31:6]};

  assign gen_tag.phys = gen_phys;
  assign gen_tag.row = gen_row;
  assign gen_tag.offset = gen_low[5:0];
  assign gen_tag.colsb = gen_colsb;
  assign gen_tag.hold = gen_split && !gen_second;
  assign gen_tag.merge = gen_second;
  assign gen_tag.last = gen_rows_left == 5'd1 && (gen_second || !gen_split);

  always_ff @(posedge clk) begin
    if (rst) begin
      gen_active <= 1'b0;
    end else if (gen_start) begin
      gen_active <= 1'b1;
    end else if (gen_last) begin
      gen_active <= 1'b0;
    end
  end

  // The stride is added to the low word only. Its carry and the sign of the
  // stride become a step of the high word that is added in the next cycle,
  // which keeps a 64-bit carry chain out of the row loop.
  assign gen_high = gen_high_q + {{30{gen_high_step[1]}}, gen_high_step};
  assign gen_low_sum = {1'b0, gen_low} + {1'b0, gen_stride};

  trf_clock_gate u_gen_gate (
    .clk         (clk),
    .enable      (gen_start),
    .test_enable (scan_en),
    .gated_clk   (gen_clk)
  );

  trf_clock_gate u_gen_step_gate (
    .clk         (clk),
    .enable      (gen_start || gen_row_done),
    .test_enable (scan_en),
    .gated_clk   (gen_step_clk)
  );

  always_ff @(posedge gen_clk) begin
    gen_phys <= next_phys;
    gen_stride <= next_stride;
    gen_colsb <= next_colsb;
  end

  always_ff @(posedge gen_step_clk) begin
    if (gen_start) begin
      gen_low <= next_base[31:0];
      gen_high_q <= next_base[63:32];
      gen_high_step <= 2'd0;
      gen_row <= 4'd0;
      gen_rows_left <= next_rows;
    end else begin
      gen_low <= gen_low_sum[31:0];
      gen_high_q <= gen_high;
      gen_high_step <= {1'b0, gen_low_sum[32]} - {1'b0, gen_stride[31]};
      gen_row <= gen_row + 4'd1;
      gen_rows_left <= gen_rows_left - 5'd1;
    end
  end

  // The second line of a split row is computed a cycle ahead, so the
  // request path carries no incrementer.
  assign gen_high_next = gen_high_q + {30'd0, gen_high_step + 2'd1};
  assign {gen_line_carry, gen_line_low_next} = {1'b0, gen_low[31:6]} + 27'd1;

  always_ff @(posedge clk) begin
    if (rst || gen_start) begin
      gen_second <= 1'b0;
    end else if (gen_issue) begin
      gen_second <= gen_split && !gen_second;
    end
  end

  trf_clock_gate u_gen_second_gate (
    .clk         (clk),
    .enable      (gen_issue && gen_split && !gen_second),
    .test_enable (scan_en),
    .gated_clk   (gen_second_clk)
  );

  always_ff @(posedge gen_second_clk) begin
    gen_second_line <= {gen_line_carry ? gen_high_next : gen_high, gen_line_low_next};
  end

  // REQUEST SKID BUFFER

  // The generator sees only registered state, so two entries cover the
  // cycle in which cache_req_ready falls.
  logic [1:0][57:0] skid_line;
  logic             skid_wr_ptr;
  logic             skid_rd_ptr;
  logic [1:0]       skid_count;
  logic             skid_pop;

  assign skid_empty = skid_count == 2'd0;
  assign skid_full = skid_count == 2'd2;
  assign skid_pop = !skid_empty && (!req_valid_q || cache_req_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_wr_ptr <= 1'b0;
      skid_rd_ptr <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (gen_issue) begin
        skid_wr_ptr <= !skid_wr_ptr;
      end
      if (skid_pop) begin
        skid_rd_ptr <= !skid_rd_ptr;
      end
      skid_count <= skid_count + 2'(gen_issue) - 2'(skid_pop);
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_skid_entry
    logic        write_here;
    logic        entry_clk;
    logic [57:0] line_q;

    assign write_here = gen_issue && skid_wr_ptr == 1'(k);

    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_q <= gen_line;
    end

    assign skid_line[k] = line_q;
  end

  // REQUEST PORT REGISTER

  logic [57:0] req_line;
  logic        req_clk;
  logic        req_accept_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= 1'b0;
    end else if (!req_valid_q || cache_req_ready) begin
      req_valid_q <= !skid_empty;
    end
  end

  // cache_req_ready decides the hold in its own cycle, through this gate's
  // enable.
  trf_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (skid_pop),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_line <= skid_line[skid_rd_ptr];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_accept_q <= 1'b0;
    end else begin
      req_accept_q <= req_valid_q && cache_req_ready;
    end
  end

  assign cache_req_valid = req_valid_q && !rst;
  assign cache_req_addr = {req_line, 6'd0};

  // TRACKING FIFO

  // Tags are written when the request is generated. The outstanding count
  // covers only accepted requests and decides which responses are taken.
  load_tag_t [TAG_DEPTH-1:0] tag_mem;
  logic [TAG_PTR-1:0]        tag_wr_ptr;
  logic [TAG_PTR-1:0]        tag_rd_ptr;
  logic [TAG_PTR:0]          tag_count;
  logic [TAG_PTR:0]          outstanding;
  logic                      rsp_take;

  assign tag_full = tag_count == (TAG_PTR + 1)'(TAG_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_wr_ptr <= '0;
      tag_rd_ptr <= '0;
      tag_count <= '0;
      outstanding <= '0;
    end else begin
      if (gen_issue) begin
        tag_wr_ptr <= tag_wr_ptr + 1'b1;
      end
      if (rsp_take) begin
        tag_rd_ptr <= tag_rd_ptr + 1'b1;
      end
      tag_count <= tag_count + (TAG_PTR + 1)'(gen_issue) - (TAG_PTR + 1)'(rsp_take);
      outstanding <= outstanding + (TAG_PTR + 1)'(req_accept_q) - (TAG_PTR + 1)'(rsp_take);
    end
  end

  for (genvar k = 0; k < TAG_DEPTH; k++) begin : g_tag_entry
    logic      write_here;
    logic      entry_clk;
    load_tag_t tag_q;

    assign write_here = gen_issue && tag_wr_ptr == TAG_PTR'(k);

    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_q <= gen_tag;
    end

    assign tag_mem[k] = tag_q;
  end

  // The head register keeps the FIFO read mux out of the merge stage. A tag
  // is written at least three cycles before its response can be taken, so
  // the head needs no bypass from the write side.
  load_tag_t          head;
  logic [TAG_PTR-1:0] head_ptr_next;

  assign head_ptr_next = rsp_take ? tag_rd_ptr + 1'b1 : tag_rd_ptr;

  always_ff @(posedge clk) begin
    head <= tag_mem[head_ptr_next];
  end

  // RESPONSE REGISTER

  logic             rsp_valid_q;
  logic [63:0][7:0] rsp_data_q;
  logic [7:0]       rsp_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= cache_rsp_valid;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_rsp_slice
    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (cache_rsp_valid),
      .test_enable (scan_en),
      .gated_clk   (rsp_clk[s])
    );

    logic [63:0] slice_q;

    always_ff @(posedge rsp_clk[s]) begin
      slice_q <= cache_rsp_data[64*s +: 64];
    end

    assign rsp_data_q[8*s +: 8] = slice_q;
  end

  // LINE MERGE

  logic             hold_enable;
  logic [63:0][7:0] line_buffer;
  logic [7:0]       line_clk;
  logic [63:0][7:0] merged;
  logic [1:0]       merge_valid;

  // A response with nothing outstanding is dropped here.
  assign rsp_take = rsp_valid_q && outstanding != '0;
  assign hold_enable = rsp_take && head.hold;

  for (genvar s = 0; s < 8; s++) begin : g_line_slice
    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_enable),
      .test_enable (scan_en),
      .gated_clk   (line_clk[s])
    );

    logic [63:0] slice_q;

    always_ff @(posedge line_clk[s]) begin
      slice_q <= rsp_data_q[8*s +: 8];
    end

    assign line_buffer[8*s +: 8] = slice_q;
  end

  // Bytes from the row offset up come from the first line and the bytes
  // below it from the second, so one rotation yields the whole row.
  logic [63:0] from_first;

  assign from_first = head.merge ? {64{1'b1}} << head.offset : 64'd0;

  for (genvar b = 0; b < 64; b++) begin : g_merge_byte
    assign merged[b] = from_first[b] ? line_buffer[b] : rsp_data_q[b];
  end

  assign merge_valid[0] = rsp_take && !head.hold && !head.phys[3];
  assign merge_valid[1] = rsp_take && !head.hold && head.phys[3];

  // ROTATE AND MASK

  logic [1:0] row_valid;
  logic [7:0] row_tag;

  trf_rotator #(
    .TAG_WIDTH (8)
  ) u_rotator (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (merge_valid),
    .in_data   (merged),
    .in_shift  (head.offset),
    .in_colsb  (head.colsb),
    .in_tag    ({head.last, head.phys[2:0], head.row}),
    .out_valid (row_valid),
    .out_data  (ld_wr_data),
    .out_mask  (ld_wr_mask),
    .out_tag   (row_tag)
  );

  assign ld_wr_valid = row_valid;
  assign ld_wr_addr = row_tag[6:0];

  // DONE AND BUSY

  // ld_done is high in the cycle in which the last row is at the SRAM
  // write pins, one cycle after ld_wr_valid.
  logic [1:0][5:0] busy_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_done <= 1'b0;
    end else begin
      ld_done <= |row_valid && row_tag[7];
    end
  end

  always_ff @(posedge clk) begin
    ld_done_phys <= {row_valid[1], row_tag[6:4]};
  end

  for (genvar g = 0; g < 2; g++) begin : g_busy
    logic add;
    logic remove;

    assign add = ld_accept && ld_phys[3] == 1'(g);
    assign remove = ld_done && ld_done_phys[3] == 1'(g);

    always_ff @(posedge clk) begin
      if (rst) begin
        busy_count[g] <= 6'd0;
      end else begin
        busy_count[g] <= busy_count[g] + 6'(add) - 6'(remove);
      end
    end

    assign ld_busy[g] = busy_count[g] != 6'd0;
  end

  // CHECKS

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (ld_accept) begin
        assert (ld_rows != 5'd0 && ld_rows <= 5'd16);
        assert (ld_colsb != 7'd0 && ld_colsb <= 7'd64);
      end
      assert (outstanding <= tag_count);
    end
  end

endmodule
