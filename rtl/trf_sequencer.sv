// MMA scheduler: B phases, A rows, C reads and write-backs, store read grants.
module trf_sequencer #(
  parameter int LANES = 16,
  parameter int ARRAY_LATENCY = 8,
  localparam int STEPS = 16 / LANES,
  localparam int STEP_BITS = STEPS > 1 ? $clog2(STEPS) : 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 mma_valid,
  output logic                 mma_ready,
  input  logic [4:0]           mma_rows,
  input  logic [3:0]           mma_a_phys,
  input  logic                 mma_a_zero,
  input  logic [6:0]           mma_a_colsb,
  input  logic [3:0]           mma_b_phys,
  input  logic                 mma_b_zero,
  input  logic [4:0]           mma_b_rows,
  input  logic [6:0]           mma_b_colsb,
  input  logic [3:0]           mma_c_rd_phys,
  input  logic                 mma_c_zero,
  input  logic [3:0]           mma_c_wr_phys,
  input  logic                 mma_c_move,
  input  logic [6:0]           mma_c_colsb,

  input  logic [15:0]          ld_writing,
  input  logic [47:0]          mma_writers,
  input  logic [15:0]          tile_freed,
  input  logic [15:0]          st_reading,
  input  logic [1:0]           ld_busy,
  output logic [1:0]           wb_due,

  output logic                 release_a,
  output logic [3:0]           release_a_phys,
  output logic                 release_b,
  output logic [3:0]           release_b_phys,
  output logic                 release_c,
  output logic [3:0]           release_c_phys,
  output logic                 release_move,
  output logic [3:0]           release_move_phys,

  input  logic                 st_rd_req,
  input  logic [3:0]           st_rd_phys,
  input  logic [3:0]           st_rd_row,
  output logic                 st_rd_grant,

  output logic [7:0]           rd_en_g0,
  output logic [7:0][6:0]      rd_addr_g0,
  output logic [7:0]           rd_en_g1,
  output logic [7:0][6:0]      rd_addr_g1,
  output logic                 rd_capture_g0,
  output logic                 rd_capture_g1,

  output logic                 a_valid_s2,
  output logic                 a_group_s2,
  output logic [63:0]          a_mask_s2,
  output logic                 a_buf_s2,
  output logic                 b_valid_s2,
  output logic                 b_group_s2,
  output logic [63:0]          b_mask_s2,
  output logic                 b_buf_s2,
  output logic [3:0]           b_row_s2,
  output logic                 sum_capture,

  output logic                 c_valid_s1,
  output logic                 c_group_s1,
  output logic [63:0]          c_mask_s1,
  output logic [STEP_BITS-1:0] c_step_s1,

  output logic [1:0]           wb_valid,
  output logic [6:0]           wb_addr,
  output logic [63:0]          wb_mask,

  output logic                 a_read_pin,          // A row address at the SRAM pins
  output logic                 c_read_pin,          // C row address at the SRAM pins
  output logic                 idle
);

  localparam int C_DELAY = ARRAY_LATENCY + 3;
  localparam int ROW_SPACING = STEPS + 5;
  localparam int WAIT_MAX = ARRAY_LATENCY > ROW_SPACING ? ARRAY_LATENCY : ROW_SPACING;
  localparam int WAIT_BITS = $clog2(WAIT_MAX + 1);

  typedef struct packed {
    logic [3:0]           row;
    logic [3:0]           rd_phys;
    logic                 zero;
    logic [3:0]           wr_phys;
    logic [6:0]           colsb;
    logic [STEP_BITS-1:0] step;
    logic                 last;
    logic                 move;
  } c_token_t;

  typedef struct packed {
    logic [3:0]           row;
    logic [3:0]           phys;
    logic [6:0]           colsb;
    logic [STEP_BITS-1:0] step;
    logic                 last;
  } write_token_t;

  function automatic logic [63:0] byte_mask(input logic [6:0] bytes);
    for (int j = 0; j < 64; j++) begin
      byte_mask[j] = 7'(j) < bytes;
    end
  endfunction

  function automatic logic [63:0] step_mask(input logic [STEP_BITS-1:0] step);
    for (int j = 0; j < 64; j++) begin
      step_mask[j] = STEPS == 1 || (j / 4) % STEPS == int'(step);
    end
  endfunction

  function automatic logic [2:0] writers_of(input logic [47:0] writers, input logic [3:0] phys);
    writers_of = writers[3 * phys +: 3];
  endfunction

  // MMA ENTRIES

  logic [1:0] entry_valid;
  logic [3:0] entry_last_row  [2];
  logic [3:0] entry_a_phys    [2];
  logic [1:0] entry_a_zero;
  logic [6:0] entry_a_colsb   [2];
  logic [3:0] entry_b_phys    [2];
  logic [1:0] entry_b_zero;
  logic [4:0] entry_b_rows    [2];
  logic [6:0] entry_b_colsb   [2];
  logic [3:0] entry_c_rd_phys [2];
  logic [1:0] entry_c_zero;
  logic [3:0] entry_c_wr_phys [2];
  logic [1:0] entry_c_move;
  logic [6:0] entry_c_colsb   [2];
  logic [1:0] entry_b_resolved;              // buffer chosen
  logic [1:0] entry_b_loaded;                // buffer holds B
  logic [1:0] entry_b_buf;
  logic [1:0] entry_start_ok;                // operands free, from the previous cycle
  logic [1:0] entry_b_ok;

  logic head;
  logic tail;
  logic push;

  assign tail = entry_valid[head] ? !head : head;
  assign mma_ready = !entry_valid[tail];
  assign push = mma_valid && mma_ready;

  // A PHASE STATE

  logic       a_started;
  logic [3:0] a_row;
  logic       a_row_free;                  // spacing of a_row has run out
  logic [3:0] a_row_next;
  logic       last_a_buf;
  logic [WAIT_BITS-1:0] row_wait [16];
  logic [WAIT_BITS-1:0] buf_wait [2];

  // B PHASE STATE

  logic       b_busy;
  logic       b_entry;
  logic [3:0] b_row;
  logic       b_buf;
  logic [1:0] tag_valid;
  logic [3:0] tag_phys [2];

  // C PIPELINE STATE

  logic [C_DELAY-1:0] delay_valid;
  c_token_t           delay_token [C_DELAY];
  logic               c_pin_valid;            // C read address at the SRAM pins
  c_token_t           c_pin_token;
  logic [4:2]         write_valid;            // lane stages 2 to 4, stage 1 is c_valid_s1
  write_token_t       write_token [1:4];
  logic               wb_last;

  // START CHECKS

  // An MMA reads A and B only when no older MMA or LOAD still writes them.
  // The scoreboard counts every dispatched writer, so this entry's own C and a
  // younger entry's C are taken off the count.
  logic [1:0] start_ok_next;
  logic [1:0] b_ok_next;
  logic [1:0] younger_valid;
  logic [2:0] a_own [2];
  logic [2:0] b_own [2];
  logic [1:0] a_ok;
  logic [1:0] b_ok;
  logic [1:0] c_ok;
  logic [1:0] war_ok;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      younger_valid[e] = entry_valid[1 - e] && head == 1'(e);
      a_own[e] = 3'(entry_c_wr_phys[e] == entry_a_phys[e]) + 3'(younger_valid[e] && entry_c_wr_phys[1 - e] == entry_a_phys[e]);
      b_own[e] = 3'(entry_c_wr_phys[e] == entry_b_phys[e]) + 3'(younger_valid[e] && entry_c_wr_phys[1 - e] == entry_b_phys[e]);
      a_ok[e] = entry_a_zero[e] || (!ld_writing[entry_a_phys[e]] && writers_of(mma_writers, entry_a_phys[e]) == a_own[e]);
      b_ok[e] = entry_b_zero[e] || (!ld_writing[entry_b_phys[e]] && writers_of(mma_writers, entry_b_phys[e]) == b_own[e]);
      c_ok[e] = entry_c_zero[e] || !ld_writing[entry_c_rd_phys[e]];
      war_ok[e] = !st_reading[entry_c_wr_phys[e]];
      start_ok_next[e] = entry_valid[e] && a_ok[e] && b_ok[e] && c_ok[e] && war_ok[e];
      b_ok_next[e] = entry_valid[e] && b_ok[e];
    end
  end

  // READ PORT USERS

  logic [1:0] c_use;
  logic [1:0] a_use;
  logic [1:0] b_use;
  logic [1:0] s_use;
  c_token_t   c_token;
  logic       c_valid;

  assign c_valid = delay_valid[C_DELAY-1];
  assign c_token = delay_token[C_DELAY-1];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      c_use[g] = c_valid && !c_token.zero && c_token.rd_phys[3] == 1'(g);
    end
  end

  // B BUFFER CHOICE

  logic b_candidate_head;
  logic b_candidate_next;
  logic b_candidate;
  logic b_try;
  logic [1:0] b_hit;
  logic b_hit_buf;
  logic b_new_buf;
  logic b_start;

  assign b_candidate_head = entry_valid[head] && !entry_b_resolved[head];
  assign b_candidate_next = entry_valid[!head] && !entry_b_resolved[!head] && entry_b_resolved[head];
  assign b_candidate = b_candidate_head ? head : !head;
  assign b_try = (b_candidate_head || b_candidate_next) && !b_busy && entry_b_ok[b_candidate];

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      b_hit[x] = tag_valid[x] && tag_phys[x] == entry_b_phys[b_candidate] && !entry_b_zero[b_candidate];
    end
  end

  assign b_hit_buf = !b_hit[0];
  assign b_new_buf = b_candidate_head ? !last_a_buf : !entry_b_buf[head];
  assign b_start = b_try && b_hit == 2'b00;

  // A ROW ISSUE

  logic a_start_now;
  logic a_space_free;
  logic a_ready;
  logic a_group;
  logic a_issue;
  logic a_first;
  logic a_last;

  // A pass that reads A and C from one group sends its first A row only once
  // no C read of an earlier pass is still due on that group's port. Its own C
  // reads then take the port in one block after its first rows, so it runs at
  // half rate. Its last A row also waits while more than C_DUE_MAX C reads
  // are due on the group, so the pass after it meets one short block of them.
  localparam int C_DUE_MAX = 10 - 2 * STEPS;
  localparam int C_DUE_BITS = $clog2(C_DELAY + 1);

  logic a_shared;
  logic a_held;
  logic [1:0] c_due;                       // a C read in the delay line reads this group
  logic [1:0] c_due_many;                  // more than C_DUE_MAX C reads in the delay line read this group
  logic [C_DUE_BITS-1:0] c_due_next [2];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      c_due[g] = 1'b0;
      for (int j = 0; j < C_DELAY; j++) begin
        c_due[g] = c_due[g] || (delay_valid[j] && !delay_token[j].zero && delay_token[j].rd_phys[3] == 1'(g));
      end
    end
  end

  assign a_shared = !entry_a_zero[head] && !entry_c_zero[head] && entry_a_phys[head][3] == entry_c_rd_phys[head][3];
  assign a_held = a_shared && (a_started ? a_row == entry_last_row[head] && c_due_many[entry_a_phys[head][3]] :
                                           c_due[entry_a_phys[head][3]]);

  assign a_start_now = entry_start_ok[head] && !ld_busy[entry_c_wr_phys[head][3]];
  assign a_ready = entry_valid[head] && entry_b_loaded[head] && (a_started || a_start_now) && a_space_free && a_row_free && !a_held;
  assign a_group = entry_a_phys[head][3];
  assign a_issue = a_ready && (entry_a_zero[head] || !c_use[a_group]);
  assign a_first = a_issue && !a_started;
  assign a_last = a_issue && a_row == entry_last_row[head];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      a_use[g] = a_issue && !entry_a_zero[head] && a_group == 1'(g);
    end
  end

  // B ROW ISSUE

  logic b_need_port;
  logic b_group;
  logic b_issue;
  logic b_done;

  assign b_need_port = !entry_b_zero[b_entry] && {1'b0, b_row} < entry_b_rows[b_entry];
  assign b_group = entry_b_phys[b_entry][3];
  assign b_issue = b_busy && buf_wait[b_buf] == '0 && (!b_need_port || (!c_use[b_group] && !a_use[b_group]));
  assign b_done = b_issue && b_row == 4'd15;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      b_use[g] = b_issue && b_need_port && b_group == 1'(g);
    end
  end

  // STORE READ GRANT

  logic st_port_free;

  assign st_port_free = !c_use[st_rd_phys[3]] && !a_use[st_rd_phys[3]] && !b_use[st_rd_phys[3]];
  assign st_rd_grant = st_rd_req && st_port_free;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      s_use[g] = st_rd_grant && st_rd_phys[3] == 1'(g);
    end
  end

  // ENTRY UPDATE

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
      entry_b_resolved <= 2'b00;
      entry_b_loaded <= 2'b00;
      entry_start_ok <= 2'b00;
      entry_b_ok <= 2'b00;
      head <= 1'b0;
    end else begin
      entry_start_ok <= start_ok_next;
      entry_b_ok <= b_ok_next;

      if (a_last) begin
        entry_valid[head] <= 1'b0;
        head <= !head;
      end

      if (b_try && b_hit != 2'b00) begin
        entry_b_resolved[b_candidate] <= 1'b1;
        entry_b_loaded[b_candidate] <= 1'b1;
      end else if (b_start) begin
        entry_b_resolved[b_candidate] <= 1'b1;
      end

      if (b_done) begin
        entry_b_loaded[b_entry] <= 1'b1;
      end

      if (push) begin
        entry_valid[tail] <= 1'b1;
        entry_b_resolved[tail] <= 1'b0;
        entry_b_loaded[tail] <= 1'b0;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic       push_here;
    logic       entry_clk;
    logic [3:0] last_row_q;
    logic [3:0] a_phys_q;
    logic       a_zero_q;
    logic [6:0] a_colsb_q;
    logic [3:0] b_phys_q;
    logic       b_zero_q;
    logic [4:0] b_rows_q;
    logic [6:0] b_colsb_q;
    logic [3:0] c_rd_phys_q;
    logic       c_zero_q;
    logic [3:0] c_wr_phys_q;
    logic       c_move_q;
    logic [6:0] c_colsb_q;

    assign push_here = push && tail == 1'(e);

    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      last_row_q <= 4'(mma_rows - 5'd1);
      a_phys_q <= mma_a_phys;
      a_zero_q <= mma_a_zero;
      a_colsb_q <= mma_a_colsb;
      b_phys_q <= mma_b_phys;
      b_zero_q <= mma_b_zero;
      b_rows_q <= mma_b_rows;
      b_colsb_q <= mma_b_colsb;
      c_rd_phys_q <= mma_c_rd_phys;
      c_zero_q <= mma_c_zero;
      c_wr_phys_q <= mma_c_wr_phys;
      c_move_q <= mma_c_move;
      c_colsb_q <= mma_c_colsb;
    end

    assign entry_last_row[e] = last_row_q;
    assign entry_a_phys[e] = a_phys_q;
    assign entry_a_zero[e] = a_zero_q;
    assign entry_a_colsb[e] = a_colsb_q;
    assign entry_b_phys[e] = b_phys_q;
    assign entry_b_zero[e] = b_zero_q;
    assign entry_b_rows[e] = b_rows_q;
    assign entry_b_colsb[e] = b_colsb_q;
    assign entry_c_rd_phys[e] = c_rd_phys_q;
    assign entry_c_zero[e] = c_zero_q;
    assign entry_c_wr_phys[e] = c_wr_phys_q;
    assign entry_c_move[e] = c_move_q;
    assign entry_c_colsb[e] = c_colsb_q;
  end

  always_ff @(posedge clk) begin
    if (b_try && b_hit != 2'b00) begin
      entry_b_buf[b_candidate] <= b_hit_buf;
    end else if (b_start) begin
      entry_b_buf[b_candidate] <= b_new_buf;
    end
  end

  // A PHASE UPDATE

  always_ff @(posedge clk) begin
    if (rst) begin
      a_started <= 1'b0;
      a_row <= 4'd0;
      last_a_buf <= 1'b0;
    end else if (a_issue) begin
      last_a_buf <= entry_b_buf[head];
      a_started <= !a_last;
      a_row <= a_row_next;
    end
  end

  // A later pass on the same C may read row r only after the write-back of
  // row r from the earlier pass, which a half-rate pass delays.
  logic [WAIT_BITS-1:0] row_wait_next [16];

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      if (a_issue && a_row == 4'(r)) begin
        row_wait_next[r] = WAIT_BITS'(ROW_SPACING);
      end else if (row_wait[r] != '0) begin
        row_wait_next[r] = row_wait[r] - 1'b1;
      end else begin
        row_wait_next[r] = '0;
      end
    end
  end

  assign a_row_next = a_last ? 4'd0 : a_row + 4'(a_issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int r = 0; r < 16; r++) begin
        row_wait[r] <= '0;
      end
      a_row_free <= 1'b1;
    end else begin
      row_wait <= row_wait_next;
      a_row_free <= row_wait_next[a_row_next] == '0;
    end
  end

  // A B row may reach a buffer only after the sum of the last A row that used
  // it has been sampled.
  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (rst) begin
        buf_wait[x] <= '0;
      end else if (a_issue && entry_b_buf[head] == 1'(x)) begin
        buf_wait[x] <= WAIT_BITS'(ARRAY_LATENCY);
      end else if (buf_wait[x] != '0) begin
        buf_wait[x] <= buf_wait[x] - 1'b1;
      end
    end
  end

  // B PHASE UPDATE

  always_ff @(posedge clk) begin
    if (rst) begin
      b_busy <= 1'b0;
      b_entry <= 1'b0;
      b_row <= 4'd0;
      b_buf <= 1'b0;
    end else if (b_start) begin
      b_busy <= 1'b1;
      b_entry <= b_candidate;
      b_row <= 4'd0;
      b_buf <= b_new_buf;
    end else if (b_issue) begin
      b_busy <= !b_done;
      b_row <= b_row + 4'd1;
    end
  end

  // BUFFER TAGS

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (rst) begin
        tag_valid[x] <= 1'b0;
      end else if (b_done && b_buf == 1'(x)) begin
        tag_valid[x] <= !entry_b_zero[b_entry];
      end else if (b_start && b_new_buf == 1'(x)) begin
        tag_valid[x] <= 1'b0;
      end else if (tile_freed[tag_phys[x]] || (a_first && tag_phys[x] == entry_c_wr_phys[head])) begin
        tag_valid[x] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (b_done && b_buf == 1'(x)) begin
        tag_phys[x] <= entry_b_phys[b_entry];
      end
    end
  end

  // C TOKENS

  c_token_t a_token;
  logic     token_push;
  c_token_t token_next;
  logic     steps_pending;
  c_token_t steps_token;

  always_comb begin
    a_token.row = a_row;
    a_token.rd_phys = entry_c_rd_phys[head];
    a_token.zero = entry_c_zero[head];
    a_token.wr_phys = entry_c_wr_phys[head];
    a_token.colsb = entry_c_colsb[head];
    a_token.step = '0;
    a_token.last = a_last && STEPS == 1;
    a_token.move = entry_c_move[head];
  end

  if (STEPS > 1) begin : g_steps
    // With fewer lanes every A row gives STEPS C reads of the same row, one
    // per cycle, and the next A row waits until they are all issued.
    logic [STEP_BITS-1:0] step_count;
    logic                 hold_last;
    c_token_t             hold_token;
    logic                 hold_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        step_count <= '0;
      end else if (a_issue) begin
        step_count <= STEP_BITS'(1);
      end else if (step_count != '0) begin
        step_count <= step_count + 1'b1;
      end
    end

    trf_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (a_issue),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_token <= a_token;
      hold_last <= a_last;
    end

    always_comb begin
      steps_token = hold_token;
      steps_token.step = step_count;
      steps_token.last = hold_last && step_count == STEP_BITS'(STEPS - 1);
    end

    assign steps_pending = step_count != '0;
    assign a_space_free = !steps_pending;
  end else begin : g_no_steps
    assign steps_token = a_token;
    assign steps_pending = 1'b0;
    assign a_space_free = 1'b1;
  end

  assign token_push = a_issue || steps_pending;
  assign token_next = a_issue ? a_token : steps_token;

  // C PIPELINE

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
      c_pin_valid <= 1'b0;
      c_valid_s1 <= 1'b0;
      write_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[C_DELAY-2:0], token_push};
      c_pin_valid <= c_valid;
      c_valid_s1 <= c_pin_valid;
      write_valid <= {write_valid[3:2], c_valid_s1};
    end
  end

  // Each stage of the token lines has its own gate, opened by the valid of
  // the stage before it.
  logic [C_DELAY-1:0] delay_load;
  c_token_t           delay_in [C_DELAY];
  logic [4:1]         write_load;
  write_token_t       write_in [1:4];
  logic               pin_clk;

  assign delay_load = {delay_valid[C_DELAY-2:0], token_push};
  assign write_load = {write_valid[3:2], c_valid_s1, c_pin_valid};

  always_comb begin
    delay_in[0] = token_next;
    for (int j = 1; j < C_DELAY; j++) begin
      delay_in[j] = delay_token[j - 1];
    end
    write_in[1].row = c_pin_token.row;
    write_in[1].phys = c_pin_token.wr_phys;
    write_in[1].colsb = c_pin_token.colsb;
    write_in[1].step = c_pin_token.step;
    write_in[1].last = c_pin_token.last;
    for (int j = 2; j < 5; j++) begin
      write_in[j] = write_token[j - 1];
    end
  end

  // C reads of the delay line's next contents, counted per group
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      c_due_next[g] = '0;
      for (int j = 0; j < C_DELAY; j++) begin
        c_due_next[g] = c_due_next[g] + C_DUE_BITS'(delay_load[j] && !delay_in[j].zero && delay_in[j].rd_phys[3] == 1'(g));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c_due_many <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        c_due_many[g] <= c_due_next[g] > C_DUE_BITS'(C_DUE_MAX);
      end
    end
  end

  for (genvar j = 0; j < C_DELAY; j++) begin : g_delay_stage
    logic     stage_clk;
    c_token_t token_q;

    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (delay_load[j]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      token_q <= delay_in[j];
    end

    assign delay_token[j] = token_q;
  end

  trf_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (c_valid),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    c_pin_token <= c_token;
  end

  for (genvar j = 1; j < 5; j++) begin : g_write_stage
    logic         stage_clk;
    write_token_t token_q;

    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_load[j]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      token_q <= write_in[j];
    end

    assign write_token[j] = token_q;
  end

  // READ PINS

  logic [1:0] rd_en_next;
  logic [6:0] rd_addr_next [2];
  logic [1:0] capture_pin;
  logic [1:0] rd_addr_clk;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      rd_en_next[g] = c_use[g] || a_use[g] || b_use[g] || s_use[g];
      if (c_use[g]) begin
        rd_addr_next[g] = {c_token.rd_phys[2:0], c_token.row};
      end else if (a_use[g]) begin
        rd_addr_next[g] = {entry_a_phys[head][2:0], a_row};
      end else if (b_use[g]) begin
        rd_addr_next[g] = {entry_b_phys[b_entry][2:0], b_row};
      end else begin
        rd_addr_next[g] = {st_rd_phys[2:0], st_rd_row};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en_g0 <= 8'd0;
      rd_en_g1 <= 8'd0;
      capture_pin <= 2'b00;
      rd_capture_g0 <= 1'b0;
      rd_capture_g1 <= 1'b0;
    end else begin
      rd_en_g0 <= {8{rd_en_next[0]}};
      rd_en_g1 <= {8{rd_en_next[1]}};
      capture_pin <= a_use | b_use | s_use;
      rd_capture_g0 <= capture_pin[0];
      rd_capture_g1 <= capture_pin[1];
    end
  end

  // One gate for each group's eight slice copies, which hold 7 flops each.
  for (genvar g = 0; g < 2; g++) begin : g_rd_addr_gate
    trf_clock_gate u_gate (
      .clk         (clk),
      .enable      (rd_en_next[g]),
      .test_enable (scan_en),
      .gated_clk   (rd_addr_clk[g])
    );
  end

  always_ff @(posedge rd_addr_clk[0]) begin
    for (int k = 0; k < 8; k++) begin
      rd_addr_g0[k] <= rd_addr_next[0];
    end
  end

  always_ff @(posedge rd_addr_clk[1]) begin
    for (int k = 0; k < 8; k++) begin
      rd_addr_g1[k] <= rd_addr_next[1];
    end
  end

  // A AND B CONTROL TO THE ARRAY PORT

  logic       a_valid_s0;
  logic       a_valid_s1;
  logic       a_group_s0;
  logic       a_group_s1;
  logic [6:0] a_bytes_s0;
  logic [6:0] a_bytes_s1;
  logic       a_buf_s0;
  logic       a_buf_s1;
  logic       b_valid_s0;
  logic       b_valid_s1;
  logic       b_group_s0;
  logic       b_group_s1;
  logic [6:0] b_bytes_s0;
  logic [6:0] b_bytes_s1;
  logic       b_buf_s0;
  logic       b_buf_s1;
  logic [3:0] b_row_s0;
  logic [3:0] b_row_s1;
  logic [2:0] a_stage_clk;
  logic [2:0] b_stage_clk;
  logic [2:0] a_stage_load;
  logic [2:0] b_stage_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid_s0 <= 1'b0;
      a_valid_s1 <= 1'b0;
      a_valid_s2 <= 1'b0;
      b_valid_s0 <= 1'b0;
      b_valid_s1 <= 1'b0;
      b_valid_s2 <= 1'b0;
    end else begin
      a_valid_s0 <= a_issue;
      a_valid_s1 <= a_valid_s0;
      a_valid_s2 <= a_valid_s1;
      b_valid_s0 <= b_issue;
      b_valid_s1 <= b_valid_s0;
      b_valid_s2 <= b_valid_s1;
    end
  end

  assign a_stage_load = {a_valid_s1, a_valid_s0, a_issue};
  assign b_stage_load = {b_valid_s1, b_valid_s0, b_issue};

  for (genvar k = 0; k < 3; k++) begin : g_stage_gate
    trf_clock_gate u_a_gate (
      .clk         (clk),
      .enable      (a_stage_load[k]),
      .test_enable (scan_en),
      .gated_clk   (a_stage_clk[k])
    );

    trf_clock_gate u_b_gate (
      .clk         (clk),
      .enable      (b_stage_load[k]),
      .test_enable (scan_en),
      .gated_clk   (b_stage_clk[k])
    );
  end

  always_ff @(posedge a_stage_clk[0]) begin
    a_group_s0 <= a_group;
    a_bytes_s0 <= entry_a_zero[head] ? 7'd0 : entry_a_colsb[head];
    a_buf_s0 <= entry_b_buf[head];
  end

  always_ff @(posedge a_stage_clk[1]) begin
    a_group_s1 <= a_group_s0;
    a_bytes_s1 <= a_bytes_s0;
    a_buf_s1 <= a_buf_s0;
  end

  always_ff @(posedge a_stage_clk[2]) begin
    a_group_s2 <= a_group_s1;
    a_mask_s2 <= byte_mask(a_bytes_s1);
    a_buf_s2 <= a_buf_s1;
  end

  always_ff @(posedge b_stage_clk[0]) begin
    b_group_s0 <= b_group;
    b_bytes_s0 <= b_need_port ? entry_b_colsb[b_entry] : 7'd0;
    b_buf_s0 <= b_buf;
    b_row_s0 <= b_row;
  end

  always_ff @(posedge b_stage_clk[1]) begin
    b_group_s1 <= b_group_s0;
    b_bytes_s1 <= b_bytes_s0;
    b_buf_s1 <= b_buf_s0;
    b_row_s1 <= b_row_s0;
  end

  always_ff @(posedge b_stage_clk[2]) begin
    b_group_s2 <= b_group_s1;
    b_mask_s2 <= byte_mask(b_bytes_s1);
    b_buf_s2 <= b_buf_s1;
    b_row_s2 <= b_row_s1;
  end

  // LANE AND WRITE-BACK CONTROL

  // The sum port register takes the sums in the cycle of the first C read of
  // their row.
  assign sum_capture = c_pin_valid && c_pin_token.step == '0;

  // The write-back valids drive the write port muxes of both groups, and the
  // layout clones them next to their mux columns. Their gate opens when a
  // write arrives, while one is valid and in reset, so they hold only where
  // they would load the zeros they already have.
  logic wb_valid_clk;

  trf_clock_gate u_wb_valid_gate (
    .clk         (clk),
    .enable      (rst || write_valid[4] || wb_valid != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (wb_valid_clk)
  );

  always_ff @(posedge wb_valid_clk) begin
    if (rst) begin
      wb_valid <= 2'b00;
    end else begin
      wb_valid[0] <= write_valid[4] && !write_token[4].phys[3];
      wb_valid[1] <= write_valid[4] && write_token[4].phys[3];
    end
  end

  logic lane_clk;
  logic wb_clk;

  trf_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (c_pin_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  trf_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (write_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge lane_clk) begin
    c_group_s1 <= c_pin_token.rd_phys[3];
    c_mask_s1 <= c_pin_token.zero ? 64'd0 : byte_mask(c_pin_token.colsb);
    c_step_s1 <= c_pin_token.step;
  end

  always_ff @(posedge wb_clk) begin
    wb_addr <= {write_token[4].phys[2:0], write_token[4].row};
    wb_mask <= byte_mask(write_token[4].colsb) & step_mask(write_token[4].step);
    wb_last <= write_token[4].last;
  end

  assign a_read_pin = a_valid_s0;
  assign c_read_pin = c_pin_valid;

  // RELEASES

  always_ff @(posedge clk) begin
    if (rst) begin
      release_a <= 1'b0;
      release_b <= 1'b0;
    end else begin
      release_a <= a_last && !entry_a_zero[head];
      release_b <= a_last && !entry_b_zero[head];
    end
  end

  logic release_clk;

  trf_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (a_last),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_a_phys <= entry_a_phys[head];
    release_b_phys <= entry_b_phys[head];
  end

  // The old tile of a moved accumulator is released after its last C read,
  // the new one after the last write-back.
  assign release_c = wb_valid != 2'b00 && wb_last;
  assign release_c_phys = {wb_valid[1], wb_addr[6:4]};
  assign release_move = c_pin_valid && c_pin_token.last && c_pin_token.move;
  assign release_move_phys = c_pin_token.rd_phys;

  // WRITE-BACKS DUE

  logic [1:0] pending_writes;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      pending_writes[g] = entry_valid[head] && (a_started || a_issue) && entry_c_wr_phys[head][3] == 1'(g);
      pending_writes[g] = pending_writes[g] || (token_push && token_next.wr_phys[3] == 1'(g));
      for (int j = 0; j < C_DELAY; j++) begin
        pending_writes[g] = pending_writes[g] || (delay_valid[j] && delay_token[j].wr_phys[3] == 1'(g));
      end
      pending_writes[g] = pending_writes[g] || (c_pin_valid && c_pin_token.wr_phys[3] == 1'(g));
      pending_writes[g] = pending_writes[g] || (c_valid_s1 && write_token[1].phys[3] == 1'(g));
      for (int j = 2; j < 5; j++) begin
        pending_writes[g] = pending_writes[g] || (write_valid[j] && write_token[j].phys[3] == 1'(g));
      end
      pending_writes[g] = pending_writes[g] || wb_valid[g];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_due <= 2'b00;
    end else begin
      wb_due <= pending_writes;
    end
  end

  assign idle = entry_valid == 2'b00 && !steps_pending && delay_valid == '0 && !c_pin_valid && !c_valid_s1 && write_valid == '0 && wb_valid == 2'b00;

  // ASSERTIONS

  for (genvar g = 0; g < 2; g++) begin : g_port_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0({c_use[g], a_use[g], b_use[g], s_use[g]}));
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) entry_valid[head] || !entry_valid[!head]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(b_busy && !entry_valid[b_entry]));

  // A C read of a row never meets a write-back of that row still in flight.
  logic [6:0] c_pin_addr;
  logic       c_pin_first;
  logic [4:1] write_hit;

  assign c_pin_addr = {c_pin_token.rd_phys[2:0], c_pin_token.row};
  assign c_pin_first = c_pin_valid && !c_pin_token.zero && c_pin_token.step == '0;

  always_comb begin
    write_hit[1] = c_valid_s1 && write_token[1].phys == c_pin_token.rd_phys && write_token[1].row == c_pin_token.row;
    for (int j = 2; j < 5; j++) begin
      write_hit[j] = write_valid[j] && write_token[j].phys == c_pin_token.rd_phys && write_token[j].row == c_pin_token.row;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(c_pin_first && write_hit != '0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(c_pin_first && wb_valid[c_pin_token.rd_phys[3]] && wb_addr == c_pin_addr));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(c_pin_first && ($past(wb_valid) & (c_pin_token.rd_phys[3] ? 2'b10 : 2'b01)) != 2'b00 && $past(wb_addr) == c_pin_addr));

endmodule
