module fpe_mac_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        mac_rx_valid,
  output logic        mac_rx_ready,
  input  logic [63:0] mac_rx_data,
  input  logic [2:0]  mac_rx_sof,
  input  logic [2:0]  mac_rx_eof,
  input  logic        mac_rx_half,

  output logic        fifo_valid,
  input  logic [4:0]  fifo_free,
  output logic [71:0] fifo_data,

  output logic        rx_stopped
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

  logic        rx_valid;
  logic [63:0] rx_data;
  logic [2:0]  rx_sof;
  logic [2:0]  rx_eof;
  logic        rx_half;
  logic        ready;
  logic        ready_seen;

  logic        in_frame;
  logic        in_frame_next;
  logic        pin_transfer;
  logic        pin_in_frame;
  logic        pin_in_frame_next;
  logic [31:0] crc;
  logic [31:0] crc_full;
  logic [31:0] crc_head;
  logic [31:0] crc_expected;
  logic [31:0] crc_field;
  logic [31:0] crc_received;
  logic        take;
  logic        first;
  logic        last;
  logic        keep;
  logic        room;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_data <= '0;
      rx_sof <= '0;
      rx_eof <= '0;
      rx_half <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      rx_valid <= mac_rx_valid;
      rx_data <= mac_rx_data;
      rx_sof <= mac_rx_sof;
      rx_eof <= mac_rx_eof;
      rx_half <= mac_rx_half;
      ready_seen <= ready;
    end
  end

  assign mac_rx_ready = ready;

  // frame tracking
  assign take = rx_valid & ready_seen;
  assign first = rx_sof != 3'd0;
  assign last = rx_eof != 3'd0;
  assign keep = take & (in_frame | first);
  assign in_frame_next = keep ? !last : in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
    end
  end

  // crc over every byte but the last four
  assign crc_full = crc_step(crc, rx_data, 8);
  assign crc_head = crc_step(crc, rx_data, 4);
  assign crc_expected = rx_half ? ~crc : ~crc_head;
  // the field carries C[7:0] in its first byte, as IEEE 802.3 sends it
  assign crc_field = rx_half ? rx_data[63:32] : rx_data[31:0];
  assign crc_received = {crc_field[7:0], crc_field[15:8], crc_field[23:16], crc_field[31:24]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc <= '1;
    end else if (keep) begin
      crc <= last ? '1 : crc_full;
    end
  end

  // fifo word
  assign fifo_valid = keep;
  assign fifo_data[63:0] = rx_data;
  assign fifo_data[66:64] = in_frame ? 3'd0 : rx_sof;
  assign fifo_data[69:67] = rx_eof;
  assign fifo_data[70] = rx_half;
  assign fifo_data[71] = last & (crc_expected != crc_received);

  // Ready looks at the word transferred at this edge, so that a disable
  // stops the port exactly at the frame boundary instead of one word later.
  assign pin_transfer = mac_rx_valid & ready;
  assign pin_in_frame_next = pin_transfer ? (pin_in_frame | (mac_rx_sof != 3'd0)) & (mac_rx_eof == 3'd0) : pin_in_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_in_frame <= 1'b0;
    end else begin
      pin_in_frame <= pin_in_frame_next;
    end
  end

  // Room is needed for the word in the pin register, the word that may be
  // taken at this edge and the one after it, because ready is registered.
  assign room = fifo_free > 5'(take) + 5'(ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= (enable | pin_in_frame_next) & room;
    end
  end

  // Stopped is raised only after a cycle with ready low and the pin register
  // empty, so no word is still on its way to the fifo when it is seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_stopped <= 1'b1;
    end else begin
      rx_stopped <= !enable & !in_frame & !take & !ready;
    end
  end

endmodule
