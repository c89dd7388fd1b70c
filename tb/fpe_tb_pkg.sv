package fpe_tb_pkg;

  typedef logic [7:0]   byte_t;
  typedef logic [31:0]  word_t;
  typedef logic [127:0] block_t;
  typedef logic [255:0] key_t;
  typedef logic [1919:0] schedule_t;
  typedef logic [303:0] packet_t;

  typedef struct packed {
    logic [63:0] reserved;
    logic [15:0] ooo_count;
    logic [23:0] expected_offset;
    logic [23:0] bytes_done;
    logic [23:0] length;
    logic [63:0] lba;
    logic [31:0] tag;
    logic [5:0]  key_slot;
    logic        encrypt;
    logic        valid;
  } context_t;

  // delimiter codes
  localparam logic [2:0] SOFI3 = 3'd1;
  localparam logic [2:0] EOFN = 3'd1;
  localparam logic [2:0] EOFT = 3'd2;
  localparam logic [2:0] EOFA = 3'd4;

  // ring opcodes, status and registers
  localparam logic [3:0] CTX_READ = 4'd1;
  localparam logic [3:0] CTX_WRITE = 4'd2;
  localparam logic [3:0] KEY_STAGE = 4'd3;
  localparam logic [3:0] KEY_COMMIT = 4'd4;
  localparam logic [3:0] REG_READ = 4'd5;
  localparam logic [3:0] REG_WRITE = 4'd6;
  localparam logic [15:0] STATUS_DONE = 16'h0001;
  localparam logic [15:0] STATUS_BUSY = 16'h0002;
  localparam logic [15:0] STATUS_ERROR = 16'h0003;
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_CLEAR = 8'h02;

  // counters of a port
  localparam int CNT_FRAMES = 0;
  localparam int CNT_ENCRYPTED = 1;
  localparam int CNT_DECRYPTED = 2;
  localparam int CNT_PASSED = 3;
  localparam int CNT_CRC_ERROR = 4;
  localparam int CNT_ABORT = 5;
  localparam int CNT_OVERRUN = 6;
  localparam int CNT_MISALIGNED = 7;
  localparam int CNT_OUT_OF_ORDER = 8;
  localparam int CNT_UPDATE_MISS = 9;
  localparam int COUNTERS = 10;

  // AES-256, XTS and CRC-32 as class methods, which Verilator keeps out of line
  class fpe_crypto;
    // lookup tables
    static byte_t sbox[256];
    static byte_t inv_sbox[256];
    static byte_t mul2[256];
    static byte_t mul3[256];
    static byte_t mul9[256];
    static byte_t mul11[256];
    static byte_t mul13[256];
    static byte_t mul14[256];
    static word_t crc_table[256];
    static bit tables_built = 0;

    static function byte_t gf_mul(byte_t a, byte_t b);
      byte_t product;
      byte_t value;
      byte_t factor;
      product = 8'h00;
      value = a;
      factor = b;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (factor[0])
          product = product ^ value;
        value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
        factor = factor >> 1;
      end
      return product;
    endfunction

    static function byte_t rotate_left(byte_t value, int count);
      return byte_t'((value << count) | (value >> (8 - count)));
    endfunction

    static function void build_tables();
      byte_t inverse;
      byte_t affine;
      word_t crc;
      if (tables_built)
        return;

      // s-box from the inverse and the affine map
      for (int x = 0; x < 256; x++) begin
        inverse = 8'h00;
        for (int y = 1; y < 256; y++)
          if (gf_mul(byte_t'(x), byte_t'(y)) == 8'h01)
            inverse = byte_t'(y);
        affine = inverse ^ rotate_left(inverse, 1) ^ rotate_left(inverse, 2) ^ rotate_left(inverse, 3)
                 ^ rotate_left(inverse, 4) ^ 8'h63;
        sbox[x] = affine;
        inv_sbox[affine] = byte_t'(x);
        mul2[x] = gf_mul(byte_t'(x), 8'h02);
        mul3[x] = gf_mul(byte_t'(x), 8'h03);
        mul9[x] = gf_mul(byte_t'(x), 8'h09);
        mul11[x] = gf_mul(byte_t'(x), 8'h0b);
        mul13[x] = gf_mul(byte_t'(x), 8'h0d);
        mul14[x] = gf_mul(byte_t'(x), 8'h0e);
      end

      // reflected crc-32
      for (int x = 0; x < 256; x++) begin
        crc = word_t'(x);
        for (int bit_index = 0; bit_index < 8; bit_index++)
          crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
        crc_table[x] = crc;
      end
      tables_built = 1;
    endfunction

    static function byte_t byte_of(block_t value, int index);
      return value[127 - 8 * index -: 8];
    endfunction

    static function block_t reverse_bytes(block_t value);
      block_t result;
      for (int k = 0; k < 16; k++)
        result[127 - 8 * k -: 8] = value[8 * k +: 8];
      return result;
    endfunction

    // AES-256 of FIPS 197
    static function word_t sub_word(word_t value);
      return {sbox[value[31:24]], sbox[value[23:16]], sbox[value[15:8]], sbox[value[7:0]]};
    endfunction

    static function schedule_t expand_key(key_t key);
      word_t w[60];
      word_t temp;
      word_t rcon;
      schedule_t schedule;
      rcon = 32'h01000000;
      for (int i = 0; i < 8; i++)
        w[i] = key[255 - 32 * i -: 32];
      for (int i = 8; i < 60; i++) begin
        temp = w[i - 1];
        if (i % 8 == 0) begin
          temp = sub_word({temp[23:0], temp[31:24]}) ^ rcon;
          rcon = {mul2[rcon[31:24]], 24'h0};
        end else if (i % 8 == 4) begin
          temp = sub_word(temp);
        end
        w[i] = w[i - 8] ^ temp;
      end
      for (int i = 0; i < 60; i++)
        schedule[1919 - 32 * i -: 32] = w[i];
      return schedule;
    endfunction

    static key_t cached_keys[$];
    static schedule_t cached_schedules[$];

    static function schedule_t schedule_of(key_t key);
      schedule_t schedule;
      foreach (cached_keys[k])
        if (cached_keys[k] == key)
          return cached_schedules[k];
      schedule = expand_key(key);
      cached_keys.push_back(key);
      cached_schedules.push_back(schedule);
      return schedule;
    endfunction

    static function block_t round_key(schedule_t schedule, int round);
      return schedule[1919 - 128 * round -: 128];
    endfunction

    // round keys 13 and 14 as the decrypt schedule start
    static function key_t decrypt_start(key_t key);
      schedule_t schedule;
      schedule = schedule_of(key);
      return {round_key(schedule, 13), round_key(schedule, 14)};
    endfunction

    static function block_t sub_shift(block_t state);
      block_t result;
      for (int column = 0; column < 4; column++)
        for (int row = 0; row < 4; row++)
          result[127 - 8 * (row + 4 * column) -: 8] = sbox[byte_of(state, row + 4 * ((column + row) % 4))];
      return result;
    endfunction

    static function block_t inv_sub_shift(block_t state);
      block_t result;
      for (int column = 0; column < 4; column++)
        for (int row = 0; row < 4; row++)
          result[127 - 8 * (row + 4 * ((column + row) % 4)) -: 8] = inv_sbox[byte_of(state, row + 4 * column)];
      return result;
    endfunction

    static function block_t mix_columns(block_t state);
      block_t result;
      byte_t a0;
      byte_t a1;
      byte_t a2;
      byte_t a3;
      for (int column = 0; column < 4; column++) begin
        a0 = byte_of(state, 4 * column);
        a1 = byte_of(state, 4 * column + 1);
        a2 = byte_of(state, 4 * column + 2);
        a3 = byte_of(state, 4 * column + 3);
        result[127 - 32 * column -: 32] = {mul2[a0] ^ mul3[a1] ^ a2 ^ a3,
                                           a0 ^ mul2[a1] ^ mul3[a2] ^ a3,
                                           a0 ^ a1 ^ mul2[a2] ^ mul3[a3],
                                           mul3[a0] ^ a1 ^ a2 ^ mul2[a3]};
      end
      return result;
    endfunction

    static function block_t inv_mix_columns(block_t state);
      block_t result;
      byte_t a0;
      byte_t a1;
      byte_t a2;
      byte_t a3;
      for (int column = 0; column < 4; column++) begin
        a0 = byte_of(state, 4 * column);
        a1 = byte_of(state, 4 * column + 1);
        a2 = byte_of(state, 4 * column + 2);
        a3 = byte_of(state, 4 * column + 3);
        result[127 - 32 * column -: 32] = {mul14[a0] ^ mul11[a1] ^ mul13[a2] ^ mul9[a3],
                                           mul9[a0] ^ mul14[a1] ^ mul11[a2] ^ mul13[a3],
                                           mul13[a0] ^ mul9[a1] ^ mul14[a2] ^ mul11[a3],
                                           mul11[a0] ^ mul13[a1] ^ mul9[a2] ^ mul14[a3]};
      end
      return result;
    endfunction

    static function block_t aes_encrypt(key_t key, block_t plain);
      schedule_t schedule;
      block_t state;
      schedule = schedule_of(key);
      state = plain ^ round_key(schedule, 0);
      for (int round = 1; round < 14; round++)
        state = mix_columns(sub_shift(state)) ^ round_key(schedule, round);
      return sub_shift(state) ^ round_key(schedule, 14);
    endfunction

    static function block_t aes_decrypt(key_t key, block_t cipher);
      schedule_t schedule;
      block_t state;
      schedule = schedule_of(key);
      state = inv_sub_shift(cipher ^ round_key(schedule, 14));
      for (int round = 13; round > 0; round--)
        state = inv_sub_shift(inv_mix_columns(state ^ round_key(schedule, round)));
      return state ^ round_key(schedule, 0);
    endfunction

    // XTS of IEEE 1619, one block
    static key_t tweak_cache_key = '0;
    static logic [63:0] tweak_cache_unit = '0;
    static block_t tweak_cache_value = '0;
    static bit tweak_cache_full = 0;

    static function block_t tweak_of(key_t tweak_key, logic [63:0] unit, logic [4:0] block_index);
      block_t number;
      logic carry;
      if (!tweak_cache_full || tweak_cache_key != tweak_key || tweak_cache_unit != unit) begin
        tweak_cache_value = aes_encrypt(tweak_key, reverse_bytes({64'h0, unit}));
        tweak_cache_key = tweak_key;
        tweak_cache_unit = unit;
        tweak_cache_full = 1;
      end

      // times alpha on the little-endian number
      number = reverse_bytes(tweak_cache_value);
      for (int step = 0; step < int'(block_index); step++) begin
        carry = number[127];
        number = number << 1;
        if (carry)
          number[7:0] = number[7:0] ^ 8'h87;
      end
      return reverse_bytes(number);
    endfunction

    static function block_t xts_block(bit encrypt, key_t data_key, key_t tweak_key, logic [63:0] unit,
                                         logic [4:0] block_index, block_t data);
      block_t tweak;
      tweak = tweak_of(tweak_key, unit, block_index);
      if (encrypt)
        return aes_encrypt(data_key, data ^ tweak) ^ tweak;
      return aes_decrypt(data_key, data ^ tweak) ^ tweak;
    endfunction
  endclass

  // known answers of the model itself
  function automatic int self_test();
    int failures;
    block_t result;
    failures = 0;
    fpe_crypto::build_tables();

    // FIPS 197 Appendix C.3
    result = fpe_crypto::aes_encrypt(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f,
                         128'h00112233445566778899aabbccddeeff);
    if (result != 128'h8ea2b7ca516745bfeafc49904b496089)
      failures++;
    result = fpe_crypto::aes_decrypt(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f,
                         128'h8ea2b7ca516745bfeafc49904b496089);
    if (result != 128'h00112233445566778899aabbccddeeff)
      failures++;
    return failures;
  endfunction

  // frame as bytes with its delimiters
  class fpe_frame;
    byte_t bytes[$];
    logic [2:0] sof;
    logic [2:0] eof;
    int port;
    int serial;
    bit tracked;
    bit encrypt;
    int index;
    int events[COUNTERS];
    bit update;

    // bench driving hints
    int gap_before;
    int garbage_before;
    int inner_sof_word;
    int stall_percent;

    // scoreboard bookkeeping
    fpe_frame alternate;
    int epoch;

    function new();
      sof = SOFI3;
      eof = EOFT;
      port = 0;
      serial = 0;
      tracked = 0;
      encrypt = 0;
      index = 0;
      update = 0;
      gap_before = 0;
      garbage_before = 0;
      inner_sof_word = -1;
      stall_percent = 0;
      alternate = null;
      epoch = 0;
      foreach (events[k])
        events[k] = 0;
    endfunction

    function int word_count();
      return (bytes.size() + 7) / 8;
    endfunction

    function logic half();
      return bytes.size() % 8 == 4;
    endfunction

    function logic [63:0] word(int position);
      logic [63:0] value;
      value = '0;
      for (int k = 0; k < 8; k++)
        if (8 * position + k < bytes.size())
          value[63 - 8 * k -: 8] = bytes[8 * position + k];
      return value;
    endfunction

    function word_t crc_over(int count);
      word_t crc;
      crc = 32'hFFFFFFFF;
      for (int k = 0; k < count; k++)
        crc = (crc >> 8) ^ fpe_crypto::crc_table[crc[7:0] ^ bytes[k]];
      return ~crc;
    endfunction

    function word_t carried_crc();
      int count;
      count = bytes.size();
      return {bytes[count - 1], bytes[count - 2], bytes[count - 3], bytes[count - 4]};
    endfunction

    function void set_crc(word_t value);
      int count;
      count = bytes.size();
      bytes[count - 4] = value[7:0];
      bytes[count - 3] = value[15:8];
      bytes[count - 2] = value[23:16];
      bytes[count - 1] = value[31:24];
    endfunction

    function void seal();
      set_crc(crc_over(bytes.size() - 4));
    endfunction

    function fpe_frame copy();
      fpe_frame other;
      other = new();
      other.bytes = bytes;
      other.sof = sof;
      other.eof = eof;
      other.port = port;
      other.serial = serial;
      return other;
    endfunction

    function logic [31:0] header_field(int first, int count);
      logic [31:0] value;
      value = '0;
      for (int k = 0; k < count; k++)
        value = {value[23:0], bytes[first + k]};
      return value;
    endfunction
  endclass

  // data frame: header, payload and crc
  function automatic fpe_frame make_frame(int port, int serial, logic [7:0] r_ctl, logic [7:0] type_code,
                                          logic [23:0] s_id, logic [15:0] ox_id, logic [31:0] offset,
                                          int payload_length, int payload_seed);
    fpe_frame frame;
    logic [31:0] mix;
    frame = new();
    frame.port = port;
    frame.serial = serial;

    // header words 0 to 2
    frame.bytes.push_back(r_ctl);
    frame.bytes.push_back({2'(port), 6'(serial >> 16)});
    frame.bytes.push_back(8'(serial >> 8));
    frame.bytes.push_back(8'(serial));
    frame.bytes.push_back(8'h00);
    frame.bytes.push_back(s_id[23:16]);
    frame.bytes.push_back(s_id[15:8]);
    frame.bytes.push_back(s_id[7:0]);
    frame.bytes.push_back(type_code);
    frame.bytes.push_back(8'h29);
    frame.bytes.push_back(8'h00);
    frame.bytes.push_back(8'h08);
    frame.bytes.push_back(8'h01);
    frame.bytes.push_back(8'h00);
    frame.bytes.push_back(8'(serial >> 8));
    frame.bytes.push_back(8'(serial));
    frame.bytes.push_back(ox_id[15:8]);
    frame.bytes.push_back(ox_id[7:0]);
    frame.bytes.push_back(8'hff);
    frame.bytes.push_back(8'hff);
    frame.bytes.push_back(offset[31:24]);
    frame.bytes.push_back(offset[23:16]);
    frame.bytes.push_back(offset[15:8]);
    frame.bytes.push_back(offset[7:0]);

    // payload from a small generator so that every frame differs
    mix = 32'h9e3779b9 ^ 32'(payload_seed);
    for (int k = 0; k < payload_length; k++) begin
      mix = mix ^ (mix << 13);
      mix = mix ^ (mix >> 17);
      mix = mix ^ (mix << 5);
      frame.bytes.push_back(mix[7:0]);
    end
    repeat (4)
      frame.bytes.push_back(8'h00);
    frame.seal();
    return frame;
  endfunction


  // xorshift generator, so that a seed gives the same traffic on every simulator
  class fpe_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h2545f4914f6cdd1d;
      if (state == 0)
        state = 64'h1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:0] % 63'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // mirror of the contexts, keys and counters, and the frame handling
  class fpe_model;
    context_t contexts[4][256];
    key_t data_keys[64];
    key_t tweak_keys[64];
    bit key_known[64];
    logic [31:0] counters[4][COUNTERS];

    function new();
      clear_core();
      foreach (key_known[k])
        key_known[k] = 0;
    endfunction

    function void clear_core();
      foreach (contexts[p, k])
        contexts[p][k] = '0;
      foreach (counters[p, n])
        counters[p][n] = '0;
    endfunction

    function void count(int port, int counter);
      counters[port][counter] = counters[port][counter] + 1;
    endfunction

    function void apply_update(int port, int index, logic [31:0] tag, logic [23:0] offset, logic [23:0] length);
      context_t entry;
      entry = contexts[port][index];
      if (!entry.valid || entry.tag != tag) begin
        count(port, CNT_UPDATE_MISS);
        return;
      end
      entry.bytes_done = entry.bytes_done + length;
      if (offset != entry.expected_offset) begin
        if (entry.ooo_count != 16'hFFFF)
          entry.ooo_count = entry.ooo_count + 1;
        count(port, CNT_OUT_OF_ORDER);
      end
      entry.expected_offset = offset + length;
      contexts[port][index] = entry;
    endfunction

    // expected egress of one frame, with its counters and context update applied at once
    function fpe_frame expect_frame(fpe_frame frame);
      fpe_frame result;
      int size;
      int payload;
      int remainder;
      int blocks;
      bit bad_crc;
      bit partial;
      bit overrun;
      bit aborted;
      context_t entry;
      logic [31:0] tag;
      logic [31:0] offset;
      logic [31:0] position;
      logic [31:0] reach;
      logic [63:0] unit;
      block_t data;
      key_t data_key;
      int port;

      result = frame.copy();
      port = frame.port;
      size = frame.bytes.size();
      bad_crc = frame.carried_crc() != frame.crc_over(size - 4);
      count(port, CNT_FRAMES);
      if (bad_crc)
        count(port, CNT_CRC_ERROR);
      frame.tracked = 0;

      // lookup
      if (size >= 28 && frame.bytes[0] == 8'h01 && frame.bytes[8] == 8'h08) begin
        frame.index = int'(frame.bytes[17]);
        tag = {frame.bytes[16], frame.bytes[5], frame.bytes[6], frame.bytes[7]};
        entry = contexts[port][frame.index];
        frame.tracked = entry.valid && entry.tag == tag && key_known[entry.key_slot];
        if (entry.valid && entry.tag == tag && !key_known[entry.key_slot])
          $display("ERROR bench uses key slot %0d before installing it", entry.key_slot);
      end
      result.tracked = frame.tracked;
      if (!frame.tracked) begin
        count(port, CNT_PASSED);
        return result;
      end

      // payload blocks
      frame.encrypt = entry.encrypt;
      result.encrypt = entry.encrypt;
      offset = frame.header_field(20, 4);
      payload = size - 28;
      remainder = payload % 16;
      blocks = (payload + 15) / 16;
      partial = remainder != 0 || offset[3:0] != 0;
      reach = offset + 32'(payload);
      overrun = reach > {8'h00, entry.length};
      aborted = frame.eof == 3'd3 || frame.eof == 3'd4 || frame.eof == 3'd6;
      data_key = data_keys[entry.key_slot];
      for (int b = 0; b < blocks; b++) begin
        position = {offset[31:4], 4'h0} + 32'(16 * b);
        unit = entry.lba + 64'(position >> 9);
        data = '0;
        for (int k = 0; k < 16; k++)
          if (16 * b + k < payload)
            data[127 - 8 * k -: 8] = frame.bytes[24 + 16 * b + k];
        data = fpe_crypto::xts_block(entry.encrypt, data_key, tweak_keys[entry.key_slot], unit, position[8:4], data);
        for (int k = 0; k < 16; k++)
          if (16 * b + k < payload)
            result.bytes[24 + 16 * b + k] = data[127 - 8 * k -: 8];
      end
      result.set_crc(bad_crc ? ~result.crc_over(size - 4) : result.crc_over(size - 4));
      if (partial || overrun)
        result.eof = EOFA;

      // events and update
      count(port, entry.encrypt ? CNT_ENCRYPTED : CNT_DECRYPTED);
      if (aborted)
        count(port, CNT_ABORT);
      if (overrun)
        count(port, CNT_OVERRUN);
      if (partial)
        count(port, CNT_MISALIGNED);
      frame.update = !(bad_crc || partial || overrun || aborted);
      if (frame.update)
        apply_update(port, frame.index, tag, offset[23:0], 24'(payload));
      return result;
    endfunction

    // the same frame under other keys of one slot, with the mirror left as it was
    function fpe_frame expect_with_keys(fpe_frame frame, int slot, key_t data_key, key_t tweak_key);
      fpe_frame result;
      key_t saved_data_key;
      key_t saved_tweak_key;
      logic [31:0] saved_counters[COUNTERS];
      context_t saved_entry;
      int index;
      saved_data_key = data_keys[slot];
      saved_tweak_key = tweak_keys[slot];
      foreach (saved_counters[n])
        saved_counters[n] = counters[frame.port][n];
      index = frame.bytes.size() > 17 ? int'(frame.bytes[17]) : 0;
      saved_entry = contexts[frame.port][index];
      data_keys[slot] = data_key;
      tweak_keys[slot] = tweak_key;
      result = expect_frame(frame);
      data_keys[slot] = saved_data_key;
      tweak_keys[slot] = saved_tweak_key;
      foreach (saved_counters[n])
        counters[frame.port][n] = saved_counters[n];
      contexts[frame.port][index] = saved_entry;
      return result;
    endfunction
  endclass

  // one exchange of a port, as firmware installs it
  class fpe_exchange;
    int index;
    logic [31:0] tag;
    bit encrypt;
    int key_slot;
    logic [63:0] lba;
    logic [23:0] length;
    logic [31:0] next_offset;

    function new(int index_value, logic [31:0] tag_value, bit encrypt_value, int slot_value,
                 logic [63:0] lba_value, logic [23:0] length_value);
      index = index_value;
      tag = tag_value;
      encrypt = encrypt_value;
      key_slot = slot_value;
      lba = lba_value;
      length = length_value;
      next_offset = 0;
    endfunction

    function context_t entry();
      context_t value;
      value = '0;
      value.valid = 1;
      value.encrypt = encrypt;
      value.key_slot = 6'(key_slot);
      value.tag = tag;
      value.lba = lba;
      value.length = length;
      return value;
    endfunction
  endclass

  // bench state of one MAC port
  class fpe_lane;
    fpe_frame pending[$];
    fpe_frame expected[$];

    // receive side
    fpe_frame current;
    int position;
    int gap;
    int garbage;
    int serial;
    longint accepted_words;
    realtime first_accept;
    realtime last_accept;
    int frames_offered;

    // transmit side
    fpe_frame open_frame;
    int open_position;
    int open_cuts;
    int open_joint_cuts;
    bit lost;
    bit open_primary;
    bit open_alternate;
    int frames_checked;
    int frames_dropped;
    int frames_cut;
    longint sent_words;

    // resets seen by this port
    int epoch;
    int cuts;
    int joint_cuts;
    realtime reset_release;

    function new();
      current = null;
      open_frame = null;
      position = 0;
      gap = 0;
      garbage = 0;
      serial = 0;
      accepted_words = 0;
      first_accept = 0;
      last_accept = 0;
      frames_offered = 0;
      open_position = 0;
      open_cuts = 0;
      open_joint_cuts = 0;
      lost = 0;
      open_primary = 0;
      open_alternate = 0;
      frames_checked = 0;
      frames_dropped = 0;
      frames_cut = 0;
      sent_words = 0;
      epoch = 0;
      cuts = 0;
      joint_cuts = 0;
      reset_release = 0;
    endfunction
  endclass

  function automatic packet_t make_packet(logic [5:0] hop, logic [3:0] opcode, logic [15:0] address,
                                          logic [255:0] data);
    return {hop, 2'b00, 1'b0, 3'b000, opcode, address, data, 16'h0000};
  endfunction

  function automatic logic [15:0] packet_word(packet_t packet, int position);
    return packet[303 - 16 * position -: 16];
  endfunction

endpackage
