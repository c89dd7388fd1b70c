`timescale 1ns / 1ps

module fpe_four_state_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real MAC_PERIOD = 4.705;
  localparam real RING_PERIOD = 10.0;
  localparam real RESET_LENGTH = 50.0;
  localparam real RUN_LENGTH = 2000.0;

  // clocks
  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [3:0] mac_clk = 4'b0000;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // the mac clocks get different phases, as four independent MACs would
  for (genvar i = 0; i < 4; i++) begin : g_mac_clk
    initial begin
      #(0.3 + 1.1 * i);
      forever #(MAC_PERIOD / 2) mac_clk[i] = ~mac_clk[i];
    end
  end

  // idle inputs
  // Data buses are left at X, because nothing may depend on them while
  // valid is low.
  logic        core_rst_n;
  logic        ring_rst_n;
  logic [3:0]  mac_rst_n;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_start = 1'b0;
  logic [15:0] ring_in_data = 'x;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [24:0] scan_in = '0;
  logic [3:0]  rx_valid = 4'b0000;
  logic [63:0] rx_data = 'x;
  logic [2:0]  rx_sof = 3'b000;
  logic [2:0]  rx_eof = 3'b000;
  logic        rx_half = 1'b0;
  logic [3:0]  tx_ready = 4'b1111;

  logic        ring_out_valid;
  logic        ring_out_start;
  logic [15:0] ring_out_data;
  logic [24:0] scan_out;
  logic [3:0]  rx_ready;
  logic [3:0]  tx_valid;
  logic [63:0] tx_data [4];
  logic [2:0]  tx_sof [4];
  logic [2:0]  tx_eof [4];
  logic [3:0]  tx_half;

  fpe_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mac_clk0       (mac_clk[0]),
    .mac_rst_n0     (mac_rst_n[0]),
    .mac0_rx_valid  (rx_valid[0]),
    .mac0_rx_ready  (rx_ready[0]),
    .mac0_rx_data   (rx_data),
    .mac0_rx_sof    (rx_sof),
    .mac0_rx_eof    (rx_eof),
    .mac0_rx_half   (rx_half),
    .mac0_tx_valid  (tx_valid[0]),
    .mac0_tx_ready  (tx_ready[0]),
    .mac0_tx_data   (tx_data[0]),
    .mac0_tx_sof    (tx_sof[0]),
    .mac0_tx_eof    (tx_eof[0]),
    .mac0_tx_half   (tx_half[0]),
    .mac_clk1       (mac_clk[1]),
    .mac_rst_n1     (mac_rst_n[1]),
    .mac1_rx_valid  (rx_valid[1]),
    .mac1_rx_ready  (rx_ready[1]),
    .mac1_rx_data   (rx_data),
    .mac1_rx_sof    (rx_sof),
    .mac1_rx_eof    (rx_eof),
    .mac1_rx_half   (rx_half),
    .mac1_tx_valid  (tx_valid[1]),
    .mac1_tx_ready  (tx_ready[1]),
    .mac1_tx_data   (tx_data[1]),
    .mac1_tx_sof    (tx_sof[1]),
    .mac1_tx_eof    (tx_eof[1]),
    .mac1_tx_half   (tx_half[1]),
    .mac_clk2       (mac_clk[2]),
    .mac_rst_n2     (mac_rst_n[2]),
    .mac2_rx_valid  (rx_valid[2]),
    .mac2_rx_ready  (rx_ready[2]),
    .mac2_rx_data   (rx_data),
    .mac2_rx_sof    (rx_sof),
    .mac2_rx_eof    (rx_eof),
    .mac2_rx_half   (rx_half),
    .mac2_tx_valid  (tx_valid[2]),
    .mac2_tx_ready  (tx_ready[2]),
    .mac2_tx_data   (tx_data[2]),
    .mac2_tx_sof    (tx_sof[2]),
    .mac2_tx_eof    (tx_eof[2]),
    .mac2_tx_half   (tx_half[2]),
    .mac_clk3       (mac_clk[3]),
    .mac_rst_n3     (mac_rst_n[3]),
    .mac3_rx_valid  (rx_valid[3]),
    .mac3_rx_ready  (rx_ready[3]),
    .mac3_rx_data   (rx_data),
    .mac3_rx_sof    (rx_sof),
    .mac3_rx_eof    (rx_eof),
    .mac3_rx_half   (rx_half),
    .mac3_tx_valid  (tx_valid[3]),
    .mac3_tx_ready  (tx_ready[3]),
    .mac3_tx_data   (tx_data[3]),
    .mac3_tx_sof    (tx_sof[3]),
    .mac3_tx_eof    (tx_eof[3]),
    .mac3_tx_half   (tx_half[3])
  );

  // checked outputs
  logic [37:0] control;
  logic [3:0]  data_unknown;
  logic        ring_data_unknown;

  assign control = {rx_ready, tx_valid, tx_half, ring_out_valid, ring_out_start,
                    tx_sof[0], tx_sof[1], tx_sof[2], tx_sof[3],
                    tx_eof[0], tx_eof[1], tx_eof[2], tx_eof[3]};
  for (genvar i = 0; i < 4; i++) begin : g_data
    assign data_unknown[i] = tx_valid[i] === 1'b1 && $isunknown(tx_data[i]);
  end
  assign ring_data_unknown = ring_out_valid === 1'b1 && $isunknown(ring_out_data);

  function automatic int unknown_bits(input logic [37:0] value);
    int count = 0;
    for (int position = 0; position < $bits(value); position++) begin
      if ($isunknown(value[position]))
        count++;
    end
    return count;
  endfunction

  // resets at their minimum length, then released together
  real  assert_time;
  real  release_time;
  real  check_from;
  real  known_from = -1.0;
  bit   checking = 1'b0;
  int   errors = 0;

  // The resets start unknown and fall after time 0, so that their
  // asynchronous assertion is seen as an edge.
  initial begin
    #(CORE_PERIOD / 4);
    $display("four-state: %0d of %0d control bits unknown before the first clock edge",
             unknown_bits(control), $bits(control));
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    mac_rst_n = 4'b0000;
    assert_time = $realtime;

    // Checking starts once every clock has had an edge in reset, because
    // the outputs fall at the first edge of their clock.
    #(RING_PERIOD);
    check_from = $realtime;
    checking = 1'b1;

    #(RESET_LENGTH - RING_PERIOD);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    mac_rst_n = 4'b1111;
    release_time = $realtime;
    #(RUN_LENGTH);

    if (errors == 0) begin
      $display("four-state: resets asserted at %0.2f ns and released at %0.2f ns, control outputs known from %0.2f ns",
               assert_time, release_time, known_from);
      $display("four-state: control outputs checked from %0.2f ns to %0.2f ns, data buses only while their valid is high",
               check_from, $realtime);
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d unknown values", errors);
    $fatal(1, "four-state check failed");
  end

  // report each unknown once per change
  task automatic report(input string name, input string value);
    errors++;
    if (errors <= 20)
      $display("four-state: %0.3f ns %s = %s", $realtime, name, value);
  endtask

  always @(control) begin
    if ($isunknown(control))
      known_from = -1.0;
    else if (known_from < 0.0)
      known_from = $realtime;
  end

  always @(control, data_unknown, ring_data_unknown, checking) begin
    if (checking) begin
      for (int i = 0; i < 4; i++) begin
        if ($isunknown(rx_ready[i]))
          report($sformatf("mac%0d_rx_ready", i), $sformatf("%b", rx_ready[i]));
        if ($isunknown(tx_valid[i]))
          report($sformatf("mac%0d_tx_valid", i), $sformatf("%b", tx_valid[i]));
        if ($isunknown(tx_sof[i]))
          report($sformatf("mac%0d_tx_sof", i), $sformatf("%b", tx_sof[i]));
        if ($isunknown(tx_eof[i]))
          report($sformatf("mac%0d_tx_eof", i), $sformatf("%b", tx_eof[i]));
        if ($isunknown(tx_half[i]))
          report($sformatf("mac%0d_tx_half", i), $sformatf("%b", tx_half[i]));
        if (data_unknown[i])
          report($sformatf("mac%0d_tx_data while valid", i), $sformatf("%h", tx_data[i]));
      end
      if ($isunknown(ring_out_valid))
        report("ring_out_valid", $sformatf("%b", ring_out_valid));
      if ($isunknown(ring_out_start))
        report("ring_out_start", $sformatf("%b", ring_out_start));
      if (ring_data_unknown)
        report("ring_out_data while valid", $sformatf("%h", ring_out_data));
    end
  end

endmodule
