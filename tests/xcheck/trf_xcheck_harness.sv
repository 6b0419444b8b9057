`timescale 1ns / 1ps

module trf_xcheck_harness;

  localparam int ARRAY_LATENCY = 8;
  localparam int CACHE_LATENCY = 3;
  localparam int RESET_DELAY = 3;            // rst_n sampled low to internal reset
  localparam int IDLE_LIMIT = 3000;

  // CLOCK AND PORTS
  // Every input is known from the start and every register is not.

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic         op_valid = 1'b0;
  logic         op_ready;
  logic [127:0] op_data = '0;
  logic         op_idle;
  logic         cache_req_valid;
  logic         cache_req_ready = 1'b1;
  logic [63:0]  cache_req_addr;
  logic         cache_rsp_valid = 1'b0;
  logic [511:0] cache_rsp_data = '0;
  logic         cache_st_valid;
  logic         cache_st_ready = 1'b1;
  logic [63:0]  cache_st_addr;
  logic [511:0] cache_st_data;
  logic [63:0]  cache_st_mask;
  logic         array_a_valid;
  logic         array_a_buf;
  logic [511:0] array_a_data;
  logic         array_b_valid;
  logic         array_b_buf;
  logic [3:0]   array_b_row;
  logic [511:0] array_b_data;
  logic [511:0] array_sum_data = '0;
  logic [15:0]  scan_out;

  trf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_data         (op_data),
    .op_idle         (op_idle),
    .cache_req_valid (cache_req_valid),
    .cache_req_ready (cache_req_ready),
    .cache_req_addr  (cache_req_addr),
    .cache_rsp_valid (cache_rsp_valid),
    .cache_rsp_data  (cache_rsp_data),
    .cache_st_valid  (cache_st_valid),
    .cache_st_ready  (cache_st_ready),
    .cache_st_addr   (cache_st_addr),
    .cache_st_data   (cache_st_data),
    .cache_st_mask   (cache_st_mask),
    .array_a_valid   (array_a_valid),
    .array_a_buf     (array_a_buf),
    .array_a_data    (array_a_data),
    .array_b_valid   (array_b_valid),
    .array_b_buf     (array_b_buf),
    .array_b_row     (array_b_row),
    .array_b_data    (array_b_data),
    .array_sum_data  (array_sum_data),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // CACHE
  // A response comes only for a request still outstanding, and the reset of
  // the block makes the cache forget its requests too.

  int pending_due [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      pending_due.delete();
      cache_rsp_valid <= 1'b0;
    end else begin
      if (cache_req_valid === 1'b1 && cache_req_ready) begin
        pending_due.push_back(cycle + CACHE_LATENCY);
      end
      if (pending_due.size() > 0 && pending_due[0] <= cycle) begin
        cache_rsp_valid <= 1'b1;
        cache_rsp_data <= {16{32'h3F80_0000 + 32'(cycle)}};
        void'(pending_due.pop_front());
      end else begin
        cache_rsp_valid <= 1'b0;
      end
    end
    cache_st_ready <= cycle % 5 != 3;
  end

  // ARRAY

  int sum_due [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      sum_due.delete();
    end else if (array_a_valid === 1'b1) begin
      sum_due.push_back(cycle + ARRAY_LATENCY);
    end
    if (sum_due.size() > 0 && sum_due[0] == cycle + 1) begin
      array_sum_data <= {16{32'h4000_0000}};
      void'(sum_due.pop_front());
    end
  end

  // CONTROL OUTPUTS
  // Checked in the middle of every cycle from the first cycle of the
  // internal reset on.

  int reset_start = -1;
  int checked = 0;
  int unknown = 0;
  int requests = 0;
  int store_rows = 0;
  int a_rows = 0;
  int b_rows = 0;
  logic [5:0] outputs;

  always @(posedge clk) begin
    requests += int'(cache_req_valid === 1'b1 && cache_req_ready);
    store_rows += int'(cache_st_valid === 1'b1 && cache_st_ready);
    a_rows += int'(array_a_valid === 1'b1);
    b_rows += int'(array_b_valid === 1'b1);
  end

  always @(posedge clk) begin
    if (!rst_n && reset_start < 0) begin
      reset_start = cycle + RESET_DELAY;
    end
  end

  always @(negedge clk) begin
    outputs = {op_ready, op_idle, cache_req_valid, cache_st_valid, array_a_valid, array_b_valid};
    if (reset_start >= 0 && cycle >= reset_start) begin
      checked++;
      if ($isunknown(outputs)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("ERROR cycle %0d: op_ready %b op_idle %b cache_req_valid %b cache_st_valid %b array_a_valid %b array_b_valid %b",
                   cycle, op_ready, op_idle, cache_req_valid, cache_st_valid, array_a_valid, array_b_valid);
        end
      end
    end
  end

  // OPS

  task automatic send(logic [127:0] op);
    op_valid <= 1'b1;
    op_data <= op;
    @(posedge clk);
    while (op_ready !== 1'b1) @(posedge clk);
    op_valid <= 1'b0;
    op_data <= '0;
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    @(posedge clk);
    while (op_idle !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > IDLE_LIMIT) begin
        $fatal(1, "ERROR cycle %0d: op_idle did not rise", cycle);
      end
    end
  endtask

  task automatic reset(int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  function automatic logic [127:0] config_op(int rows, int colsb);
    logic [127:0] op;
    op = '0;
    op[3:0] = 4'h1;
    for (int tile = 0; tile < 8; tile++) begin
      op[32 + 12 * tile +: 5] = 5'(rows);
      op[32 + 12 * tile + 5 +: 7] = 7'(colsb);
    end
    return op;
  endfunction

  function automatic logic [127:0] memory_op(logic [3:0] opcode, int tile, logic [63:0] base, int stride);
    return {base, 32'(stride), 25'd0, 3'(tile), opcode};
  endfunction

  function automatic logic [127:0] mma_op(int c, int a, int b);
    return {113'd0, 3'(b), 1'b0, 3'(a), 1'b0, 3'(c), 4'h5};
  endfunction

  // SEQUENCE
  // A reset from power-up, a short workload, a second reset in the middle of
  // a pass and a load, and a few ops after it.

  initial begin
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;

    send(config_op(8, 40));
    send(memory_op(4'h2, 1, 64'h1000, 64));
    send(memory_op(4'h2, 2, 64'h2020, 72));
    send(mma_op(0, 1, 2));
    send(memory_op(4'h3, 0, 64'h8000, 64));
    send(memory_op(4'h4, 1, 64'h0, 0));
    send(mma_op(3, 2, 1));
    wait_idle();

    send(memory_op(4'h2, 4, 64'h4000, -64));
    send(mma_op(0, 2, 2));
    repeat (12) @(posedge clk);
    reset(4);

    send(config_op(16, 64));
    send(memory_op(4'h2, 5, 64'h5000, 64));
    send(mma_op(6, 5, 5));
    send(memory_op(4'h3, 6, 64'h6000, 64));
    wait_idle();
    repeat (4) @(posedge clk);

    $display("traffic: %0d line requests, %0d store rows, %0d A rows, %0d B rows", requests, store_rows, a_rows, b_rows);
    $display("MEASURED checked %0d unknown %0d", checked, unknown);
    $finish;
  end

endmodule
