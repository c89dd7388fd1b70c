module fpe_mac_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_open_rst_n,

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [72:0] fifo_data,

  output logic        mac_tx_valid,
  input  logic        mac_tx_ready,
  output logic [63:0] mac_tx_data,
  output logic [2:0]  mac_tx_sof,
  output logic [2:0]  mac_tx_eof,
  output logic        mac_tx_half
);

  function automatic logic [31:0] crc_step(logic [31:0] state, logic [63:0] data, int bytes);
    logic [31:0] crc;
    logic        feedback;
    crc = state;
    for (int byte_index = 0; byte_index < bytes; byte_index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = crc[0] ^ data[56 - 8 * byte_index + bit_index];
        crc = {1'b0, crc[31:1]} ^ ({32{feedback}} & 32'hEDB8_8320);
      end
    end
    return crc;
  endfunction

  logic [63:0] word_data;
  logic [2:0]  word_sof;
  logic [2:0]  word_eof;
  logic        word_half;
  logic        word_regen;
  logic        word_invert;
  logic        word_last;

  logic [31:0] crc;
  logic [31:0] crc_full;
  logic [31:0] crc_head;
  logic [31:0] crc_value;
  logic [31:0] crc_sent;
  logic [31:0] crc_field;
  logic [63:0] out_data;

  logic        after_reset;
  logic        frame_open;
  logic        abort;
  logic        advance;
  logic        load;
  logic        sent;

  assign word_data = fifo_data[63:0];
  assign word_sof = fifo_data[66:64];
  assign word_eof = fifo_data[69:67];
  assign word_half = fifo_data[70];
  assign word_regen = fifo_data[71];
  assign word_invert = fifo_data[72];
  assign word_last = word_eof != 3'd0;

  // crc regeneration
  assign crc_full = crc_step(crc, word_data, 8);
  assign crc_head = crc_step(crc, word_data, 4);
  assign crc_value = word_half ? ~crc : ~crc_head;
  assign crc_sent = word_invert ? ~crc_value : crc_value;
  // the field carries C[7:0] in its first byte, as IEEE 802.3 sends it
  assign crc_field = {crc_sent[7:0], crc_sent[15:8], crc_sent[23:16], crc_sent[31:24]};

  always_comb begin
    out_data = word_data;
    if (word_last && word_regen) begin
      if (word_half) begin
        out_data[63:32] = crc_field;
      end else begin
        out_data[31:0] = crc_field;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= '1;
    end else if (load) begin
      crc <= word_last ? '1 : crc_full;
    end
  end

  // The output register is reloaded in the same cycle that the MAC takes its
  // word, so mac_tx_ready drives the load select directly. A registered copy
  // would leave the old word on the pins for a second transfer.
  assign advance = !mac_tx_valid | mac_tx_ready;
  assign abort = after_reset & frame_open;
  assign fifo_ready = advance;
  assign load = fifo_valid & fifo_ready;
  assign sent = mac_tx_valid & mac_tx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_reset <= 1'b1;
    end else begin
      after_reset <= 1'b0;
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_tx_valid <= 1'b0;
      mac_tx_data <= '0;
      mac_tx_sof <= '0;
      mac_tx_eof <= '0;
      mac_tx_half <= 1'b0;
    end else if (advance) begin
      mac_tx_valid <= abort | load;
      mac_tx_data <= abort ? 64'd0 : out_data;
      mac_tx_sof <= abort ? 3'd0 : word_sof;
      mac_tx_eof <= abort ? 3'd4 : word_eof;
      mac_tx_half <= abort | word_half;
    end
  end

  // open frame, kept through a reset of one side
  always_ff @(posedge clk) begin
    if (!frame_open_rst_n) begin
      frame_open <= 1'b0;
    end else if (sent && mac_tx_eof != 3'd0) begin
      frame_open <= 1'b0;
    end else if (sent && mac_tx_sof != 3'd0) begin
      frame_open <= 1'b1;
    end
  end

endmodule
