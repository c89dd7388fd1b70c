module fpe_tx_gearbox (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pass_valid,
  output logic         pass_ready,
  input  logic         pass_xts,
  input  logic [127:0] pass_data,
  input  logic         pass_pair,
  input  logic [2:0]   pass_sof,
  input  logic [2:0]   pass_eof,
  input  logic         pass_half,
  input  logic         pass_regen,
  input  logic         pass_invert,
  input  logic [2:0]   pass_count,

  input  logic         out_valid,
  output logic         out_ready,
  input  logic [127:0] out_data,

  output logic         fifo_valid,
  input  logic         fifo_ready,
  output logic [72:0]  fifo_data,

  output logic         idle
);

  localparam int ITEMS = 8;

  // items in frame order
  // an engine item holds the place of its block
  logic [127:0] item_data [ITEMS];
  logic         item_xts [ITEMS];
  logic         item_pair [ITEMS];
  logic [2:0]   item_sof [ITEMS];
  logic [2:0]   item_eof [ITEMS];
  logic         item_half [ITEMS];
  logic         item_regen [ITEMS];
  logic         item_invert [ITEMS];
  logic [2:0]   item_count [ITEMS];
  logic [2:0]   item_write;
  logic [2:0]   item_read;
  logic [3:0]   item_used;
  logic [3:0]   used_next;
  logic         push;
  logic         load;

  assign push = pass_valid && pass_ready;
  assign used_next = item_used + 4'(push) - 4'(load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_write <= '0;
      item_read <= '0;
      item_used <= '0;
      pass_ready <= 1'b0;
      for (int entry = 0; entry < ITEMS; entry++) begin
        item_data[entry] <= '0;
        item_xts[entry] <= 1'b0;
        item_pair[entry] <= 1'b0;
        item_sof[entry] <= '0;
        item_eof[entry] <= '0;
        item_half[entry] <= 1'b0;
        item_regen[entry] <= 1'b0;
        item_invert[entry] <= 1'b0;
        item_count[entry] <= '0;
      end
    end else begin
      if (push) begin
        item_data[item_write] <= pass_data;
        item_xts[item_write] <= pass_xts;
        item_pair[item_write] <= pass_pair;
        item_sof[item_write] <= pass_sof;
        item_eof[item_write] <= pass_eof;
        item_half[item_write] <= pass_half;
        item_regen[item_write] <= pass_regen;
        item_invert[item_write] <= pass_invert;
        item_count[item_write] <= pass_count;
        item_write <= item_write + 3'd1;
      end

      if (load) begin
        item_read <= item_read + 3'd1;
      end

      item_used <= used_next;
      pass_ready <= used_next != 4'(ITEMS);
    end
  end

  // word register, one or two words per item
  logic         word_valid;
  logic         word_second;
  logic [127:0] word_data;
  logic         word_pair;
  logic [2:0]   word_sof;
  logic [2:0]   word_eof;
  logic         word_half;
  logic         word_regen;
  logic         word_invert;
  logic         head_valid;
  logic         head_xts;
  logic         word_done;
  logic         load_free;
  logic [127:0] block_mask;

  assign head_valid = item_used != 4'd0;
  assign head_xts = item_xts[item_read];
  assign word_done = word_valid && fifo_ready && (!word_pair || word_second);
  assign load_free = !word_valid || word_done;
  assign out_ready = head_valid && head_xts && load_free;
  assign load = head_valid && load_free && (!head_xts || out_valid);

  // only the bytes that the frame has leave the engine
  always_comb begin
    case (item_count[item_read])
      3'd1: block_mask = {{32{1'b1}}, 96'd0};
      3'd2: block_mask = {{64{1'b1}}, 64'd0};
      3'd3: block_mask = {{96{1'b1}}, 32'd0};
      default: block_mask = {128{1'b1}};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_second <= 1'b0;
      word_data <= '0;
      word_pair <= 1'b0;
      word_sof <= '0;
      word_eof <= '0;
      word_half <= 1'b0;
      word_regen <= 1'b0;
      word_invert <= 1'b0;
    end else if (load) begin
      word_valid <= 1'b1;
      word_second <= 1'b0;
      word_data <= head_xts ? out_data & block_mask : item_data[item_read];
      word_pair <= item_pair[item_read];
      word_sof <= item_sof[item_read];
      word_eof <= item_eof[item_read];
      word_half <= item_half[item_read];
      word_regen <= item_regen[item_read];
      word_invert <= item_invert[item_read];
    end else if (word_done) begin
      word_valid <= 1'b0;
    end else if (fifo_ready && word_valid) begin
      word_second <= 1'b1;
    end
  end

  // transmit fifo word
  logic word_final;

  assign word_final = !word_pair || word_second;
  assign fifo_valid = word_valid;
  assign fifo_data[63:0] = word_second ? word_data[63:0] : word_data[127:64];
  assign fifo_data[66:64] = word_second ? 3'd0 : word_sof;
  assign fifo_data[69:67] = word_final ? word_eof : 3'd0;
  assign fifo_data[70] = word_final && word_half;
  assign fifo_data[71] = word_final && word_regen;
  assign fifo_data[72] = word_final && word_invert;

  assign idle = item_used == 4'd0 && !word_valid;

endmodule
