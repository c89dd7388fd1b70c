module fpe_port (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         mac_clk,
  input  logic         mac_rst_n,

  input  logic         mac_rx_valid,
  output logic         mac_rx_ready,
  input  logic [63:0]  mac_rx_data,
  input  logic [2:0]   mac_rx_sof,
  input  logic [2:0]   mac_rx_eof,
  input  logic         mac_rx_half,

  output logic         mac_tx_valid,
  input  logic         mac_tx_ready,
  output logic [63:0]  mac_tx_data,
  output logic [2:0]   mac_tx_sof,
  output logic [2:0]   mac_tx_eof,
  output logic         mac_tx_half,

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

  output logic         evt_frame,
  output logic         evt_encrypt,
  output logic         evt_decrypt,
  output logic         evt_pass,
  output logic         evt_crc_error,
  output logic         evt_abort,
  output logic         evt_overrun,
  output logic         evt_misaligned,
  output logic         evt_idle,

  input  logic         cfg_enable,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // either reset pin clears both sides of both fifos
  logic mac_side_rst_n;
  logic core_side_rst_n;
  logic frame_open_rst_n;

  fpe_reset_sync u_mac_side_rst (
    .clk       (mac_clk),
    .rst_n_in  (mac_rst_n & core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (mac_side_rst_n)
  );

  fpe_reset_sync u_core_side_rst (
    .clk       (core_clk),
    .rst_n_in  (mac_rst_n & core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_side_rst_n)
  );

  // the open frame flag survives a reset of one pin alone
  fpe_reset_sync u_frame_open_rst (
    .clk       (mac_clk),
    .rst_n_in  (mac_rst_n | core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (frame_open_rst_n)
  );

  // port enable and receive status across the clocks
  // enable_core changes only once the MAC side has answered its last value:
  // it rises only with the receive side stopped, and falls only once that
  // side has started. The MAC side always starts when it sees the enable, so
  // a stopped status read after enable_core falls is the answer to that fall,
  // whatever the timing of cfg_enable and of mac_clk.
  logic enable_request;
  logic enable_core;
  logic enable_mac;
  logic rx_stopped;
  logic rx_stopped_core;

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      enable_request <= 1'b0;
      enable_core <= 1'b0;
    end else begin
      enable_request <= cfg_enable;
      if (enable_request && rx_stopped_core)
        enable_core <= 1'b1;
      else if (!enable_request && !rx_stopped_core)
        enable_core <= 1'b0;
    end
  end

  fpe_sync u_enable_sync (
    .clk      (mac_clk),
    .rst_n    (mac_side_rst_n),
    .async_in (enable_core),
    .sync_out (enable_mac)
  );

  fpe_sync #(
    .RESET_VALUE (1'b0)
  ) u_stopped_sync (
    .clk      (core_clk),
    .rst_n    (core_side_rst_n),
    .async_in (rx_stopped),
    .sync_out (rx_stopped_core)
  );

  // receive side
  logic        rx_write_valid;
  logic [71:0] rx_write_data;
  logic [4:0]  rx_write_free;
  logic        rx_read_valid;
  logic        rx_read_ready;
  logic [71:0] rx_read_data;

  fpe_mac_rx u_mac_rx (
    .clk          (mac_clk),
    .rst_n        (mac_side_rst_n),
    .enable       (enable_mac),
    .mac_rx_valid (mac_rx_valid),
    .mac_rx_ready (mac_rx_ready),
    .mac_rx_data  (mac_rx_data),
    .mac_rx_sof   (mac_rx_sof),
    .mac_rx_eof   (mac_rx_eof),
    .mac_rx_half  (mac_rx_half),
    .fifo_valid   (rx_write_valid),
    .fifo_free    (rx_write_free),
    .fifo_data    (rx_write_data),
    .rx_stopped   (rx_stopped)
  );

  fpe_afifo #(
    .WIDTH (72),
    .DEPTH (16)
  ) u_rx_fifo (
    .wr_clk   (mac_clk),
    .wr_rst_n (mac_side_rst_n),
    .wr_valid (rx_write_valid),
    .wr_ready (),
    .wr_data  (rx_write_data),
    .wr_free  (rx_write_free),
    .rd_clk   (core_clk),
    .rd_rst_n (core_side_rst_n),
    .rd_valid (rx_read_valid),
    .rd_ready (rx_read_ready),
    .rd_data  (rx_read_data)
  );

  // parser to receive gearbox
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic [2:0]  word_sof;
  logic [2:0]  word_eof;
  logic        word_half;
  logic        word_crc_bad;
  logic        word_start;
  logic        word_end;
  logic        word_payload;
  logic        word_lookup;
  logic        head_ready;
  logic        head_hit;
  logic        head_encrypt;
  logic        head_misaligned;
  logic        head_overrun;
  logic        head_pop;
  logic        head_update;
  logic        parser_idle;

  // parser to engine
  logic         frame_valid;
  logic         frame_ready;
  logic         frame_encrypt;
  logic [63:0]  frame_unit;
  logic [4:0]   frame_block;
  logic [255:0] frame_data_key;
  logic [255:0] frame_tweak_key;

  fpe_parser u_parser (
    .clk             (core_clk),
    .rst_n           (core_side_rst_n),
    .fifo_valid      (rx_read_valid),
    .fifo_ready      (rx_read_ready),
    .fifo_data       (rx_read_data),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_data       (word_data),
    .word_sof        (word_sof),
    .word_eof        (word_eof),
    .word_half       (word_half),
    .word_crc_bad    (word_crc_bad),
    .word_start      (word_start),
    .word_end        (word_end),
    .word_payload    (word_payload),
    .word_lookup     (word_lookup),
    .head_ready      (head_ready),
    .head_hit        (head_hit),
    .head_encrypt    (head_encrypt),
    .head_misaligned (head_misaligned),
    .head_overrun    (head_overrun),
    .head_pop        (head_pop),
    .head_update     (head_update),
    .req_valid       (req_valid),
    .req_update      (req_update),
    .req_index       (req_index),
    .req_tag         (req_tag),
    .req_offset      (req_offset),
    .req_length      (req_length),
    .rsp_valid       (rsp_valid),
    .rsp_last        (rsp_last),
    .rsp_hit         (rsp_hit),
    .rsp_encrypt     (rsp_encrypt),
    .rsp_lba         (rsp_lba),
    .rsp_length      (rsp_length),
    .rsp_key         (rsp_key),
    .frame_valid     (frame_valid),
    .frame_ready     (frame_ready),
    .frame_encrypt   (frame_encrypt),
    .frame_unit      (frame_unit),
    .frame_block     (frame_block),
    .frame_data_key  (frame_data_key),
    .frame_tweak_key (frame_tweak_key),
    .idle            (parser_idle)
  );

  // receive gearbox to engine and around it
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         in_last;
  logic         pass_valid;
  logic         pass_ready;
  logic         pass_xts;
  logic [127:0] pass_data;
  logic         pass_pair;
  logic [2:0]   pass_sof;
  logic [2:0]   pass_eof;
  logic         pass_half;
  logic         pass_regen;
  logic         pass_invert;
  logic [2:0]   pass_count;
  logic         rx_gearbox_idle;

  fpe_rx_gearbox u_rx_gearbox (
    .clk             (core_clk),
    .rst_n           (core_side_rst_n),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_data       (word_data),
    .word_sof        (word_sof),
    .word_eof        (word_eof),
    .word_half       (word_half),
    .word_crc_bad    (word_crc_bad),
    .word_start      (word_start),
    .word_end        (word_end),
    .word_payload    (word_payload),
    .word_lookup     (word_lookup),
    .head_ready      (head_ready),
    .head_hit        (head_hit),
    .head_encrypt    (head_encrypt),
    .head_misaligned (head_misaligned),
    .head_overrun    (head_overrun),
    .head_pop        (head_pop),
    .head_update     (head_update),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_last         (in_last),
    .pass_valid      (pass_valid),
    .pass_ready      (pass_ready),
    .pass_xts        (pass_xts),
    .pass_data       (pass_data),
    .pass_pair       (pass_pair),
    .pass_sof        (pass_sof),
    .pass_eof        (pass_eof),
    .pass_half       (pass_half),
    .pass_regen      (pass_regen),
    .pass_invert     (pass_invert),
    .pass_count      (pass_count),
    .evt_frame       (evt_frame),
    .evt_encrypt     (evt_encrypt),
    .evt_decrypt     (evt_decrypt),
    .evt_pass        (evt_pass),
    .evt_crc_error   (evt_crc_error),
    .evt_abort       (evt_abort),
    .evt_overrun     (evt_overrun),
    .evt_misaligned  (evt_misaligned),
    .idle            (rx_gearbox_idle)
  );

  // engine
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;

  fpe_xts u_xts (
    .clk             (core_clk),
    .rst_n           (core_side_rst_n),
    .frame_valid     (frame_valid),
    .frame_ready     (frame_ready),
    .frame_encrypt   (frame_encrypt),
    .frame_unit      (frame_unit),
    .frame_block     (frame_block),
    .frame_data_key  (frame_data_key),
    .frame_tweak_key (frame_tweak_key),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_last         (in_last),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        ()
  );

  // transmit side
  logic        tx_write_valid;
  logic        tx_write_ready;
  logic [72:0] tx_write_data;
  logic [4:0]  tx_write_free;
  logic        tx_read_valid;
  logic        tx_read_ready;
  logic [72:0] tx_read_data;
  logic        tx_gearbox_idle;

  fpe_tx_gearbox u_tx_gearbox (
    .clk         (core_clk),
    .rst_n       (core_side_rst_n),
    .pass_valid  (pass_valid),
    .pass_ready  (pass_ready),
    .pass_xts    (pass_xts),
    .pass_data   (pass_data),
    .pass_pair   (pass_pair),
    .pass_sof    (pass_sof),
    .pass_eof    (pass_eof),
    .pass_half   (pass_half),
    .pass_regen  (pass_regen),
    .pass_invert (pass_invert),
    .pass_count  (pass_count),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .fifo_valid  (tx_write_valid),
    .fifo_ready  (tx_write_ready),
    .fifo_data   (tx_write_data),
    .idle        (tx_gearbox_idle)
  );

  fpe_afifo #(
    .WIDTH (73),
    .DEPTH (16)
  ) u_tx_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_side_rst_n),
    .wr_valid (tx_write_valid),
    .wr_ready (tx_write_ready),
    .wr_data  (tx_write_data),
    .wr_free  (tx_write_free),
    .rd_clk   (mac_clk),
    .rd_rst_n (mac_side_rst_n),
    .rd_valid (tx_read_valid),
    .rd_ready (tx_read_ready),
    .rd_data  (tx_read_data)
  );

  fpe_mac_tx u_mac_tx (
    .clk              (mac_clk),
    .rst_n            (mac_side_rst_n),
    .frame_open_rst_n (frame_open_rst_n),
    .fifo_valid       (tx_read_valid),
    .fifo_ready       (tx_read_ready),
    .fifo_data        (tx_read_data),
    .mac_tx_valid     (mac_tx_valid),
    .mac_tx_ready     (mac_tx_ready),
    .mac_tx_data      (mac_tx_data),
    .mac_tx_sof       (mac_tx_sof),
    .mac_tx_eof       (mac_tx_eof),
    .mac_tx_half      (mac_tx_half)
  );

  // idle when the port is disabled, nothing is held and the receive side has
  // stopped after the last enable
  logic idle_now;
  logic idle_before;

  assign idle_now = !enable_request && !enable_core && rx_stopped_core && !rx_read_valid && parser_idle && rx_gearbox_idle && tx_gearbox_idle && tx_write_free == 5'd16;

  // a word can sit in the receive fifo for one cycle before its read register shows it
  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      idle_before <= 1'b0;
      evt_idle <= 1'b0;
    end else begin
      idle_before <= idle_now;
      evt_idle <= idle_now && idle_before;
    end
  end

  // chains are stitched by the flow
  assign scan_out = 5'd0;

endmodule
