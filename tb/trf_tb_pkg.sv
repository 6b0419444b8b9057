package trf_tb_pkg;
  import trf_ref_pkg::*;

  // ERROR REPORTING

  int unsigned error_count;
  longint unsigned cycle;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (error_count == 41)
      $display("ERROR further errors not shown");
  endfunction

  // RANDOM NUMBERS

  // Own generator, so that a seed gives the same run in every simulator.
  class trf_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed) | 64'd1;
    endfunction

    function logic [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function row_t row();
      row_t value;
      for (int k = 0; k < 8; k++)
        value[64*k +: 64] = next();
      return value;
    endfunction
  endclass

  // READY PATTERNS

  typedef enum {READY_ALWAYS, READY_RANDOM, READY_TOGGLE, READY_BURST} ready_mode_t;

  class trf_ready;
    ready_mode_t mode = READY_ALWAYS;
    int percent = 100;               // ready chance per cycle outside stalls
    int stall_per_mille = 0;         // chance per cycle that a stall starts
    int stall_min = 0;
    int stall_max = 0;
    int burst_length = 4;
    int stall_left;
    int burst_left;
    bit state;

    function bit next(trf_random random);
      if (stall_left > 0) begin
        stall_left--;
        return 1'b0;
      end
      if (stall_per_mille > 0 && random.range(0, 999) < stall_per_mille) begin
        stall_left = random.range(stall_min, stall_max);
        return 1'b0;
      end
      case (mode)
        READY_ALWAYS: return 1'b1;
        READY_RANDOM: return random.chance(percent);
        READY_TOGGLE: begin
          state = !state;
          return state;
        end
        default: begin
          if (burst_left == 0) begin
            state = random.chance(percent);
            burst_left = random.range(1, burst_length);
          end
          burst_left--;
          return state;
        end
      endcase
    endfunction
  endclass

  // CACHE MODEL

  typedef struct {
    longint unsigned due;
    row_t data;
  } response_t;

  class trf_cache;
    trf_memory memory;
    trf_ready request_ready;
    trf_ready store_ready;
    response_t pending[$];
    int latency_min = 4;
    int latency_max = 4;
    longint unsigned last_due;
    longint unsigned request_count;
    longint unsigned store_count;

    function new();
      memory = new();
      request_ready = new();
      store_ready = new();
    endfunction

    // The line is read when the request is accepted, which is where the
    // cache puts it in the one stream with the store rows.
    function void accept_request(logic [63:0] address, longint unsigned now, trf_random random);
      response_t response;
      longint unsigned due;
      due = now + longint'(random.range(latency_min, latency_max));
      if (due <= last_due)
        due = last_due + 1;
      last_due = due;
      response.due = due;
      response.data = memory.read_row(address);
      pending.push_back(response);
      request_count++;
    endfunction

    function bit response_in(longint unsigned when, output row_t data);
      if (pending.size() == 0 || pending[0].due != when)
        return 1'b0;
      data = pending[0].data;
      void'(pending.pop_front());
      return 1'b1;
    endfunction

    function void accept_store(logic [63:0] address, row_t data, logic [63:0] mask);
      memory.write_row(address, data, mask);
      store_count++;
    endfunction

    function void reset();
      pending.delete();
      last_due = 0;
    endfunction
  endclass

  // ARRAY MODEL

  class trf_array;
    int latency = 8;
    matrix_t buffer[2];
    int next_row[2];                 // next B row of an open phase, 0 when none is open
    bit loaded[2];
    longint unsigned sum_owed[2];    // cycle of the last sum owed to an A row of the buffer
    row_t sums[longint unsigned];

    // record of the tile contents in each buffer, as the rules define it
    bit fresh[2];                    // loaded and not yet used by an A row
    bit held_valid[2];
    int held_tile[2];
    int unsigned held_version[2];
    bit before_valid[2];             // the record before the open or fresh phase
    int before_tile[2];
    int unsigned before_version[2];
    int unsigned last_user[2];
    bit used[2];

    int unsigned b_phases;
    int unsigned a_count;

    function void reset();
      for (int b = 0; b < 2; b++) begin
        next_row[b] = 0;
        loaded[b] = 1'b0;
        sum_owed[b] = 0;
        fresh[b] = 1'b0;
        held_valid[b] = 1'b0;
        before_valid[b] = 1'b0;
        used[b] = 1'b0;
      end
      sums.delete();
    endfunction

    function bit holds(bit valid, int t, int unsigned v, a_item_t item);
      return valid && item.b_recorded && t == item.b_tile && v == item.b_version;
    endfunction

    function void b_row(int b, int row, row_t data, longint unsigned now);
      if (row != next_row[b])
        report_error($sformatf("B row %0d sent to buffer %0d, expected row %0d", row, b, next_row[b]));
      if (used[b] && now <= sum_owed[b])
        report_error($sformatf("B row sent to buffer %0d before the sum of an A row that used it (due in cycle %0d)",
                               b, sum_owed[b]));
      if (row == 0) begin
        if (fresh[b])
          report_error($sformatf("B phase into buffer %0d replaces a phase that no A row used", b));
        before_valid[b] = fresh[b] ? before_valid[b] : held_valid[b];
        before_tile[b] = fresh[b] ? before_tile[b] : held_tile[b];
        before_version[b] = fresh[b] ? before_version[b] : held_version[b];
        held_valid[b] = 1'b0;
        loaded[b] = 1'b0;
        fresh[b] = 1'b0;
      end
      buffer[b][row*512 +: 512] = data;
      next_row[b] = (row + 1) % 16;
      if (row == 15) begin
        loaded[b] = 1'b1;
        fresh[b] = 1'b1;
        b_phases++;
      end
    endfunction

    // The sums come from the row on the port, so that a wrong A row shows
    // in the results as well as in the direct check.
    function void a_row(int b, row_t data, bit expected, a_item_t item, longint unsigned now);
      int other;
      bit same_op;
      other = 1 - b;
      same_op = used[b] && last_user[b] == item.seq;
      a_count++;
      used[b] = 1'b1;
      sums[now + longint'(latency)] = array_sums(data, buffer[b]);
      sum_owed[b] = now + longint'(latency);
      if (!expected)
        return;

      if (!loaded[b] || next_row[b] != 0)
        report_error($sformatf("A row of op %0d names buffer %0d before its B phase is complete", item.seq, b));
      else if (buffer[b] != item.b)
        report_error($sformatf("buffer %0d does not hold the B of op %0d (row %0d)", b, item.seq, item.row));

      // skip rules of the B buffer records
      if (fresh[b]) begin
        if (holds(before_valid[b], before_tile[b], before_version[b], item) ||
            (!fresh[other] && holds(held_valid[other], held_tile[other], held_version[other], item)) ||
            (fresh[other] && holds(before_valid[other], before_tile[other], before_version[other], item)))
          report_error($sformatf("op %0d sent a B phase although a buffer still held its B (tile %0d)",
                                 item.seq, item.b_tile));
        held_valid[b] = item.b_recorded;
        held_tile[b] = item.b_tile;
        held_version[b] = item.b_version;
        fresh[b] = 1'b0;
      end else if (!same_op && !holds(held_valid[b], held_tile[b], held_version[b], item)) begin
        report_error($sformatf("op %0d skipped its B phase, but buffer %0d holds no valid record of tile %0d%s",
                               item.seq, b, item.b_tile, item.b_recorded ? "" : " (a zero tile)"));
      end
      last_user[b] = item.seq;
    endfunction

    function bit sum_in(longint unsigned when, output row_t data);
      if (!sums.exists(when))
        return 1'b0;
      data = sums[when];
      sums.delete(when);
      return 1'b1;
    endfunction
  endclass

endpackage
