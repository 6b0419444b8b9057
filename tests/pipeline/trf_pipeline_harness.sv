`timescale 1ns / 1ps

module trf_pipeline_harness #(
  parameter int LANES = 16
);

  localparam int ARRAY_LATENCY = 8;
  localparam int CACHE_LATENCY = 4;
  localparam int ROWS = 16;
  localparam int CYCLE_LIMIT = 2000;

  localparam logic [63:0] A_BASE = 64'h0000_0000_0001_0000;
  localparam logic [63:0] B_BASE = 64'h0000_0000_0002_0000;
  localparam logic [63:0] C_BASE = 64'h0000_0000_0003_0000;

  // CLOCK AND PORTS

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

  trf #(
    .LANES         (LANES),
    .ARRAY_LATENCY (ARRAY_LATENCY)
  ) dut (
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
    .cache_st_ready  (1'b1),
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
  // Every byte of a line is a hash of its address, so each loaded row is
  // unique and a row read at the SRAM pins is recognised by its data.

  function automatic logic [511:0] line_data(logic [63:0] address);
    logic [511:0] line;
    for (int index = 0; index < 64; index++) begin
      logic [31:0] mixed;
      mixed = 32'(address + 64'(index)) * 32'h9E37_79B1;
      line[8*index+:8] = mixed[23:16] ^ mixed[31:24];
    end
    return line;
  endfunction

  logic [63:0] pending_address [$];
  int          pending_due [$];

  always @(posedge clk) begin
    if (cache_req_valid && cache_req_ready) begin
      pending_address.push_back(cache_req_addr);
      pending_due.push_back(cycle + CACHE_LATENCY);
    end
    if (pending_due.size() > 0 && pending_due[0] <= cycle) begin
      cache_rsp_valid <= 1'b1;
      cache_rsp_data <= line_data(pending_address.pop_front());
      void'(pending_due.pop_front());
    end else begin
      cache_rsp_valid <= 1'b0;
    end
  end

  // ARRAY
  // Every sum is 1.0, returned ARRAY_LATENCY cycles after its A row.

  int sum_due [$];

  always @(posedge clk) begin
    if (array_a_valid) begin
      sum_due.push_back(cycle + ARRAY_LATENCY);
    end
    if (sum_due.size() > 0 && sum_due[0] == cycle + 1) begin
      array_sum_data <= {16{32'h3F80_0000}};
      void'(sum_due.pop_front());
    end else begin
      array_sum_data <= '0;
    end
  end

  // SRAM PINS
  // The read address and enable are sampled at the edge that ends cycle 0,
  // and the word read is on rdata_out from the next edge on.

  logic [1:0][7:0]      read_enable;
  logic [1:0][7:0][6:0] read_address;
  logic [1:0][511:0]    read_data;
  logic [1:0][7:0]      write_enable;
  logic [1:0][7:0][6:0] write_address;

  for (genvar slice = 0; slice < 8; slice++) begin : g_probe
    assign read_enable[0][slice] = dut.u_group_0.g_slice[slice].u_sram.u_macro.ren_in;
    assign read_enable[1][slice] = dut.u_group_1.g_slice[slice].u_sram.u_macro.ren_in;
    assign read_address[0][slice] = dut.u_group_0.g_slice[slice].u_sram.u_macro.raddr_in;
    assign read_address[1][slice] = dut.u_group_1.g_slice[slice].u_sram.u_macro.raddr_in;
    assign read_data[0][64*slice+:64] = dut.u_group_0.g_slice[slice].u_sram.u_macro.rdata_out;
    assign read_data[1][64*slice+:64] = dut.u_group_1.g_slice[slice].u_sram.u_macro.rdata_out;
    assign write_enable[0][slice] = dut.u_group_0.g_slice[slice].u_sram.u_macro.wen_in;
    assign write_enable[1][slice] = dut.u_group_1.g_slice[slice].u_sram.u_macro.wen_in;
    assign write_address[0][slice] = dut.u_group_0.g_slice[slice].u_sram.u_macro.waddr_in;
    assign write_address[1][slice] = dut.u_group_1.g_slice[slice].u_sram.u_macro.waddr_in;
  end

  // MEASUREMENT

  bit          measuring = 1'b0;
  bit [1:0]    last_read;
  int          last_read_cycle [2];
  logic [6:0]  last_read_address [2];

  int          a_read_cycle [ROWS];
  int          c_read_cycle [ROWS];
  int          c_read_group [ROWS];
  logic [6:0]  c_read_address [ROWS];
  int          a_depth [ROWS];
  int          c_depth [ROWS];
  int          errors = 0;

  initial begin
    for (int row = 0; row < ROWS; row++) begin
      a_read_cycle[row] = -1;
      c_read_cycle[row] = -1;
      c_read_group[row] = -1;
      a_depth[row] = -1;
      c_depth[row] = -1;
    end
  end

  always @(posedge clk) begin
    if (measuring) begin
      // A read whose word is row r of A or C is that row's read.
      for (int group = 0; group < 2; group++) begin
        if (last_read[group]) begin
          for (int row = 0; row < ROWS; row++) begin
            if (read_data[group] === line_data(A_BASE + 64'(64 * row)) && a_read_cycle[row] < 0) begin
              a_read_cycle[row] = last_read_cycle[group];
            end
            if (read_data[group] === line_data(C_BASE + 64'(64 * row)) && c_read_cycle[row] < 0) begin
              c_read_cycle[row] = last_read_cycle[group];
              c_read_group[row] = group;
              c_read_address[row] = last_read_address[group];
            end
          end
        end
        if (read_enable[group] != 8'h00 && read_enable[group] != 8'hFF) begin
          $display("ERROR cycle %0d: group %0d reads in slices %b only", cycle, group, read_enable[group]);
          errors++;
        end
        last_read[group] = read_enable[group][0];
        last_read_cycle[group] = cycle;
        last_read_address[group] = read_address[group][0];
      end

      // The first write of a C row's address after its read is its write-back.
      for (int row = 0; row < ROWS; row++) begin
        if (c_read_cycle[row] >= 0 && c_depth[row] < 0) begin
          if (write_enable[c_read_group[row]] != 8'h00 && write_address[c_read_group[row]][0] == c_read_address[row]) begin
            c_depth[row] = cycle - c_read_cycle[row];
          end
        end
      end

      // The A row on the port is matched to its read by its data.
      if (array_a_valid) begin
        int found;
        found = 0;
        for (int row = 0; row < ROWS; row++) begin
          if (array_a_data === line_data(A_BASE + 64'(64 * row))) begin
            found = 1;
            if (a_read_cycle[row] < 0) begin
              $display("ERROR cycle %0d: A row %0d on the port was never read at the SRAM pins", cycle, row);
              errors++;
            end else if (a_depth[row] < 0) begin
              a_depth[row] = cycle - a_read_cycle[row];
            end
          end
        end
        if (!found) begin
          $display("ERROR cycle %0d: the A row on the port is no row of A", cycle);
          errors++;
        end
      end
    end
  end

  // OPS

  task automatic send(logic [127:0] op);
    op_valid <= 1'b1;
    op_data <= op;
    @(posedge clk);
    while (!op_ready) @(posedge clk);
    op_valid <= 1'b0;
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    @(posedge clk);
    while (!op_idle) begin
      @(posedge clk);
      waited++;
      if (waited > CYCLE_LIMIT) begin
        $fatal(1, "ERROR cycle %0d: op_idle did not rise", cycle);
      end
    end
  endtask

  function automatic logic [127:0] config_op();
    logic [127:0] op;
    op = '0;
    op[3:0] = 4'h1;
    for (int tile = 0; tile < 8; tile++) begin
      op[32 + 12 * tile +: 5] = 5'd16;
      op[32 + 12 * tile + 5 +: 7] = 7'd64;
    end
    return op;
  endfunction

  function automatic logic [127:0] load_op(int tile, logic [63:0] base);
    return {base, 32'd64, 25'd0, 3'(tile), 4'h2};
  endfunction

  function automatic logic [127:0] mma_op(int c, int a, int b);
    return {113'd0, 3'(b), 1'b0, 3'(a), 1'b0, 3'(c), 4'h5};
  endfunction

  // REPORT

  function automatic void report();
    int a_worst;
    int c_worst;
    a_worst = -1;
    c_worst = -1;
    for (int row = 0; row < ROWS; row++) begin
      if (a_depth[row] < 0) begin
        $display("ERROR: A row %0d never reached the array port", row);
        errors++;
      end
      if (c_depth[row] < 0) begin
        $display("ERROR: C row %0d was never written back", row);
        errors++;
      end
      a_worst = a_depth[row] > a_worst ? a_depth[row] : a_worst;
      c_worst = c_depth[row] > c_worst ? c_depth[row] : c_worst;
      $display("row %2d: A read in cycle %0d, on the port %0d cycles later; C read in group %0d cycle %0d, written back %0d cycles later",
               row, a_read_cycle[row], a_depth[row], c_read_group[row], c_read_cycle[row], c_depth[row]);
    end
    $display("MEASURED lanes %0d a_read_to_port %0d c_read_to_write %0d errors %0d", LANES, a_worst, c_worst, errors);
  endfunction

  // SEQUENCE
  // A first pass on the zero C makes T0 an accumulator, so its load goes to
  // the group opposite A. The measured pass then reads every row of A and C
  // at the SRAM pins, with no load in the same cycles.

  initial begin
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    send(config_op());
    send(load_op(1, A_BASE));
    send(load_op(2, B_BASE));
    send(mma_op(0, 1, 2));
    wait_idle();
    send(load_op(0, C_BASE));
    wait_idle();

    measuring = 1'b1;
    send(mma_op(0, 1, 2));
    wait_idle();
    repeat (4) @(posedge clk);

    report();
    $finish;
  end

  initial begin
    #(CYCLE_LIMIT * 10);
    $fatal(1, "ERROR: time-out after %0d cycles", cycle);
  end

endmodule
