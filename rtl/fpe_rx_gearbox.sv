module fpe_rx_gearbox (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         word_valid,
  output logic         word_ready,
  input  logic [63:0]  word_data,
  input  logic [2:0]   word_sof,
  input  logic [2:0]   word_eof,
  input  logic         word_half,
  input  logic         word_crc_bad,
  input  logic         word_start,
  input  logic         word_end,
  input  logic         word_payload,
  input  logic         word_lookup,

  input  logic         head_ready,
  input  logic         head_hit,
  input  logic         head_encrypt,
  input  logic         head_misaligned,
  input  logic         head_overrun,
  output logic         head_pop,
  output logic         head_update,

  output logic         in_valid,
  input  logic         in_ready,
  output logic [127:0] in_data,
  output logic         in_last,

  output logic         pass_valid,
  input  logic         pass_ready,
  output logic         pass_xts,
  output logic [127:0] pass_data,
  output logic         pass_pair,
  output logic [2:0]   pass_sof,
  output logic [2:0]   pass_eof,
  output logic         pass_half,
  output logic         pass_regen,
  output logic         pass_invert,
  output logic [2:0]   pass_count,

  output logic         evt_frame,
  output logic         evt_encrypt,
  output logic         evt_decrypt,
  output logic         evt_pass,
  output logic         evt_crc_error,
  output logic         evt_abort,
  output logic         evt_overrun,
  output logic         evt_misaligned,

  output logic         idle
);

  localparam int ITEMS = 2;
  localparam int POINTER_WIDTH = $clog2(ITEMS);
  localparam int COUNT_WIDTH = $clog2(ITEMS + 1);
  localparam logic [2:0] EOF_ABORT = 3'd4;

  // payload of a word in 4-byte units
  logic [1:0] word_units;

  assign word_units = !word_payload ? 2'd0 : word_eof == 3'd0 ? 2'd2 : word_half ? 2'd0 : 2'd1;

  // item under construction, one or two words
  logic         build_valid;
  logic         build_complete;
  logic         build_wait;
  logic [127:0] build_data;
  logic         build_pair;
  logic [2:0]   build_sof;
  logic [2:0]   build_eof;
  logic         build_half;
  logic         build_crc_bad;
  logic         build_payload;
  logic         build_lookup;
  logic [2:0]   build_count;

  logic         take_word;
  logic         push;
  logic         push_last;
  logic         queue_room;

  // a payload item waits for the next word, which tells whether it holds the last block
  assign push = build_valid && build_complete && queue_room && (!build_wait || word_valid);
  assign push_last = build_wait ? (word_eof != 3'd0 && word_half) : build_eof != 3'd0;
  assign word_ready = !build_valid || !build_complete || queue_room;
  assign take_word = word_valid && word_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid <= 1'b0;
      build_complete <= 1'b0;
      build_wait <= 1'b0;
      build_data <= '0;
      build_pair <= 1'b0;
      build_sof <= '0;
      build_eof <= '0;
      build_half <= 1'b0;
      build_crc_bad <= 1'b0;
      build_payload <= 1'b0;
      build_lookup <= 1'b0;
      build_count <= '0;
    end else if (take_word && word_start) begin
      build_valid <= 1'b1;
      build_complete <= word_end;
      build_wait <= word_payload && word_eof == 3'd0;
      build_data <= {word_data, 64'd0};
      build_pair <= 1'b0;
      build_sof <= word_sof;
      build_eof <= word_eof;
      build_half <= word_half;
      build_crc_bad <= word_crc_bad;
      build_payload <= word_payload;
      build_lookup <= word_lookup;
      build_count <= {1'b0, word_units};
    end else if (take_word) begin
      build_complete <= 1'b1;
      build_wait <= word_payload && word_eof == 3'd0;
      build_data[63:0] <= word_data;
      build_pair <= 1'b1;
      build_eof <= word_eof;
      build_half <= word_half;
      build_crc_bad <= word_crc_bad;
      build_count <= build_count + {1'b0, word_units};
    end else if (push) begin
      build_valid <= 1'b0;
      build_complete <= 1'b0;
    end
  end

  // item queue
  logic [127:0] item_data [ITEMS];
  logic         item_pair [ITEMS];
  logic [2:0]   item_sof [ITEMS];
  logic [2:0]   item_eof [ITEMS];
  logic         item_half [ITEMS];
  logic         item_crc_bad [ITEMS];
  logic         item_payload [ITEMS];
  logic         item_lookup [ITEMS];
  logic [2:0]   item_count [ITEMS];
  logic         item_last [ITEMS];
  logic [POINTER_WIDTH-1:0] item_write;
  logic [POINTER_WIDTH-1:0] item_read;
  logic [COUNT_WIDTH-1:0]   item_used;
  logic         pop;

  assign queue_room = item_used != COUNT_WIDTH'(ITEMS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_write <= '0;
      item_read <= '0;
      item_used <= '0;
      for (int entry = 0; entry < ITEMS; entry++) begin
        item_data[entry] <= '0;
        item_pair[entry] <= 1'b0;
        item_sof[entry] <= '0;
        item_eof[entry] <= '0;
        item_half[entry] <= 1'b0;
        item_crc_bad[entry] <= 1'b0;
        item_payload[entry] <= 1'b0;
        item_lookup[entry] <= 1'b0;
        item_count[entry] <= '0;
        item_last[entry] <= 1'b0;
      end
    end else begin
      if (push) begin
        item_data[item_write] <= build_data;
        item_pair[item_write] <= build_pair;
        item_sof[item_write] <= build_sof;
        item_eof[item_write] <= build_eof;
        item_half[item_write] <= build_half;
        item_crc_bad[item_write] <= build_crc_bad;
        item_payload[item_write] <= build_payload;
        item_lookup[item_write] <= build_lookup;
        item_count[item_write] <= build_count;
        item_last[item_write] <= push_last;
        item_write <= item_write + 1'b1;
      end

      if (pop) begin
        item_read <= item_read + 1'b1;
      end

      if (push && !pop) begin
        item_used <= item_used + 1'b1;
      end else if (pop && !push) begin
        item_used <= item_used - 1'b1;
      end
    end
  end

  // head item
  logic [127:0] head_data;
  logic [2:0]   head_eof;
  logic         head_crc_bad;
  logic [2:0]   head_count;
  logic         head_valid;
  logic         data_item;
  logic         to_xts;
  logic         last_item;
  logic         xts_free;
  logic         dispatch;

  assign head_valid = item_used != '0;
  assign head_data = item_data[item_read];
  assign head_eof = item_eof[item_read];
  assign head_crc_bad = item_crc_bad[item_read];
  assign head_count = item_count[item_read];
  assign data_item = item_payload[item_read] && item_lookup[item_read];
  assign to_xts = data_item && head_hit && head_count != 3'd0;
  assign last_item = head_eof != 3'd0;
  assign xts_free = !in_valid || in_ready;

  // a frame's last data item, which may send an update, waits until the last
  // update is three cycles old, so updates leave at least four cycles apart
  logic [1:0] update_gap;

  // payload items of a data frame wait for the lookup and the descriptor hand-off
  assign pass_valid = head_valid && (!data_item || head_ready) && (!to_xts || xts_free)
    && !(data_item && last_item && update_gap != 2'd0);
  assign dispatch = pass_valid && pass_ready;
  assign pop = dispatch;

  logic        tracked;
  logic        partial;
  logic        abort;

  // end of frame decisions
  // a last item of count 0 follows a full block, so a nonzero count marks a partial one
  assign tracked = data_item && head_hit;
  assign partial = head_misaligned || head_count != 3'd0;
  assign abort = head_eof == 3'd3 || head_eof == 3'd4 || head_eof == 3'd6;

  assign head_pop = dispatch && data_item && last_item;
  assign head_update = tracked && !(head_crc_bad || partial || head_overrun || abort);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_gap <= 2'd0;
    end else if (head_pop && head_update) begin
      update_gap <= 2'd3;
    end else if (update_gap != 2'd0) begin
      update_gap <= update_gap - 2'd1;
    end
  end

  // around path
  assign pass_xts = to_xts;
  assign pass_data = head_data;
  assign pass_pair = item_pair[item_read];
  assign pass_sof = item_sof[item_read];
  assign pass_eof = tracked && last_item && (partial || head_overrun) ? EOF_ABORT : head_eof;
  assign pass_half = item_half[item_read];
  assign pass_regen = tracked && last_item;
  assign pass_invert = tracked && last_item && head_crc_bad;
  assign pass_count = head_count;

  // engine input, bytes past the payload cleared
  logic [127:0] payload_mask;

  always_comb begin
    case (head_count)
      3'd1: payload_mask = {{32{1'b1}}, 96'd0};
      3'd2: payload_mask = {{64{1'b1}}, 64'd0};
      3'd3: payload_mask = {{96{1'b1}}, 32'd0};
      default: payload_mask = {128{1'b1}};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_last <= 1'b0;
    end else if (dispatch && to_xts) begin
      in_valid <= 1'b1;
      in_data <= head_data & payload_mask;
      in_last <= item_last[item_read];
    end else if (in_ready) begin
      in_valid <= 1'b0;
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_frame <= 1'b0;
      evt_encrypt <= 1'b0;
      evt_decrypt <= 1'b0;
      evt_pass <= 1'b0;
      evt_crc_error <= 1'b0;
      evt_abort <= 1'b0;
      evt_overrun <= 1'b0;
      evt_misaligned <= 1'b0;
    end else begin
      evt_frame <= dispatch && last_item;
      evt_encrypt <= dispatch && last_item && tracked && head_encrypt;
      evt_decrypt <= dispatch && last_item && tracked && !head_encrypt;
      evt_pass <= dispatch && last_item && !tracked;
      evt_crc_error <= dispatch && last_item && head_crc_bad;
      evt_abort <= dispatch && last_item && tracked && abort;
      evt_overrun <= dispatch && last_item && tracked && head_overrun;
      evt_misaligned <= dispatch && last_item && tracked && partial;
    end
  end

  assign idle = !build_valid && item_used == '0 && !in_valid;

endmodule
