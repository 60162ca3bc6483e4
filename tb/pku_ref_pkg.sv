// Lucca-PKU reference model

package pku_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Stored tile classes
  localparam int CLS_BF16 = 0;
  localparam int CLS_E4M3 = 1;
  localparam int CLS_E5M2 = 2;
  localparam int CLS_MX4 = 3;
  localparam int CLS_MX8 = 4;

  localparam int BANK_WORDS = 512;
  localparam int MAX_IMAGES = 1536;
  localparam int PACK_BOUND = 8;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [31:0] ID_FIXED = 32'h504B_0200;

  function automatic logic [7:0] reg_base(int cb);
    return 8'(8'h10 + 16 * cb);
  endfunction

  function automatic logic [7:0] reg_conf(int cb);
    return 8'(8'h14 + 16 * cb);
  endfunction

  function automatic logic [7:0] reg_state(int cb);
    return 8'(8'h18 + 16 * cb);
  endfunction

  function automatic logic [31:0] conf_word(int fmt, bit layout, int depth, int stride);
    logic [31:0] w;
    w = '0;
    w[2:0] = 3'(fmt);
    w[4] = layout;
    w[13:8] = 6'(depth);
    w[20:16] = 5'(stride);
    return w;
  endfunction

  function automatic logic [31:0] state_word(int occupancy, int read_slot, int write_slot);
    logic [31:0] w;
    w = '0;
    w[5:0] = 6'(occupancy);
    w[12:8] = 5'(read_slot);
    w[20:16] = 5'(write_slot);
    return w;
  endfunction

  // Mask of the bits that a register keeps, by word address
  function automatic logic [31:0] reg_mask(logic [7:0] addr);
    logic [7:0] a;
    a = {addr[7:2], 2'b00};
    if (a >= 8'h10 && a < 8'h50) begin
      case (a[3:0])
        4'h0: return 32'h0000_01FF;
        4'h4: return 32'h001F_3F17;
        default: return 32'h0;
      endcase
    end
    return 32'h0;
  endfunction

  // Format tables
  function automatic int noc_class(int fmt);
    case (fmt)
      1: return CLS_E4M3;
      2: return CLS_E5M2;
      3: return CLS_MX4;
      4: return CLS_MX8;
      default: return CLS_BF16;
    endcase
  endfunction

  // A pack into an MXFP4 buffer is stored as MXFP8
  function automatic int pack_class(int fmt);
    if (fmt == 3)
      return CLS_MX8;
    return noc_class(fmt);
  endfunction

  function automatic int tile_words(int cls);
    case (cls)
      CLS_BF16: return 16;
      CLS_MX4: return 6;
      CLS_MX8: return 10;
      default: return 8;
    endcase
  endfunction

  function automatic int tile_beats(int cls);
    case (cls)
      CLS_BF16: return 64;
      CLS_MX4: return 17;
      CLS_MX8: return 33;
      default: return 32;
    endcase
  endfunction

  function automatic string class_name(int cls);
    case (cls)
      CLS_BF16: return "BF16";
      CLS_E4M3: return "E4M3";
      CLS_E5M2: return "E5M2";
      CLS_MX4: return "MXFP4";
      CLS_MX8: return "MXFP8";
      default: return "?";
    endcase
  endfunction

  // Random numbers, splitmix64, one stream for each bench process
  localparam int RNG_STREAMS = 16;
  longint unsigned rng_state = 64'h1;
  longint unsigned rng_bank [RNG_STREAMS];
  int rng_stream = 0;

  // Separate stream for the ready patterns, so that they do not shift the data
  longint unsigned port_rng_state = 64'h2;

  function automatic void rng_seed(longint unsigned seed);
    for (int k = 0; k < RNG_STREAMS; k++)
      rng_bank[k] = seed * 64'h2545_F491_4F6C_DD1D + 64'(k) * 64'hD6E8_FEB8_6659_FD93 + 64'h1234_5678;
    rng_stream = 0;
    rng_state = rng_bank[0];
    port_rng_state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h0F0F_0F0F;
  endfunction

  // Switch to the stream of the process that runs now
  function automatic void rng_use(int stream);
    rng_bank[rng_stream] = rng_state;
    rng_stream = stream;
    rng_state = rng_bank[stream];
  endfunction

  function automatic int unsigned rand32();
    longint unsigned z;
    rng_state = rng_state + 64'h9E37_79B9_7F4A_7C15;
    z = rng_state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z[31:0];
  endfunction

  // Uniform integer in lo..hi inclusive
  function automatic int rand_range(int lo, int hi);
    return lo + int'(rand32() % 32'(hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  function automatic int unsigned port_rand32();
    longint unsigned z;
    port_rng_state = port_rng_state + 64'h9E37_79B9_7F4A_7C15;
    z = port_rng_state;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z[31:0];
  endfunction

  function automatic bit port_chance(int percent);
    return int'(port_rand32() % 100) < percent;
  endfunction

  // Exact arithmetic on doubles
  function automatic real pow2(int e);
    return $bitstoreal({1'b0, 11'(e + 1023), 52'd0});
  endfunction

  function automatic int floor_log2(real x);
    logic [63:0] bits;
    bits = $realtobits(x);
    return int'(bits[62:52]) - 1023;
  endfunction

  // Round a positive value to mbits fraction bits with the given bias, ties to even.
  // The result is the code without sign; its exponent field may exceed the format.
  function automatic int round_code(real magnitude, int mbits, int bias);
    int k;
    int q;
    int n;
    real scaled;
    real whole;
    k = floor_log2(magnitude);
    if (k < 1 - bias)
      k = 1 - bias;
    q = k - mbits;
    scaled = magnitude * pow2(-q);
    whole = $floor(scaled);
    n = $rtoi(whole);
    if (scaled - whole > 0.5 || (scaled - whole == 0.5 && n % 2 == 1))
      n = n + 1;
    if (n == 0)
      return 0;
    if (n >= (1 << (mbits + 1))) begin
      n = n / 2;
      q = q + 1;
    end
    if (n < (1 << mbits))
      return n;
    return ((q + mbits + bias) << mbits) | (n - (1 << mbits));
  endfunction

  function automatic real fp32_magnitude(logic [31:0] f);
    return real'(int'({1'b1, f[22:0]})) * pow2(int'(f[30:23]) - 150);
  endfunction

  // FP32 to BF16 for pack
  function automatic logic [15:0] fp32_to_bf16(logic [31:0] f);
    int code;
    if (f[30:23] == 8'hFF)
      return (f[22:0] != 0) ? {f[31], 15'h7FC0} : {f[31], 15'h7F80};
    if (f[30:23] == 8'h00)
      return {f[31], 15'h0000};
    code = round_code(fp32_magnitude(f), 7, 127);
    if (code > 32'h7F7F)
      return {f[31], 15'h7F80};
    return {f[31], 15'(code)};
  endfunction

  function automatic logic [7:0] real_to_e4m3(bit sign, real magnitude);
    int code;
    if (magnitude == 0.0)
      return {sign, 7'h00};
    code = round_code(magnitude, 3, 7);
    if (code > 32'h7E)
      code = 32'h7E;
    return {sign, 7'(code)};
  endfunction

  function automatic logic [7:0] fp32_to_e4m3(logic [31:0] f);
    if (f[30:23] == 8'hFF)
      return (f[22:0] != 0) ? {f[31], 7'h7F} : {f[31], 7'h7E};
    if (f[30:23] == 8'h00)
      return {f[31], 7'h00};
    return real_to_e4m3(f[31], fp32_magnitude(f));
  endfunction

  function automatic logic [7:0] fp32_to_e5m2(logic [31:0] f);
    int code;
    if (f[30:23] == 8'hFF)
      return (f[22:0] != 0) ? {f[31], 7'h7F} : {f[31], 7'h7B};
    if (f[30:23] == 8'h00)
      return {f[31], 7'h00};
    code = round_code(fp32_magnitude(f), 2, 15);
    if (code > 32'h7B)
      code = 32'h7B;
    return {f[31], 7'(code)};
  endfunction

  // Shared exponent of one MXFP8 row
  function automatic logic [7:0] mx8_scale(logic [1023:0] row);
    int largest;
    largest = 0;
    for (int c = 0; c < 32; c++)
      if (int'(row[32*c+23 +: 8]) > largest)
        largest = int'(row[32*c+23 +: 8]);
    if (largest == 255)
      return 8'hFF;
    if (largest >= 8)
      return 8'(largest - 8);
    return 8'h00;
  endfunction

  function automatic logic [7:0] fp32_to_mx8(logic [31:0] f, logic [7:0] scale);
    if (scale == 8'hFF)
      return 8'h7F;
    if (f[30:23] == 8'h00)
      return {f[31], 7'h00};
    return real_to_e4m3(f[31], fp32_magnitude(f) * pow2(127 - int'(scale)));
  endfunction

  // Conversions to BF16 for unpack, exact where the value fits
  function automatic logic [15:0] real_to_bf16(bit sign, real magnitude);
    if (magnitude == 0.0)
      return {sign, 15'h0000};
    return {sign, 15'(round_code(magnitude, 7, 127))};
  endfunction

  function automatic logic [15:0] e4m3_to_bf16(logic [7:0] x);
    int e;
    int m;
    e = int'(x[6:3]);
    m = int'(x[2:0]);
    if (e == 15 && m == 7)
      return {x[7], 15'h7FC0};
    if (e == 0)
      return real_to_bf16(x[7], real'(m) * pow2(-9));
    return real_to_bf16(x[7], real'(8 + m) * pow2(e - 10));
  endfunction

  function automatic logic [15:0] e5m2_to_bf16(logic [7:0] x);
    int e;
    int m;
    e = int'(x[6:2]);
    m = int'(x[1:0]);
    if (e == 31)
      return (m == 0) ? {x[7], 15'h7F80} : {x[7], 15'h7FC0};
    if (e == 0)
      return real_to_bf16(x[7], real'(m) * pow2(-16));
    return real_to_bf16(x[7], real'(4 + m) * pow2(e - 17));
  endfunction

  function automatic logic [15:0] mx4_to_bf16(logic [3:0] x, logic [7:0] scale);
    int e;
    int m;
    real v;
    if (scale == 8'hFF)
      return 16'h7FC0;
    e = int'(x[2:1]);
    m = int'(x[0]);
    v = (e == 0) ? real'(m) * 0.5 : real'(2 + m) * pow2(e - 2);
    if (v == 0.0)
      return {x[3], 15'h0000};
    v = v * pow2(int'(scale) - 127);
    if (v < pow2(-126))
      return {x[3], 15'h0000};
    if (v > 255.0 * pow2(120))
      return {x[3], 15'h7F80};
    return real_to_bf16(x[3], v);
  endfunction

  // Stored order: index of element (r, c) in the tile's byte or nibble sequence
  function automatic int element_index(int r, int c, bit layout);
    if (!layout)
      return 32 * r + c;
    return 256 * (2 * (r / 16) + c / 16) + 16 * (r % 16) + (c % 16);
  endfunction

  function automatic void element_at(int i, bit layout, output int r, output int c);
    int f;
    int w;
    if (!layout) begin
      r = i / 32;
      c = i % 32;
    end else begin
      f = i / 256;
      w = i % 256;
      r = 16 * (f / 2) + w / 16;
      c = 16 * (f % 2) + w % 16;
    end
  endfunction

  // Tile images: what the buffers hold, as elements
  logic [15:0] img_elem [MAX_IMAGES][32][32];
  bit img_known [MAX_IMAGES][32][32];
  logic [7:0] img_scale [MAX_IMAGES][32];
  bit img_scale_known [MAX_IMAGES][32];
  longint img_row_cycle [MAX_IMAGES][32];
  int img_cls [MAX_IMAGES];
  bit img_layout [MAX_IMAGES];
  bit img_packed [MAX_IMAGES];
  bit img_complete [MAX_IMAGES];
  bit img_keep [MAX_IMAGES];
  bit img_valid [MAX_IMAGES];
  int img_count = 0;

  // Which image and which of its words each bank word holds
  int word_owner [BANK_WORDS];
  int word_offset [BANK_WORDS];

  function automatic void model_clear();
    img_count = 0;
    for (int w = 0; w < BANK_WORDS; w++) begin
      word_owner[w] = -1;
      word_offset[w] = 0;
    end
  endfunction

  function automatic int img_new(int cls, bit layout, bit packed_tile);
    int id;
    if (img_count >= MAX_IMAGES) begin
      $display("BENCH FAIL model image pool exhausted");
      $fatal(1, "model image pool exhausted");
    end
    id = img_count;
    img_count++;
    img_cls[id] = cls;
    img_layout[id] = layout;
    img_packed[id] = packed_tile;
    img_complete[id] = 1'b0;
    img_keep[id] = 1'b0;
    img_valid[id] = 1'b1;
    for (int r = 0; r < 32; r++) begin
      img_scale_known[id][r] = 1'b0;
      img_scale[id][r] = 8'h00;
      img_row_cycle[id][r] = -1;
      for (int c = 0; c < 32; c++) begin
        img_known[id][r][c] = 1'b0;
        img_elem[id][r][c] = 16'h0000;
      end
    end
    return id;
  endfunction

  function automatic int slot_word(int base, int stride, int slot, int j);
    return (base + slot * stride + j) % BANK_WORDS;
  endfunction

  function automatic void img_claim(int id, int base, int stride, int slot, int words);
    for (int j = 0; j < words; j++) begin
      word_owner[slot_word(base, stride, slot, j)] = id;
      word_offset[slot_word(base, stride, slot, j)] = j;
    end
  endfunction

  // Image that a slot holds whole, or -1
  function automatic int slot_image(int base, int stride, int slot, int words);
    int id;
    id = word_owner[slot_word(base, stride, slot, 0)];
    if (id < 0 || !img_valid[id])
      return -1;
    for (int j = 0; j < words; j++) begin
      if (word_owner[slot_word(base, stride, slot, j)] != id)
        return -1;
      if (word_offset[slot_word(base, stride, slot, j)] != j)
        return -1;
    end
    return id;
  endfunction

  // Drop every image that a core reset may have cut short
  function automatic void model_core_reset();
    for (int id = 0; id < img_count; id++)
      if (!img_keep[id])
        img_valid[id] = 1'b0;
  endfunction

  // NoC write beat into an image
  function automatic void img_noc_write(int id, int beat, logic [255:0] data);
    int cls;
    int i;
    int r;
    int c;
    logic [7:0] value;
    cls = img_cls[id];
    for (int k = 0; k < 32; k++) begin
      value = data[8*k +: 8];
      case (cls)
        CLS_BF16: begin
          i = (32 * beat + k) / 2;
          element_at(i, img_layout[id], r, c);
          if (k % 2 == 0)
            img_elem[id][r][c][7:0] = value;
          else
            img_elem[id][r][c][15:8] = value;
          img_known[id][r][c] = 1'b1;
        end
        CLS_MX4: begin
          if (beat == 16) begin
            img_scale[id][k] = value;
            img_scale_known[id][k] = 1'b1;
          end else begin
            i = 2 * (32 * beat + k);
            element_at(i, img_layout[id], r, c);
            img_elem[id][r][c] = {12'h000, value[3:0]};
            img_known[id][r][c] = 1'b1;
            element_at(i + 1, img_layout[id], r, c);
            img_elem[id][r][c] = {12'h000, value[7:4]};
            img_known[id][r][c] = 1'b1;
          end
        end
        default: begin
          if (beat == 32) begin
            img_scale[id][k] = value;
            img_scale_known[id][k] = 1'b1;
          end else begin
            i = 32 * beat + k;
            element_at(i, img_layout[id], r, c);
            img_elem[id][r][c] = {8'h00, value};
            img_known[id][r][c] = 1'b1;
          end
        end
      endcase
    end
  endfunction

  // Stored words and slices of a NoC beat
  // Slice s holds columns 4s to 4s+3, and its word w holds rows 2w and 2w+1 (BF16), 4w to 4w+3
  // (FP8) or 8w to 8w+7 (MXFP4 data). A scale beat gives -1.
  function automatic int beat_word(int cls, bit layout, int beat);
    int r;
    int c;
    case (cls)
      CLS_BF16: begin
        element_at(16 * beat, layout, r, c);
        return r / 2;
      end
      CLS_MX4: begin
        if (beat == 16)
          return -1;
        element_at(64 * beat, layout, r, c);
        return r / 8;
      end
      default: begin
        if (beat == 32)
          return -1;
        element_at(32 * beat, layout, r, c);
        return r / 4;
      end
    endcase
  endfunction

  function automatic logic [7:0] beat_slices(int cls, bit layout, int beat);
    logic [7:0] slices;
    int r;
    int c;
    int per_beat;
    if (beat_word(cls, layout, beat) < 0)
      return 8'hFF;
    per_beat = (cls == CLS_BF16) ? 16 : (cls == CLS_MX4) ? 64 : 32;
    slices = '0;
    for (int n = 0; n < per_beat; n++) begin
      element_at(per_beat * beat + n, layout, r, c);
      slices[c / 4] = 1'b1;
    end
    return slices;
  endfunction

  // A word that a NoC write opens starts from zero in every slice that the write reaches
  function automatic void img_zero_word(int id, int word, logic [7:0] slices);
    int rows;
    rows = (img_cls[id] == CLS_BF16) ? 2 : (img_cls[id] == CLS_MX4) ? 8 : 4;
    for (int r = rows * word; r < rows * (word + 1); r++)
      for (int c = 0; c < 32; c++)
        if (slices[c / 4]) begin
          img_elem[id][r][c] = 16'h0000;
          img_known[id][r][c] = 1'b1;
        end
  endfunction

  // An element of a packed row counts once it is in the bank by the bound
  function automatic bit img_visible(int id, int r, int c, longint now);
    if (!img_known[id][r][c])
      return 1'b0;
    if (!img_packed[id] || img_complete[id])
      return 1'b1;
    return now - img_row_cycle[id][r] >= PACK_BOUND;
  endfunction

  // Expected NoC read beat of an image, and which bits are known
  function automatic void img_noc_read(int id, int beat, longint now,
                                       output logic [255:0] data, output logic [255:0] mask);
    int cls;
    int i;
    int r;
    int c;
    int r2;
    int c2;
    cls = img_cls[id];
    data = '0;
    mask = '0;
    for (int k = 0; k < 32; k++) begin
      case (cls)
        CLS_BF16: begin
          i = (32 * beat + k) / 2;
          element_at(i, img_layout[id], r, c);
          data[8*k +: 8] = (k % 2 == 0) ? img_elem[id][r][c][7:0] : img_elem[id][r][c][15:8];
          mask[8*k +: 8] = {8{img_visible(id, r, c, now)}};
        end
        CLS_MX4: begin
          if (beat == 16) begin
            data[8*k +: 8] = img_scale[id][k];
            mask[8*k +: 8] = {8{img_scale_known[id][k]}};
          end else begin
            i = 2 * (32 * beat + k);
            element_at(i, img_layout[id], r, c);
            element_at(i + 1, img_layout[id], r2, c2);
            data[8*k +: 8] = {img_elem[id][r2][c2][3:0], img_elem[id][r][c][3:0]};
            mask[8*k +: 8] = {8{img_visible(id, r, c, now) && img_visible(id, r2, c2, now)}};
          end
        end
        default: begin
          if (beat == 32) begin
            data[8*k +: 8] = img_scale[id][k];
            mask[8*k +: 8] = {8{img_scale_known[id][k] &&
                               (!img_packed[id] || img_complete[id] ||
                                now - img_row_cycle[id][k] >= PACK_BOUND)}};
          end else begin
            i = 32 * beat + k;
            element_at(i, img_layout[id], r, c);
            data[8*k +: 8] = img_elem[id][r][c][7:0];
            mask[8*k +: 8] = {8{img_visible(id, r, c, now)}};
          end
        end
      endcase
    end
  endfunction

  // One result row converted into a pack image
  function automatic void img_pack_row(int id, int r, logic [1023:0] row, longint now);
    logic [31:0] f;
    logic [7:0] scale;
    scale = mx8_scale(row);
    for (int c = 0; c < 32; c++) begin
      f = row[32*c +: 32];
      case (img_cls[id])
        CLS_BF16: img_elem[id][r][c] = fp32_to_bf16(f);
        CLS_E4M3: img_elem[id][r][c] = {8'h00, fp32_to_e4m3(f)};
        CLS_E5M2: img_elem[id][r][c] = {8'h00, fp32_to_e5m2(f)};
        default: img_elem[id][r][c] = {8'h00, fp32_to_mx8(f, scale)};
      endcase
      img_known[id][r][c] = 1'b1;
    end
    if (img_cls[id] == CLS_MX8) begin
      img_scale[id][r] = scale;
      img_scale_known[id][r] = 1'b1;
    end
    img_row_cycle[id][r] = now;
  endfunction

  // Expected operand row of an unpack; ok is cleared if the image lacks an element
  function automatic logic [511:0] img_unpack_row(int id, int r, bit transpose, output bit ok);
    logic [511:0] row;
    int sr;
    int sc;
    logic [15:0] code;
    ok = 1'b1;
    row = '0;
    for (int c = 0; c < 32; c++) begin
      sr = transpose ? c : r;
      sc = transpose ? r : c;
      if (!img_known[id][sr][sc])
        ok = 1'b0;
      code = img_elem[id][sr][sc];
      case (img_cls[id])
        CLS_BF16: row[16*c +: 16] = code;
        CLS_E5M2: row[16*c +: 16] = e5m2_to_bf16(code[7:0]);
        CLS_MX4: begin
          if (!img_scale_known[id][sr])
            ok = 1'b0;
          row[16*c +: 16] = mx4_to_bf16(code[3:0], img_scale[id][sr]);
        end
        default: row[16*c +: 16] = e4m3_to_bf16(code[7:0]);
      endcase
    end
    return row;
  endfunction

  // Tile contents to write, built before they go out as beats
  logic [15:0] gen_elem [32][32];
  logic [7:0] gen_scale [32];

  function automatic logic [15:0] special_bf16();
    case (rand_range(0, 11))
      0: return {rand32() % 2 == 1, 15'h7F80};
      1: return {rand32() % 2 == 1, 8'hFF, 7'(rand_range(1, 127))};
      2: return {rand32() % 2 == 1, 15'h0000};
      3: return {rand32() % 2 == 1, 8'h00, 7'(rand_range(1, 127))};
      4: return {rand32() % 2 == 1, 15'h7F7F};
      5: return {rand32() % 2 == 1, 15'h0080};
      default: return 16'(rand32());
    endcase
  endfunction

  function automatic logic [15:0] usual_bf16();
    return {rand32() % 2 == 1, 8'(127 + rand_range(-12, 8)), 7'(rand32())};
  endfunction

  // Fill gen_elem and gen_scale; style 0 is usual data, 1 adds special values
  function automatic void gen_tile(int cls, int style);
    int codes [1024];
    int j;
    int t;
    for (int n = 0; n < 1024; n++)
      codes[n] = n % 256;
    if (cls != CLS_BF16 && cls != CLS_MX4)
      for (int n = 1023; n > 0; n--) begin
        j = rand_range(0, n);
        t = codes[n];
        codes[n] = codes[j];
        codes[j] = t;
      end
    for (int r = 0; r < 32; r++) begin
      for (int c = 0; c < 32; c++) begin
        case (cls)
          CLS_BF16: gen_elem[r][c] = (style == 1 && chance(30)) ? special_bf16() : usual_bf16();
          CLS_MX4: gen_elem[r][c] = {12'h000, 4'(rand32())};
          default: gen_elem[r][c] = (style == 1) ? 16'(codes[32*r+c]) : {8'h00, 8'(rand32())};
        endcase
      end
      if (style == 1) begin
        case (r % 16)
          0: gen_scale[r] = 8'h00;
          1: gen_scale[r] = 8'h01;
          2: gen_scale[r] = 8'h02;
          3: gen_scale[r] = 8'd126;
          4: gen_scale[r] = 8'd127;
          5: gen_scale[r] = 8'd128;
          6: gen_scale[r] = 8'd252;
          7: gen_scale[r] = 8'd253;
          8: gen_scale[r] = 8'd254;
          9: gen_scale[r] = 8'hFF;
          default: gen_scale[r] = 8'(rand32());
        endcase
      end else begin
        gen_scale[r] = 8'(127 + rand_range(-8, 8));
      end
    end
  endfunction

  // One NoC beat of the generated tile
  function automatic logic [255:0] gen_beat(int cls, bit layout, int beat);
    logic [255:0] data;
    int i;
    int r;
    int c;
    int r2;
    int c2;
    data = '0;
    for (int k = 0; k < 32; k++) begin
      case (cls)
        CLS_BF16: begin
          i = (32 * beat + k) / 2;
          element_at(i, layout, r, c);
          data[8*k +: 8] = (k % 2 == 0) ? gen_elem[r][c][7:0] : gen_elem[r][c][15:8];
        end
        CLS_MX4: begin
          if (beat == 16) begin
            data[8*k +: 8] = gen_scale[k];
          end else begin
            i = 2 * (32 * beat + k);
            element_at(i, layout, r, c);
            element_at(i + 1, layout, r2, c2);
            data[8*k +: 8] = {gen_elem[r2][c2][3:0], gen_elem[r][c][3:0]};
          end
        end
        default: begin
          if (beat == 32) begin
            data[8*k +: 8] = gen_scale[k];
          end else begin
            element_at(32 * beat + k, layout, r, c);
            data[8*k +: 8] = gen_elem[r][c][7:0];
          end
        end
      endcase
    end
    return data;
  endfunction

  // FP32 result values
  function automatic logic [31:0] usual_fp32(int low, int high);
    return {rand32() % 2 == 1, 8'(127 + rand_range(low, high)), 23'(rand32())};
  endfunction

  // A value whose mantissa lies exactly halfway at the given number of kept fraction bits
  function automatic logic [31:0] tie_fp32(int exponent_field, int kept_bits);
    logic [22:0] m;
    m = 23'(rand32());
    m = m & ~(23'h7FFFFF >> kept_bits);
    m[22 - kept_bits] = 1'b1;
    return {rand32() % 2 == 1, 8'(exponent_field), m};
  endfunction

  function automatic logic [31:0] special_fp32();
    logic s;
    s = rand32() % 2 == 1;
    case (rand_range(0, 23))
      0: return {s, 31'h0000_0000};
      1: return {s, 8'h00, 23'(rand_range(1, 32'h7FFFFF))};
      2: return {s, 31'h7F80_0000};
      3: return {s, 8'hFF, 23'(rand_range(1, 32'h7FFFFF))};
      4: return {s, 31'h7F7F_FFFF};
      5: return {s, 31'h0080_0000};
      6: return tie_fp32(127 + rand_range(-20, 20), 7);
      7: return tie_fp32(127 + rand_range(-6, 8), 3);
      8: return tie_fp32(127 + rand_range(-14, 15), 2);
      9: return {s, 8'(127 - rand_range(7, 9)), 1'b1, 22'h0};
      10: return {s, 8'(127 - rand_range(7, 9)), 2'b01, 21'h0};
      11: return {s, 8'(127 - rand_range(14, 17)), 1'b1, 22'h0};
      12: return {s, 31'h43E0_0000};
      13: return {s, 31'h43E8_0000};
      14: return {s, 31'h43F0_0000};
      15: return {s, 31'h4780_0000};
      16: return {s, 31'h4760_0000};
      17: return {s, 31'h476C_0000};
      18: return {s, 31'h4770_0000};
      19: return {s, 8'(127 + rand_range(-60, 60)), 23'(rand32())};
      20: return {s, 8'(rand_range(1, 254)), 23'(rand32())};
      default: return usual_fp32(-10, 8);
    endcase
  endfunction

  // One result row; style 0 is usual data, 1 takes special values and MXFP8 row cases
  function automatic logic [1023:0] gen_pack_row(int style);
    logic [1023:0] row;
    int top;
    int kind;
    row = '0;
    if (style == 0) begin
      for (int c = 0; c < 32; c++)
        row[32*c +: 32] = usual_fp32(-16, 10);
      return row;
    end
    kind = rand_range(0, 9);
    top = rand_range(9, 250);
    for (int c = 0; c < 32; c++) begin
      case (kind)
        0: row[32*c +: 32] = special_fp32();
        1: row[32*c +: 32] = special_fp32();
        2: row[32*c +: 32] = {rand32() % 2 == 1, (c % 2 == 0) ? 8'h00 : 8'(rand_range(1, 7)), 23'(rand32())};
        3: row[32*c +: 32] = {rand32() % 2 == 1, 8'h00, (c % 3 == 0) ? 23'h0 : 23'(rand32())};
        4: row[32*c +: 32] = tie_fp32(top - rand_range(0, 16), 3);
        5: row[32*c +: 32] = {rand32() % 2 == 1, 8'(top - rand_range(0, 24)), 23'(rand32())};
        6: row[32*c +: 32] = (c == 7) ? {1'b0, 8'(top), 23'h7F0000} : usual_fp32(-30, 0);
        7: row[32*c +: 32] = {rand32() % 2 == 1, 8'(rand_range(1, 8)), 23'(rand32())};
        default: row[32*c +: 32] = usual_fp32(-10, 8);
      endcase
    end
    if (kind == 8)
      row[32*rand_range(0, 31) +: 32] = {rand32() % 2 == 1, 8'hFF, (rand32() % 2 == 1) ? 23'h0 : 23'h400001};
    return row;
  endfunction

endpackage
