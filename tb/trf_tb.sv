`timescale 1ns / 1ps

module trf_tb;
  import trf_ref_pkg::*;
  import trf_tb_pkg::*;
  import trf_sram_count_pkg::*;

  localparam int ARRAY_LATENCY = 8;
  localparam int IDLE_LIMIT = 24;            // cycles from the last port event to op_idle
  localparam logic [63:0] FINAL_BASE = 64'h0000_0000_4000_0000;

  // CLOCK AND RESET

  real period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT

  logic op_valid = 1'b0;
  logic op_ready;
  logic [127:0] op_data = '0;
  logic op_idle;
  logic cache_req_valid;
  logic cache_req_ready = 1'b0;
  logic [63:0] cache_req_addr;
  logic cache_rsp_valid = 1'b0;
  logic [511:0] cache_rsp_data = '0;
  logic cache_st_valid;
  logic cache_st_ready = 1'b0;
  logic [63:0] cache_st_addr;
  logic [511:0] cache_st_data;
  logic [63:0] cache_st_mask;
  logic array_a_valid;
  logic array_a_buf;
  logic [511:0] array_a_data;
  logic array_b_valid;
  logic array_b_buf;
  logic [3:0] array_b_row;
  logic [511:0] array_b_data;
  logic [511:0] array_sum_data = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  trf dut (
    .clk(clk),
    .rst_n(rst_n),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .op_idle(op_idle),
    .cache_req_valid(cache_req_valid),
    .cache_req_ready(cache_req_ready),
    .cache_req_addr(cache_req_addr),
    .cache_rsp_valid(cache_rsp_valid),
    .cache_rsp_data(cache_rsp_data),
    .cache_st_valid(cache_st_valid),
    .cache_st_ready(cache_st_ready),
    .cache_st_addr(cache_st_addr),
    .cache_st_data(cache_st_data),
    .cache_st_mask(cache_st_mask),
    .array_a_valid(array_a_valid),
    .array_a_buf(array_a_buf),
    .array_a_data(array_a_data),
    .array_b_valid(array_b_valid),
    .array_b_buf(array_b_buf),
    .array_b_row(array_b_row),
    .array_b_data(array_b_data),
    .array_sum_data(array_sum_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE

  trf_ref model = new();
  trf_cache cache = new();
  trf_array array = new();
  trf_random random = new(64'd1);

  logic [127:0] op_queue[$];
  int op_gap_percent = 0;
  bit drop_op;                     // withdraw the offered op, used only around a reset
  bit noise;                       // random bits in the fields that an op does not name
  bit spurious_responses;          // responses while the internal reset is active
  bit stray_response;              // one response while no request is outstanding
  int unsigned op_seq = 1;
  int lanes = 16;
  int step = 1;                    // cycles per C row, 16/LANES

  logic [3:0] low_history = '0;
  bit in_reset;
  bit was_in_reset;
  bit reset_seen;
  longint unsigned reset_count;

  logic prev_req_valid, prev_req_ready;
  logic [63:0] prev_req_addr;
  logic prev_a_valid, prev_b_valid;
  logic prev_st_valid, prev_st_ready;
  logic [63:0] prev_st_addr, prev_st_mask;
  logic [511:0] prev_st_data;

  longint unsigned last_op_cycle;
  longint unsigned last_response_cycle;
  longint unsigned last_sum_cycle;
  longint unsigned last_event_cycle;

  // A beat statistics
  bit measuring;
  longint unsigned measure_first;
  longint unsigned measure_last;
  int unsigned measure_beats;
  bit spacing_watch;
  int unsigned spacing_seq[$];
  longint unsigned spacing_cycle[$];

  int unsigned zeroall_count;
  int unsigned zeroall_busy;       // ZEROALL accepted while requests, store rows and A rows are due

  // kernel sections
  bit kernel_watch;
  int unsigned kernel_a_seq[$];
  longint unsigned kernel_a_cycle[$];
  int kernel_c[int unsigned];                        // C tile of each MMA, by op
  longint unsigned kernel_load_accept[int unsigned]; // cycle each LOAD was accepted, by op
  longint unsigned kernel_load_last[int unsigned];   // cycle of each LOAD's last response, by op
  int unsigned kernel_request_seq[$];                // op of each line request still without a response

  // PORT MONITOR

  function automatic void check_reset_outputs();
    if (op_ready !== 1'b0 || op_idle !== 1'b0 || cache_req_valid !== 1'b0 || cache_st_valid !== 1'b0 ||
        array_a_valid !== 1'b0 || array_b_valid !== 1'b0)
      report_error($sformatf("output high during the internal reset: op_ready %b op_idle %b req %b st %b a %b b %b",
                             op_ready, op_idle, cache_req_valid, cache_st_valid, array_a_valid, array_b_valid));
  endfunction

  function automatic void check_known();
    if ($isunknown({op_ready, op_idle, cache_req_valid, cache_st_valid, array_a_valid, array_b_valid}))
      report_error("control output unknown");
    if (cache_req_valid === 1'b1 && $isunknown(cache_req_addr))
      report_error("request address unknown");
    if (cache_st_valid === 1'b1 && $isunknown({cache_st_addr, cache_st_mask}))
      report_error("store address or mask unknown");
    if (array_a_valid === 1'b1 && $isunknown(array_a_buf))
      report_error("A buffer select unknown");
    if (array_b_valid === 1'b1 && $isunknown({array_b_buf, array_b_row}))
      report_error("B buffer select or row unknown");
  endfunction

  // Checks that use the state before this edge's transfers.
  function automatic void check_ports();
    if (!was_in_reset && prev_req_valid && !prev_req_ready &&
        (cache_req_valid !== 1'b1 || cache_req_addr !== prev_req_addr))
      report_error("line request withdrawn or changed before it was accepted");
    if (!was_in_reset && prev_st_valid && !prev_st_ready &&
        (cache_st_valid !== 1'b1 || cache_st_addr !== prev_st_addr || cache_st_data !== prev_st_data ||
         cache_st_mask !== prev_st_mask))
      report_error("store row withdrawn or changed before it was accepted");

    // memory order
    if (cache_req_valid === 1'b1) begin
      if (cache_req_addr[5:0] != 0)
        report_error($sformatf("line request address %h is not line aligned", cache_req_addr));
      if (model.requests.size() == 0)
        report_error($sformatf("line request %h with none expected", cache_req_addr));
      else if (model.stores.size() != 0 && model.stores[0].seq < model.requests[0].seq)
        report_error($sformatf("line request of op %0d offered while store op %0d has rows not accepted",
                               model.requests[0].seq, model.stores[0].seq));
    end
    if (cache_st_valid === 1'b1) begin
      if (model.stores.size() == 0)
        report_error($sformatf("store row %h with none expected", cache_st_addr));
      else if (model.requests.size() != 0 && model.requests[0].seq < model.stores[0].seq)
        report_error($sformatf("store row of op %0d offered while load op %0d has requests not accepted",
                               model.stores[0].seq, model.requests[0].seq));
    end

    // idle
    if (op_idle === 1'b1) begin
      if (model.requests.size() != 0 || model.stores.size() != 0 || model.a_rows.size() != 0)
        report_error($sformatf("op_idle high with work left: %0d requests, %0d store rows, %0d A rows",
                               model.requests.size(), model.stores.size(), model.a_rows.size()));
      else if (cache.pending.size() != 0 || cycle <= last_response_cycle + 1)
        report_error("op_idle high while load rows are still to be written");
      else if (array.sums.size() != 0 || cycle <= last_sum_cycle + 1)
        report_error("op_idle high while C rows are still to be written");
      else if (cycle == last_op_cycle + 1)
        report_error("op_idle high in the cycle after an op was accepted");
    end
  endfunction

  function automatic void take_transfers();
    request_item_t request;
    store_item_t store;
    a_item_t item;
    bit expected;

    // op port
    if (op_valid && op_ready === 1'b1) begin
      if (op_data[3:0] == OP_ZEROALL) begin
        zeroall_count++;
        if (model.requests.size() != 0 && model.stores.size() != 0 && model.a_rows.size() != 0)
          zeroall_busy++;
      end
      if (kernel_watch && op_data[3:0] == OP_MMA)
        kernel_c[op_seq] = int'(op_data[6:4]);
      if (kernel_watch && op_data[3:0] == OP_LOAD)
        kernel_load_accept[op_seq] = cycle;
      model.execute(op_data, op_seq);
      op_seq++;
      last_op_cycle = cycle;
      last_event_cycle = cycle;
    end

    // line requests
    if (cache_req_valid === 1'b1 && cache_req_ready) begin
      if (model.requests.size() != 0) begin
        request = model.requests.pop_front();
        if (kernel_watch)
          kernel_request_seq.push_back(request.seq);
        if (cache_req_addr !== request.address)
          report_error($sformatf("line request %h of op %0d, expected %h", cache_req_addr, request.seq,
                                 request.address));
      end
      cache.accept_request(cache_req_addr, cycle, random);
      last_event_cycle = cycle;
    end

    // store rows
    if (cache_st_valid === 1'b1 && cache_st_ready) begin
      if (model.stores.size() != 0) begin
        store = model.stores.pop_front();
        if (cache_st_addr !== store.address || cache_st_mask !== store.mask || cache_st_data !== store.data)
          report_error($sformatf("store row of op %0d: address %h mask %h, expected %h mask %h%s", store.seq,
                                 cache_st_addr, cache_st_mask, store.address, store.mask,
                                 cache_st_data !== store.data ? describe_row(cache_st_data, store.data) : ""));
      end
      cache.accept_store(cache_st_addr, cache_st_data, cache_st_mask);
      last_event_cycle = cycle;
    end

    // array
    if (array_a_valid === 1'b1) begin
      expected = model.a_rows.size() != 0;
      if (expected) begin
        item = model.a_rows.pop_front();
        if (array_a_data !== item.data)
          report_error($sformatf("A row %0d of op %0d differs%s", item.row, item.seq,
                                 describe_row(array_a_data, item.data)));
      end else begin
        report_error("A row with none expected");
      end
      if (array_b_valid === 1'b1 && array_b_buf == array_a_buf)
        report_error($sformatf("A row and B row on buffer %0d in one cycle", array_a_buf));
      array.a_row(int'(array_a_buf), array_a_data, expected, item, cycle);
      if (measuring) begin
        if (measure_beats == 0)
          measure_first = cycle;
        measure_last = cycle;
        measure_beats++;
      end
      if (spacing_watch) begin
        spacing_seq.push_back(item.seq);
        spacing_cycle.push_back(cycle);
      end
      if (kernel_watch && expected) begin
        kernel_a_seq.push_back(item.seq);
        kernel_a_cycle.push_back(cycle);
      end
    end
    if (array_b_valid === 1'b1)
      array.b_row(int'(array_b_buf), int'(array_b_row), array_b_data, cycle);
  endfunction

  function automatic string describe_row(row_t seen, row_t wanted);
    for (int i = 0; i < 16; i++)
      if (seen[32*i +: 32] !== wanted[32*i +: 32])
        return $sformatf(" (word %0d is %h, expected %h)", i, seen[32*i +: 32], wanted[32*i +: 32]);
    return "";
  endfunction

  function automatic void enter_reset();
    string active;
    active = "";
    if (prev_req_valid)
      active = {active, " request"};
    if (prev_st_valid)
      active = {active, " store row"};
    if (prev_a_valid)
      active = {active, " A row"};
    if (prev_b_valid)
      active = {active, " B row"};
    $display("internal reset from cycle %0d, offered in the cycle before:%s", cycle, active);
    model.reset();
    model.memory.copy_from(cache.memory);
    cache.reset();
    array.reset();
    reset_count++;
  endfunction

  always @(posedge clk) begin
    row_t data;

    cycle++;
    low_history = {low_history[2:0], !rst_n};
    in_reset = low_history[3];
    if (in_reset && !was_in_reset)
      enter_reset();
    if (in_reset)
      reset_seen = 1'b1;

    if (in_reset) begin
      check_reset_outputs();
    end else if (reset_seen) begin
      check_known();
      check_ports();
      take_transfers();
    end

    // op driver
    if (drop_op) begin
      op_valid <= 1'b0;
      drop_op = 1'b0;
    end else if (!op_valid || (reset_seen && !in_reset && op_ready === 1'b1)) begin
      if (op_queue.size() != 0 && !random.chance(op_gap_percent)) begin
        op_valid <= 1'b1;
        op_data <= op_queue.pop_front();
      end else begin
        op_valid <= 1'b0;
        op_data[127:64] <= random.next();
        op_data[63:0] <= random.next();
      end
    end

    // cache
    cache_req_ready <= cache.request_ready.next(random);
    cache_st_ready <= cache.store_ready.next(random);
    if (cache.response_in(cycle + 1, data)) begin
      cache_rsp_valid <= 1'b1;
      cache_rsp_data <= data;
      last_response_cycle = cycle + 1;
      if (kernel_watch && kernel_request_seq.size() != 0)
        kernel_load_last[kernel_request_seq.pop_front()] = cycle + 1;
      last_event_cycle = cycle + 1;
    end else if ((spurious_responses && low_history[2] && random.chance(50)) ||
                 (stray_response && cache.pending.size() == 0)) begin
      cache_rsp_valid <= 1'b1;
      cache_rsp_data <= random.row();
      stray_response = 1'b0;
    end else begin
      cache_rsp_valid <= 1'b0;
      cache_rsp_data <= random.row();
    end

    // array sums
    if (array.sum_in(cycle + 1, data)) begin
      array_sum_data <= data;
      last_sum_cycle = cycle + 1;
      last_event_cycle = cycle + 1;
    end else begin
      array_sum_data <= random.row();
    end

    prev_req_valid = cache_req_valid === 1'b1;
    prev_req_ready = cache_req_ready;
    prev_req_addr = cache_req_addr;
    prev_a_valid = array_a_valid === 1'b1;
    prev_b_valid = array_b_valid === 1'b1;
    prev_st_valid = cache_st_valid === 1'b1;
    prev_st_ready = cache_st_ready;
    prev_st_addr = cache_st_addr;
    prev_st_data = cache_st_data;
    prev_st_mask = cache_st_mask;
    was_in_reset = in_reset;
  end

  // OPS

  function automatic logic [127:0] blank_op(logic [3:0] code);
    logic [127:0] op;
    op = '0;
    if (noise) begin
      op[127:64] = random.next();
      op[63:0] = random.next();
    end
    op[3:0] = code;
    return op;
  endfunction

  function automatic logic [127:0] op_cfg(int rows[8], int colsb[8]);
    logic [127:0] op;
    op = blank_op(OP_CFG);
    for (int t = 0; t < 8; t++) begin
      op[32 + 12*t +: 5] = 5'(rows[t]);
      op[32 + 12*t + 5 +: 7] = 7'(colsb[t]);
    end
    return op;
  endfunction

  function automatic logic [127:0] op_load(int t, logic [63:0] base, logic [31:0] stride);
    logic [127:0] op;
    op = blank_op(OP_LOAD);
    op[6:4] = 3'(t);
    op[63:32] = stride;
    op[127:64] = base;
    return op;
  endfunction

  function automatic logic [127:0] op_store(int t, logic [63:0] base, logic [31:0] stride);
    logic [127:0] op;
    op = blank_op(OP_STORE);
    op[6:4] = 3'(t);
    op[63:32] = stride;
    op[127:64] = base;
    return op;
  endfunction

  function automatic logic [127:0] op_zero(int t);
    logic [127:0] op;
    op = blank_op(OP_ZERO);
    op[6:4] = 3'(t);
    return op;
  endfunction

  function automatic logic [127:0] op_mma(int c, int a, int b);
    logic [127:0] op;
    op = blank_op(OP_MMA);
    op[6:4] = 3'(c);
    op[10:8] = 3'(a);
    op[14:12] = 3'(b);
    return op;
  endfunction

  function automatic logic [127:0] op_zeroall();
    return blank_op(OP_ZEROALL);
  endfunction

  function automatic void send(logic [127:0] op);
    op_queue.push_back(op);
  endfunction

  function automatic void send_shapes(int rows, int colsb);
    int r[8];
    int c[8];
    for (int t = 0; t < 8; t++) begin
      r[t] = rows;
      c[t] = colsb;
    end
    send(op_cfg(r, c));
  endfunction

  // SEQUENCING

  task automatic finish_bench();
    $display("ops %0d, line requests %0d, store rows %0d, A rows %0d, B phases %0d, resets %0d",
             model.executed, cache.request_count, cache.store_count, array.a_count, array.b_phases, reset_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  task automatic reset_dut(int low_cycles = 6);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  function automatic bit bench_quiet();
    return op_queue.size() == 0 && !op_valid && model.requests.size() == 0 && model.stores.size() == 0 &&
           model.a_rows.size() == 0 && cache.pending.size() == 0 && array.sums.size() == 0;
  endfunction

  // Waits until every op is done and op_idle is high. op_idle must follow
  // the last port event within IDLE_LIMIT cycles.
  task automatic wait_idle(int limit = 50000);
    int waited;
    waited = 0;
    forever begin
      @(negedge clk);
      waited++;
      if (bench_quiet() && cycle > last_event_cycle + 1) begin
        if (op_idle === 1'b1)
          break;
        if (cycle > last_event_cycle + IDLE_LIMIT) begin
          report_error($sformatf("op_idle still low %0d cycles after the last transfer", IDLE_LIMIT));
          finish_bench();
        end
      end
      if (waited > limit) begin
        report_error($sformatf("no progress: %0d ops queued, %0d requests, %0d store rows, %0d A rows expected",
                               op_queue.size(), model.requests.size(), model.stores.size(), model.a_rows.size()));
        finish_bench();
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Every tile is stored, so the scoreboard compares its whole contents.
  task automatic check_tiles();
    wait_idle();
    for (int t = 0; t < 8; t++)
      send(op_store(t, FINAL_BASE + 64'(t) * 64'h1000, 32'd64));
    wait_idle();
  endtask

  task automatic set_latency(int low, int high);
    cache.latency_min = low;
    cache.latency_max = high;
  endtask

  function automatic void set_ready(trf_ready ready, ready_mode_t mode, int percent = 100, int stall_per_mille = 0,
                                    int stall_min = 0, int stall_max = 0);
    ready.mode = mode;
    ready.percent = percent;
    ready.stall_per_mille = stall_per_mille;
    ready.stall_min = stall_min;
    ready.stall_max = stall_max;
    ready.stall_left = 0;
  endfunction

  function automatic void random_ready(trf_ready ready);
    case (random.range(0, 4))
      0: set_ready(ready, READY_ALWAYS);
      1: set_ready(ready, READY_RANDOM, random.range(20, 90));
      2: set_ready(ready, READY_TOGGLE);
      3: set_ready(ready, READY_BURST, random.range(30, 80));
      default: set_ready(ready, READY_RANDOM, random.range(50, 95), 5, 10, 60);
    endcase
    ready.burst_length = random.range(2, 12);
  endfunction

  // Writes a word into both memories before any load reads it.
  function automatic void poke_word(logic [63:0] address, logic [31:0] value);
    cache.memory.write_word(address, value);
    model.memory.write_word(address, value);
  endfunction

  // WORKLOAD

  function automatic logic [63:0] workload_a_base(int k);
    return 64'h0000_0000_0010_0000 + 64'(k) * 64'h400;
  endfunction

  task automatic test_workload();
    real efficiency;
    longint unsigned span;

    set_latency(12, 12);
    reset_dut();
    send(op_zero(0));
    send(op_zero(1));
    send(op_load(7, 64'h0000_0000_0008_0000, 32'd64));
    for (int k = 0; k < 3; k++)
      send(op_load(2 + k, workload_a_base(k), 32'd64));
    wait_idle();

    // 16 passes on alternating accumulators, each with the load of a later A under it
    measuring = 1'b1;
    measure_beats = 0;
    for (int k = 0; k < 16; k++) begin
      send(op_mma(k % 2, 2 + k % 4, 7));
      send(op_load(2 + (k + 3) % 4, workload_a_base(k + 3), 32'd64));
    end
    for (int waited = 0; measure_beats < 256; waited++) begin
      @(negedge clk);
      if (waited > 20000) begin
        report_error($sformatf("workload stalled after %0d A rows", measure_beats));
        finish_bench();
      end
    end
    measuring = 1'b0;

    // C rows are written within a bounded time of their sums, so stores
    // sent right after the passes must see every pass.
    send(op_store(0, 64'h0000_0000_0009_0000, 32'd64));
    send(op_store(1, 64'h0000_0000_0009_0400, 32'd64));

    span = measure_last - measure_first + longint'(step);
    efficiency = real'(measure_beats) / real'(span) * real'(step);
    $display("workload: %0d A rows in cycles %0d to %0d at LANES=%0d", measure_beats, measure_first, measure_last,
             lanes);
    $display("FIGURE c_row_efficiency %0.4f", efficiency);
    if (efficiency < 0.98)
      report_error($sformatf("c_row_efficiency %0.4f is below 0.98", efficiency));
    check_tiles();
  endtask

  // RANDOM MIXES

  int plan_rows[8];
  int plan_colsb[8];

  function automatic int pick_rows();
    case (random.range(0, 6))
      0: return 1;
      1: return 2;
      2: return 4;
      3, 4: return 16;
      default: return random.range(1, 16);
    endcase
  endfunction

  function automatic int pick_colsb();
    case (random.range(0, 7))
      0: return 1;
      1: return 4;
      2: return 63;
      3, 4: return 64;
      default: return random.range(1, 64);
    endcase
  endfunction

  function automatic logic [63:0] pick_base();
    case (random.range(0, 5))
      0, 1: return 64'h0000_0000_0001_0000 + 64'(random.range(0, 4095));
      2: return 64'h0000_0000_0001_0000 + 64'(random.range(0, 63) * 64);
      3: return 64'h0000_0000_0001_0800 + 64'(random.range(0, 4095));
      4: return 64'hFFFF_FFFF_FFFF_F800 + 64'(random.range(0, 2047));
      default: return random.next();
    endcase
  endfunction

  function automatic logic [31:0] pick_stride(int colsb);
    case (random.range(0, 8))
      0, 1: return 32'd64;
      2: return 32'(colsb);
      3: return 32'd0;
      4: return -32'sd64;
      5: return 32'(random.range(-300, 300));
      6: return 32'd4096;
      7: return 32'(random.range(1, 130));
      default: return random.next();
    endcase
  endfunction

  function automatic void random_cfg();
    int r[8];
    int c[8];
    int t;
    logic [127:0] op;
    for (t = 0; t < 8; t++) begin
      r[t] = pick_rows();
      c[t] = pick_colsb();
    end
    if (random.chance(50)) begin
      // most tiles share the rows of an MMA group
      for (int t = 0; t < 8; t++)
        if (random.chance(70))
          r[t] = r[0];
    end
    op = op_cfg(r, c);
    if (random.chance(12)) begin
      // out of range, so the op has no effect
      t = random.range(0, 7);
      if (random.chance(50))
        op[32 + 12*t +: 5] = 5'(random.range(16, 31) + 1);
      else
        op[32 + 12*t + 5 +: 7] = 7'(random.range(64, 127) + 1);
      send(op);
      return;
    end
    send(op);
    plan_rows = r;
    plan_colsb = c;
  endfunction

  function automatic void random_op();
    int c, a, b, t;
    int kind;
    logic [127:0] op;
    logic [63:0] base;
    logic [31:0] stride;
    kind = random.range(0, 99);
    t = random.range(0, 7);
    if (kind < 38) begin
      base = pick_base();
      stride = pick_stride(plan_colsb[t]);
      if (kind < 24)
        send(op_load(t, base, stride));
      else
        send(op_store(t, base, stride));
    end else if (kind < 80) begin
      c = random.range(0, 7);
      a = random.range(0, 7);
      b = random.range(0, 7);
      if (random.chance(90))
        for (int k = 0; k < 8; k++)
          if (plan_rows[(a + k) % 8] == plan_rows[c]) begin
            a = (a + k) % 8;
            break;
          end
      send(op_mma(c, a, b));
    end else if (kind < 86) begin
      send(op_zero(t));
    end else if (kind < 88) begin
      send(op_zeroall());
    end else if (kind < 95) begin
      random_cfg();
    end else begin
      // unknown codes 0x7 to 0xF and 0x0
      op = blank_op(4'(random.range(6, 15) + 1));
      send(op);
    end
  endfunction

  task automatic test_random(int count);
    int low;
    low = random.range(1, 10);
    set_latency(low, low + random.range(0, 90));
    random_ready(cache.request_ready);
    random_ready(cache.store_ready);
    op_gap_percent = random.range(0, 40);
    $display("random: latency %0d to %0d, request ready %s, store ready %s, op gaps %0d%%", cache.latency_min,
             cache.latency_max, cache.request_ready.mode.name(), cache.store_ready.mode.name(), op_gap_percent);
    reset_dut();
    noise = 1'b1;
    plan_rows = '{default: 16};
    plan_colsb = '{default: 64};
    for (int n = 0; n < count; n++) begin
      random_op();
      if (random.chance(2)) begin
        wait_idle();
        stray_response = 1'b1;
      end
      while (op_queue.size() > 6)
        @(negedge clk);
    end
    check_tiles();
  endtask

  // ADDRESSING

  task automatic load_and_store(int t, logic [63:0] load_base, logic [31:0] load_stride, logic [63:0] store_base,
                                logic [31:0] store_stride);
    send(op_load(t, load_base, load_stride));
    send(op_store(t, store_base, store_stride));
  endtask

  task automatic test_addressing();
    int r[8];
    int c[8];
    set_latency(3, 20);
    set_ready(cache.request_ready, READY_RANDOM, 70);
    set_ready(cache.store_ready, READY_RANDOM, 70);
    reset_dut();

    // one-byte and one-row tiles among odd shapes
    r = '{1, 16, 1, 5, 16, 3, 2, 16};
    c = '{1, 1, 64, 13, 60, 64, 7, 64};
    send(op_cfg(r, c));
    for (int t = 0; t < 8; t++)
      load_and_store(t, 64'h0000_0000_0002_0000 + 64'(t * 37), 32'(64 + t), 64'h0000_0000_0003_0000 + 64'(t * 1024),
                     32'd64);
    wait_idle();

    // unaligned bases, rows across lines, negative and zero strides
    load_and_store(4, 64'h0000_0000_0002_003C, 32'd64, 64'h0000_0000_0003_0021, -32'sd64);
    load_and_store(3, 64'h0000_0000_0002_0FFF, -32'sd1, 64'h0000_0000_0003_0100, 32'd0);
    load_and_store(5, 64'h0000_0000_0002_1001, 32'd0, 64'h0000_0000_0003_013F, -32'sd200);
    load_and_store(6, 64'h0000_0000_0002_1039, -32'sd4096, 64'h0000_0000_0003_0180, 32'd1);
    load_and_store(7, 64'h0000_0000_0002_2001, 32'd65, 64'h0000_0000_0003_3FFF, 32'h8000_0000);
    load_and_store(1, 64'h0000_0000_0002_003F, 32'd63, 64'h0000_0000_0003_0041, 32'd3);
    wait_idle();

    // loads that read the rows just stored, in op order
    send(op_store(7, 64'h0000_0000_0005_0010, 32'd70));
    send(op_load(4, 64'h0000_0000_0005_0000, 32'd70));
    send(op_store(4, 64'h0000_0000_0005_0020, 32'd70));
    send(op_load(7, 64'h0000_0000_0005_0015, 32'd70));
    send(op_store(3, 64'h0000_0000_0005_0030, -32'sd3));
    send(op_load(5, 64'h0000_0000_0005_0028, 32'd0));
    wait_idle();

    // addresses that wrap at 2^64
    load_and_store(7, 64'hFFFF_FFFF_FFFF_FF90, 32'd64, 64'hFFFF_FFFF_FFFF_FFE0, 32'd64);
    load_and_store(4, 64'h0000_0000_0000_0010, -32'sd64, 64'h0000_0000_0000_0008, -32'sd128);
    load_and_store(0, 64'hFFFF_FFFF_FFFF_FFFF, 32'd1, 64'hFFFF_FFFF_FFFF_FFFF, 32'd2);
    wait_idle();

    // every shape of one-row and one-byte tile through an MMA
    r = '{1, 1, 16, 16, 1, 1, 1, 16};
    c = '{64, 1, 64, 1, 3, 64, 5, 64};
    send(op_cfg(r, c));
    send(op_load(0, 64'h0000_0000_0002_0005, 32'd64));
    send(op_load(1, 64'h0000_0000_0002_0105, 32'd64));
    send(op_load(2, 64'h0000_0000_0002_0205, 32'd64));
    send(op_load(3, 64'h0000_0000_0002_0305, -32'sd64));
    send(op_load(7, 64'h0000_0000_0002_0405, 32'd64));
    send(op_mma(0, 1, 7));
    send(op_mma(1, 0, 3));
    send(op_mma(4, 5, 2));
    send(op_mma(2, 3, 1));
    send(op_mma(6, 4, 6));
    check_tiles();
  endtask

  // STORE STALLS

  task automatic test_stores();
    set_latency(2, 12);
    set_ready(cache.request_ready, READY_RANDOM, 80);
    set_ready(cache.store_ready, READY_RANDOM, 90, 40, 40, 300);
    reset_dut();

    for (int t = 1; t < 8; t++)
      send(op_load(t, 64'h0000_0000_0006_0000 + 64'(t) * 64'h400, 32'd64));
    send(op_mma(0, 1, 7));
    for (int round = 0; round < 6; round++) begin
      for (int t = 0; t < 8; t++)
        send(op_store(t, 64'h0000_0000_0007_0000 + 64'(round * 8 + t) * 64'h400 + 64'(round), 32'd64));
      send(op_load(round % 7 + 1, 64'h0000_0000_0007_0000 + 64'(round * 8) * 64'h400 + 64'h10, 32'd64));
      send(op_mma(0, round % 7 + 1, 7));
      send(op_store(0, 64'h0000_0000_0008_0000 + 64'(round) * 64'h400, -32'sd64));
      send(op_zero(round % 7 + 1));
      send(op_store(round % 7 + 1, 64'h0000_0000_0008_8000 + 64'(round) * 64'h400, 32'd64));
      while (op_queue.size() > 8)
        @(negedge clk);
    end

    // a stall held across a whole store
    wait_idle();
    set_ready(cache.store_ready, READY_ALWAYS, 100, 1000, 200, 400);
    send(op_store(0, 64'h0000_0000_0009_0000, 32'd64));
    send(op_load(2, 64'h0000_0000_0009_0000, 32'd64));
    send(op_store(2, 64'h0000_0000_0009_1000, 32'd64));
    wait_cycles(60);
    set_ready(cache.store_ready, READY_RANDOM, 90, 10, 100, 200);
    check_tiles();

    // a zero tile takes no read slot, so its rows pass while both ports are busy
    set_ready(cache.store_ready, READY_ALWAYS);
    set_ready(cache.request_ready, READY_ALWAYS);
    send_shapes(16, 64);
    send(op_load(7, 64'h0000_0000_0009_4000, 32'd64));
    send(op_load(2, 64'h0000_0000_0009_4400, 32'd64));
    send(op_load(3, 64'h0000_0000_0009_4800, 32'd64));
    send(op_mma(0, 2, 7));
    send(op_mma(1, 3, 7));
    wait_idle();
    begin
      longint unsigned rows_wanted;
      int waited;
      rows_wanted = cache.store_count + 16;
      send(op_mma(0, 2, 7));
      send(op_mma(1, 3, 7));
      send(op_store(5, 64'h0000_0000_0009_5000, 32'd64));
      for (int k = 0; k < 6; k++)
        send(op_mma(k % 2, 2 + k % 2, 7));
      for (waited = 0; cache.store_count < rows_wanted && waited < 2000; waited++)
        @(negedge clk);
      if (model.a_rows.size() == 0)
        report_error($sformatf("rows of a zero tile done after %0d cycles, when the passes had ended", waited));
      else
        $display("zero tile stored in %0d cycles, %0d A rows still to come", waited, model.a_rows.size());
    end
    check_tiles();
  endtask

  // FP32 CORNERS

  logic [31:0] fp_corners[] = '{
    32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h8000_0001, 32'h007F_FFFF, 32'h807F_FFFF,
    32'h0080_0000, 32'h8080_0000, 32'h0080_0001, 32'h8080_0001, 32'h00FF_FFFF, 32'h0100_0000,
    32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h7F7F_FFFE, 32'h7F00_0000, 32'hFF00_0000, 32'h7F80_0000,
    32'hFF80_0000, 32'h7FC0_0000, 32'hFFC0_0000, 32'h7F80_0001, 32'hFFFF_FFFF, 32'h7FBF_FFFF,
    32'h3F80_0000, 32'hBF80_0000, 32'h3F80_0001, 32'hBF80_0001, 32'h3F7F_FFFF, 32'h3380_0000,
    32'h33C0_0000, 32'h3400_0000, 32'hB380_0000, 32'h4B80_0000, 32'h4B7F_FFFF, 32'hCB80_0000
  };

  // Named pairs (C word, A word): cancellation and its sign, ties, overflow
  // and results below the normal range.
  logic [63:0] fp_pairs[] = '{
    {32'h3F80_0000, 32'hBF80_0000}, {32'hBF80_0000, 32'h3F80_0000}, {32'h8000_0000, 32'h8000_0000},
    {32'h8000_0000, 32'h0000_0000}, {32'h8000_0001, 32'h8000_0000}, {32'h8000_0001, 32'h0000_0001},
    {32'h3F80_0000, 32'h3380_0000}, {32'h3F80_0001, 32'h3380_0000}, {32'h3F80_0000, 32'h33C0_0000},
    {32'hBF80_0001, 32'hB380_0000}, {32'h4B80_0000, 32'h3F80_0000}, {32'h4B80_0001, 32'h3F80_0000},
    {32'h7F7F_FFFF, 32'h7F7F_FFFF}, {32'hFF7F_FFFF, 32'hFF7F_FFFF}, {32'h7F7F_FFFF, 32'h7380_0000},
    {32'h7F7F_FFFF, 32'h7300_0000}, {32'h7F80_0000, 32'hFF80_0000}, {32'h7F80_0000, 32'h7F7F_FFFF},
    {32'h0080_0001, 32'h8080_0000}, {32'h8080_0001, 32'h0080_0000}, {32'h0100_0000, 32'h8080_0001},
    {32'h0080_0000, 32'h8080_0000}, {32'h00FF_FFFF, 32'h80FF_FFFE}, {32'h3FFF_FFFF, 32'h3400_0000},
    {32'h4040_0000, 32'hC03F_FFFF}, {32'h4040_0000, 32'hC040_0001}, {32'hFF80_0000, 32'h7FC0_0001},
    {32'h0000_0001, 32'h7F80_0000}
  };

  logic [63:0] fp_region = 64'h0000_0000_00A0_0000;

  // Writes a 16-row tile image of (C, A) word pairs, C at the base and A
  // 4 KB above, then loads and accumulates it with a zero B.
  task automatic fp_round(logic [63:0] words[256], int c_tile, int a_tile);
    for (int k = 0; k < 256; k++) begin
      poke_word(fp_region + 64'(4 * k), words[k][63:32]);
      poke_word(fp_region + 64'h1000 + 64'(4 * k), words[k][31:0]);
    end
    send(op_load(c_tile, fp_region, 32'd64));
    send(op_load(a_tile, fp_region + 64'h1000, 32'd64));
    send(op_zero(7));
    send(op_mma(c_tile, a_tile, 7));
    send(op_store(c_tile, fp_region + 64'h2000, 32'd64));
    wait_idle();
    fp_region += 64'h4000;
  endtask

  task automatic test_fp32();
    logic [63:0] words[256];
    logic [63:0] r;
    int n;
    int shift;
    set_latency(4, 4);
    reset_dut();

    // every corner against every corner, in every column
    n = 0;
    for (int i = 0; i < fp_corners.size(); i++)
      for (int j = 0; j < fp_corners.size(); j++) begin
        words[n % 256] = {fp_corners[i], fp_corners[j]};
        n++;
        if (n % 256 == 0)
          fp_round(words, 0, 2);
      end
    for (int k = n % 256; k < 256; k++)
      words[k] = fp_pairs[k % fp_pairs.size()];
    fp_round(words, 0, 2);

    // named pairs, shifted through the columns
    for (shift = 0; shift < 3; shift++) begin
      for (int k = 0; k < 256; k++)
        words[k] = fp_pairs[(k + shift * 7) % fp_pairs.size()];
      fp_round(words, 1, 3);
    end

    // nearby exponents, where rounding and cancellation happen
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 256; k++) begin
        r = random.next();
        words[k] = r;
        words[k][62:55] = 8'(random.range(100, 140));
        words[k][30:23] = 8'(int'(words[k][62:55]) + random.range(-3, 3));
        if (round >= 3) begin
          words[k][31] = !words[k][63];
          if (random.chance(30))
            words[k][22:0] = words[k][54:32] + 23'(random.range(-2, 2));
        end
        if (round == 5) begin
          words[k][62:55] = 8'(random.range(1, 3));
          words[k][30:23] = 8'(random.range(1, 3));
        end
      end
      fp_round(words, round % 2, 2 + round % 2);
    end

    // cancellation that leaves one fraction bit, each bit in every column
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 256; k++) begin
        logic sign;
        logic [7:0] exponent;
        logic [31:0] larger;
        logic [31:0] smaller;
        sign = 1'(k / 16);
        exponent = 8'(60 + 4 * (k / 16) + round);
        larger = {sign, exponent, 23'd1 << ((k / 16 + k % 16 + 16 * round) % 23)};
        smaller = {!sign, exponent, 23'd0};
        words[k] = (round == 0) ? {larger, smaller} : {smaller, larger};
      end
      fp_round(words, round, 2 + round);
    end

    // accumulation into a C that holds earlier sums, and a partial last word
    send(op_load(4, fp_region, 32'd64));
    send(op_mma(4, 2, 7));
    send(op_mma(4, 3, 7));
    send(op_mma(0, 4, 7));
    begin
      int rows[8];
      int colsb[8];
      rows = '{16, 16, 16, 16, 16, 16, 16, 16};
      colsb = '{30, 64, 22, 64, 64, 64, 64, 64};
      send(op_cfg(rows, colsb));
      send(op_load(0, 64'h0000_0000_00A0_2000, 32'd64));
      send(op_load(2, 64'h0000_0000_00A0_6000, 32'd64));
      send(op_mma(0, 2, 7));
      send(op_load(7, 64'h0000_0000_00A0_A000, 32'd64));
      send(op_mma(0, 2, 7));
    end
    check_tiles();
  endtask

  // REVIEW FINDINGS

  task automatic load_sources();
    send(op_load(7, 64'h0000_0000_0011_0000, 32'd64));
    send(op_load(2, 64'h0000_0000_0011_0400, 32'd64));
    send(op_load(3, 64'h0000_0000_0011_0800, 32'd64));
  endtask

  task automatic test_review();
    int r[8];
    int c[8];
    set_latency(6, 14);
    reset_dut();

    // R1: B changes between passes, and a zero B is sent every time
    load_sources();
    send(op_mma(0, 2, 7));
    send(op_mma(0, 3, 7));
    send(op_load(7, 64'h0000_0000_0012_0000, 32'd64));
    send(op_mma(0, 2, 7));
    send(op_load(6, 64'h0000_0000_0012_0400, 32'd64));
    send(op_mma(1, 2, 6));
    send(op_mma(1, 3, 7));
    send(op_mma(1, 2, 6));
    send(op_zero(5));
    send(op_mma(0, 2, 5));
    send(op_mma(0, 3, 5));
    send(op_store(0, 64'h0000_0000_0013_0000, 32'd64));
    send(op_store(1, 64'h0000_0000_0013_0400, 32'd64));
    check_tiles();

    // R2: one tile name as C, then as A, then as C again
    send(op_zero(0));
    send(op_mma(0, 2, 7));
    send(op_mma(1, 0, 7));
    send(op_mma(0, 1, 7));
    send(op_mma(4, 0, 6));
    send(op_load(0, 64'h0000_0000_0012_0800, 32'd64));
    send(op_mma(4, 0, 7));
    send(op_zero(4));
    send(op_mma(4, 2, 7));
    send(op_mma(2, 4, 4));
    check_tiles();

    // R3: an accumulator loaded under a pass, and a load under a half-rate pass
    send(op_mma(0, 2, 7));
    send(op_mma(1, 3, 7));
    send(op_load(0, 64'h0000_0000_0012_0C00, 32'd64));
    send(op_mma(0, 2, 7));
    wait_idle();
    send(op_load(5, 64'h0000_0000_0012_1000, 32'd64));
    wait_idle();
    send(op_load(4, 64'h0000_0000_0012_1400, 32'd64));
    wait_idle();
    send(op_mma(5, 4, 7));
    send(op_load(3, 64'h0000_0000_0012_1800, 32'd64));
    send(op_mma(5, 3, 7));
    send(op_load(5, 64'h0000_0000_0012_1C00, 32'd64));
    send(op_mma(1, 5, 7));
    check_tiles();

    // R4: store then MMA on one tile, and MMA C,A,C after MMA C
    send(op_mma(0, 2, 7));
    send(op_store(0, 64'h0000_0000_0013_1000, 32'd64));
    send(op_mma(0, 3, 7));
    send(op_store(0, 64'h0000_0000_0013_1400, 32'd64));
    send(op_mma(0, 3, 0));
    send(op_mma(0, 0, 7));
    send(op_mma(1, 0, 0));
    send(op_store(1, 64'h0000_0000_0013_1800, 32'd64));
    send(op_mma(1, 1, 1));
    check_tiles();

    // R5: a freed tile must not take late load rows
    set_latency(150, 180);
    send(op_load(1, 64'h0000_0000_0014_0000, 32'd64));
    send(op_zero(1));
    for (int t = 2; t < 7; t++)
      send(op_load(t, 64'h0000_0000_0014_0000 + 64'(t) * 64'h400, 32'd64));
    send(op_mma(1, 2, 3));
    send(op_mma(0, 4, 5));
    send(op_load(3, 64'h0000_0000_0014_2000, 32'd64));
    send(op_zero(3));
    send(op_mma(3, 2, 6));
    check_tiles();
    set_latency(6, 14);

    // R6: passes of 1 to 9 rows back to back on one C
    for (int rows = 1; rows <= 9; rows++) begin
      r = '{rows, rows, rows, rows, rows, rows, 16, 16};
      c = '{64, 64, 64, 64, 64, 64, 64, 64};
      send(op_cfg(r, c));
      send(op_load(7, 64'h0000_0000_0015_0000, 32'd64));
      send(op_load(2, 64'h0000_0000_0015_0400 + 64'(rows * 64), 32'd64));
      send(op_load(3, 64'h0000_0000_0015_0800 + 64'(rows * 64), 32'd64));
      wait_idle();
      send(op_mma(0, 2, 7));
      send(op_mma(0, 3, 7));
      send(op_mma(0, 2, 7));
      send(op_mma(0, 3, 7));
      send(op_mma(1, 2, 7));
      send(op_mma(1, 3, 7));
      send(op_mma(0, 2, 7));
      send(op_store(0, 64'h0000_0000_0015_2000, 32'd64));
      send(op_store(1, 64'h0000_0000_0015_2400, 32'd64));
      wait_idle();
    end
    check_tiles();

    // R6: an MMA with A in group 1 right behind a pass that writes group 1
    send_shapes(16, 64);
    load_sources();
    send(op_mma(5, 2, 7));
    send(op_load(5, 64'h0000_0000_0015_3000, 32'd64));
    send(op_load(4, 64'h0000_0000_0015_3400, 32'd64));
    wait_idle();
    send(op_mma(0, 2, 7));
    send(op_mma(4, 5, 7));
    send(op_mma(0, 3, 7));
    send(op_mma(1, 5, 7));
    check_tiles();

    // R5: a tile zeroed while a waiting MMA still has two reads of it
    reset_dut();
    for (int t = 1; t < 8; t++)
      send(op_load(t, 64'h0000_0000_001A_0000 + 64'(t) * 64'h400, 32'd64));
    wait_idle();
    for (int t = 1; t < 8; t++) begin
      // The MMA reads T as A and B but waits for its slow C. The sources fill
      // group 0 in order, so a tile freed at the ZERO would be the first free
      // one there and the next load would overwrite it before the MMA reads it.
      // The load is offered a few cycles after the ZERO has been accepted, so
      // that its choice of tile comes after any free that the ZERO caused.
      set_latency(150, 180);
      send(op_load(0, 64'h0000_0000_001A_4000 + 64'(t) * 64'h400, 32'd64));
      send(op_mma(0, t, t));
      send(op_zero(t));
      while (op_queue.size() != 0 || op_valid)
        @(negedge clk);
      wait_cycles(8);
      send(op_load(t, 64'h0000_0000_001A_8000 + 64'(t) * 64'h400, 32'd64));
      wait_idle();
      set_latency(6, 14);
      send(op_load(t, 64'h0000_0000_001A_0000 + 64'(t) * 64'h400, 32'd64));
      wait_idle();
    end
    check_tiles();

    // R1: the record of a B in group 1 goes stale when that tile is freed
    // T1 is an accumulator, so it and the next C (T3) lie in group 1. Once T1
    // is freed, the load of T3 takes its physical tile, and the last MMA must
    // send a B phase.
    send_shapes(16, 64);
    send(op_load(2, 64'h0000_0000_001B_0000, 32'd64));
    send(op_load(7, 64'h0000_0000_001B_0400, 32'd64));
    send(op_mma(1, 2, 7));
    send(op_mma(3, 2, 1));
    send(op_zero(1));
    wait_idle();
    send(op_load(3, 64'h0000_0000_001B_0800, 32'd64));
    send(op_mma(4, 2, 3));
    check_tiles();

    // A6, A7: back-to-back kernels whose accumulators have to move
    review_kernels();

    // passes that read A and C from one group
    single_move_case();
    move_mix_case();
    lone_read_case();
    move_rows_case();
  endtask

  // FURTHER CASES

  // Checks that the A rows of every op after the first come one every
  // 16/LANES cycles, with no gap between ops.
  function automatic void check_spacing(string name);
    int unsigned first_seq;
    int unsigned second_seq;
    int gaps;
    int pauses;
    first_seq = spacing_seq.size() != 0 ? spacing_seq[0] : 0;
    gaps = 0;
    for (int k = 0; k < spacing_seq.size(); k++)
      if (k == 0 || spacing_seq[k] != spacing_seq[k - 1])
        $display("%s: op %0d starts its A rows in cycle %0d", name, spacing_seq[k], spacing_cycle[k]);
    // The pass after the moving first pass may pause once, for at most 10 cycles (interface, section Throughput).
    second_seq = first_seq;
    for (int k = 0; k < spacing_seq.size(); k++)
      if (spacing_seq[k] != first_seq) begin
        second_seq = spacing_seq[k];
        break;
      end
    pauses = 0;
    for (int k = 1; k < spacing_seq.size(); k++)
      if (spacing_seq[k - 1] != first_seq && spacing_cycle[k] - spacing_cycle[k - 1] != longint'(step)) begin
        if (spacing_seq[k] == second_seq && pauses == 0 && spacing_cycle[k] - spacing_cycle[k - 1] <= 10) begin
          pauses++;
          $display("%s: op %0d pauses once, row in cycle %0d, %0d cycles after the previous one",
                   name, spacing_seq[k], spacing_cycle[k], spacing_cycle[k] - spacing_cycle[k - 1]);
        end else begin
          gaps++;
          if (gaps <= 3)
            report_error($sformatf("%s: A row of op %0d in cycle %0d, %0d cycles after the previous one, expected %0d",
                                   name, spacing_seq[k], spacing_cycle[k], spacing_cycle[k] - spacing_cycle[k - 1],
                                   step));
        end
      end
    $display("%s: %0d A rows watched, %0d late", name, spacing_seq.size(), gaps);
    spacing_seq.delete();
    spacing_cycle.delete();
  endfunction

  task automatic test_cases();
    int r[8];
    int c[8];
    set_latency(6, 10);
    reset_dut();

    // (d) an initial C loaded first, then a long series of passes on it
    spacing_watch = 1'b1;
    send(op_load(0, 64'h0000_0000_0017_0000, 32'd64));
    send(op_load(1, 64'h0000_0000_0017_0400, 32'd64));
    send(op_load(2, 64'h0000_0000_0017_0800, 32'd64));
    for (int k = 0; k < 10; k++)
      send(op_mma(0, 1, 2));
    wait_idle();
    spacing_watch = 1'b0;
    check_spacing("initial C loaded first");
    check_tiles();

    // (a) the third op must read the B that the second wrote
    load_sources();
    send(op_load(1, 64'h0000_0000_0016_0000, 32'd64));
    send(op_load(0, 64'h0000_0000_0016_0400, 32'd64));
    send(op_mma(3, 1, 0));
    send(op_mma(0, 1, 2));
    send(op_mma(4, 1, 0));
    check_tiles();

    // (b) a half-rate pass on a 4-row C, then a full-rate pass on the same C
    r = '{4, 4, 4, 4, 4, 4, 4, 16};
    c = '{64, 64, 64, 64, 64, 64, 64, 64};
    send(op_cfg(r, c));
    send(op_load(7, 64'h0000_0000_0016_0800, 32'd64));
    send(op_load(6, 64'h0000_0000_0016_0C00, 32'd64));
    wait_idle();
    send(op_load(5, 64'h0000_0000_0016_1000, 32'd64));
    wait_idle();
    send(op_load(3, 64'h0000_0000_0016_1400, 32'd64));
    wait_idle();
    send(op_mma(6, 5, 7));
    send(op_mma(6, 3, 7));
    send(op_mma(6, 5, 7));
    send(op_mma(6, 3, 7));
    send(op_store(6, 64'h0000_0000_0016_2000, 32'd64));
    check_tiles();

    // (c) loads ahead of an MMA on an accumulator, with a slow cache
    send_shapes(16, 64);
    load_sources();
    send(op_mma(0, 2, 7));
    wait_idle();
    set_latency(80, 120);
    send(op_load(1, 64'h0000_0000_0016_3000, 32'd64));
    send(op_load(2, 64'h0000_0000_0016_3400, 32'd64));
    send(op_load(0, 64'h0000_0000_0016_3800, 32'd64));
    send(op_mma(0, 1, 2));
    send(op_store(0, 64'h0000_0000_0016_3C00, 32'd64));
    check_tiles();
    set_latency(6, 10);

    // (e) short passes, each with a new B
    r = '{1, 2, 1, 2, 16, 16, 16, 16};
    c = '{64, 64, 64, 64, 64, 64, 64, 64};
    send(op_cfg(r, c));
    send(op_load(2, 64'h0000_0000_0017_1000, 32'd64));
    send(op_load(3, 64'h0000_0000_0017_1400, 32'd64));
    send(op_load(5, 64'h0000_0000_0017_1800, 32'd64));
    wait_idle();
    for (int k = 0; k < 12; k++) begin
      send(op_load(6 + k % 2, 64'h0000_0000_0017_2000 + 64'(k) * 64'h400, 32'd64));
      send(op_mma(k % 2, 2 + k % 2, 6 + k % 2));
    end
    for (int k = 0; k < 12; k++)
      send(op_mma(k % 2, 2 + k % 2, 5 + k % 3));
    send(op_zero(5));
    for (int k = 0; k < 6; k++)
      send(op_mma(k % 2, 2 + k % 2, 5));
    check_tiles();

    zeroall_cases();
    free_list_cases();
  endtask

  // ZEROALL

  task automatic zeroall_cases();
    int r[8];
    int c[8];
    logic [127:0] op;
    logic [63:0] base;
    longint unsigned requests_before;
    int waited;
    set_latency(4, 8);
    set_ready(cache.request_ready, READY_ALWAYS);
    set_ready(cache.store_ready, READY_ALWAYS);
    reset_dut();

    // The load after a ZEROALL runs under the passes before it. Its tile has
    // no role and is not a queued C, so it goes to the group that A is read from.
    load_sources();
    send(op_mma(0, 2, 7));
    wait_idle();
    for (int k = 0; k < 4; k++)
      send(op_mma(0, 2 + k % 2, 7));
    send(op_zeroall());
    requests_before = cache.request_count;
    send(op_load(5, 64'h0000_0000_0020_0000, 32'd64));
    for (waited = 0; cache.request_count == requests_before && waited < 2000; waited++)
      @(negedge clk);
    if (model.a_rows.size() == 0)
      report_error($sformatf("load after a ZEROALL sent its first request after %0d cycles, once the passes had ended",
                             waited));
    else
      $display("zeroall: load request after %0d cycles, %0d A rows of earlier passes still to come", waited,
               model.a_rows.size());
    send(op_mma(1, 5, 7));
    check_tiles();

    // Each tile loaded, stored and used by an MMA right after a ZEROALL, while
    // a load, a pass and a stalled store from before it are still running.
    set_latency(40, 80);
    set_ready(cache.store_ready, READY_RANDOM, 50, 20, 20, 60);
    zeroall_count = 0;
    zeroall_busy = 0;
    for (int t = 0; t < 8; t++) begin
      base = 64'h0000_0000_0021_0000 + 64'(t) * 64'h4000;
      for (int k = 0; k < 8; k++)
        send(op_load(k, base + 64'(k) * 64'h400, 32'd64));
      send(op_store((t + 4) % 8, base + 64'h2000, 32'd64));
      send(op_load((t + 1) % 8, base + 64'h2400, 32'd64));
      send(op_mma((t + 2) % 8, (t + 1) % 8, (t + 3) % 8));
      send(op_zeroall());
      send(op_store(t, base + 64'h2800, -32'sd64));

      send(op_load((t + 5) % 8, base + 64'h2C00, 32'd64));
      send(op_mma((t + 6) % 8, (t + 5) % 8, (t + 5) % 8));
      send(op_zeroall());
      send(op_mma(t, (t + 5) % 8, (t + 6) % 8));
      send(op_load((t + 7) % 8, base + 64'h3000, 32'd64));
      send(op_mma(t, (t + 7) % 8, (t + 7) % 8));
      send(op_store(t, base + 64'h3400, 32'd64));

      send(op_zeroall());
      if (t % 2 == 1) begin
        send(op_zeroall());
        send(op_zeroall());
      end
      send(op_load(t, base + 64'h3800, 32'd64));
      send(op_mma((t + 1) % 8, t, t));
      send(op_store((t + 1) % 8, base + 64'h3C00, 32'd64));
      while (op_queue.size() > 8)
        @(negedge clk);
    end
    check_tiles();
    $display("zeroall: %0d of %0d ZEROALL met line requests, store rows and A rows still due", zeroall_busy,
             zeroall_count);
    if (zeroall_busy < 8)
      report_error($sformatf("only %0d ZEROALL met loads, stores and passes still running", zeroall_busy));

    // Shapes stay as the last CFG set them, also when the ZEROALL word holds
    // other shapes in the bits that it ignores.
    set_latency(6, 14);
    set_ready(cache.store_ready, READY_RANDOM, 80);
    r = '{3, 3, 16, 9, 3, 5, 16, 9};
    c = '{64, 20, 64, 33, 17, 64, 1, 40};
    send(op_cfg(r, c));
    send(op_zeroall());
    for (int t = 0; t < 8; t++)
      send(op_load(t, 64'h0000_0000_0023_0000 + 64'(t) * 64'h400 + 64'(t), 32'd70));
    send(op_mma(0, 1, 2));
    send(op_mma(4, 0, 6));
    send(op_mma(7, 3, 1));
    check_tiles();

    op = op_cfg('{16, 16, 16, 16, 16, 16, 16, 16}, '{64, 64, 64, 64, 64, 64, 64, 64});
    op[3:0] = OP_ZEROALL;
    send(op);
    for (int t = 0; t < 8; t += 2)
      send(op_load(t, 64'h0000_0000_0023_4000 + 64'(t) * 64'h400, 32'd64));
    send(op_mma(4, 2, 0));
    check_tiles();

    // an out-of-range CFG leaves the shapes, the ZEROALL after it still zeroes
    send(op_load(3, 64'h0000_0000_0023_8000, 32'd64));
    op = op_cfg('{16, 16, 16, 16, 16, 16, 16, 16}, '{64, 64, 64, 64, 64, 64, 64, 64});
    op[32 + 12*5 +: 5] = 5'd0;
    send(op);
    send(op_zeroall());
    send(op_store(3, 64'h0000_0000_0023_8400, 32'd64));
    send(op_load(5, 64'h0000_0000_0023_8800, 32'd64));
    send(op_zeroall());
    send(op_cfg(r, c));
    send(op_load(1, 64'h0000_0000_0023_8C00, 32'd64));
    check_tiles();
    send_shapes(16, 64);
    wait_idle();
  endtask

  // FREE LIST

  // Checks that the A rows of each watched op come one every 16/LANES cycles.
  function automatic void check_full_rate(string name);
    int late;
    late = 0;
    for (int k = 1; k < spacing_seq.size(); k++)
      if (spacing_seq[k] == spacing_seq[k - 1] && spacing_cycle[k] - spacing_cycle[k - 1] != longint'(step)) begin
        late++;
        if (late <= 3)
          report_error($sformatf("%s: A row of op %0d in cycle %0d, %0d cycles after the previous one, expected %0d",
                                 name, spacing_seq[k], spacing_cycle[k], spacing_cycle[k] - spacing_cycle[k - 1],
                                 step));
      end
    if (spacing_seq.size() == 0)
      report_error($sformatf("%s: no A row seen", name));
    $display("%s: %0d A rows watched, %0d late", name, spacing_seq.size(), late);
    spacing_seq.delete();
    spacing_cycle.delete();
  endfunction

  task automatic watch_full_rate(string name, logic [127:0] op);
    wait_idle();
    spacing_watch = 1'b1;
    send(op);
    wait_idle();
    spacing_watch = 1'b0;
    check_full_rate(name);
  endtask

  // Every physical tile of a group is taken and then unmapped. A tile that
  // did not come back to the free list would leave the group one short, so
  // the eighth tile placed in it below would land in the other group, beside
  // the pass's A or C, and that pass would run at half rate. A CFG, a ZEROALL
  // or a reset in between would hide such a leak.
  task automatic free_list_cases();
    set_latency(6, 10);
    set_ready(cache.request_ready, READY_ALWAYS);
    set_ready(cache.store_ready, READY_ALWAYS);
    reset_dut();

    // group 0, through eight sources
    for (int t = 0; t < 8; t++)
      send(op_load(t, 64'h0000_0000_0024_0000 + 64'(t) * 64'h400, 32'd64));
    wait_idle();
    for (int t = 0; t < 8; t++)
      send(op_zero(t));
    wait_idle();
    for (int t = 1; t < 8; t++)
      send(op_load(t, 64'h0000_0000_0024_2000 + 64'(t) * 64'h400, 32'd64));
    send(op_mma(0, 1, 2));
    wait_idle();
    send(op_load(1, 64'h0000_0000_0024_4000, 32'd64));
    watch_full_rate("eighth tile of group 0", op_mma(0, 1, 2));

    // group 1, through seven accumulators and a reload of one of them
    for (int t = 0; t < 8; t++)
      send(op_zero(t));
    wait_idle();
    for (int t = 0; t < 7; t++)
      send(op_mma(t, 7, 7));
    wait_idle();
    send(op_load(0, 64'h0000_0000_0024_4400, 32'd64));
    wait_idle();
    for (int t = 0; t < 8; t++)
      send(op_zero(t));
    wait_idle();
    send(op_load(7, 64'h0000_0000_0024_4800, 32'd64));
    wait_idle();
    for (int t = 0; t < 7; t++)
      send(op_mma(t, 7, 7));
    wait_idle();
    send(op_load(0, 64'h0000_0000_0024_4C00, 32'd64));
    watch_full_rate("eighth tile of group 1", op_mma(0, 7, 7));
    check_tiles();
  endtask

  // READY PATTERNS

  task automatic test_ready();
    int r[8];
    int c[8];
    set_latency(1, 30);
    reset_dut();
    r = '{16, 16, 16, 7, 16, 16, 16, 16};
    c = '{64, 40, 64, 64, 64, 33, 64, 64};
    send(op_cfg(r, c));
    for (int pattern = 0; pattern < 5; pattern++) begin
      case (pattern)
        0: begin
          set_ready(cache.request_ready, READY_TOGGLE);
          set_ready(cache.store_ready, READY_TOGGLE);
        end
        1: begin
          set_ready(cache.request_ready, READY_RANDOM, 10);
          set_ready(cache.store_ready, READY_RANDOM, 10);
        end
        2: begin
          set_ready(cache.request_ready, READY_BURST, 50);
          set_ready(cache.store_ready, READY_RANDOM, 60);
        end
        3: begin
          set_ready(cache.request_ready, READY_RANDOM, 90, 20, 5, 40);
          set_ready(cache.store_ready, READY_TOGGLE);
        end
        default: begin
          set_ready(cache.request_ready, READY_RANDOM, 50);
          set_ready(cache.store_ready, READY_BURST, 40);
        end
      endcase
      for (int k = 0; k < 8; k++) begin
        send(op_load(k % 8, 64'h0000_0000_0018_0000 + 64'(pattern * 8 + k) * 64'h3F1, 32'(60 + k)));
        send(op_store((k + 3) % 8, 64'h0000_0000_0018_0020 + 64'(pattern * 8 + k) * 64'h3F1, 32'd64));
        if (k % 3 == 0)
          send(op_mma(0, 2, 7));
      end
      wait_idle();
    end
    check_tiles();
  endtask

  // RESET IN MID-TRAFFIC

  task automatic test_reset();
    int low_cycles;
    set_latency(30, 60);
    set_ready(cache.store_ready, READY_RANDOM, 50);
    set_ready(cache.request_ready, READY_RANDOM, 80);
    reset_dut();
    spurious_responses = 1'b1;

    for (int round = 0; round < 10; round++) begin
      // traffic: outstanding loads, a store and a pass
      load_sources();
      send(op_mma(0, 2, 7));
      send(op_store(3, 64'h0000_0000_0019_0000, 32'd64));
      send(op_load(4, 64'h0000_0000_0019_0400, 32'd64));
      send(op_mma(1, 3, 7));
      send(op_load(5, 64'h0000_0000_0019_0800, 32'd64));
      if (round == 1)
        wait_idle();
      else
        wait_cycles(random.range(5, 150));

      // reset, with an op offered through it in odd rounds
      @(negedge clk);
      rst_n = 1'b0;
      op_queue.delete();
      if (round % 2 == 1)
        send(op_load(6, 64'h0000_0000_0019_0C00, 32'd64));
      else
        drop_op = 1'b1;
      low_cycles = (round < 4) ? 4 + 3 * round : 4;
      repeat (low_cycles) @(negedge clk);
      rst_n = 1'b1;

      // an op in the first cycle after rst_n rises
      send(op_load(2, 64'h0000_0000_0019_1000 + 64'(round) * 64'h400, 32'd64));
      load_sources();
      send(op_mma(0, 2, 7));
      send(op_store(0, 64'h0000_0000_0019_2000 + 64'(round) * 64'h400, 32'd64));
      check_tiles();
    end
  endtask

  // SRAM ACCESSES

  // The accesses below are seen only at the SRAM pins (interface, section
  // SRAM accesses), so the SRAM models count them over a window that starts and
  // ends with the block idle.
  longint unsigned window_reads;
  longint unsigned window_bytes;
  longint unsigned window_odd;

  task automatic open_window();
    wait_idle();
    window_reads = sram_reads;
    window_bytes = sram_write_bytes;
    window_odd = sram_odd_accesses;
  endtask

  // The block must stay idle for IDLE_LIMIT cycles after the last op, with no
  // access, before the counts are taken. A read count of -1 is not checked,
  // because the interface does not fix how often a C row is read.
  task automatic close_window(string name, longint reads, longint bytes);
    longint unsigned seen_reads;
    longint unsigned seen_bytes;
    wait_idle();
    wait_cycles(IDLE_LIMIT);
    seen_reads = sram_reads - window_reads;
    seen_bytes = sram_write_bytes - window_bytes;
    if (sram_odd_accesses != window_odd)
      report_error($sformatf("%s: %0d SRAM enables unknown, writes with an empty mask or mask bytes partly set", name,
                             sram_odd_accesses - window_odd));
    if ((reads >= 0 && seen_reads != longint'(reads)) || seen_bytes != longint'(bytes))
      report_error($sformatf("%s: %0d SRAM reads and %0d bytes written, expected %0d and %0d", name, seen_reads,
                             seen_bytes, reads, bytes));
    else
      $display("%s: %0d SRAM reads, %0d bytes written", name, seen_reads, seen_bytes);
  endtask

  // Widths below, at and above a multiple of 8, with every bit of colsb both
  // set and clear.
  int sram_rows[] = '{16, 5, 16, 3, 16, 7, 16, 2, 1};
  int sram_colsb[] = '{13, 1, 8, 9, 33, 40, 63, 64, 24};

  task automatic test_sram();
    int rows;
    int colsb;
    logic [63:0] base;
    set_latency(3, 12);
    reset_dut();

    for (int k = 0; k < sram_rows.size(); k++) begin
      rows = sram_rows[k];
      colsb = sram_colsb[k];
      base = 64'h0000_0000_001C_0000 + 64'(k) * 64'h2000;
      $display("sram: %0d rows of %0d bytes", rows, colsb);
      send_shapes(rows, colsb);

      open_window();
      wait_cycles(40);
      close_window("idle", 0, 0);

      // load rows, unaligned and across lines
      open_window();
      send(op_load(2, base + 64'(5 * k + 3), 32'(64 + colsb)));
      send(op_load(7, base + 64'h800 + 64'(61 - k), -32'sd70));
      close_window("two loads", 0, 2 * rows * colsb);

      open_window();
      send(op_store(2, base + 64'h1000, 32'd64));
      close_window("store", 8 * rows, 0);

      // zero tiles
      open_window();
      send(op_store(5, base + 64'h1400, 32'd64));
      send(op_mma(0, 3, 4));
      send(op_zero(3));
      send(op_store(3, base + 64'h1800, -32'sd64));
      close_window("zero store and MMA of zero tiles", 0, rows * colsb);

      // A rows and B rows of a first MMA on a zero C
      open_window();
      send(op_mma(1, 2, 7));
      close_window("MMA on a zero C", 16 * rows, rows * colsb);

      open_window();
      send(op_mma(1, 2, 7));
      send(op_mma(0, 7, 2));
      close_window("two MMA on written C", -1, 2 * rows * colsb);

      open_window();
      send(op_zeroall());
      send(op_store(2, base + 64'h1C00, 32'd64));
      send(op_mma(1, 2, 7));
      close_window("ZEROALL, then a store and an MMA of zero tiles", 0, rows * colsb);
    end
    check_tiles();
  endtask

  // KERNELS

  localparam int KERNEL_1_PASSES = 8;
  localparam int KERNEL_2_PASSES = 16;
  localparam int KERNEL_LOADS = KERNEL_1_PASSES + KERNEL_2_PASSES + 2;  // 4 + passes - 3 in each kernel

  // A load row is on cache_rsp_data in cycle q and at the SRAM write pins in
  // q + 4. The load unit counts it written at the end of that cycle, so a pass
  // held back by the LOAD is granted its first A read in q + 5 at the earliest
  // and sends that row on the port in q + 9.
  localparam int LOAD_WAIT = 9;

  // The C read of an A row is issued this many cycles after the row, and at
  // fewer lanes it takes 16/LANES reads on consecutive cycles.
  localparam int C_READ_DELAY = ARRAY_LATENCY + 3;

  typedef struct {
    int unsigned seq;
    int first;                     // index of its first A row
    int c;
    int late;                      // rows 1 to 15 more than 16/LANES cycles after the row before
    longint unsigned longest;      // longest gap among rows 1 to 15
    bit moving;
  } pass_t;

  function automatic logic [63:0] kernel_base(int kernel, int k);
    return 64'h0000_0000_0030_0000 + 64'(kernel) * 64'h1_0000 + 64'(k) * 64'h400;
  endfunction

  function automatic longint unsigned a_cycle(pass_t pass, int k);
    return kernel_a_cycle[pass.first + k];
  endfunction

  // A LOAD younger than the pass's MMA may hold back its first A row from
  // the LOAD's acceptance until LOAD_WAIT cycles after its last response.
  function automatic bit load_holds(pass_t pass, longint unsigned t);
    foreach (kernel_load_accept[seq])
      if (seq > pass.seq && kernel_load_last.exists(seq) && kernel_load_accept[seq] < t &&
          t < kernel_load_last[seq] + longint'(LOAD_WAIT))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint unsigned last_load_response(pass_t pass, longint unsigned limit);
    longint unsigned last;
    last = 0;
    foreach (kernel_load_last[seq])
      if (seq > pass.seq && kernel_load_last[seq] < limit && kernel_load_last[seq] > last)
        last = kernel_load_last[seq];
    return last;
  endfunction

  // Rate checks on the passes of one kernel. Each pass from the third on
  // starts one row time after the pass before, unless a younger LOAD holds it
  // back or, for a moving pass, C reads of the pass before are still due. A
  // moving pass runs at half rate, its rows within 2 x 15 x 16/LANES cycles,
  // and the pass after it may lose up to 10 cycles on one row while it waits
  // for the moving pass's last C reads.
  function automatic int check_kernel(string name, int kernel, pass_t passes[$], int first, int count);
    int moves[8];
    int total;
    int failed;
    int reported;
    longint unsigned gap;
    longint unsigned span;
    longint unsigned move_span;
    longint unsigned response;
    pass_t pass;
    string label;
    string failures[$];
    int failing[$];                // pass of each failure, from 1
    string others;

    moves = '{default: 0};
    total = 0;
    for (int p = first; p < first + count; p++)
      if (passes[p].moving) begin
        moves[passes[p].c]++;
        total++;
      end
    for (int c = 0; c < 8; c++)
      if (moves[c] > 1)
        report_error($sformatf("kernels %s: kernel %0d has %0d moving passes on C T%0d, expected one at most", name,
                               kernel, moves[c], c));

    move_span = longint'(2 * 15 * step);
    failed = 0;
    for (int p = first; p < first + count; p++) begin
      pass = passes[p];
      label = $sformatf("kernels %s: kernel %0d pass %0d (op %0d, C T%0d)", name, kernel, p - first + 1, pass.seq,
                        pass.c);
      reported = failures.size();
      span = a_cycle(pass, 15) - a_cycle(pass, 0);

      // moving passes and the pass after one
      if (pass.moving) begin
        if (span > move_span)
          failures.push_back($sformatf("%s moves C and sends its A rows over %0d cycles, more than %0d", label, span,
                                       move_span));
      end else if (p > first && passes[p - 1].moving) begin
        if (pass.late > 1 || pass.longest > 10)
          failures.push_back({label, $sformatf(" follows a moving pass and has %0d late A rows,", pass.late),
                              $sformatf(" the longest %0d cycles after the one before, expected one of at most 10",
                                        pass.longest)});
      end else if (p >= first + 2) begin
        for (int k = 1; k < 16; k++) begin
          gap = a_cycle(pass, k) - a_cycle(pass, k - 1);
          if (gap != longint'(step)) begin
            failures.push_back({label, $sformatf(" sends A row %0d in cycle %0d, %0d cycles after the one before,", k,
                                                 a_cycle(pass, k), gap),
                                $sformatf(" expected %0d (longest gap %0d, rows over %0d cycles)", step, pass.longest,
                                          span)});
            break;
          end
        end
      end

      // start of the pass
      if (p >= first + 2) begin
        gap = a_cycle(pass, 0) - a_cycle(passes[p - 1], 15);
        if (gap < longint'(step)) begin
          failures.push_back({label, $sformatf(" sends its first A row %0d cycles after the pass before,", gap),
                              $sformatf(" expected %0d", step)});
        end else if (pass.moving && gap > longint'(step) && gap <= longint'(C_READ_DELAY + step)) begin
          $display({label, $sformatf(" moves C and waits %0d cycles for the C reads of the pass before,",
                                     gap - longint'(step)),
                    $sformatf(" first A row in cycle %0d", a_cycle(pass, 0))});
        end else if (gap > longint'(step)) begin
          for (longint unsigned t = a_cycle(passes[p - 1], 15) + longint'(step); t < a_cycle(pass, 0); t++)
            if (!(pass.moving && t < a_cycle(passes[p - 1], 15) + longint'(C_READ_DELAY + step)) &&
                !load_holds(pass, t)) begin
              failures.push_back({label, $sformatf(" sends its first A row in cycle %0d, %0d cycles after the",
                                                   a_cycle(pass, 0), gap),
                                  $sformatf(" pass before, with no younger LOAD to hold it in cycle %0d", t)});
              break;
            end
          if (failures.size() == reported) begin
            response = last_load_response(pass, a_cycle(pass, 0));
            $display({label, $sformatf(" waits %0d cycles for younger LOADs, first A row in cycle %0d,",
                                       gap - longint'(step), a_cycle(pass, 0)),
                      $sformatf(" %0d after the last response before it", a_cycle(pass, 0) - response)});
          end
        end
      end

      for (int f = reported; f < failures.size(); f++)
        failing.push_back(p - first + 1);
      if (failures.size() > reported)
        failed++;
    end

    // Three failures are shown in full, the others only by pass.
    others = "";
    foreach (failures[f])
      if (f < 3)
        report_error(failures[f]);
      else
        others = {others, $sformatf(" %0d", failing[f])};
    if (failures.size() > 3)
      report_error($sformatf("kernels %s: kernel %0d, passes%s fail the rate checks as well", name, kernel, others));
    $display("kernels %s: kernel %0d, %0d passes, %0d moving, %0d fail the rate checks", name, kernel, count, total,
             failed);
    return total;
  endfunction

  // Passes from the watched A rows on the port. Moving and fallback passes
  // read A and C through one port, and the C read of row 0 takes the port
  // 11 cycles after that row, so such a pass has at least two late rows or
  // one gap of more than 10 cycles. Any other pass has at most the one late
  // row of up to 10 cycles that a moving pass before it may cause.
  function automatic bit find_passes(string name, int count, output pass_t passes[$]);
    pass_t pass;
    longint unsigned gap;
    string kind;

    passes.delete();
    for (int i = 0; i < kernel_a_seq.size(); i++)
      if (i == 0 || kernel_a_seq[i] != kernel_a_seq[i - 1]) begin
        pass.seq = kernel_a_seq[i];
        pass.first = i;
        passes.push_back(pass);
      end
    if (passes.size() != count || kernel_a_seq.size() != 16 * passes.size()) begin
      report_error($sformatf("%s: %0d A rows in %0d passes, expected %0d passes of 16 rows", name,
                             kernel_a_seq.size(), passes.size(), count));
      return 1'b0;
    end

    foreach (passes[p]) begin
      pass = passes[p];
      pass.c = kernel_c.exists(pass.seq) ? kernel_c[pass.seq] : -1;
      pass.late = 0;
      pass.longest = 0;
      for (int k = 1; k < 16; k++) begin
        gap = a_cycle(pass, k) - a_cycle(pass, k - 1);
        if (gap > longint'(step))
          pass.late++;
        if (gap > pass.longest)
          pass.longest = gap;
      end
      pass.moving = pass.late >= 2 || pass.longest > 10;
      passes[p] = pass;
      if (pass.moving)
        kind = ", moving";
      else
        kind = "";
      $display("%s: op %0d, C T%0d, A rows in cycles %0d to %0d, %0d late, longest gap %0d%s", name, pass.seq,
               pass.c, a_cycle(pass, 0), a_cycle(pass, 15), pass.late, pass.longest, kind);
    end
    return 1'b1;
  endfunction

  function automatic void check_kernels(string name);
    pass_t passes[$];
    int moves_1;
    int moves_2;
    int rows;
    longint unsigned first;
    longint unsigned last;
    real rate;

    if (!find_passes({"kernels ", name}, KERNEL_1_PASSES + KERNEL_2_PASSES, passes))
      return;

    moves_1 = check_kernel(name, 1, passes, 0, KERNEL_1_PASSES);
    moves_2 = check_kernel(name, 2, passes, KERNEL_1_PASSES, KERNEL_2_PASSES);

    // Kernel 1's accumulators start zero and are placed opposite its A tiles.
    if (moves_1 != 0)
      report_error($sformatf("kernels %s: kernel 1 has %0d moving passes, expected none", name, moves_1));

    // A rows of kernel 2's passes 3 to 16, both ends counted
    rows = 16 * (KERNEL_2_PASSES - 2);
    first = a_cycle(passes[KERNEL_1_PASSES + 2], 0);
    last = a_cycle(passes[passes.size() - 1], 15);
    rate = real'(rows * step) / real'(last - first + longint'(step));
    $display("kernels %s: kernel 2 sends %0d A rows of passes 3 to 16 in cycles %0d to %0d", name, rows, first, last);
    $display("FIGURE kernels_%s_c_row_rate %0.4f", name, rate);
    $display("FIGURE kernels_%s_moves_kernel_1 %0d", name, moves_1);
    $display("FIGURE kernels_%s_moves_kernel_2 %0d", name, moves_2);
  endfunction

  // Two kernels of 16-row passes that share one B and rotate A over four
  // tiles, with the load of the A three passes ahead behind each MMA. T4 and
  // T5 were kernel 1's accumulators, so kernel 2 loads them into group 1 and
  // places its own accumulators in group 0, beside its later sources. Those
  // accumulators have to move.
  task automatic review_kernels();
    string separators[3] = '{"zeroall", "zero", "cfg"};
    longint unsigned stores;
    set_latency(12, 12);

    foreach (separators[n]) begin
      reset_dut();
      kernel_a_seq.delete();
      kernel_a_cycle.delete();
      kernel_c.delete();
      kernel_load_accept.delete();
      kernel_load_last.delete();
      kernel_request_seq.delete();
      open_window();
      kernel_watch = 1'b1;

      // kernel 1
      send(op_load(6, kernel_base(0, 0), 32'd64));
      for (int k = 0; k < 3; k++)
        send(op_load(k, kernel_base(0, 1 + k), 32'd64));
      for (int p = 0; p < KERNEL_1_PASSES; p++) begin
        send(op_mma(4 + p % 2, p % 4, 6));
        if (p + 3 < KERNEL_1_PASSES)
          send(op_load((p + 3) % 4, kernel_base(0, 4 + p), 32'd64));
      end

      // The CFG waits for kernel 1 in any case, so the stores before it
      // cost kernel 2 nothing and keep kernel 1's accumulators checked.
      case (separators[n])
        "zeroall": send(op_zeroall());
        "zero":
          for (int t = 0; t < 8; t++)
            send(op_zero(t));
        default: begin
          send(op_store(4, kernel_base(2, 0), 32'd64));
          send(op_store(5, kernel_base(2, 1), 32'd64));
          send_shapes(16, 64);
        end
      endcase

      // kernel 2
      send(op_load(2, kernel_base(1, 0), 32'd64));
      for (int k = 0; k < 3; k++)
        send(op_load(4 + k, kernel_base(1, 1 + k), 32'd64));
      for (int p = 0; p < KERNEL_2_PASSES; p++) begin
        send(op_mma(p % 2, 4 + p % 4, 2));
        if (p + 3 < KERNEL_2_PASSES)
          send(op_load(4 + (p + 3) % 4, kernel_base(1, 4 + p), 32'd64));
      end

      // Every load row and every C row is written once, with all 64 bytes.
      close_window($sformatf("kernels %s", separators[n]), -1,
                   64 * 16 * (KERNEL_LOADS + KERNEL_1_PASSES + KERNEL_2_PASSES));
      kernel_watch = 1'b0;
      check_kernels(separators[n]);
      check_tiles();
    end

    // An accumulator that already lies opposite its A is never renamed. The
    // next MMA then writes it in place and must wait for an older STORE of it
    // to read every row. The store buffer holds fewer than 16 rows, so a store
    // port stalled from the start keeps the STORE's reads unfinished.
    reset_dut();
    send(op_load(2, kernel_base(3, 0), 32'd64));
    send(op_load(7, kernel_base(3, 1), 32'd64));
    send(op_load(3, kernel_base(3, 2), 32'd64));
    send(op_mma(0, 2, 7));
    wait_idle();
    kernel_a_seq.delete();
    kernel_a_cycle.delete();
    kernel_watch = 1'b1;
    stores = cache.store_count;
    cache.store_ready.stall_left = 200;
    send(op_store(0, kernel_base(3, 3), 32'd64));
    send(op_mma(0, 3, 7));
    while (cache.store_count == stores)
      @(negedge clk);
    if (kernel_a_seq.size() != 0)
      report_error($sformatf("kernels: %0d A rows of an MMA on C T0 in place, the first in cycle %0d, %s",
                             kernel_a_seq.size(), kernel_a_cycle[0],
                             "before the first row of an older STORE of T0 was accepted"));
    wait_idle();
    kernel_watch = 1'b0;
    check_tiles();
  endtask

  // MOVES

  typedef enum {
    PASS_FULL,                     // one row every 16/LANES cycles, from the last row of the pass before
    PASS_AFTER_MOVE,               // at most one row up to 10 cycles late, its first row counted
    PASS_MOVES,                    // half rate, waits only for the C reads of the pass before
    PASS_SHARED                    // A and C in one group, its start not bounded
  } pass_rate_t;

  function automatic void watch_passes();
    kernel_a_seq.delete();
    kernel_a_cycle.delete();
    kernel_c.delete();
    kernel_load_accept.delete();
    kernel_load_last.delete();
    kernel_request_seq.delete();
    kernel_watch = 1'b1;
  endfunction

  // Every pass is held to the half-rate bound, which a pass that reads A and
  // C from one group must meet and every other pass meets by far.
  function automatic void check_moves(string name, string figure, pass_rate_t rates[$]);
    pass_t passes[$];
    pass_t pass;
    longint unsigned span;
    longint unsigned longest;
    longint unsigned start;
    longint unsigned gap;
    int late;
    string label;
    string spans;

    if (!find_passes(name, rates.size(), passes))
      return;

    spans = "";
    longest = 0;
    foreach (passes[p]) begin
      pass = passes[p];
      label = $sformatf("%s: pass %0d (op %0d)", name, p + 1, pass.seq);
      span = a_cycle(pass, 15) - a_cycle(pass, 0);
      spans = {spans, $sformatf(" %0d", span)};
      if (span > longest)
        longest = span;
      if (p > 0)
        start = a_cycle(pass, 0) - a_cycle(passes[p - 1], 15);
      else
        start = longint'(step);
      if (span > longint'(2 * 15 * step))
        report_error($sformatf("%s sends its A rows over %0d cycles, more than %0d", label, span, 2 * 15 * step));

      case (rates[p])
        PASS_FULL: begin
          if (start != longint'(step))
            report_error($sformatf("%s sends its first A row %0d cycles after the pass before, expected %0d", label,
                                   start, step));
          for (int k = 1; k < 16; k++) begin
            gap = a_cycle(pass, k) - a_cycle(pass, k - 1);
            if (gap != longint'(step)) begin
              report_error($sformatf("%s sends A row %0d in cycle %0d, %0d cycles after the one before, expected %0d",
                                     label, k, a_cycle(pass, k), gap, step));
              break;
            end
          end
        end
        PASS_AFTER_MOVE: begin
          late = pass.late + int'(start > longint'(step));
          if (start < longint'(step) || late > 1 || pass.longest > 10 || start > 10)
            report_error($sformatf("%s follows a moving pass, starts %0d cycles after it and has %0d late A rows %s",
                                   label, start, late,
                                   $sformatf("(longest gap %0d), expected one at most, of at most 10 cycles",
                                             pass.longest > start ? pass.longest : start)));
        end
        PASS_MOVES: begin
          if (!pass.moving)
            report_error($sformatf("%s reads A and C from one group but has %0d late A rows, the longest gap %0d",
                                   label, pass.late, pass.longest));
          if (start < longint'(step) || start > longint'(C_READ_DELAY + step))
            report_error($sformatf("%s sends its first A row %0d cycles after the pass before, expected %0d to %0d",
                                   label, start, step, C_READ_DELAY + step));
        end
        default: ;
      endcase
    end
    $display("%s: A rows of passes 1 to %0d over%s cycles", name, passes.size(), spans);
    $display("FIGURE %s_longest_span %0d", figure, longest);
  endfunction

  // From reset, the three sources land in group 0, so the first MMA finds C
  // beside A and moves it. The other three run on the moved C.
  task automatic single_move_case();
    set_latency(4, 4);
    set_ready(cache.request_ready, READY_ALWAYS);
    set_ready(cache.store_ready, READY_ALWAYS);
    reset_dut();
    for (int t = 1; t < 4; t++)
      send(op_load(t, 64'h0000_0000_0034_0000 + 64'(t) * 64'h400, 32'd64));
    wait_idle();

    watch_passes();
    repeat (4)
      send(op_mma(3, 1, 2));
    wait_idle();
    kernel_watch = 1'b0;
    check_moves("single move", "single_move", '{PASS_MOVES, PASS_AFTER_MOVE, PASS_FULL, PASS_FULL});
    check_tiles();
  endtask

  // T0 and T1 lie in group 0 and T5 in group 1. The second and fourth pass
  // find T4 beside A and move it, and the last two read A and C from one
  // group as well. The fifth needs a B phase of T6 and the sixth waits for
  // the fifth to write T6, so neither start is bounded.
  task automatic move_mix_case();
    set_latency(2, 2);
    reset_dut();
    send_shapes(16, 64);
    send(op_load(0, 64'h0000_0000_0035_0000, 32'd64));
    send(op_load(1, 64'h0000_0000_0035_0400, 32'd64));
    wait_idle();
    send(op_mma(5, 0, 1));
    wait_idle();
    send(op_load(5, 64'h0000_0000_0035_0800, 32'd64));
    send(op_mma(6, 5, 1));
    wait_idle();

    watch_passes();
    send(op_mma(4, 0, 1));
    send(op_mma(4, 5, 1));
    send(op_mma(4, 5, 1));
    send(op_mma(4, 0, 1));
    send(op_mma(6, 6, 6));
    send(op_mma(6, 4, 6));
    wait_idle();
    kernel_watch = 1'b0;
    check_moves("move mix", "move_mix",
                '{PASS_FULL, PASS_MOVES, PASS_AFTER_MOVE, PASS_MOVES, PASS_SHARED, PASS_SHARED});
    check_tiles();
  endtask

  // A pass of this many rows sends all but its last row before the C read of
  // row 0 takes the port, and its last row once those C reads are done.
  function automatic int lone_read_rows();
    return (C_READ_DELAY + step - 1) / step + 1;
  endfunction

  // T1, T3 and T4 lie in group 0, so both passes read A and C from one group
  // and move their C. The last row of the first pass goes alone, and its C
  // reads are then the only ones due on group 0. The second pass must wait
  // for exactly those reads, in whichever stage of the C line they sit.
  task automatic lone_read_case();
    int rows;
    int r[8];
    int c[8];
    int unsigned seqs[$];
    int firsts[$];
    longint unsigned first[2];
    longint unsigned last[2];
    longint unsigned gap;
    longint unsigned start;
    string label;

    rows = lone_read_rows();
    set_latency(4, 4);
    set_ready(cache.request_ready, READY_ALWAYS);
    set_ready(cache.store_ready, READY_ALWAYS);
    reset_dut();
    r = '{16, rows, 16, rows, rows, 16, 16, 16};
    c = '{64, 64, 64, 64, 64, 64, 64, 64};
    send(op_cfg(r, c));
    for (int t = 1; t < 5; t++)
      send(op_load(t, 64'h0000_0000_0036_0000 + 64'(t) * 64'h400, 32'd64));
    wait_idle();

    watch_passes();
    send(op_mma(3, 1, 2));
    send(op_mma(4, 1, 2));
    wait_idle();
    kernel_watch = 1'b0;

    // passes from the watched A rows
    for (int i = 0; i < kernel_a_seq.size(); i++)
      if (i == 0 || kernel_a_seq[i] != kernel_a_seq[i - 1]) begin
        seqs.push_back(kernel_a_seq[i]);
        firsts.push_back(i);
      end
    if (seqs.size() != 2 || kernel_a_seq.size() != 2 * rows) begin
      report_error($sformatf("lone C read: %0d A rows in %0d passes, expected 2 passes of %0d rows",
                             kernel_a_seq.size(), seqs.size(), rows));
      check_tiles();
      return;
    end

    for (int p = 0; p < 2; p++) begin
      label = $sformatf("lone C read: pass %0d (op %0d)", p + 1, seqs[p]);
      first[p] = kernel_a_cycle[firsts[p]];
      last[p] = kernel_a_cycle[firsts[p] + rows - 1];
      if (last[p] - first[p] > longint'(2 * (rows - 1) * step))
        report_error($sformatf("%s sends its A rows over %0d cycles, more than %0d", label, last[p] - first[p],
                               2 * (rows - 1) * step));

      // Its earlier rows fill the port up to the C read of row 0, so its last
      // row waits for their C reads.
      gap = last[p] - kernel_a_cycle[firsts[p] + rows - 2];
      if (gap < longint'(C_READ_DELAY + step))
        report_error($sformatf("%s sends its last A row %0d cycles after the one before, expected at least %0d",
                               label, gap, C_READ_DELAY + step));
    end

    // The last C read of the first pass is due C_READ_DELAY + step - 1 cycles
    // after its last row, and nothing else holds the second pass.
    start = first[1] - last[0];
    if (start < longint'(C_READ_DELAY + step))
      report_error($sformatf("lone C read: pass 2 sends its first A row %0d cycles after pass 1, %s %0d", start,
                             "while a C read of pass 1 is still due on group 0, expected", C_READ_DELAY + step));
    else if (start > longint'(C_READ_DELAY + step))
      report_error($sformatf("lone C read: pass 2 sends its first A row %0d cycles after pass 1, expected %0d", start,
                             C_READ_DELAY + step));

    $display("lone C read: passes of %0d rows, A rows in cycles %0d to %0d and %0d to %0d, pass 2 starts %0d %s",
             rows, first[0], last[0], first[1], last[1], start, "cycles after the last row of pass 1");
    $display("FIGURE lone_read_start_gap %0d", start);
    check_tiles();
  endtask

  // MOVES OF FEWER ROWS

  // Span of a moving pass, first A row to last. The interface gives
  // 2 x 15 x 16/LANES at 16 rows, and fewer rows are held to 2 x R x 16/LANES.
  function automatic int move_span_bound(int rows);
    if (rows == 16)
      return 2 * 15 * step;
    return 2 * rows * step;
  endfunction

  // Rate checks on the single move of one row count. Row r of a pass goes out
  // step + 6 cycles after row r of the pass before at the earliest, and a row
  // held only by that rule is not late. Over the three passes after the move,
  // one row may come late, at most 10 cycles after the row before, while the
  // moving pass's last C reads hold the port. With few rows it falls in the
  // second pass after the move.
  function automatic void check_move_rows(int rows, inout longint unsigned worst);
    int unsigned seqs[$];
    int firsts[$];
    int late;
    int index;
    longint unsigned gap;
    longint unsigned due;
    longint unsigned longest;
    longint unsigned span;
    string label;
    string late_rows;
    string passes;

    label = $sformatf("%0d-row move", rows);
    for (int i = 0; i < kernel_a_seq.size(); i++)
      if (i == 0 || kernel_a_seq[i] != kernel_a_seq[i - 1]) begin
        seqs.push_back(kernel_a_seq[i]);
        firsts.push_back(i);
      end
    if (seqs.size() != 4 || kernel_a_seq.size() != 4 * rows) begin
      report_error($sformatf("%s: %0d A rows in %0d passes, expected 4 passes of %0d rows", label,
                             kernel_a_seq.size(), seqs.size(), rows));
      return;
    end

    span = kernel_a_cycle[rows - 1] - kernel_a_cycle[0];
    if (span > longint'(move_span_bound(rows)))
      report_error($sformatf("%s: the moving pass sends its A rows over %0d cycles, more than %0d", label, span,
                             move_span_bound(rows)));

    // late rows of passes 2 to 4, each first row against the pass before
    late = 0;
    longest = 0;
    late_rows = "";
    for (int p = 1; p < 4; p++)
      for (int k = 0; k < rows; k++) begin
        index = firsts[p] + k;
        gap = kernel_a_cycle[index] - kernel_a_cycle[index - 1];
        due = kernel_a_cycle[index - 1] + longint'(step);
        if (kernel_a_cycle[firsts[p - 1] + k] + longint'(step + 6) > due)
          due = kernel_a_cycle[firsts[p - 1] + k] + longint'(step + 6);
        if (kernel_a_cycle[index] > due) begin
          late++;
          if (gap > longest)
            longest = gap;
          late_rows = {late_rows, $sformatf(" pass %0d row %0d in cycle %0d (%0d after the row before, due in %0d);",
                                            p + 1, k, kernel_a_cycle[index], gap, due)};
        end
      end
    if (late > 1 || longest > 10)
      report_error($sformatf("%s: %0d late A rows after the move, expected one at most, of at most 10 cycles:%s", label,
                             late, late_rows));

    passes = $sformatf("%0d to %0d", kernel_a_cycle[0], kernel_a_cycle[rows - 1]);
    for (int p = 1; p < 4; p++)
      passes = {passes, $sformatf(", %0d to %0d", kernel_a_cycle[firsts[p]], kernel_a_cycle[firsts[p] + rows - 1])};
    $display("%s: A rows of passes 1 to 4 in cycles %s; %0d late, longest late gap %0d", label, passes, late,
             longest);
    if (longest > worst)
      worst = longest;
  endfunction

  // The single move from reset at every row count. All three sources land in
  // group 0, so the first MMA moves C and the other three run on the moved C.
  task automatic move_rows_case();
    longint unsigned worst;
    worst = 0;
    set_latency(4, 4);
    set_ready(cache.request_ready, READY_ALWAYS);
    set_ready(cache.store_ready, READY_ALWAYS);
    for (int rows = 1; rows <= 16; rows++) begin
      reset_dut();
      send_shapes(rows, 64);
      for (int t = 1; t < 4; t++)
        send(op_load(t, 64'h0000_0000_0037_0000 + 64'(rows) * 64'h1000 + 64'(t) * 64'h400, 32'd64));
      wait_idle();

      watch_passes();
      repeat (4)
        send(op_mma(3, 1, 2));
      wait_idle();
      kernel_watch = 1'b0;
      check_move_rows(rows, worst);
      check_tiles();
    end
    $display("FIGURE move_rows_late_gap %0d", worst);
  endtask

  // MAIN

  initial begin
    string test;
    int seed;
    int watchdog_cycles;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 16;
    if (lanes != 4 && lanes != 8 && lanes != 16) begin
      report_error($sformatf("lanes=%0d is not 4, 8 or 16", lanes));
      lanes = 16;
    end
    step = 16 / lanes;
    random = new(64'(seed) * 64'd1000003 + 64'(test.len()));
    array.latency = ARRAY_LATENCY;
    array.reset();
    $display("test %s, seed %0d, LANES %0d, period %0.3f ns", test, seed, lanes, period_ns);

    case (test)
      "workload": test_workload();
      "random": test_random(600);
      "addressing": test_addressing();
      "stores": test_stores();
      "fp32": test_fp32();
      "review": test_review();
      "cases": test_cases();
      "ready": test_ready();
      "reset": test_reset();
      "sram": test_sram();
      default: report_error($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

  // A run that stops making progress ends here.
  initial begin
    int limit;
    if (!$value$plusargs("watchdog=%d", limit))
      limit = 400000;
    repeat (limit) @(posedge clk);
    report_error($sformatf("watchdog: %0d cycles", limit));
    finish_bench();
  end

endmodule
