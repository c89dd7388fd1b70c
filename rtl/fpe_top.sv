module fpe_top (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,

  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,
  output logic [15:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [24:0] scan_in,
  output logic [24:0] scan_out,

  input  logic        mac_clk0,
  input  logic        mac_rst_n0,
  input  logic        mac0_rx_valid,
  output logic        mac0_rx_ready,
  input  logic [63:0] mac0_rx_data,
  input  logic [2:0]  mac0_rx_sof,
  input  logic [2:0]  mac0_rx_eof,
  input  logic        mac0_rx_half,
  output logic        mac0_tx_valid,
  input  logic        mac0_tx_ready,
  output logic [63:0] mac0_tx_data,
  output logic [2:0]  mac0_tx_sof,
  output logic [2:0]  mac0_tx_eof,
  output logic        mac0_tx_half,

  input  logic        mac_clk1,
  input  logic        mac_rst_n1,
  input  logic        mac1_rx_valid,
  output logic        mac1_rx_ready,
  input  logic [63:0] mac1_rx_data,
  input  logic [2:0]  mac1_rx_sof,
  input  logic [2:0]  mac1_rx_eof,
  input  logic        mac1_rx_half,
  output logic        mac1_tx_valid,
  input  logic        mac1_tx_ready,
  output logic [63:0] mac1_tx_data,
  output logic [2:0]  mac1_tx_sof,
  output logic [2:0]  mac1_tx_eof,
  output logic        mac1_tx_half,

  input  logic        mac_clk2,
  input  logic        mac_rst_n2,
  input  logic        mac2_rx_valid,
  output logic        mac2_rx_ready,
  input  logic [63:0] mac2_rx_data,
  input  logic [2:0]  mac2_rx_sof,
  input  logic [2:0]  mac2_rx_eof,
  input  logic        mac2_rx_half,
  output logic        mac2_tx_valid,
  input  logic        mac2_tx_ready,
  output logic [63:0] mac2_tx_data,
  output logic [2:0]  mac2_tx_sof,
  output logic [2:0]  mac2_tx_eof,
  output logic        mac2_tx_half,

  input  logic        mac_clk3,
  input  logic        mac_rst_n3,
  input  logic        mac3_rx_valid,
  output logic        mac3_rx_ready,
  input  logic [63:0] mac3_rx_data,
  input  logic [2:0]  mac3_rx_sof,
  input  logic [2:0]  mac3_rx_eof,
  input  logic        mac3_rx_half,
  output logic        mac3_tx_valid,
  input  logic        mac3_tx_ready,
  output logic [63:0] mac3_tx_data,
  output logic [2:0]  mac3_tx_sof,
  output logic [2:0]  mac3_tx_eof,
  output logic        mac3_tx_half
);

  // reset synchronizers
  logic core_reset_n;
  logic ring_reset_n;

  fpe_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  fpe_reset_sync u_ring_rst (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // partition interface
  logic         req_valid   [4];
  logic         req_update  [4];
  logic [7:0]   req_index   [4];
  logic [31:0]  req_tag     [4];
  logic [23:0]  req_offset  [4];
  logic [23:0]  req_length  [4];
  logic         rsp_valid   [4];
  logic         rsp_last    [4];
  logic         rsp_hit     [4];
  logic         rsp_encrypt [4];
  logic [63:0]  rsp_lba     [4];
  logic [23:0]  rsp_length  [4];
  logic [255:0] rsp_key     [4];
  logic [31:0]  partition_events;
  logic [3:0]   partition_idle;
  logic [3:0]   cfg_enable;

  // regional clocks
  logic       test_enable;
  logic [3:0] port_clk;
  logic [3:0] ctx_clk;
  logic       keys_clk;
  logic       counters_clk;
  logic [3:0] port_open;
  logic [3:0] ctx_open;
  logic       keys_open;
  logic       counters_open;

  assign test_enable = test_mode | scan_en;

  fpe_clock_gate u_cg_port0 (
    .clk         (core_clk),
    .enable      (port_open[0]),
    .test_enable (test_enable),
    .gated_clk   (port_clk[0])
  );

  fpe_clock_gate u_cg_port1 (
    .clk         (core_clk),
    .enable      (port_open[1]),
    .test_enable (test_enable),
    .gated_clk   (port_clk[1])
  );

  fpe_clock_gate u_cg_port2 (
    .clk         (core_clk),
    .enable      (port_open[2]),
    .test_enable (test_enable),
    .gated_clk   (port_clk[2])
  );

  fpe_clock_gate u_cg_port3 (
    .clk         (core_clk),
    .enable      (port_open[3]),
    .test_enable (test_enable),
    .gated_clk   (port_clk[3])
  );

  fpe_clock_gate u_cg_ctx0 (
    .clk         (core_clk),
    .enable      (ctx_open[0]),
    .test_enable (test_enable),
    .gated_clk   (ctx_clk[0])
  );

  fpe_clock_gate u_cg_ctx1 (
    .clk         (core_clk),
    .enable      (ctx_open[1]),
    .test_enable (test_enable),
    .gated_clk   (ctx_clk[1])
  );

  fpe_clock_gate u_cg_ctx2 (
    .clk         (core_clk),
    .enable      (ctx_open[2]),
    .test_enable (test_enable),
    .gated_clk   (ctx_clk[2])
  );

  fpe_clock_gate u_cg_ctx3 (
    .clk         (core_clk),
    .enable      (ctx_open[3]),
    .test_enable (test_enable),
    .gated_clk   (ctx_clk[3])
  );
  fpe_clock_gate u_cg_keys (
    .clk         (core_clk),
    .enable      (keys_open),
    .test_enable (test_enable),
    .gated_clk   (keys_clk)
  );

  fpe_clock_gate u_cg_ring (
    .clk         (core_clk),
    .enable      (counters_open),
    .test_enable (test_enable),
    .gated_clk   (counters_clk)
  );

  // partitions
  fpe_port u_port0 (
    .core_clk       (port_clk[0]),
    .core_rst_n     (core_reset_n),
    .mac_clk        (mac_clk0),
    .mac_rst_n      (mac_rst_n0),
    .mac_rx_valid   (mac0_rx_valid),
    .mac_rx_ready   (mac0_rx_ready),
    .mac_rx_data    (mac0_rx_data),
    .mac_rx_sof     (mac0_rx_sof),
    .mac_rx_eof     (mac0_rx_eof),
    .mac_rx_half    (mac0_rx_half),
    .mac_tx_valid   (mac0_tx_valid),
    .mac_tx_ready   (mac0_tx_ready),
    .mac_tx_data    (mac0_tx_data),
    .mac_tx_sof     (mac0_tx_sof),
    .mac_tx_eof     (mac0_tx_eof),
    .mac_tx_half    (mac0_tx_half),
    .req_valid      (req_valid[0]),
    .req_update     (req_update[0]),
    .req_index      (req_index[0]),
    .req_tag        (req_tag[0]),
    .req_offset     (req_offset[0]),
    .req_length     (req_length[0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_last       (rsp_last[0]),
    .rsp_hit        (rsp_hit[0]),
    .rsp_encrypt    (rsp_encrypt[0]),
    .rsp_lba        (rsp_lba[0]),
    .rsp_length     (rsp_length[0]),
    .rsp_key        (rsp_key[0]),
    .evt_frame      (partition_events[0]),
    .evt_encrypt    (partition_events[1]),
    .evt_decrypt    (partition_events[2]),
    .evt_pass       (partition_events[3]),
    .evt_crc_error  (partition_events[4]),
    .evt_abort      (partition_events[5]),
    .evt_overrun    (partition_events[6]),
    .evt_misaligned (partition_events[7]),
    .evt_idle       (partition_idle[0]),
    .cfg_enable     (cfg_enable[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4:0]),
    .scan_out       (scan_out[4:0])
  );

  fpe_port u_port1 (
    .core_clk       (port_clk[1]),
    .core_rst_n     (core_reset_n),
    .mac_clk        (mac_clk1),
    .mac_rst_n      (mac_rst_n1),
    .mac_rx_valid   (mac1_rx_valid),
    .mac_rx_ready   (mac1_rx_ready),
    .mac_rx_data    (mac1_rx_data),
    .mac_rx_sof     (mac1_rx_sof),
    .mac_rx_eof     (mac1_rx_eof),
    .mac_rx_half    (mac1_rx_half),
    .mac_tx_valid   (mac1_tx_valid),
    .mac_tx_ready   (mac1_tx_ready),
    .mac_tx_data    (mac1_tx_data),
    .mac_tx_sof     (mac1_tx_sof),
    .mac_tx_eof     (mac1_tx_eof),
    .mac_tx_half    (mac1_tx_half),
    .req_valid      (req_valid[1]),
    .req_update     (req_update[1]),
    .req_index      (req_index[1]),
    .req_tag        (req_tag[1]),
    .req_offset     (req_offset[1]),
    .req_length     (req_length[1]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_last       (rsp_last[1]),
    .rsp_hit        (rsp_hit[1]),
    .rsp_encrypt    (rsp_encrypt[1]),
    .rsp_lba        (rsp_lba[1]),
    .rsp_length     (rsp_length[1]),
    .rsp_key        (rsp_key[1]),
    .evt_frame      (partition_events[8]),
    .evt_encrypt    (partition_events[9]),
    .evt_decrypt    (partition_events[10]),
    .evt_pass       (partition_events[11]),
    .evt_crc_error  (partition_events[12]),
    .evt_abort      (partition_events[13]),
    .evt_overrun    (partition_events[14]),
    .evt_misaligned (partition_events[15]),
    .evt_idle       (partition_idle[1]),
    .cfg_enable     (cfg_enable[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[9:5]),
    .scan_out       (scan_out[9:5])
  );

  fpe_port u_port2 (
    .core_clk       (port_clk[2]),
    .core_rst_n     (core_reset_n),
    .mac_clk        (mac_clk2),
    .mac_rst_n      (mac_rst_n2),
    .mac_rx_valid   (mac2_rx_valid),
    .mac_rx_ready   (mac2_rx_ready),
    .mac_rx_data    (mac2_rx_data),
    .mac_rx_sof     (mac2_rx_sof),
    .mac_rx_eof     (mac2_rx_eof),
    .mac_rx_half    (mac2_rx_half),
    .mac_tx_valid   (mac2_tx_valid),
    .mac_tx_ready   (mac2_tx_ready),
    .mac_tx_data    (mac2_tx_data),
    .mac_tx_sof     (mac2_tx_sof),
    .mac_tx_eof     (mac2_tx_eof),
    .mac_tx_half    (mac2_tx_half),
    .req_valid      (req_valid[2]),
    .req_update     (req_update[2]),
    .req_index      (req_index[2]),
    .req_tag        (req_tag[2]),
    .req_offset     (req_offset[2]),
    .req_length     (req_length[2]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_last       (rsp_last[2]),
    .rsp_hit        (rsp_hit[2]),
    .rsp_encrypt    (rsp_encrypt[2]),
    .rsp_lba        (rsp_lba[2]),
    .rsp_length     (rsp_length[2]),
    .rsp_key        (rsp_key[2]),
    .evt_frame      (partition_events[16]),
    .evt_encrypt    (partition_events[17]),
    .evt_decrypt    (partition_events[18]),
    .evt_pass       (partition_events[19]),
    .evt_crc_error  (partition_events[20]),
    .evt_abort      (partition_events[21]),
    .evt_overrun    (partition_events[22]),
    .evt_misaligned (partition_events[23]),
    .evt_idle       (partition_idle[2]),
    .cfg_enable     (cfg_enable[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[14:10]),
    .scan_out       (scan_out[14:10])
  );

  fpe_port u_port3 (
    .core_clk       (port_clk[3]),
    .core_rst_n     (core_reset_n),
    .mac_clk        (mac_clk3),
    .mac_rst_n      (mac_rst_n3),
    .mac_rx_valid   (mac3_rx_valid),
    .mac_rx_ready   (mac3_rx_ready),
    .mac_rx_data    (mac3_rx_data),
    .mac_rx_sof     (mac3_rx_sof),
    .mac_rx_eof     (mac3_rx_eof),
    .mac_rx_half    (mac3_rx_half),
    .mac_tx_valid   (mac3_tx_valid),
    .mac_tx_ready   (mac3_tx_ready),
    .mac_tx_data    (mac3_tx_data),
    .mac_tx_sof     (mac3_tx_sof),
    .mac_tx_eof     (mac3_tx_eof),
    .mac_tx_half    (mac3_tx_half),
    .req_valid      (req_valid[3]),
    .req_update     (req_update[3]),
    .req_index      (req_index[3]),
    .req_tag        (req_tag[3]),
    .req_offset     (req_offset[3]),
    .req_length     (req_length[3]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_last       (rsp_last[3]),
    .rsp_hit        (rsp_hit[3]),
    .rsp_encrypt    (rsp_encrypt[3]),
    .rsp_lba        (rsp_lba[3]),
    .rsp_length     (rsp_length[3]),
    .rsp_key        (rsp_key[3]),
    .evt_frame      (partition_events[24]),
    .evt_encrypt    (partition_events[25]),
    .evt_decrypt    (partition_events[26]),
    .evt_pass       (partition_events[27]),
    .evt_crc_error  (partition_events[28]),
    .evt_abort      (partition_events[29]),
    .evt_overrun    (partition_events[30]),
    .evt_misaligned (partition_events[31]),
    .evt_idle       (partition_idle[3]),
    .cfg_enable     (cfg_enable[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:15]),
    .scan_out       (scan_out[19:15])
  );
  // context pipelines
  logic [3:0]    key_request;
  logic [3:0]    key_read;
  logic [3:0]    key_encrypt;
  logic [23:0]   key_slot;
  logic [3:0]    key_grant;
  logic [3:0]    key_beat0;
  logic [3:0]    key_beat1;
  logic [255:0]  tweak_key;
  logic [255:0]  data_key;
  logic [3:0]    ctx_valid;
  logic          ctx_write;
  logic [7:0]    ctx_index;
  logic [255:0]  bridge_data;
  logic [3:0]    ctx_accept;
  logic [3:0]    ctx_done;
  logic [1023:0] ctx_rdata;
  logic [3:0]    ctx_ready;
  logic [3:0]    ctx_busy;
  logic [3:0]    out_of_order;
  logic [3:0]    update_miss;

  fpe_ctx_pipe u_ctx0 (
    .clk              (ctx_clk[0]),
    .rst_n            (core_reset_n),
    .req_valid        (req_valid[0]),
    .req_update       (req_update[0]),
    .req_index        (req_index[0]),
    .req_tag          (req_tag[0]),
    .req_offset       (req_offset[0]),
    .req_length       (req_length[0]),
    .rsp_valid        (rsp_valid[0]),
    .rsp_last         (rsp_last[0]),
    .rsp_hit          (rsp_hit[0]),
    .rsp_encrypt      (rsp_encrypt[0]),
    .rsp_lba          (rsp_lba[0]),
    .rsp_length       (rsp_length[0]),
    .rsp_key          (rsp_key[0]),
    .key_request      (key_request[0]),
    .key_read         (key_read[0]),
    .key_encrypt      (key_encrypt[0]),
    .key_slot         (key_slot[5:0]),
    .key_grant        (key_grant[0]),
    .key_beat0        (key_beat0[0]),
    .key_beat1        (key_beat1[0]),
    .key_tweak        (tweak_key),
    .key_data         (data_key),
    .ring_valid       (ctx_valid[0]),
    .ring_write       (ctx_write),
    .ring_index       (ctx_index),
    .ring_wdata       (bridge_data),
    .ring_accept      (ctx_accept[0]),
    .ring_done        (ctx_done[0]),
    .ring_rdata       (ctx_rdata[255:0]),
    .evt_out_of_order (out_of_order[0]),
    .evt_update_miss  (update_miss[0]),
    .init_done        (ctx_ready[0]),
    .busy             (ctx_busy[0])
  );

  fpe_ctx_pipe u_ctx1 (
    .clk              (ctx_clk[1]),
    .rst_n            (core_reset_n),
    .req_valid        (req_valid[1]),
    .req_update       (req_update[1]),
    .req_index        (req_index[1]),
    .req_tag          (req_tag[1]),
    .req_offset       (req_offset[1]),
    .req_length       (req_length[1]),
    .rsp_valid        (rsp_valid[1]),
    .rsp_last         (rsp_last[1]),
    .rsp_hit          (rsp_hit[1]),
    .rsp_encrypt      (rsp_encrypt[1]),
    .rsp_lba          (rsp_lba[1]),
    .rsp_length       (rsp_length[1]),
    .rsp_key          (rsp_key[1]),
    .key_request      (key_request[1]),
    .key_read         (key_read[1]),
    .key_encrypt      (key_encrypt[1]),
    .key_slot         (key_slot[11:6]),
    .key_grant        (key_grant[1]),
    .key_beat0        (key_beat0[1]),
    .key_beat1        (key_beat1[1]),
    .key_tweak        (tweak_key),
    .key_data         (data_key),
    .ring_valid       (ctx_valid[1]),
    .ring_write       (ctx_write),
    .ring_index       (ctx_index),
    .ring_wdata       (bridge_data),
    .ring_accept      (ctx_accept[1]),
    .ring_done        (ctx_done[1]),
    .ring_rdata       (ctx_rdata[511:256]),
    .evt_out_of_order (out_of_order[1]),
    .evt_update_miss  (update_miss[1]),
    .init_done        (ctx_ready[1]),
    .busy             (ctx_busy[1])
  );

  fpe_ctx_pipe u_ctx2 (
    .clk              (ctx_clk[2]),
    .rst_n            (core_reset_n),
    .req_valid        (req_valid[2]),
    .req_update       (req_update[2]),
    .req_index        (req_index[2]),
    .req_tag          (req_tag[2]),
    .req_offset       (req_offset[2]),
    .req_length       (req_length[2]),
    .rsp_valid        (rsp_valid[2]),
    .rsp_last         (rsp_last[2]),
    .rsp_hit          (rsp_hit[2]),
    .rsp_encrypt      (rsp_encrypt[2]),
    .rsp_lba          (rsp_lba[2]),
    .rsp_length       (rsp_length[2]),
    .rsp_key          (rsp_key[2]),
    .key_request      (key_request[2]),
    .key_read         (key_read[2]),
    .key_encrypt      (key_encrypt[2]),
    .key_slot         (key_slot[17:12]),
    .key_grant        (key_grant[2]),
    .key_beat0        (key_beat0[2]),
    .key_beat1        (key_beat1[2]),
    .key_tweak        (tweak_key),
    .key_data         (data_key),
    .ring_valid       (ctx_valid[2]),
    .ring_write       (ctx_write),
    .ring_index       (ctx_index),
    .ring_wdata       (bridge_data),
    .ring_accept      (ctx_accept[2]),
    .ring_done        (ctx_done[2]),
    .ring_rdata       (ctx_rdata[767:512]),
    .evt_out_of_order (out_of_order[2]),
    .evt_update_miss  (update_miss[2]),
    .init_done        (ctx_ready[2]),
    .busy             (ctx_busy[2])
  );

  fpe_ctx_pipe u_ctx3 (
    .clk              (ctx_clk[3]),
    .rst_n            (core_reset_n),
    .req_valid        (req_valid[3]),
    .req_update       (req_update[3]),
    .req_index        (req_index[3]),
    .req_tag          (req_tag[3]),
    .req_offset       (req_offset[3]),
    .req_length       (req_length[3]),
    .rsp_valid        (rsp_valid[3]),
    .rsp_last         (rsp_last[3]),
    .rsp_hit          (rsp_hit[3]),
    .rsp_encrypt      (rsp_encrypt[3]),
    .rsp_lba          (rsp_lba[3]),
    .rsp_length       (rsp_length[3]),
    .rsp_key          (rsp_key[3]),
    .key_request      (key_request[3]),
    .key_read         (key_read[3]),
    .key_encrypt      (key_encrypt[3]),
    .key_slot         (key_slot[23:18]),
    .key_grant        (key_grant[3]),
    .key_beat0        (key_beat0[3]),
    .key_beat1        (key_beat1[3]),
    .key_tweak        (tweak_key),
    .key_data         (data_key),
    .ring_valid       (ctx_valid[3]),
    .ring_write       (ctx_write),
    .ring_index       (ctx_index),
    .ring_wdata       (bridge_data),
    .ring_accept      (ctx_accept[3]),
    .ring_done        (ctx_done[3]),
    .ring_rdata       (ctx_rdata[1023:768]),
    .evt_out_of_order (out_of_order[3]),
    .evt_update_miss  (update_miss[3]),
    .init_done        (ctx_ready[3]),
    .busy             (ctx_busy[3])
  );
  // key store
  logic       stage_valid;
  logic [1:0] stage_select;
  logic       commit_valid;
  logic [5:0] commit_slot;
  logic       commit_grant;
  logic       keys_busy;

  fpe_key_store u_keys (
    .clk          (keys_clk),
    .rst_n        (core_reset_n),
    .port_request (key_request),
    .port_read    (key_read),
    .port_encrypt (key_encrypt),
    .port_slot    (key_slot),
    .port_grant   (key_grant),
    .port_beat0   (key_beat0),
    .port_beat1   (key_beat1),
    .tweak_key    (tweak_key),
    .data_key     (data_key),
    .stage_valid  (stage_valid),
    .stage_select (stage_select),
    .stage_data   (bridge_data),
    .commit_valid (commit_valid),
    .commit_slot  (commit_slot),
    .commit_grant (commit_grant),
    .busy         (keys_busy)
  );

  // ring node and bridge
  logic         issue;
  logic [3:0]   issue_opcode;
  logic [9:0]   issue_address;
  logic [255:0] node_data;
  logic         bridge_ready;
  logic         bridge_idle;
  logic         bridge_ok;

  fpe_ring_node u_ring (
    .clk           (ring_clk),
    .rst_n         (ring_reset_n),
    .in_valid      (ring_in_valid),
    .in_start      (ring_in_start),
    .in_data       (ring_in_data),
    .out_valid     (ring_out_valid),
    .out_start     (ring_out_start),
    .out_data      (ring_out_data),
    .issue         (issue),
    .issue_opcode  (issue_opcode),
    .issue_address (issue_address),
    .write_data    (node_data),
    .bridge_ready  (bridge_ready),
    .bridge_idle   (bridge_idle),
    .bridge_ok     (bridge_ok),
    .bridge_rdata  (bridge_data)
  );

  logic        control_write;
  logic [3:0]  control_wdata;
  logic [3:0]  control;
  logic [7:0]  status;
  logic        counter_clear;
  logic [3:0]  counter_ports;
  logic [7:0]  counter_address;
  logic [31:0] counter_rdata;
  logic [3:0]  ctx_pending;
  logic        keys_pending;
  logic        counters_pending;

  fpe_ring_bridge u_bridge (
    .ring_clk         (ring_clk),
    .core_clk         (core_clk),
    .ring_rst_n       (ring_rst_n),
    .core_rst_n       (core_rst_n),
    .test_mode        (test_mode),
    .issue            (issue),
    .issue_opcode     (issue_opcode),
    .issue_address    (issue_address),
    .write_data       (node_data),
    .ready            (bridge_ready),
    .idle             (bridge_idle),
    .ok               (bridge_ok),
    .data             (bridge_data),
    .ctx_valid        (ctx_valid),
    .ctx_write        (ctx_write),
    .ctx_index        (ctx_index),
    .ctx_accept       (ctx_accept),
    .ctx_done         (ctx_done),
    .ctx_rdata        (ctx_rdata),
    .ctx_ready        (ctx_ready),
    .stage_valid      (stage_valid),
    .stage_select     (stage_select),
    .commit_valid     (commit_valid),
    .commit_slot      (commit_slot),
    .commit_grant     (commit_grant),
    .control_write    (control_write),
    .control_wdata    (control_wdata),
    .control          (control),
    .status           (status),
    .counter_clear    (counter_clear),
    .counter_ports    (counter_ports),
    .counter_address  (counter_address),
    .counter_rdata    (counter_rdata),
    .ctx_pending      (ctx_pending),
    .keys_pending     (keys_pending),
    .counters_pending (counters_pending),
    .ctx_open         (ctx_open),
    .keys_open        (keys_open),
    .counters_open    (counters_open)
  );

  // counters
  fpe_counters u_counters (
    .clk              (counters_clk),
    .rst_n            (core_reset_n),
    .partition_events (partition_events),
    .out_of_order     (out_of_order),
    .update_miss      (update_miss),
    .read_address     (counter_address),
    .read_data        (counter_rdata),
    .clear            (counter_clear),
    .clear_ports      (counter_ports)
  );

  // gate control on the ungated branch
  fpe_gate_ctrl u_gate_ctrl (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .mac_rst_n        ({mac_rst_n3, mac_rst_n2, mac_rst_n1, mac_rst_n0}),
    .partition_idle   (partition_idle),
    .ctx_ready        (ctx_ready),
    .ctx_busy         (ctx_busy),
    .keys_busy        (keys_busy),
    .ctx_pending      (ctx_pending),
    .keys_pending     (keys_pending),
    .counters_pending (counters_pending),
    .control_write    (control_write),
    .control_wdata    (control_wdata),
    .control          (control),
    .status           (status),
    .cfg_enable       (cfg_enable),
    .port_open        (port_open),
    .ctx_open         (ctx_open),
    .keys_open        (keys_open),
    .counters_open    (counters_open)
  );

  // chains 20 to 24 of the top are stitched at scan insertion
  assign scan_out[24:20] = '0;

endmodule
