package trf_ref_pkg;

  localparam int TILES = 8;
  localparam int ROWS = 16;
  localparam int ROW_BYTES = 64;

  localparam logic [3:0] OP_CFG = 4'h1;
  localparam logic [3:0] OP_LOAD = 4'h2;
  localparam logic [3:0] OP_STORE = 4'h3;
  localparam logic [3:0] OP_ZERO = 4'h4;
  localparam logic [3:0] OP_MMA = 4'h5;
  localparam logic [3:0] OP_ZEROALL = 4'h6;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  typedef logic [511:0] row_t;
  typedef logic [ROWS*512-1:0] matrix_t;

  // HASHES

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Memory words are mostly floats between 2^-7 and 2^8, so that sums
  // round and cancel. One word in sixteen keeps its random exponent.
  function automatic logic [7:0] memory_init_byte(logic [63:0] address);
    logic [63:0] h;
    logic [31:0] word;
    h = mix64({2'b00, address[63:2]} ^ 64'h5A5A_0F0F_3C3C_9696);
    word = h[31:0];
    if (h[39:36] != 4'd0)
      word[30:23] = 8'd120 + {4'd0, h[35:32]};
    return word[8*address[1:0] +: 8];
  endfunction

  // FP32 ADD

  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic sign_a, sign_b, sign_big;
    logic [7:0] exp_a, exp_b, exp_big, exp_small;
    logic [22:0] frac_a, frac_b;
    logic [23:0] mant_big, mant_small;
    logic [63:0] larger, smaller, sum, rest, half;
    logic [23:0] mant;
    logic round_up;
    int distance, msb, shift, exponent;

    sign_a = a[31];
    exp_a = a[30:23];
    frac_a = a[22:0];
    sign_b = b[31];
    exp_b = b[30:23];
    frac_b = b[22:0];

    // nan and infinity
    if ((exp_a == 8'hFF && frac_a != 0) || (exp_b == 8'hFF && frac_b != 0))
      return CANONICAL_NAN;
    if (exp_a == 8'hFF && exp_b == 8'hFF)
      return (sign_a == sign_b) ? a : CANONICAL_NAN;
    if (exp_a == 8'hFF)
      return a;
    if (exp_b == 8'hFF)
      return b;

    // zero and denormal inputs
    if (exp_a == 0 && exp_b == 0)
      return {sign_a & sign_b, 31'd0};
    if (exp_a == 0)
      return b;
    if (exp_b == 0)
      return a;

    // order by magnitude
    if (a[30:0] >= b[30:0]) begin
      sign_big = sign_a;
      exp_big = exp_a;
      exp_small = exp_b;
      mant_big = {1'b1, frac_a};
      mant_small = {1'b1, frac_b};
    end else begin
      sign_big = sign_b;
      exp_big = exp_b;
      exp_small = exp_a;
      mant_big = {1'b1, frac_b};
      mant_small = {1'b1, frac_a};
    end
    distance = int'(exp_big) - int'(exp_small);

    // An operand more than 39 binades down lies far below half an ulp of
    // the other, so the sum rounds back to the larger operand.
    if (distance > 39)
      return (a[30:0] >= b[30:0]) ? a : b;

    // exact sum, leading one of the larger operand at bit 62
    larger = {1'b0, mant_big, 39'd0};
    smaller = {1'b0, mant_small, 39'd0} >> distance;
    if (sign_a == sign_b)
      sum = larger + smaller;
    else
      sum = larger - smaller;
    if (sum == 0)
      return 32'h0000_0000;

    // normalize and round
    msb = 63;
    while (sum[msb] == 1'b0)
      msb--;
    shift = msb - 23;
    mant = 24'(sum >> shift);
    half = 64'd1 << (shift - 1);
    rest = sum & ((64'd1 << shift) - 1);
    round_up = (rest > half) || (rest == half && mant[0]);
    exponent = int'(exp_big) + msb - 62;
    if (round_up) begin
      if (mant == 24'hFF_FFFF) begin
        mant = 24'h80_0000;
        exponent++;
      end else begin
        mant = mant + 1;
      end
    end

    // overflow and flush
    if (exponent >= 255)
      return {sign_big, 8'hFF, 23'd0};
    if (exponent <= 0)
      return {sign_big, 31'd0};
    return {sign_big, 8'(exponent), mant[22:0]};
  endfunction

  // ARRAY FUNCTION

  // Column hash of a B buffer. A zero column hashes to zero, and every
  // step is a bijection, so a change in any one word changes the hash.
  function automatic logic [31:0] column_hash(matrix_t b, int column);
    logic [31:0] h;
    h = 32'd0;
    for (int r = 0; r < ROWS; r++) begin
      h = (h ^ b[r*512 + column*32 +: 32]) * 32'h9E37_79B1;
      h = {h[18:0], h[31:19]};
    end
    return h;
  endfunction

  // The top exponent bits of the hash are dropped so that a sum stays
  // within 2^15 of its A word and the adds round instead of saturating.
  function automatic row_t array_sums(row_t a_row, matrix_t b);
    row_t sums;
    for (int i = 0; i < 16; i++)
      sums[32*i +: 32] = a_row[32*i +: 32] ^ (column_hash(b, i) & 32'h87FF_FFFF);
    return sums;
  endfunction

  // MEMORY

  class trf_memory;
    logic [7:0] written[logic [63:0]];

    function logic [7:0] read_byte(logic [63:0] address);
      if (written.exists(address))
        return written[address];
      return memory_init_byte(address);
    endfunction

    function void write_byte(logic [63:0] address, logic [7:0] value);
      written[address] = value;
    endfunction

    function row_t read_row(logic [63:0] address);
      row_t data;
      for (int j = 0; j < ROW_BYTES; j++)
        data[8*j +: 8] = read_byte(address + 64'(j));
      return data;
    endfunction

    function void write_row(logic [63:0] address, row_t data, logic [63:0] mask);
      for (int j = 0; j < ROW_BYTES; j++)
        if (mask[j])
          write_byte(address + 64'(j), data[8*j +: 8]);
    endfunction

    function void write_word(logic [63:0] address, logic [31:0] value);
      for (int j = 0; j < 4; j++)
        write_byte(address + 64'(j), value[8*j +: 8]);
    endfunction

    function void copy_from(trf_memory other);
      written = other.written;
    endfunction
  endclass

  // PREDICTIONS

  typedef struct {
    int unsigned seq;
    logic [63:0] address;
  } request_item_t;

  typedef struct {
    int unsigned seq;
    logic [63:0] address;
    row_t data;
    logic [63:0] mask;
  } store_item_t;

  typedef struct {
    int unsigned seq;
    int row;
    int rows;
    row_t data;
    matrix_t b;
    bit b_recorded;       // B can be recorded (not a zero tile)
    int b_tile;
    int unsigned b_version;
  } a_item_t;

  // REFERENCE MODEL

  class trf_ref;
    row_t tile[TILES][ROWS];
    bit zero[TILES];
    int rows[TILES];
    int colsb[TILES];
    int unsigned version[TILES];
    trf_memory memory;

    request_item_t requests[$];
    store_item_t stores[$];
    a_item_t a_rows[$];

    int unsigned executed;
    int unsigned mismatches;

    function new();
      memory = new();
      reset();
    endfunction

    function void reset();
      for (int t = 0; t < TILES; t++) begin
        rows[t] = ROWS;
        colsb[t] = ROW_BYTES;
        zero[t] = 1'b1;
        version[t]++;
        for (int r = 0; r < ROWS; r++)
          tile[t][r] = '0;
      end
      requests.delete();
      stores.delete();
      a_rows.delete();
    endfunction

    function row_t byte_mask(int bytes);
      row_t mask;
      for (int j = 0; j < ROW_BYTES; j++)
        mask[8*j +: 8] = (j < bytes) ? 8'hFF : 8'h00;
      return mask;
    endfunction

    function row_t read_row(int t, int r);
      if (zero[t] || r >= rows[t])
        return '0;
      return tile[t][r] & byte_mask(colsb[t]);
    endfunction

    function matrix_t read_matrix(int t);
      matrix_t m;
      for (int r = 0; r < ROWS; r++)
        m[r*512 +: 512] = read_row(t, r);
      return m;
    endfunction

    // A write to a zero tile takes a fresh physical tile, whose bytes
    // outside the shape are never visible.
    function void start_write(int t);
      if (zero[t]) begin
        for (int r = 0; r < ROWS; r++)
          tile[t][r] = '0;
        zero[t] = 1'b0;
      end
      version[t]++;
    endfunction

    function void execute(logic [127:0] op, int unsigned seq);
      executed++;
      case (op[3:0])
        OP_CFG: do_cfg(op);
        OP_LOAD: do_load(int'(op[6:4]), op[127:64], op[63:32], seq);
        OP_STORE: do_store(int'(op[6:4]), op[127:64], op[63:32], seq);
        OP_ZERO: begin
          zero[op[6:4]] = 1'b1;
          version[op[6:4]]++;
        end
        OP_MMA: do_mma(int'(op[6:4]), int'(op[10:8]), int'(op[14:12]), seq);
        OP_ZEROALL: begin
          for (int t = 0; t < TILES; t++) begin
            zero[t] = 1'b1;
            version[t]++;
          end
        end
        default: ;
      endcase
    endfunction

    function void do_cfg(logic [127:0] op);
      int new_rows[TILES];
      int new_colsb[TILES];
      for (int t = 0; t < TILES; t++) begin
        new_rows[t] = int'(op[32 + 12*t +: 5]);
        new_colsb[t] = int'(op[32 + 12*t + 5 +: 7]);
        if (new_rows[t] < 1 || new_rows[t] > ROWS || new_colsb[t] < 1 || new_colsb[t] > ROW_BYTES)
          return;
      end
      for (int t = 0; t < TILES; t++) begin
        rows[t] = new_rows[t];
        colsb[t] = new_colsb[t];
        zero[t] = 1'b1;
        version[t]++;
      end
    endfunction

    function void do_load(int t, logic [63:0] base, logic [31:0] stride, int unsigned seq);
      logic [63:0] address, line;
      row_t data;
      start_write(t);
      for (int r = 0; r < rows[t]; r++) begin
        address = base + 64'(r) * {{32{stride[31]}}, stride};
        line = {address[63:6], 6'd0};
        requests.push_back('{seq: seq, address: line});
        if (int'(address[5:0]) + colsb[t] > ROW_BYTES)
          requests.push_back('{seq: seq, address: line + 64'd64});
        data = memory.read_row(address) & byte_mask(colsb[t]);
        tile[t][r] = data;
      end
    endfunction

    function void do_store(int t, logic [63:0] base, logic [31:0] stride, int unsigned seq);
      logic [63:0] address, mask;
      row_t data;
      mask = (colsb[t] == 64) ? '1 : ((64'd1 << colsb[t]) - 1);
      for (int r = 0; r < rows[t]; r++) begin
        address = base + 64'(r) * {{32{stride[31]}}, stride};
        data = read_row(t, r);
        stores.push_back('{seq: seq, address: address, data: data, mask: mask});
        memory.write_row(address, data, mask);
      end
    endfunction

    function void do_mma(int c, int a, int b, int unsigned seq);
      matrix_t b_matrix;
      row_t a_row, c_row, sums, result[ROWS];
      row_t keep;
      bit b_recorded;
      int unsigned b_version;

      if (rows[a] != rows[c]) begin
        mismatches++;
        return;
      end

      // operands as before this op
      b_matrix = read_matrix(b);
      b_recorded = !zero[b];
      b_version = version[b];
      for (int r = 0; r < rows[c]; r++) begin
        a_row = read_row(a, r);
        c_row = read_row(c, r);
        a_rows.push_back('{seq: seq, row: r, rows: rows[c], data: a_row, b: b_matrix,
                           b_recorded: b_recorded, b_tile: b, b_version: b_version});
        sums = array_sums(a_row, b_matrix);
        for (int i = 0; i < 16; i++)
          result[r][32*i +: 32] = fp32_add(c_row[32*i +: 32], sums[32*i +: 32]);
      end

      // write-back of bytes within the shape
      start_write(c);
      keep = byte_mask(colsb[c]);
      for (int r = 0; r < rows[c]; r++)
        tile[c][r] = (tile[c][r] & ~keep) | (result[r] & keep);
    endfunction
  endclass

endpackage
