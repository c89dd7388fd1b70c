module fpe_parser (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [71:0]  fifo_data,

  output logic         word_valid,
  input  logic         word_ready,
  output logic [63:0]  word_data,
  output logic [2:0]   word_sof,
  output logic [2:0]   word_eof,
  output logic         word_half,
  output logic         word_crc_bad,
  output logic         word_start,
  output logic         word_end,
  output logic         word_payload,
  output logic         word_lookup,

  output logic         head_ready,
  output logic         head_hit,
  output logic         head_encrypt,
  output logic         head_misaligned,
  output logic         head_overrun,
  input  logic         head_pop,
  input  logic         head_update,

  output logic         req_valid,
  output logic         req_update,
  output logic [7:0]   req_index,
  output logic [31:0]  req_tag,
  output logic [23:0]  req_offset,
  output logic [23:0]  req_length,

  input  logic         rsp_valid,
  input  logic         rsp_last,
  input  logic         rsp_hit,
  input  logic         rsp_encrypt,
  input  logic [63:0]  rsp_lba,
  input  logic [23:0]  rsp_length,
  input  logic [255:0] rsp_key,

  output logic         frame_valid,
  input  logic         frame_ready,
  output logic         frame_encrypt,
  output logic [63:0]  frame_unit,
  output logic [4:0]   frame_block,
  output logic [255:0] frame_data_key,
  output logic [255:0] frame_tweak_key,

  output logic         idle
);

  localparam logic [2:0] WORD0 = 3'd0;
  localparam logic [2:0] WORD1 = 3'd1;
  localparam logic [2:0] WORD2 = 3'd2;
  localparam logic [2:0] WORD3 = 3'd3;
  localparam logic [2:0] PAYLOAD_SECOND = 3'd4;
  localparam logic [2:0] PAYLOAD_FIRST = 3'd5;

  // receive fifo word fields
  logic [63:0] in_data;
  logic [2:0]  in_sof;
  logic [2:0]  in_eof;
  logic        in_half;
  logic        in_crc_bad;

  assign in_data = fifo_data[63:0];
  assign in_sof = fifo_data[66:64];
  assign in_eof = fifo_data[69:67];
  assign in_half = fifo_data[70];
  assign in_crc_bad = fifo_data[71];

  // frame position and header fields
  logic [2:0]  position;
  logic        rctl_data;
  logic        type_fcp;
  logic [23:0] source_id;
  logic        lookup_frame;

  // header queue, one entry per data frame from its third word to its last item
  logic [1:0]  queue_count;
  logic        queue_read;
  logic        queue_write;
  logic        slot_ready [2];
  logic        slot_hit [2];
  logic        slot_encrypt [2];
  logic        slot_overrun [2];
  logic [21:0] slot_room [2];
  logic [21:0] slot_units [2];
  logic        high_greater [2];
  logic        high_equal [2];
  logic        low_greater [2];
  logic        slot_exceeds [2];
  logic [7:0]  slot_index [2];
  logic [31:0] slot_tag [2];
  logic [23:0] slot_offset [2];

  // lookup in progress, from the header to the descriptor hand-off
  logic        lookup_busy;
  logic        lookup_pending;
  logic        lookup_slot;
  logic [31:0] lookup_offset;
  logic        response_done;
  logic        response_hit;
  logic        payload_known;
  logic        payload_present;

  // response boundary registers
  logic         rsp_valid_q;
  logic         rsp_last_q;
  logic         rsp_hit_q;
  logic         rsp_encrypt_q;
  logic [63:0]  rsp_lba_q;
  logic [23:0]  rsp_length_q;
  logic [255:0] rsp_key_q;

  // data unit number and length limit, added in parts over four cycles
  logic [63:0] unit;
  logic        unit_carry;
  logic        unit_step_third;
  logic        unit_step_fourth;
  logic [11:0] difference_low;
  logic        difference_borrow;
  logic [11:0] length_high;
  logic [12:0] difference_high;

  // full payload words of the newest data frame
  logic [20:0] payload_words;
  logic [20:0] words_before;

  logic        take_word;
  logic        output_free;
  logic        header_third;
  logic        data_frame;
  logic        header_stall;
  logic        beat_first;
  logic        beat_second;
  logic        resolve;
  logic        send_update;
  logic        send_lookup;

  // word intake
  assign output_free = !word_valid || word_ready;
  assign header_third = position == WORD2;
  assign data_frame = rctl_data && type_fcp && in_eof == 3'd0;
  assign header_stall = header_third && data_frame && (queue_count == 2'd2 || lookup_busy);
  assign fifo_ready = output_free && !header_stall;
  assign take_word = fifo_valid && fifo_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data <= '0;
      word_sof <= '0;
      word_eof <= '0;
      word_half <= 1'b0;
      word_crc_bad <= 1'b0;
      word_start <= 1'b0;
      word_end <= 1'b0;
      word_payload <= 1'b0;
      word_lookup <= 1'b0;
    end else if (output_free) begin
      word_valid <= take_word;
      word_data <= in_data;
      word_sof <= in_sof;
      word_eof <= in_eof;
      word_half <= in_half;
      word_crc_bad <= in_crc_bad;
      word_start <= position == WORD0 || position == WORD2 || position == WORD3 || position == PAYLOAD_FIRST;
      word_end <= position == WORD1 || position == WORD2 || position == PAYLOAD_SECOND || in_eof != 3'd0;
      word_payload <= position >= WORD3;
      word_lookup <= lookup_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= WORD0;
      rctl_data <= 1'b0;
      type_fcp <= 1'b0;
      source_id <= '0;
      lookup_frame <= 1'b0;
    end else if (take_word) begin
      if (in_eof != 3'd0) begin
        position <= WORD0;
        lookup_frame <= 1'b0;
      end else if (position == PAYLOAD_FIRST) begin
        position <= PAYLOAD_SECOND;
      end else if (position == PAYLOAD_SECOND) begin
        position <= PAYLOAD_FIRST;
      end else begin
        position <= position + 3'd1;
      end

      if (position == WORD0) begin
        rctl_data <= in_data[63:56] == 8'h01;
        source_id <= in_data[23:0];
      end

      if (position == WORD1) begin
        type_fcp <= in_data[63:56] == 8'h08;
      end

      if (header_third) begin
        lookup_frame <= data_frame;
      end
    end
  end

  // header queue
  logic write_pointer;
  logic read_pointer;

  assign queue_write = take_word && header_third && data_frame;
  assign queue_read = head_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queue_count <= '0;
    end else begin
      if (queue_write) begin
        write_pointer <= !write_pointer;
      end

      if (queue_read) begin
        read_pointer <= !read_pointer;
      end

      if (queue_write && !queue_read) begin
        queue_count <= queue_count + 2'd1;
      end else if (queue_read && !queue_write) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  // response boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_last_q <= 1'b0;
      rsp_hit_q <= 1'b0;
      rsp_encrypt_q <= 1'b0;
      rsp_lba_q <= '0;
      rsp_length_q <= '0;
      rsp_key_q <= '0;
    end else begin
      rsp_valid_q <= rsp_valid;
      if (rsp_valid) begin
        rsp_last_q <= rsp_last;
        rsp_hit_q <= rsp_hit;
        rsp_encrypt_q <= rsp_encrypt;
        rsp_lba_q <= rsp_lba;
        rsp_length_q <= rsp_length;
        rsp_key_q <= rsp_key;
      end
    end
  end

  assign beat_first = rsp_valid_q && !rsp_last_q;
  assign beat_second = rsp_valid_q && rsp_last_q;

  // room before the exchange length in 4-byte units
  assign difference_high = {1'b0, length_high} - {1'b0, lookup_offset[23:12]} - {12'd0, difference_borrow};

  // descriptor hand-off
  // a hit without payload blocks gets no descriptor, since the engine would wait for its blocks
  assign frame_valid = lookup_busy && response_done && response_hit && payload_known && payload_present;
  assign resolve = lookup_busy && response_done && (!response_hit || (payload_known && (!payload_present || frame_ready)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_busy <= 1'b0;
      lookup_pending <= 1'b0;
      lookup_slot <= 1'b0;
      lookup_offset <= '0;
      response_done <= 1'b0;
      response_hit <= 1'b0;
      payload_known <= 1'b0;
      payload_present <= 1'b0;
      frame_encrypt <= 1'b0;
      frame_block <= '0;
      frame_tweak_key <= '0;
      unit <= '0;
      unit_carry <= 1'b0;
      unit_step_third <= 1'b0;
      unit_step_fourth <= 1'b0;
      difference_low <= '0;
      difference_borrow <= 1'b0;
      length_high <= '0;
    end else begin
      if (queue_write) begin
        lookup_busy <= 1'b1;
        lookup_pending <= 1'b1;
        lookup_slot <= write_pointer;
        lookup_offset <= in_data[31:0];
        payload_known <= 1'b0;
        frame_block <= in_data[8:4];
      end else if (resolve) begin
        lookup_busy <= 1'b0;
      end

      if (send_lookup) begin
        lookup_pending <= 1'b0;
      end

      if (take_word && position == WORD3 && lookup_frame) begin
        payload_known <= 1'b1;
        payload_present <= !(in_eof != 3'd0 && in_half);
      end

      if (beat_first) begin
        response_hit <= rsp_hit_q;
        frame_encrypt <= rsp_encrypt_q;
        frame_tweak_key <= rsp_key_q;
        {unit_carry, unit[11:0]} <= {1'b0, rsp_lba_q[11:0]} + {1'b0, lookup_offset[20:9]};
        unit[63:12] <= rsp_lba_q[63:12];
        {difference_borrow, difference_low} <= {1'b0, rsp_length_q[11:0]} - {1'b0, lookup_offset[11:0]};
        length_high <= rsp_length_q[23:12];
      end

      if (beat_second) begin
        {unit_carry, unit[22:12]} <= {1'b0, unit[22:12]} + {1'b0, lookup_offset[31:21]} + {11'd0, unit_carry};
      end

      unit_step_third <= beat_second;
      if (unit_step_third) begin
        {unit_carry, unit[43:23]} <= {1'b0, unit[43:23]} + {21'd0, unit_carry};
      end

      unit_step_fourth <= unit_step_third;
      if (unit_step_fourth) begin
        unit[63:44] <= unit[63:44] + {19'd0, unit_carry};
        response_done <= 1'b1;
      end else if (resolve) begin
        response_done <= 1'b0;
      end
    end
  end

  assign frame_unit = unit;
  assign frame_data_key = rsp_key_q;

  // payload length in 4-byte units, written to the slot with the last word
  assign words_before = position == WORD3 ? 21'd0 : payload_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_words <= '0;
    end else if (take_word && position >= WORD3) begin
      payload_words <= words_before + 21'd1;
    end
  end

  // header queue entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_ready[slot] <= 1'b0;
        slot_hit[slot] <= 1'b0;
        slot_encrypt[slot] <= 1'b0;
        slot_overrun[slot] <= 1'b0;
        slot_room[slot] <= '0;
        slot_units[slot] <= '0;
        high_greater[slot] <= 1'b0;
        high_equal[slot] <= 1'b0;
        low_greater[slot] <= 1'b0;
        slot_exceeds[slot] <= 1'b0;
        slot_index[slot] <= '0;
        slot_tag[slot] <= '0;
        slot_offset[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (queue_write && write_pointer == 1'(slot)) begin
          slot_ready[slot] <= 1'b0;
          slot_index[slot] <= in_data[55:48];
          slot_tag[slot] <= {in_data[63:56], source_id};
          slot_offset[slot] <= in_data[23:0];
        end else if (queue_read && read_pointer == 1'(slot)) begin
            slot_ready[slot] <= 1'b0;
        end else if (resolve && lookup_slot == 1'(slot)) begin
          slot_ready[slot] <= 1'b1;
        end

        if (beat_first && lookup_slot == 1'(slot)) begin
          slot_hit[slot] <= rsp_hit_q;
          slot_encrypt[slot] <= rsp_encrypt_q;
        end

        if (beat_second && lookup_slot == 1'(slot)) begin
          slot_overrun[slot] <= difference_high[12] || lookup_offset[31:24] != 8'd0;
          slot_room[slot] <= {difference_high[11:0], difference_low[11:2]};
        end

        if (take_word && in_eof != 3'd0 && lookup_frame && lookup_slot == 1'(slot)) begin
          slot_units[slot] <= {words_before, !in_half};
        end

        // the compare trails its inputs by two cycles, and the last item of a frame
        // and the ready flag of its slot both reach the gearbox later than that
        high_greater[slot] <= slot_units[slot][21:11] > slot_room[slot][21:11];
        high_equal[slot] <= slot_units[slot][21:11] == slot_room[slot][21:11];
        low_greater[slot] <= slot_units[slot][10:0] > slot_room[slot][10:0];
        slot_exceeds[slot] <= high_greater[slot] || (high_equal[slot] && low_greater[slot]);
      end
    end
  end

  assign head_ready = slot_ready[read_pointer];
  assign head_hit = slot_hit[read_pointer];
  assign head_encrypt = slot_encrypt[read_pointer];
  assign head_misaligned = slot_offset[read_pointer][3:0] != 4'd0;
  assign head_overrun = slot_overrun[read_pointer] || slot_exceeds[read_pointer];

  // request boundary registers
  // an update goes ahead of a waiting lookup, so the gearbox never waits for the port
  assign send_update = head_pop && head_update;
  assign send_lookup = lookup_pending && !send_update;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_update <= 1'b0;
      req_index <= '0;
      req_tag <= '0;
      req_offset <= '0;
      req_length <= '0;
    end else begin
      req_valid <= send_update || send_lookup;
      req_update <= send_update;
      if (send_update) begin
        req_index <= slot_index[read_pointer];
        req_tag <= slot_tag[read_pointer];
        req_offset <= slot_offset[read_pointer];
        req_length <= {slot_units[read_pointer], 2'b00};
      end else if (send_lookup) begin
        req_index <= slot_index[lookup_slot];
        req_tag <= slot_tag[lookup_slot];
        req_offset <= slot_offset[lookup_slot];
        req_length <= '0;
      end
    end
  end

  assign idle = !word_valid && position == WORD0 && queue_count == 2'd0 && !lookup_busy;

endmodule
