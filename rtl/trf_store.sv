// Tile store path: row reads on credits, a row buffer and the cache store port.
module trf_store #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // STORE COMMAND
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [3:0]   st_phys,
  input  logic         st_zero,
  input  logic [63:0]  st_base,
  input  logic [31:0]  st_stride,
  input  logic [4:0]   st_rows,
  input  logic [6:0]   st_colsb,

  // ROW READS
  output logic         st_rd_req,
  output logic [3:0]   st_rd_phys,
  output logic [3:0]   st_rd_row,
  input  logic         st_rd_grant,
  input  logic [511:0] rd_q_g0,
  input  logic [511:0] rd_q_g1,
  output logic [15:0]  st_reading,
  output logic         st_done,
  output logic [3:0]   st_done_phys,

  // MEMORY ORDER
  input  logic         ld_req_pending,
  output logic         st_busy,

  // CACHE PORT
  output logic         cache_st_valid,
  input  logic         cache_st_ready,
  output logic [63:0]  cache_st_addr,
  output logic [511:0] cache_st_data,
  output logic [63:0]  cache_st_mask
);

  localparam int PTR = $clog2(DEPTH);

  // READER

  logic        st_accept;
  logic        rd_active;
  logic [3:0]  rd_phys;
  logic        rd_zero;
  logic [31:0] rd_low;          // address bits 31:0
  logic [31:0] rd_high_q;       // address bits 63:32 before the pending step
  logic [1:0]  rd_high_step;    // +1, 0 or -1, not yet added to rd_high_q
  logic [31:0] rd_high;
  logic [32:0] rd_low_sum;
  logic [31:0] rd_stride;
  logic [3:0]  rd_row;
  logic [4:0]  rd_rows_left;
  logic [6:0]  rd_colsb;
  logic        credit;
  logic        issue;
  logic        issue_last;
  logic        wait_load;
  logic        st_valid_q;
  logic [PTR:0] buffer_count;
  logic        rd_clk;
  logic        rd_step_clk;
  logic        reading_clk;

  assign st_accept = st_valid && st_ready;
  assign st_busy = rd_active || buffer_count != '0 || st_valid_q;
  assign st_ready = !rd_active && !(st_busy && ld_req_pending) && !rst;

  // Each issued row owns a buffer entry from its grant on, so a row is read
  // only when its entry is free.
  assign credit = buffer_count != (PTR + 1)'(DEPTH);
  assign st_rd_req = rd_active && !rd_zero && credit;
  assign st_rd_phys = rd_phys;
  assign st_rd_row = rd_row;

  // A zero tile is not read. Its rows pass the read pipeline without a grant
  // to keep their place behind earlier rows.
  assign issue = rd_active && credit && (rd_zero || st_rd_grant);
  assign issue_last = issue && rd_rows_left == 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_active <= 1'b0;
    end else if (st_accept) begin
      rd_active <= 1'b1;
    end else if (issue_last) begin
      rd_active <= 1'b0;
    end
  end

  // The stride is added to the low word. Its carry and the stride's sign
  // reach the high word a cycle later, as in the load unit.
  assign rd_high = rd_high_q + {{30{rd_high_step[1]}}, rd_high_step};
  assign rd_low_sum = {1'b0, rd_low} + {1'b0, rd_stride};

  trf_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (st_accept),
    .test_enable (scan_en),
    .gated_clk   (rd_clk)
  );

  trf_clock_gate u_rd_step_gate (
    .clk         (clk),
    .enable      (st_accept || issue),
    .test_enable (scan_en),
    .gated_clk   (rd_step_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_phys <= st_phys;
    rd_zero <= st_zero;
    rd_stride <= st_stride;
    rd_colsb <= st_colsb;
  end

  always_ff @(posedge rd_step_clk) begin
    if (st_accept) begin
      rd_low <= st_base[31:0];
      rd_high_q <= st_base[63:32];
      rd_high_step <= 2'd0;
      rd_row <= 4'd0;
      rd_rows_left <= st_rows;
    end else begin
      rd_low <= rd_low_sum[31:0];
      rd_high_q <= rd_high;
      rd_high_step <= {1'b0, rd_low_sum[32]} - {1'b0, rd_stride[31]};
      rd_row <= rd_row + 4'd1;
      rd_rows_left <= rd_rows_left - 5'd1;
    end
  end

  // The gate opens in reset too, so that the reset clears the bits.
  trf_clock_gate u_reading_gate (
    .clk         (clk),
    .enable      (rst || st_accept || issue_last),
    .test_enable (scan_en),
    .gated_clk   (reading_clk)
  );

  always_ff @(posedge reading_clk) begin
    if (rst) begin
      st_reading <= 16'd0;
    end else if (st_accept) begin
      st_reading <= st_zero ? 16'd0 : 16'd1 << st_phys;
    end else begin
      st_reading <= 16'd0;
    end
  end

  // st_done is high in the cycle in which the last row address is at the
  // SRAM pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      st_done <= 1'b0;
    end else begin
      st_done <= issue_last && !rd_zero;
    end
  end

  always_ff @(posedge clk) begin
    st_done_phys <= rd_phys;
  end

  // MEMORY ORDER

  // A STORE accepted while a LOAD still has requests to send waits for that
  // LOAD before its first row goes to the port.
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_load <= 1'b0;
    end else begin
      wait_load <= ld_req_pending && (wait_load || st_accept);
    end
  end

  // READ PIPELINE

  // Stage 1 is the cycle with the address at the SRAM pins, stage 3 the
  // cycle with the row in the group's read data register.
  logic [3:1]          pipe_valid;
  logic [3:1][PTR-1:0] pipe_entry;
  logic [3:1]          pipe_group;
  logic [3:1]          pipe_zero;
  logic [3:1][6:0]     pipe_colsb;
  logic [63:0]         pipe_addr;
  logic [PTR-1:0]      alloc_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[2:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_entry <= {pipe_entry[2:1], alloc_ptr};
    pipe_group <= {pipe_group[2:1], rd_phys[3]};
    pipe_zero <= {pipe_zero[2:1], rd_zero};
    pipe_colsb <= {pipe_colsb[2:1], rd_colsb};
    pipe_addr <= {rd_high, rd_low};
  end

  // ROW MASK

  logic [63:0]      keep;
  logic [63:0][7:0] row_in;

  for (genvar b = 0; b < 64; b++) begin : g_keep
    assign keep[b] = !pipe_zero[3] && 7'(b) < pipe_colsb[3];
    assign row_in[b] = keep[b] ? (pipe_group[3] ? rd_q_g1[8*b +: 8] : rd_q_g0[8*b +: 8]) : 8'd0;
  end

  // ROW BUFFER

  logic [DEPTH-1:0][63:0][7:0] buffer_data;
  logic [DEPTH-1:0][63:0]      buffer_addr;
  logic [DEPTH-1:0][6:0]       buffer_colsb;
  logic [DEPTH-1:0]            buffer_ready;
  logic [PTR-1:0]              head_ptr;
  logic                        head_ok;
  logic                        port_load;
  logic                        pop_q;

  assign head_ok = buffer_ready[head_ptr] && !wait_load;
  assign port_load = head_ok && (!st_valid_q || cache_st_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= '0;
      head_ptr <= '0;
      pop_q <= 1'b0;
    end else begin
      if (issue) begin
        alloc_ptr <= alloc_ptr == PTR'(DEPTH - 1) ? '0 : alloc_ptr + 1'b1;
      end
      if (port_load) begin
        head_ptr <= head_ptr == PTR'(DEPTH - 1) ? '0 : head_ptr + 1'b1;
      end
      pop_q <= port_load;
    end
  end

  // The count frees an entry a cycle after it leaves, from a registered
  // copy, to keep cache_st_ready off the credit logic.
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count + (PTR + 1)'(issue) - (PTR + 1)'(pop_q);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic       claim_here;
    logic       fill_here;
    logic       entry_clk;
    logic [7:0] data_clk;

    assign claim_here = pipe_valid[1] && pipe_entry[1] == PTR'(e);
    assign fill_here = pipe_valid[3] && pipe_entry[3] == PTR'(e);

    always_ff @(posedge clk) begin
      if (rst) begin
        buffer_ready[e] <= 1'b0;
      end else if (fill_here) begin
        buffer_ready[e] <= 1'b1;
      end else if (port_load && head_ptr == PTR'(e)) begin
        buffer_ready[e] <= 1'b0;
      end
    end

    trf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (claim_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] addr_q;
    logic [6:0]  colsb_q;

    always_ff @(posedge entry_clk) begin
      addr_q <= pipe_addr;
      colsb_q <= pipe_colsb[1];
    end

    assign buffer_addr[e] = addr_q;
    assign buffer_colsb[e] = colsb_q;

    for (genvar s = 0; s < 8; s++) begin : g_slice
      trf_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill_here),
        .test_enable (scan_en),
        .gated_clk   (data_clk[s])
      );

      logic [63:0] slice_q;

      always_ff @(posedge data_clk[s]) begin
        slice_q <= row_in[8*s +: 8];
      end

      assign buffer_data[e][8*s +: 8] = slice_q;
    end
  end

  // STORE PORT REGISTER

  // cache_st_ready decides the port register's hold in the same cycle,
  // through the enables of the bank's clock gates.
  logic [63:0][7:0] port_data;
  logic [63:0]      port_addr;
  logic [63:0]      port_mask;
  logic [7:0]       port_clk;
  logic             port_meta_clk;
  logic [63:0]      head_mask;

  for (genvar b = 0; b < 64; b++) begin : g_head_mask
    assign head_mask[b] = 7'(b) < buffer_colsb[head_ptr];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_valid_q <= 1'b0;
    end else if (!st_valid_q || cache_st_ready) begin
      st_valid_q <= head_ok;
    end
  end

  trf_clock_gate u_port_meta_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_meta_clk)
  );

  always_ff @(posedge port_meta_clk) begin
    port_addr <= buffer_addr[head_ptr];
    port_mask <= head_mask;
  end

  for (genvar s = 0; s < 8; s++) begin : g_port_slice
    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_load),
      .test_enable (scan_en),
      .gated_clk   (port_clk[s])
    );

    logic [63:0] slice_q;

    always_ff @(posedge port_clk[s]) begin
      slice_q <= buffer_data[head_ptr][8*s +: 8];
    end

    assign port_data[8*s +: 8] = slice_q;
  end

  assign cache_st_valid = st_valid_q && !rst;
  assign cache_st_addr = port_addr;
  assign cache_st_data = port_data;
  assign cache_st_mask = port_mask;

  // CHECKS

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (st_accept) begin
        assert (st_rows != 5'd0 && st_rows <= 5'd16);
        assert (st_colsb != 7'd0 && st_colsb <= 7'd64);
      end
      if (st_rd_grant) begin
        assert (st_rd_req);
      end
      if (pipe_valid[3]) begin
        assert (!buffer_ready[pipe_entry[3]]);
      end
    end
  end

endmodule
