`timescale 1ns/1ps

module fpe_tb;
  import fpe_tb_pkg::*;

  // run options
  string test_name = "workload";
  int seed = 1;
  real core_period = 1.0;
  real ring_period = 10.0;
  longint mac_period_fs[4] = '{4705000, 4705150, 4705300, 4704850};
  real mac_phase_ns[4] = '{0.41, 1.54, 2.67, 3.80};
  int tx_throttle = 0;
  int frame_gap = 0;
  int tx_ready_percent = 100;
  bit options_ready = 0;

  // clocks and resets
  logic core_clk = 0;
  logic ring_clk = 0;
  logic [3:0] mac_clk = '0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  logic [3:0] mac_rst_n = '0;

  // ring
  logic ring_in_valid = 0;
  logic ring_in_start = 0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_start;
  logic [15:0] ring_out_data;

  // scan held off
  logic scan_en = 0;
  logic test_mode = 0;
  logic [24:0] scan_in = '0;
  logic [24:0] scan_out;

  // MAC streams
  logic rx_valid[4] = '{0, 0, 0, 0};
  logic [63:0] rx_data[4] = '{64'h0, 64'h0, 64'h0, 64'h0};
  logic [2:0] rx_sof[4] = '{3'h0, 3'h0, 3'h0, 3'h0};
  logic [2:0] rx_eof[4] = '{3'h0, 3'h0, 3'h0, 3'h0};
  logic rx_half[4] = '{0, 0, 0, 0};
  logic rx_ready[4];
  logic tx_valid[4];
  logic [63:0] tx_data[4];
  logic [2:0] tx_sof[4];
  logic [2:0] tx_eof[4];
  logic tx_half[4];
  logic tx_ready[4] = '{0, 0, 0, 0};

  fpe_top dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_start   (ring_in_start),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_start  (ring_out_start),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .mac_clk0        (mac_clk[0]),
    .mac_rst_n0      (mac_rst_n[0]),
    .mac0_rx_valid   (rx_valid[0]),
    .mac0_rx_ready   (rx_ready[0]),
    .mac0_rx_sof     (rx_sof[0]),
    .mac0_rx_eof     (rx_eof[0]),
    .mac0_rx_half    (rx_half[0]),
    .mac0_rx_data    (rx_data[0]),
    .mac0_tx_valid   (tx_valid[0]),
    .mac0_tx_ready   (tx_ready[0]),
    .mac0_tx_sof     (tx_sof[0]),
    .mac0_tx_eof     (tx_eof[0]),
    .mac0_tx_half    (tx_half[0]),
    .mac0_tx_data    (tx_data[0]),
    .mac_clk1        (mac_clk[1]),
    .mac_rst_n1      (mac_rst_n[1]),
    .mac1_rx_valid   (rx_valid[1]),
    .mac1_rx_ready   (rx_ready[1]),
    .mac1_rx_sof     (rx_sof[1]),
    .mac1_rx_eof     (rx_eof[1]),
    .mac1_rx_half    (rx_half[1]),
    .mac1_rx_data    (rx_data[1]),
    .mac1_tx_valid   (tx_valid[1]),
    .mac1_tx_ready   (tx_ready[1]),
    .mac1_tx_sof     (tx_sof[1]),
    .mac1_tx_eof     (tx_eof[1]),
    .mac1_tx_half    (tx_half[1]),
    .mac1_tx_data    (tx_data[1]),
    .mac_clk2        (mac_clk[2]),
    .mac_rst_n2      (mac_rst_n[2]),
    .mac2_rx_valid   (rx_valid[2]),
    .mac2_rx_ready   (rx_ready[2]),
    .mac2_rx_sof     (rx_sof[2]),
    .mac2_rx_eof     (rx_eof[2]),
    .mac2_rx_half    (rx_half[2]),
    .mac2_rx_data    (rx_data[2]),
    .mac2_tx_valid   (tx_valid[2]),
    .mac2_tx_ready   (tx_ready[2]),
    .mac2_tx_sof     (tx_sof[2]),
    .mac2_tx_eof     (tx_eof[2]),
    .mac2_tx_half    (tx_half[2]),
    .mac2_tx_data    (tx_data[2]),
    .mac_clk3        (mac_clk[3]),
    .mac_rst_n3      (mac_rst_n[3]),
    .mac3_rx_valid   (rx_valid[3]),
    .mac3_rx_ready   (rx_ready[3]),
    .mac3_rx_sof     (rx_sof[3]),
    .mac3_rx_eof     (rx_eof[3]),
    .mac3_rx_half    (rx_half[3]),
    .mac3_rx_data    (rx_data[3]),
    .mac3_tx_valid   (tx_valid[3]),
    .mac3_tx_ready   (tx_ready[3]),
    .mac3_tx_sof     (tx_sof[3]),
    .mac3_tx_eof     (tx_eof[3]),
    .mac3_tx_half    (tx_half[3]),
    .mac3_tx_data    (tx_data[3])
  );

  // bench state
  // Loop bounds in the runs are variables, which keeps Verilator from unrolling them into a very long build.
  int ports = 4;
  int counter_count = COUNTERS;
  fpe_model model = new();
  fpe_lane lanes[4];
  fpe_random chance = new(1);
  int errors = 0;
  bit checking = 0;
  bit reset_tolerant = 0;
  bit allow_busy = 0;
  bit port_enabled[4] = '{0, 0, 0, 0};
  bit rx_frame_open[4] = '{0, 0, 0, 0};
  int core_low_edges[4] = '{0, 0, 0, 0};
  bit mac_reset_seen[4] = '{1, 1, 1, 1};
  int busy_answers = 0;
  bit key_race = 0;
  int race_slot = 0;
  key_t race_data_key = '0;
  key_t race_tweak_key = '0;
  int old_key_frames = 0;
  int new_key_frames = 0;
  bit ring_tolerant = 0;
  int ring_requests = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.1f ns %s", $realtime, message);
    if (errors >= 40) begin
      $display("BENCH FAIL %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic string context_text(context_t entry);
    return $sformatf("valid %0d encrypt %0d slot %0d tag %08h lba %016h length %06h done %06h expected %06h ooo %04h rsvd %016h",
                     entry.valid, entry.encrypt, entry.key_slot, entry.tag, entry.lba, entry.length,
                     entry.bytes_done, entry.expected_offset, entry.ooo_count, entry.reserved);
  endfunction

  // clocks
  // core_clk holds low from its next rising edge while core_clock_on is low, and keeps its phase
  bit core_clock_on = 1;

  initial begin
    wait (options_ready);
    forever begin
      #(core_period / 2.0);
      core_clk = core_clk ? 1'b0 : core_clock_on;
    end
  end

  initial begin
    wait (options_ready);
    #3.3;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // each MAC clock keeps its average period to the femtosecond
  for (genvar g = 0; g < 4; g++) begin : mac_clock
    initial begin
      longint edges;
      longint now_ps;
      longint next_ps;
      wait (options_ready);
      #(mac_phase_ns[g]);
      edges = 0;
      now_ps = 0;
      forever begin
        edges++;
        next_ps = (edges * mac_period_fs[g] / 2 + 500) / 1000;
        #((next_ps - now_ps) / 1000.0);
        now_ps = next_ps;
        mac_clk[g] = ~mac_clk[g];
      end
    end
  end

  // receive side, driven as the MAC transmitter
  int beat_kind[4] = '{0, 0, 0, 0};

  function automatic void accept_word(int port);
    fpe_lane lane;
    fpe_frame expected;
    lane = lanes[port];
    lane.accepted_words++;
    if (lane.first_accept == 0)
      lane.first_accept = $realtime;
    lane.last_accept = $realtime;
    if (rx_sof[port] != 0 && rx_eof[port] == 0)
      rx_frame_open[port] = 1;
    if (rx_eof[port] != 0)
      rx_frame_open[port] = 0;
    if (beat_kind[port] == 1) begin
      lane.garbage--;
      return;
    end
    if (beat_kind[port] != 2 || lane.current == null)
      return;
    if (lane.position == 0) begin
      expected = model.expect_frame(lane.current);
      if (key_race)
        expected.alternate = model.expect_with_keys(lane.current, race_slot, race_data_key, race_tweak_key);
      expected.epoch = lane.epoch;
      expected.inner_sof_word = lane.current.inner_sof_word;
      lane.expected.push_back(expected);
      lane.frames_offered++;
    end
    lane.position++;
    if (lane.position == lane.current.word_count())
      lane.current = null;
  endfunction

  function automatic void drive_beat(int port);
    fpe_lane lane;
    fpe_frame frame;
    int last;
    lane = lanes[port];
    rx_valid[port] = 0;
    beat_kind[port] = 0;

    // next frame
    // Fetched here, not by calling drive_beat again: Verilator schedules no
    // combinational logic on writes made in a recursive call, so in gate
    // simulation those beats reached the scan flops a cycle late.
    if (lane.current == null && lane.gap == 0 && lane.garbage == 0) begin
      if (lane.pending.size() == 0)
        return;
      lane.current = lane.pending.pop_front();
      lane.position = 0;
      lane.gap = lane.current.gap_before;
      lane.garbage = lane.current.garbage_before;
    end
    if (lane.gap > 0) begin
      lane.gap--;
      return;
    end
    if (lane.garbage > 0) begin
      rx_valid[port] = 1;
      rx_data[port] = chance.next();
      rx_sof[port] = 3'd0;
      rx_eof[port] = chance.chance(30) ? 3'(1 + chance.below(7)) : 3'd0;
      rx_half[port] = 0;
      beat_kind[port] = 1;
      return;
    end
    if (lane.current == null)
      return;
    frame = lane.current;
    if (lane.position > 0 && frame.stall_percent > 0 && chance.chance(frame.stall_percent))
      return;
    last = frame.word_count() - 1;
    rx_valid[port] = 1;
    rx_data[port] = frame.word(lane.position);
    rx_sof[port] = lane.position == 0 ? frame.sof : (lane.position == frame.inner_sof_word ? 3'd5 : 3'd0);
    rx_eof[port] = lane.position == last ? frame.eof : 3'd0;
    rx_half[port] = lane.position == last ? frame.half() : 1'b0;
    beat_kind[port] = 2;
  endfunction

  function automatic void check_ready(int port);
    if (!checking)
      return;
    if (!mac_reset_seen[port] && rx_ready[port])
      fail($sformatf("port %0d rx_ready high while mac_rst_n%0d is asserted", port, port));
    if (core_low_edges[port] >= 3 && rx_ready[port])
      fail($sformatf("port %0d rx_ready high while core_rst_n is asserted", port));
    if (!port_enabled[port] && !rx_frame_open[port] && rx_ready[port])
      fail($sformatf("port %0d rx_ready high while the port is disabled", port));
  endfunction

  for (genvar g = 0; g < 4; g++) begin : receive
    initial begin
      bit taken;
      bit dropped;
      wait (options_ready);
      forever begin
        @(posedge mac_clk[g]);
        check_ready(g);
        taken = rx_valid[g] && rx_ready[g];
        dropped = 0;
        if (taken)
          accept_word(g);

        // the MAC in reset gives up the rest of its frame
        if (!mac_rst_n[g]) begin
          if (lanes[g].current != null && lanes[g].position > 0) begin
            lanes[g].current = null;
            dropped = beat_kind[g] == 2;
          end
          dropped = dropped || beat_kind[g] == 1;
          lanes[g].garbage = 0;
          rx_frame_open[g] = 0;
        end
        mac_reset_seen[g] = mac_rst_n[g];
        core_low_edges[g] = core_rst_n ? 0 : core_low_edges[g] + 1;
        #1;
        if (dropped)
          rx_valid[g] = 0;
        if (!rx_valid[g] || taken)
          drive_beat(g);
      end
    end
  end

  // transmit side, checked as the MAC receiver
  int capture_port = -1;
  byte_t captured[$];
  bit held_word[4] = '{0, 0, 0, 0};
  logic [70:0] held_value[4];
  int held_cuts[4] = '{0, 0, 0, 0};

  function automatic bit first_word_matches(fpe_frame frame, logic [63:0] data, logic [2:0] sof);
    logic [63:0] mask;
    mask = (frame.word_count() == 1 && frame.half()) ? 64'hFFFFFFFF_00000000 : '1;
    return sof == frame.sof && ((data ^ frame.word(0)) & mask) == 0;
  endfunction

  function automatic bit word_matches(fpe_frame frame, int position, logic [63:0] data, logic [2:0] sof,
                                      logic [2:0] eof, logic half);
    int last;
    logic [63:0] mask;
    last = frame.word_count() - 1;
    mask = (position == last && frame.half()) ? 64'hFFFFFFFF_00000000 : '1;
    return ((data ^ frame.word(position)) & mask) == 0 && eof == (position == last ? frame.eof : 3'd0)
           && half == (position == last ? frame.half() : 1'b0)
           && (sof == (position == 0 ? frame.sof : 3'd0) || (position == frame.inner_sof_word && sof == 3'd5));
  endfunction

  // returns 1 for a frame start that cut the open frame, to be checked again as a start
  function automatic bit check_tx_word(int port, logic [63:0] data, logic [2:0] sof, logic [2:0] eof, logic half);
    fpe_lane lane;
    fpe_frame frame;
    int position;
    int last;
    int found;
    bit abort_word;
    bit word_ok;
    bit primary_ok;
    bit alternate_ok;
    logic [2:0] want_sof;
    logic [2:0] want_eof;
    logic want_half;
    string kind;
    lane = lanes[port];
    abort_word = sof == 0 && eof == EOFA && half && data[63:32] == 0;

    // start of a frame
    if (lane.open_frame == null) begin
      if (sof == 0 && lane.lost)
        return 0;
      lane.lost = 0;
      if (sof == 0) begin
        fail($sformatf("port %0d tx word %016h sof %0d eof %0d half %0d outside a frame%s", port, data, sof, eof, half,
                       abort_word ? " (abort word with no open frame)" : ""));
        return 0;
      end
      found = -1;
      foreach (lane.expected[k])
        if (found < 0 && first_word_matches(lane.expected[k], data, sof))
          found = k;
      if (found < 0 || (found > 0 && !reset_tolerant)) begin
        fail($sformatf("port %0d tx frame starting %016h sof %0d does not match the next expected frame (serial %0d, %0d queued)",
                       port, data, sof, lane.expected.size() > 0 ? lane.expected[0].serial : -1, lane.expected.size()));
        if (found < 0)
          return 0;
      end
      for (int k = 0; k < found; k++) begin
        frame = lane.expected.pop_front();
        if (frame.epoch >= lane.epoch)
          fail($sformatf("port %0d frame serial %0d was dropped with no reset since it was accepted", port, frame.serial));
        lane.frames_dropped++;
      end
      lane.open_frame = lane.expected.pop_front();
      lane.open_position = 0;
      lane.open_cuts = lane.cuts;
      lane.open_joint_cuts = lane.joint_cuts;
      lane.open_primary = 1;
      lane.open_alternate = lane.open_frame.alternate != null;

      // a frame may still start while a reset is crossing to the transmit side
      if (!core_rst_n || !mac_rst_n[port] || $realtime - lane.reset_release < 200.0) begin
        lane.open_cuts = lane.cuts - 1;
        lane.open_joint_cuts = lane.joint_cuts - 1;
      end
    end

    // words of the open frame
    frame = lane.open_frame;
    position = lane.open_position;
    last = frame.word_count() - 1;
    want_sof = position == 0 ? frame.sof : 3'd0;
    want_eof = position == last ? frame.eof : 3'd0;
    want_half = position == last ? frame.half() : 1'b0;
    primary_ok = lane.open_primary && word_matches(frame, position, data, sof, eof, half);
    alternate_ok = lane.open_alternate && word_matches(frame.alternate, position, data, sof, eof, half);
    word_ok = primary_ok || alternate_ok;
    if (!word_ok && abort_word && position > 0) begin
      if (lane.cuts == lane.open_cuts)
        fail($sformatf("port %0d frame serial %0d ended by an abort word after %0d words with no reset", port,
                       frame.serial, position));
      lane.frames_cut++;
      lane.open_frame = null;
      return 0;
    end

    // core_rst_n and mac_rst_n together clear the record of the open frame, so no abort word follows
    if (!word_ok && sof != 0 && position > 0 && lane.joint_cuts != lane.open_joint_cuts) begin
      lane.frames_cut++;
      lane.open_frame = null;
      return 1;
    end
    if (!word_ok) begin
      kind = "untracked";
      if (frame.tracked)
        kind = frame.encrypt ? "encrypted" : "decrypted";
      fail($sformatf("port %0d frame serial %0d (%s, %0d words) word %0d: expected %016h sof %0d eof %0d half %0d, seen %016h sof %0d eof %0d half %0d",
                     port, frame.serial, kind, last + 1, position, frame.word(position), want_sof, want_eof, want_half,
                     data, sof, eof, half));

      // skip to the next frame start, so one fault gives one message
      lane.open_frame = null;
      lane.lost = 1;
      return sof != 0 && position > 0;
    end
    lane.open_primary = primary_ok;
    lane.open_alternate = alternate_ok;
    lane.open_position++;
    if (position == last) begin
      lane.frames_checked++;
      if (frame.alternate != null && primary_ok)
        old_key_frames++;
      else if (frame.alternate != null)
        new_key_frames++;
      lane.open_frame = null;
    end
    return 0;
  endfunction

  for (genvar g = 0; g < 4; g++) begin : transmit
    initial begin
      logic [70:0] value;
      wait (options_ready);
      forever begin
        @(posedge mac_clk[g]);
        value = {tx_valid[g], tx_sof[g], tx_eof[g], tx_half[g], tx_data[g]};
        if (checking && held_word[g] && held_cuts[g] == lanes[g].cuts && value != held_value[g])
          fail($sformatf("port %0d tx word changed or dropped before it was taken", g));
        if (capture_port == g && tx_valid[g] && tx_ready[g])
          for (int k = 0; k < (tx_half[g] ? 4 : 8); k++)
            captured.push_back(tx_data[g][63 - 8 * k -: 8]);
        if (checking && tx_valid[g] && tx_ready[g]) begin
          lanes[g].sent_words++;
          if (check_tx_word(g, tx_data[g], tx_sof[g], tx_eof[g], tx_half[g]))
            void'(check_tx_word(g, tx_data[g], tx_sof[g], tx_eof[g], tx_half[g]));
        end
        held_word[g] = tx_valid[g] && !tx_ready[g];
        held_value[g] = value;
        held_cuts[g] = lanes[g].cuts;
        #1;
        if (tx_throttle > 0)
          tx_ready[g] = chance.below(100) >= tx_throttle;
        else
          tx_ready[g] = tx_ready_percent >= 100 || chance.below(100) < tx_ready_percent;
      end
    end
  end

  // ring history, one entry per ring_clk edge
  localparam int HISTORY = 65536;
  logic [17:0] ring_in_history[HISTORY];
  logic [17:0] ring_out_history[HISTORY];
  bit ring_reset_history[HISTORY];
  int ring_position[HISTORY];
  int ring_packet_start[HISTORY];
  int ring_cycle = 0;
  int ring_checked_from = 1 << 30;

  function automatic void check_ring_cycle(int cycle);
    logic [17:0] seen;
    logic [17:0] sent;
    logic [15:0] header;
    int position;
    int start;
    int words;
    bit disturbed;
    if (cycle < ring_checked_from)
      return;
    seen = ring_out_history[cycle % HISTORY];
    if (ring_reset_history[(cycle - 1) % HISTORY] && seen[17])
      fail("ring_out_valid high while ring_rst_n is asserted");
    disturbed = 0;
    for (int k = cycle - 16; k <= cycle; k++)
      disturbed = disturbed | ring_reset_history[k % HISTORY];
    if (disturbed)
      return;
    sent = ring_in_history[(cycle - 12) % HISTORY];
    if (seen[17] != sent[17] || (sent[17] && seen[16] != sent[16])) begin
      fail($sformatf("ring word sent at cycle %0d (valid %0d start %0d) left as valid %0d start %0d 12 cycles later",
                     cycle - 12, sent[17], sent[16], seen[17], seen[16]));
      return;
    end
    if (!sent[17])
      return;
    position = ring_position[(cycle - 12) % HISTORY];
    if (position < 0) begin
      if (seen != sent)
        fail($sformatf("ring word %04h outside a packet changed to %04h", sent[15:0], seen[15:0]));
      return;
    end

    // whole packet or cut
    start = ring_packet_start[(cycle - 12) % HISTORY];
    words = 1;
    while (words < 19 && ring_position[(start + words) % HISTORY] == words && ring_packet_start[(start + words) % HISTORY] == start)
      words++;
    header = ring_in_history[start % HISTORY][15:0];
    if (words < 19) begin
      if (words <= 12 && seen != sent)
        fail($sformatf("word %0d of a packet cut after %0d words changed from %04h to %04h", position, words, sent[15:0], seen[15:0]));
      return;
    end
    if (header[7]) begin
      if (seen != sent)
        fail($sformatf("word %0d of a response packet changed from %04h to %04h", position, sent[15:0], seen[15:0]));
      return;
    end
    if (header[15:10] != 0) begin
      if (position == 0 && seen[15:0] != {header[15:10] - 6'd1, header[9:0]})
        fail($sformatf("request with hop %0d forwarded with header %04h", header[15:10], seen[15:0]));
      if (position > 0 && seen != sent)
        fail($sformatf("word %0d of a passing request changed from %04h to %04h", position, sent[15:0], seen[15:0]));
      return;
    end
    if (position == 0 && seen[15:0] != (header | 16'h0080))
      fail($sformatf("addressed request %04h answered with header %04h", header, seen[15:0]));
    if (position == 1 && seen != sent)
      fail($sformatf("address word %04h answered as %04h", sent[15:0], seen[15:0]));
    if (position >= 2 && position <= 17 && header[3:0] inside {CTX_WRITE, KEY_STAGE, KEY_COMMIT, REG_WRITE} && seen != sent)
      fail($sformatf("data word %0d of a write changed from %04h to %04h", position, sent[15:0], seen[15:0]));
  endfunction

  initial begin
    logic [17:0] word;
    int previous;
    wait (options_ready);
    forever begin
      @(posedge ring_clk);
      word = {ring_in_valid, ring_in_start, ring_in_data};
      ring_in_history[ring_cycle % HISTORY] = word;
      ring_out_history[ring_cycle % HISTORY] = {ring_out_valid, ring_out_start, ring_out_data};
      ring_reset_history[ring_cycle % HISTORY] = !ring_rst_n;
      previous = ring_cycle > 0 ? ring_position[(ring_cycle - 1) % HISTORY] : -1;
      if (word[17] && word[16]) begin
        ring_position[ring_cycle % HISTORY] = 0;
        ring_packet_start[ring_cycle % HISTORY] = ring_cycle;
      end else if (word[17] && previous >= 0 && previous < 18) begin
        ring_position[ring_cycle % HISTORY] = previous + 1;
        ring_packet_start[ring_cycle % HISTORY] = ring_packet_start[(ring_cycle - 1) % HISTORY];
      end else begin
        ring_position[ring_cycle % HISTORY] = -1;
        ring_packet_start[ring_cycle % HISTORY] = -1;
      end
      if (checking && ring_cycle >= 19)
        check_ring_cycle(ring_cycle - 19);
      ring_cycle++;
    end
  end

  // ring master
  task automatic ring_send(packet_t request, int count, output int first);
    @(posedge ring_clk);
    #1;
    first = ring_cycle;
    for (int k = 0; k < count; k++) begin
      ring_in_valid = 1;
      ring_in_start = k == 0;
      ring_in_data = packet_word(request, k);
      @(posedge ring_clk);
      #1;
    end
    ring_in_valid = 0;
    ring_in_start = 0;
    ring_in_data = '0;
  endtask

  // a packet cut short by the start of the next, after idle empty cycles
  task automatic ring_send_cut(packet_t cut, int count, int idle, packet_t request, output int first);
    @(posedge ring_clk);
    #1;
    for (int k = 0; k < count + idle + 19; k++) begin
      if (k == count + idle)
        first = ring_cycle;
      ring_in_valid = k < count || k >= count + idle;
      ring_in_start = k == 0 || k == count + idle;
      ring_in_data = k < count ? packet_word(cut, k) : (k < count + idle ? 16'h0000 : packet_word(request, k - count - idle));
      @(posedge ring_clk);
      #1;
    end
    ring_in_valid = 0;
    ring_in_start = 0;
    ring_in_data = '0;
  endtask

  task automatic ring_collect(int first, int count, output packet_t response, output bit complete);
    logic [17:0] seen;
    wait (ring_cycle > first + count + 12);
    complete = 1;
    response = '0;
    for (int k = 0; k < count; k++) begin
      seen = ring_out_history[(first + k + 12) % HISTORY];
      if (!seen[17] || seen[16] != (k == 0))
        complete = 0;
      response[303 - 16 * k -: 16] = seen[15:0];
    end
  endtask

  task automatic ring_access(logic [3:0] opcode, logic [15:0] address, logic [255:0] data,
                             output logic [15:0] status, output logic [255:0] read_data);
    packet_t request;
    packet_t response;
    bit complete;
    int first;
    request = make_packet(6'd0, opcode, address, data);
    ring_send(request, 19, first);
    ring_collect(first, 19, response, complete);
    ring_requests++;
    status = packet_word(response, 18);
    read_data = response[271:16];
    if (!complete) begin
      if (!ring_tolerant)
        fail($sformatf("ring request opcode %0d address %04h did not come back whole", opcode, address));
      status = STATUS_BUSY;
    end else if (packet_word(response, 0) != {8'h00, 1'b1, 3'b000, opcode} || packet_word(response, 1) != address) begin
      fail($sformatf("ring answer header %04h address %04h to opcode %0d address %04h", packet_word(response, 0),
                     packet_word(response, 1), opcode, address));
    end
    if (status == STATUS_BUSY)
      busy_answers++;
  endtask

  // every firmware access goes through one server process, which keeps the build small
  logic [3:0] call_opcode = '0;
  logic [15:0] call_address = '0;
  logic [255:0] call_data = '0;
  logic [255:0] call_result = '0;
  logic [15:0] call_status = '0;
  bit call_once = 0;
  bit call_pending = 0;

  task automatic ring_call(logic [3:0] opcode, logic [15:0] address, logic [255:0] data, bit once,
                           output logic [15:0] status, output logic [255:0] read_data);
    wait (!call_pending);
    call_opcode = opcode;
    call_address = address;
    call_data = data;
    call_once = once;
    call_pending = 1;
    wait (!call_pending);
    status = call_status;
    read_data = call_result;
  endtask

  task automatic ring_do(logic [3:0] opcode, logic [15:0] address, logic [255:0] data, output logic [255:0] read_data);
    logic [15:0] status;
    ring_call(opcode, address, data, 0, status, read_data);
  endtask

  task automatic ring_once(logic [3:0] opcode, logic [15:0] address, logic [255:0] data, output logic [15:0] status,
                           output logic [255:0] read_data);
    ring_call(opcode, address, data, 1, status, read_data);
  endtask

  // repeats on BUSY where the bench expects it, and wants DONE
  initial begin
    logic [15:0] status;
    logic [255:0] read_data;
    bit finished;
    forever begin
      wait (call_pending);
      finished = 0;
      for (int attempt = 0; attempt < 200 && !finished; attempt++) begin
        ring_access(call_opcode, call_address, call_data, status, read_data);
        call_result = read_data;
        call_status = status;
        if (call_once) begin
          finished = 1;
        end else if (status == STATUS_DONE) begin
          if (call_opcode == REG_READ && read_data[255:32] != 0)
            fail($sformatf("register %02h read with nonzero upper data", call_address[7:0]));
          finished = 1;
        end else if (status != STATUS_BUSY || !allow_busy) begin
          fail($sformatf("ring opcode %0d address %04h answered %04h, expected DONE", call_opcode, call_address, status));
          finished = 1;
        end else begin
          #(50.0 * (attempt + 1));
        end
      end
      if (!finished)
        fail($sformatf("ring opcode %0d address %04h still BUSY after 200 attempts", call_opcode, call_address));
      call_pending = 0;
    end
  end

  task automatic reg_write(logic [7:0] register, logic [31:0] value);
    logic [255:0] read_data;
    ring_do(REG_WRITE, {8'h00, register}, {224'h0, value}, read_data);
  endtask

  task automatic reg_read(logic [7:0] register, output logic [31:0] value);
    logic [255:0] read_data;
    ring_do(REG_READ, {8'h00, register}, '0, read_data);
    value = read_data[31:0];
  endtask

  task automatic set_enables(logic [3:0] mask);
    // the mirror opens first and closes after DONE, so the ready check never races the write
    for (int p = 0; p < ports; p++)
      if (mask[p])
        port_enabled[p] = 1;
    reg_write(REG_CONTROL, {28'h0, mask});
    $display("%0.1f ns: control %h written", $realtime, mask);
    for (int p = 0; p < ports; p++)
      if (!mask[p])
        port_enabled[p] = 0;
  endtask

  task automatic write_context(int port, int index, context_t entry);
    logic [255:0] read_data;
    ring_do(CTX_WRITE, {6'h00, 2'(port), 8'(index)}, entry, read_data);
    model.contexts[port][index] = entry;
  endtask

  task automatic check_context(int port, int index);
    logic [255:0] read_data;
    context_t seen;
    ring_do(CTX_READ, {6'h00, 2'(port), 8'(index)}, '0, read_data);
    seen = read_data;
    if (seen != model.contexts[port][index])
      fail($sformatf("port %0d context %0d read %s, expected %s", port, index, context_text(seen),
                     context_text(model.contexts[port][index])));
  endtask

  task automatic install_key(int slot, key_t data_key, key_t tweak_key);
    logic [255:0] read_data;
    ring_do(KEY_STAGE, 16'h0000, data_key, read_data);
    ring_do(KEY_STAGE, 16'h0001, fpe_crypto::decrypt_start(data_key), read_data);
    ring_do(KEY_STAGE, 16'h0002, tweak_key, read_data);
    ring_do(KEY_COMMIT, 16'(slot), '0, read_data);
    model.data_keys[slot] = data_key;
    model.tweak_keys[slot] = tweak_key;
    model.key_known[slot] = 1;
  endtask

  task automatic check_counters(int port, int first, int last);
    logic [31:0] value;
    string names[COUNTERS] = '{"frames", "encrypted", "decrypted", "passed", "crc_error", "abort", "overrun",
                                "misaligned", "out_of_order", "update_miss"};
    for (int n = first; n <= last; n++) begin
      reg_read(8'(8'h10 + 16 * port + n), value);
      if (value != model.counters[port][n])
        fail($sformatf("port %0d counter %s read %0d, expected %0d", port, names[n], value, model.counters[port][n]));
    end
  endtask

  task automatic wait_cleared();
    logic [31:0] value;
    for (int attempt = 0; attempt < 20; attempt++) begin
      reg_read(REG_STATUS, value);
      if (value[7:4] == 4'hF)
        return;
      #200;
    end
    fail($sformatf("status %08h: context memories never reported cleared", value));
  endtask

  // resets
  task automatic release_all();
    core_rst_n = 1;
    ring_rst_n = 1;
    mac_rst_n = '1;
  endtask

  task automatic reset_all(real length);
    core_rst_n = 0;
    ring_rst_n = 0;
    mac_rst_n = '0;
    for (int p = 0; p < ports; p++) begin
      lanes[p].cuts++;
      lanes[p].joint_cuts++;
    end
    #(length);
    release_all();
    for (int p = 0; p < ports; p++) begin
      lanes[p].epoch++;
      lanes[p].reset_release = $realtime;
      port_enabled[p] = 0;
      rx_frame_open[p] = 0;
    end
    model.clear_core();
  endtask

  // traffic
  function automatic fpe_frame exchange_frame(int port, fpe_exchange exchange, logic [31:0] offset, int payload);
    fpe_frame frame;
    lanes[port].serial++;
    frame = make_frame(port, lanes[port].serial, 8'h01, 8'h08, exchange.tag[23:0],
                       {exchange.tag[31:24], 8'(exchange.index)}, offset, payload, 977 * lanes[port].serial + port);
    return frame;
  endfunction

  function automatic fpe_frame next_frame(int port, fpe_exchange exchange, int payload);
    fpe_frame frame;
    frame = exchange_frame(port, exchange, exchange.next_offset, payload);
    exchange.next_offset = exchange.next_offset + 32'(payload);
    return frame;
  endfunction

  function automatic void offer(fpe_frame frame);
    if (frame.gap_before < frame_gap)
      frame.gap_before = frame_gap;
    lanes[frame.port].pending.push_back(frame);
  endfunction

  function automatic bit drained(int port);
    return lanes[port].pending.size() == 0 && lanes[port].current == null && lanes[port].expected.size() == 0
           && lanes[port].open_frame == null;
  endfunction

  task automatic wait_drained(real limit);
    realtime deadline;
    deadline = $realtime + limit;
    while ($realtime < deadline && !(drained(0) && drained(1) && drained(2) && drained(3)))
      #100;
    for (int p = 0; p < ports; p++)
      if (!drained(p))
        fail($sformatf("port %0d not drained after %0.0f ns: %0d to send, %0d expected on tx, %0d sent",
                       p, limit, lanes[p].pending.size() + (lanes[p].current != null), lanes[p].expected.size(),
                       lanes[p].frames_checked));

    // a stuck port ends the run, since every later check would only repeat it
    if (!(drained(0) && drained(1) && drained(2) && drained(3)))
      finish_run();
    #200;
  endtask

  // keys shared by most runs
  key_t key_a1 = 256'h603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4;
  key_t key_a2 = 256'h8e73b0f7da0e6452c810f32b809079e562f8ead2522c6b7b_0123456789abcdef;
  key_t key_b1 = 256'hc47b0294dbbbee0fec4757f22ffeee3587ca4730c3d33b691df38bab076bc558;
  key_t key_c1 = 256'h0f1e2d3c4b5a69788796a5b4c3d2e1f000112233445566778899aabbccddeeff;
  key_t key_c2 = 256'hfedcba98765432100123456789abcdef_a5a5a5a55a5a5a5a3c3c3c3cc3c3c3c3;
  key_t key_b2 = 256'h46f2fb342d6f0ab477476fc501242c5f_9d4a0b5f3e1e2c7a88a1f0e5d6c7b8a9;

  task automatic start_block();
    checking = 0;
    reset_all(60.0);
    #100;
    ring_checked_from = ring_cycle + 30;
    checking = 1;
    wait_cleared();
  endtask

  task automatic finish_run();
    for (int p = 0; p < ports; p++)
      $display("port %0d: %0d frames offered, %0d checked, %0d dropped by resets, %0d cut, %0d words in, %0d out", p,
               lanes[p].frames_offered, lanes[p].frames_checked, lanes[p].frames_dropped, lanes[p].frames_cut,
               lanes[p].accepted_words, lanes[p].sent_words);
    $display("ring: %0d requests, %0d BUSY answers", ring_requests, busy_answers);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // one encrypting and one decrypting exchange on every port
  fpe_exchange exchanges[4][$];

  task automatic install_common(logic [23:0] length);
    fpe_exchange exchange;
    install_key(1, key_a1, key_a2);
    install_key(2, key_b1, key_b2);
    for (int p = 0; p < ports; p++) begin
      exchanges[p].delete();
      exchange = new(8'h11 + p, {8'h5a, 24'h010203 + 24'(p)}, 1, 1, 64'h1000 * (p + 1), length);
      exchanges[p].push_back(exchange);
      exchange = new(8'h80 + p, {8'hc3, 24'h0a0b0c + 24'(p)}, 0, 2, 64'hFFFFFFFF_FFFFFF00 + 64'(p), length);
      exchanges[p].push_back(exchange);
      foreach (exchanges[p][k])
        write_context(p, exchanges[p][k].index, exchanges[p][k].entry());
    end
  endtask

  task automatic reinstall_contexts();
    for (int p = 0; p < ports; p++)
      foreach (exchanges[p][k]) begin
        exchanges[p][k].next_offset = 0;
        write_context(p, exchanges[p][k].index, exchanges[p][k].entry());
      end
  endtask

  // line rate on every port
  task automatic test_workload();
    real worst;
    real span;
    real rate;
    start_block();
    install_common(24'hFFFFFF);
    for (int p = 0; p < ports; p++)
      for (int round = 0; round < 6; round++) begin
        for (int k = 0; k < 3; k++)
          offer(next_frame(p, exchanges[p][(round + k) % 2], 2112));
        for (int k = 0; k < 8; k++)
          offer(next_frame(p, exchanges[p][k % 2], 16));
      end
    set_enables(4'hF);
    wait_drained(60000.0);

    worst = 1.0e9;
    for (int p = 0; p < ports; p++) begin
      span = lanes[p].last_accept - lanes[p].first_accept;
      rate = span > 0 ? lanes[p].accepted_words * 64.0 / span : 0.0;
      $display("port %0d: %0d words in %0.1f ns, %0.3f Gb/s", p, lanes[p].accepted_words, span, rate);
      if (span < 20000.0)
        fail($sformatf("port %0d measured over %0.1f ns, less than 20 us", p, span));
      if (rate < worst)
        worst = rate;
    end
    $display("FIGURE port_gbps %0.3f", worst);
    if (worst < 13.598)
      fail($sformatf("lowest port rate %0.3f Gb/s is below 13.598 Gb/s", worst));

    for (int p = 0; p < ports; p++) begin
      check_counters(p, CNT_FRAMES, CNT_PASSED);
      foreach (exchanges[p][k])
        check_context(p, exchanges[p][k].index);
    end
  endtask

  // random traffic of every kind on all ports
  function automatic fpe_frame random_frame(int port, fpe_random source);
    fpe_frame frame;
    fpe_exchange exchange;
    int kind;
    int payload;
    int size;
    int position;
    logic [31:0] offset;
    exchange = exchanges[port][source.below(exchanges[port].size())];
    payload = 16 * (1 + source.below(source.chance(15) ? 132 : 24));
    offset = exchange.next_offset;
    if (source.chance(25))
      offset = 32'(16 * source.below(3000));
    if (source.chance(10))
      offset = 32'(512 * (1 + source.below(40)) - 16 * (1 + source.below(4)));
    kind = source.below(100);
    if (kind < 8) begin
      // payload not a multiple of 16 or offset inside a block
      payload = payload + 4 * (1 + source.below(3)) - 16;
      if (source.chance(40))
        offset = offset + 32'(4 * (1 + source.below(3)));
    end else if (kind < 14) begin
      offset = 32'(exchange.length) - 32'(source.below(4) * 16);
    end else if (kind < 17) begin
      offset = 32'h0100_0000 + 32'(16 * source.below(64));
    end
    frame = exchange_frame(port, exchange, offset, payload);
    if (offset == exchange.next_offset)
      exchange.next_offset = offset + 32'(payload);

    // frames that miss or are no data frames
    if (kind >= 60 && kind < 66)
      frame.bytes[17] = frame.bytes[17] ^ 8'h40;
    else if (kind >= 66 && kind < 70)
      frame.bytes[7] = frame.bytes[7] ^ 8'h01;
    else if (kind >= 70 && kind < 74)
      frame.bytes[0] = 8'h06;
    else if (kind >= 74 && kind < 77)
      frame.bytes[8] = 8'h20;
    else if (kind >= 77 && kind < 83) begin
      size = 4 + 4 * source.below(6);
      while (frame.bytes.size() > size)
        void'(frame.bytes.pop_back());
    end
    frame.seal();

    // end codes and bad crcs
    if (source.chance(8))
      frame.eof = 3'(3 + (source.below(2) == 0 ? 0 : (source.chance(50) ? 1 : 3)));
    else if (source.chance(10))
      frame.eof = EOFN;
    if (source.chance(8))
      begin
      position = frame.bytes.size() - 1 - source.below(4);
      frame.bytes[position] = frame.bytes[position] ^ 8'(1 << source.below(8));
    end
    if (source.chance(10))
      frame.sof = 3'(1 + source.below(7));

    // driving
    frame.gap_before = source.chance(50) ? 0 : source.below(4);
    frame.garbage_before = source.chance(8) ? 1 + source.below(3) : 0;
    frame.stall_percent = source.chance(30) ? source.below(25) : 0;
    if (frame.word_count() > 4 && source.chance(5))
      frame.inner_sof_word = 1 + source.below(frame.word_count() - 2);
    return frame;
  endfunction

  task automatic test_random();
    fpe_random source;
    fpe_exchange spare;
    source = new(seed * 7919 + 3);
    if (tx_ready_percent == 100)
      tx_ready_percent = 75;
    start_block();
    install_common(24'h00_8000);

    // a valid entry of another tag and an empty entry, both missed
    for (int p = 0; p < ports; p++) begin
      spare = new(8'h51 + p, 32'h1234_5678, 1, 1, 64'h0, 24'hFFFFFF);
      write_context(p, (exchanges[p][0].index) ^ 8'h40, spare.entry());
      spare = new(8'h30 + p, {8'h77, 24'h00c0de + 24'(p)}, p % 2, 1 + p % 2, 64'h0123_4567_89ab_cd00, 24'h00_2000);
      exchanges[p].push_back(spare);
      write_context(p, exchanges[p][2].index, exchanges[p][2].entry());
    end
    for (int p = 0; p < ports; p++)
      for (int k = 0; k < 45; k++)
        offer(random_frame(p, source));
    set_enables(4'hF);
    wait_drained(80000.0);
    for (int p = 0; p < ports; p++) begin
      check_counters(p, 0, counter_count - 1);
      foreach (exchanges[p][k])
        check_context(p, exchanges[p][k].index);
    end
  endtask

  // firmware view: registers, errors, forwarding and port enables
  task automatic expect_status(logic [3:0] opcode, logic [15:0] address, logic [15:0] want, string what);
    logic [15:0] status;
    logic [255:0] read_data;
    ring_once(opcode, address, 256'h0123, status, read_data);
    if (status != want)
      fail($sformatf("%s: opcode %0d address %04h answered %04h, expected %04h", what, opcode, address, status, want));
  endtask

  task automatic pass_packet(packet_t request, string what);
    packet_t response;
    bit complete;
    int first;
    ring_send(request, 19, first);
    ring_collect(first, 19, response, complete);
    if (!complete)
      fail($sformatf("%s did not come back whole", what));
  endtask

  // one frame for each counter of a port
  task automatic offer_every_event(int port);
    fpe_exchange encrypting;
    fpe_exchange decrypting;
    fpe_frame frame;
    encrypting = exchanges[port][0];
    decrypting = exchanges[port][1];
    offer(next_frame(port, encrypting, 64));
    offer(next_frame(port, decrypting, 48));

    frame = exchange_frame(port, encrypting, 32'h0000_0200, 32);
    frame.bytes[0] = 8'h06;
    frame.seal();
    offer(frame);

    frame = exchange_frame(port, decrypting, 32'h0000_4000, 64);
    frame.bytes[30] = frame.bytes[30] ^ 8'h10;
    offer(frame);

    frame = exchange_frame(port, encrypting, 32'h0000_6000, 32);
    frame.eof = 3'd3;
    offer(frame);

    offer(exchange_frame(port, encrypting, 32'h0100_0000, 32));
    offer(exchange_frame(port, decrypting, 32'h0000_0000, 20));
    offer(exchange_frame(port, encrypting, 32'h0000_8000, 16));
  endtask

  // the entry changes its tag between the lookup and the update of a frame
  task automatic race_update_miss(int port);
    fpe_exchange exchange;
    fpe_frame frame;
    context_t original;
    context_t written;
    exchange = exchanges[port][0];
    original = model.contexts[port][exchange.index];
    frame = exchange_frame(port, exchange, {8'h00, original.expected_offset}, 2112);
    offer(frame);
    while (!(lanes[port].current == frame && lanes[port].position > 20))
      #5;
    written = original;
    written.tag = original.tag ^ 32'h0000_0100;
    write_context(port, exchange.index, written);
    wait_drained(10000.0);
    model.counters[port][CNT_UPDATE_MISS] = model.counters[port][CNT_UPDATE_MISS] + 1;
    check_context(port, exchange.index);
    write_context(port, exchange.index, original);
  endtask

  // a clear reaches exactly the ports of its mask
  task automatic clear_counters(logic [3:0] mask);
    reg_write(REG_CLEAR, {28'h0, mask});
    for (int p = 0; p < ports; p++)
      if (mask[p])
        for (int n = 0; n < counter_count; n++)
          model.counters[p][n] = 0;
    for (int p = 0; p < ports; p++)
      check_counters(p, 0, counter_count - 1);
  endtask

  task automatic test_ring();
    logic [31:0] value;
    packet_t request;
    packet_t response;
    bit complete;
    int first;
    fpe_frame frame;
    int busy_pairs;
    int offered;
    logic [255:0] read_data;
    start_block();

    // registers after reset
    reg_read(REG_STATUS, value);
    if (value[7:0] != 8'hFF)
      fail($sformatf("status after reset %08h, expected ports idle and cleared (ff)", value));
    reg_read(REG_CONTROL, value);
    if (value != 0)
      fail($sformatf("control after reset %08h", value));
    reg_read(REG_CLEAR, value);
    if (value != 0)
      fail($sformatf("counter_clear reads %08h", value));

    // unknown opcodes and addresses
    expect_status(4'd0, 16'h0000, STATUS_ERROR, "opcode 0");
    expect_status(4'd9, 16'h0000, STATUS_ERROR, "opcode 9");
    expect_status(4'd15, 16'h0001, STATUS_ERROR, "opcode 15");
    expect_status(REG_READ, 16'h0003, STATUS_ERROR, "register 03");
    expect_status(REG_READ, 16'h001A, STATUS_ERROR, "register 1a");
    expect_status(REG_READ, 16'h0050, STATUS_ERROR, "register 50");
    expect_status(KEY_STAGE, 16'h0003, STATUS_ERROR, "staging register 3");
    expect_status(REG_READ, 16'hA501, STATUS_DONE, "unused address bits");

    // requests for other nodes, answers and cut packets pass unexecuted
    pass_packet(make_packet(6'd3, REG_WRITE, 16'h0000, 256'h5), "request with hop 3");
    request = make_packet(6'd0, REG_WRITE, 16'h0000, 256'h3);
    request[295] = 1'b1;
    pass_packet(request, "answered request");
    ring_send_cut(make_packet(6'd0, REG_WRITE, 16'h0000, 256'h9), 8, 0, make_packet(6'd0, REG_READ, 16'h0000, '0), first);
    ring_collect(first, 19, response, complete);
    if (!complete || packet_word(response, 18) != STATUS_DONE || response[47:16] != 0)
      fail($sformatf("read behind a cut packet answered %04h with control %08h", packet_word(response, 18), response[47:16]));
    reg_read(REG_CONTROL, value);
    if (value != 0)
      fail($sformatf("control %08h after requests that must not execute", value));

    // back to back, where a BUSY second request must not have executed
    for (int p = 0; p < ports; p++)
      port_enabled[p] = 1;
    busy_pairs = 0;
    for (int k = 0; k < 4; k++) begin
      ring_send(make_packet(6'd0, REG_WRITE, 16'h0000, 256'h0), 19, first);
      ring_send(make_packet(6'd0, REG_WRITE, 16'h0000, 256'(4'h1 << k)), 19, first);
      ring_collect(first, 19, response, complete);
      reg_read(REG_CONTROL, value);
      if (packet_word(response, 18) == STATUS_BUSY) begin
        busy_pairs++;
        if (value != 0)
          fail($sformatf("write answered BUSY behind another request executed (control %08h)", value));
      end else if (packet_word(response, 18) != STATUS_DONE || value != 32'(4'h1 << k)) begin
        fail($sformatf("back-to-back write answered %04h, control %08h", packet_word(response, 18), value));
      end
    end
    $display("back-to-back requests: %0d of 4 answered BUSY", busy_pairs);
    set_enables(4'h0);

    // keys and contexts installed while every port is disabled
    install_common(24'hFFFFFF);
    for (int p = 0; p < ports; p++)
      offer(next_frame(p, exchanges[p][p % 2], 64));
    #2000;
    for (int p = 0; p < ports; p++)
      if (lanes[p].frames_offered != 0)
        fail($sformatf("port %0d accepted a frame while disabled", p));

    // one port back after all four were disabled
    set_enables(4'h2);
    #3000;
    for (int p = 0; p < ports; p++)
      if ((lanes[p].frames_offered != 0) != (p == 1))
        fail($sformatf("port %0d accepted %0d frames with only port 1 enabled", p, lanes[p].frames_offered));
    set_enables(4'hF);
    wait_drained(20000.0);
    for (int p = 0; p < ports; p++)
      offer(next_frame(p, exchanges[p][(p + 1) % 2], 2112));
    wait_drained(20000.0);

    // disable the last enabled port under a maximum-size frame
    set_enables(4'h1);
    frame = next_frame(0, exchanges[0][0], 2112);
    offer(frame);
    while (!(lanes[0].current == frame && lanes[0].position > 40))
      #5;
    set_enables(4'h0);
    offered = lanes[0].frames_offered;
    offer(next_frame(0, exchanges[0][1], 32));
    #4000;
    if (lanes[0].frames_offered != offered)
      fail("port 0 took a new frame after it was disabled");
    if (lanes[0].expected.size() != 0 || lanes[0].open_frame != null)
      fail("the frame in flight when port 0 was disabled did not leave");
    reg_read(REG_STATUS, value);
    if (value[7:0] != 8'hFF)
      fail($sformatf("status %08h with every port disabled and drained", value));
    check_counters(0, 0, counter_count - 1);
    set_enables(4'h1);
    wait_drained(10000.0);

    // every counter of every port above zero, then clears of ports 1 and 2, and of ports 0 and 3
    set_enables(4'hF);
    for (int p = 0; p < ports; p++)
      offer_every_event(p);
    wait_drained(20000.0);
    for (int p = 0; p < ports; p++)
      race_update_miss(p);
    for (int p = 0; p < ports; p++)
      for (int n = 0; n < counter_count; n++)
        if (model.counters[p][n] == 0)
          fail($sformatf("port %0d counter %0d still zero before the clear", p, n));
    for (int p = 0; p < ports; p++)
      check_counters(p, 0, counter_count - 1);
    clear_counters(4'h6);
    clear_counters(4'h9);
    for (int p = 0; p < ports; p++)
      foreach (exchanges[p][k])
        check_context(p, exchanges[p][k].index);
    reg_read(REG_STATUS, value);
    if (value[7:4] != 4'hF || value[0] != 0)
      fail($sformatf("status %08h with port 0 enabled", value));

    // new keys committed to a slot under traffic, where every frame shows the old keys or the new ones whole
    set_enables(4'hF);
    for (int p = 0; p < ports; p++)
      for (int k = 0; k < 40; k++) begin
        frame = next_frame(p, exchanges[p][0], 128);
        frame.gap_before = 8;
        offer(frame);
      end
    #300;
    for (int round = 0; round < 3; round++) begin
      race_data_key = round % 2 == 0 ? key_c1 : key_a1;
      race_tweak_key = round % 2 == 0 ? key_c2 : key_a2;
      ring_do(KEY_STAGE, 16'h0000, race_data_key, read_data);
      ring_do(KEY_STAGE, 16'h0001, fpe_crypto::decrypt_start(race_data_key), read_data);
      ring_do(KEY_STAGE, 16'h0002, race_tweak_key, read_data);
      race_slot = 1;
      key_race = 1;
      ring_do(KEY_COMMIT, 16'h0001, '0, read_data);
      model.data_keys[1] = race_data_key;
      model.tweak_keys[1] = race_tweak_key;
      key_race = 0;
    end
    wait_drained(20000.0);
    $display("key commit under traffic: %0d frames with the old keys, %0d with the new ones", old_key_frames,
             new_key_frames);
    for (int p = 0; p < ports; p++)
      check_counters(p, CNT_FRAMES, CNT_DECRYPTED);
  endtask

  // ordering of updates, lookups and firmware writes of one index
  task automatic test_ctx_order();
    fpe_exchange exchange;
    context_t written;
    context_t original;
    context_t after_update;
    context_t seen;
    logic [255:0] read_data;
    logic [31:0] offsets[$];
    int outcome_write_first;
    int outcome_update_first;
    int boundary;
    int step;
    int delay;
    int first;
    bit last_outcome;
    bit complete;
    packet_t response;
    fpe_frame frame;
    start_block();
    install_common(24'hFFFFFF);
    set_enables(4'hF);
    exchange = exchanges[0][0];

    // in order, out of order, and back to back
    offsets = '{0, 256, 768, 4096, 2048, 2304, 1024};
    foreach (offsets[k])
      offer(exchange_frame(0, exchange, offsets[k], k == 1 ? 512 : 256));
    for (int k = 0; k < 8; k++)
      offer(exchange_frame(1, exchanges[1][1], 32'(16 * k), 16));
    for (int k = 0; k < 6; k++)
      offer(exchange_frame(2, exchanges[2][0], 32'(16 * (k ^ 1)), 16));
    wait_drained(20000.0);
    for (int p = 0; p < 3; p++)
      foreach (exchanges[p][k])
        check_context(p, exchanges[p][k].index);
    check_counters(0, 0, counter_count - 1);
    check_counters(1, CNT_OUT_OF_ORDER, CNT_UPDATE_MISS);
    check_counters(2, CNT_OUT_OF_ORDER, CNT_UPDATE_MISS);

    // a firmware write around the update of the same index
    outcome_write_first = 0;
    outcome_update_first = 0;
    boundary = -1;
    last_outcome = 0;
    step = 12;
    delay = 80;
    for (int k = 0; k < 60; k++) begin
      original = model.contexts[0][exchange.index];
      written = original;
      written.bytes_done = 24'h100000 + 24'(k * 256);
      written.expected_offset = 24'hABC000 + 24'(k * 16);
      written.ooo_count = 16'h0100 + 16'(k);
      written.reserved = 64'hFEED_0000_0000_0000 + 64'(k);
      frame = exchange_frame(0, exchange, {8'h00, original.expected_offset}, 16);
      fork
        begin
          ring_send(make_packet(6'd0, CTX_WRITE, {8'h00, 8'(exchange.index)}, written), 19, first);
        end
        begin
          @(posedge ring_clk);
          #(1.0 + delay);
          lanes[0].pending.push_back(frame);
        end
      join
      ring_collect(first, 19, response, complete);
      if (!complete || packet_word(response, 18) != STATUS_DONE)
        fail($sformatf("context write %0d answered %04h", k, packet_word(response, 18)));
      wait_drained(5000.0);
      ring_do(CTX_READ, {8'h00, 8'(exchange.index)}, '0, read_data);
      seen = read_data;
      after_update = written;
      after_update.bytes_done = written.bytes_done + 24'd16;
      after_update.expected_offset = original.expected_offset + 24'd16;
      after_update.ooo_count = written.ooo_count + 16'd1;
      if (seen == after_update) begin
        outcome_write_first++;
        model.count(0, CNT_OUT_OF_ORDER);
      end else if (seen == written) begin
        outcome_update_first++;
      end else begin
        fail($sformatf("write %0d with the frame %0d ns later left %s; allowed are %s or %s", k, delay,
                       context_text(seen), context_text(written), context_text(after_update)));
      end
      model.contexts[0][exchange.index] = seen;

      // coarse steps until the outcome turns, then whole core cycles across it
      if (k > 0 && (seen == after_update) != last_outcome && boundary < 0) begin
        boundary = delay;
        delay = delay - step - 6;
        step = 1;
      end
      last_outcome = seen == after_update;
      delay = delay + step;
      if (boundary >= 0 && delay > boundary + 12)
        break;
    end
    $display("write around update: %0d write first, %0d update first, turn near %0d ns", outcome_write_first,
             outcome_update_first, boundary);
    if (boundary < 0)
      fail("the sweep never saw both orders of a write and an update");

    // an entry invalidated while its frame is inside the block
    original = model.contexts[0][exchange.index];
    frame = exchange_frame(0, exchange, {8'h00, original.expected_offset}, 2112);
    offer(frame);
    while (!(lanes[0].current == frame && lanes[0].position > 20))
      #5;
    written = '0;
    written.tag = exchange.tag;
    write_context(0, exchange.index, written);
    wait_drained(10000.0);
    model.contexts[0][exchange.index] = written;
    model.counters[0][CNT_UPDATE_MISS] = model.counters[0][CNT_UPDATE_MISS] + 1;
    check_context(0, exchange.index);
    check_counters(0, 0, counter_count - 1);
  endtask

  // resets alone and together under traffic
  bit traffic_on = 0;

  task automatic keep_busy(int port, fpe_random source);
    while (traffic_on) begin
      if (lanes[port].pending.size() < 2)
        offer(next_frame(port, exchanges[port][source.below(2)], 16 * (1 + source.below(source.chance(20) ? 132 : 30))));
      #40;
    end
  endtask

  function automatic void assert_core_reset();
    core_rst_n = 0;
    for (int p = 0; p < ports; p++) begin
      lanes[p].cuts++;
      rx_frame_open[p] = 0;
    end
  endfunction

  function automatic void release_core_reset();
    core_rst_n = 1;
    for (int p = 0; p < ports; p++) begin
      lanes[p].epoch++;
      lanes[p].reset_release = $realtime;
      port_enabled[p] = 0;
      rx_frame_open[p] = 0;
    end
    model.clear_core();
  endfunction

  task automatic core_reset(real length, bit busy_probe);
    logic [15:0] status;
    logic [255:0] read_data;
    assert_core_reset();
    if (busy_probe) begin
      ring_once(REG_READ, 16'h0000, '0, status, read_data);
      if (status != STATUS_BUSY)
        fail($sformatf("register read during core reset answered %04h, expected BUSY", status));
    end else begin
      #(length);
    end
    release_core_reset();

    // firmware at once: the first accesses may be BUSY
    allow_busy = 1;
    wait_cleared();
    check_context(3, exchanges[3][0].index);
    reinstall_contexts();
    set_enables(4'hF);
    allow_busy = 0;
  endtask

  // a frame start or end on the receive side, or a failure when traffic has stopped
  task automatic wait_frame_edge(int port, bit open);
    realtime deadline;
    deadline = $realtime + 20000.0;
    while (rx_frame_open[port] != open && $realtime < deadline)
      #1;
    if (rx_frame_open[port] != open) begin
      if (open)
        $display("BENCH FAIL port %0d receive side stopped: no frame start for 20 us", port);
      else
        $display("BENCH FAIL port %0d receive side stopped: no frame end for 20 us", port);
      $finish;
    end
  endtask

  task automatic test_resets();
    fpe_random source;
    fpe_random traffic[4];
    fpe_exchange cleared_staging;
    logic [31:0] value;
    logic [15:0] status;
    logic [255:0] read_data;
    realtime start;
    source = new(seed * 104729 + 11);
    for (int p = 0; p < ports; p++)
      traffic[p] = new(seed * 31 + p);
    reset_tolerant = 1;
    start_block();
    install_common(24'hFFFFFF);
    set_enables(4'hF);
    traffic_on = 1;
    for (int p = 0; p < ports; p++)
      fork
        automatic int port = p;
        keep_busy(port, traffic[port]);
      join_none
    #1500;

    // each MAC reset alone, stepped across the crossing of a frame end
    for (int p = 0; p < ports; p++)
      for (int phase = 0; phase < 6; phase++) begin
        wait_frame_edge(p, 1);
        if (phase % 2 == 0)
          wait_frame_edge(p, 0);
        #(0.35 + phase * 1.0 + (phase % 2) * 23.0);
        mac_rst_n[p] = 0;
        lanes[p].cuts++;
        #50;
        mac_rst_n[p] = 1;
        lanes[p].epoch++;
        lanes[p].reset_release = $realtime;
        #400;
      end

    // ring reset across a request, then a request in the first cycle after release
    for (int phase = 0; phase < 3; phase++) begin
      fork
        begin
          int first;
          ring_send(make_packet(6'd0, REG_READ, 16'h0001, '0), 19, first);
        end
        begin
          repeat (3 + 6 * phase)
            @(posedge ring_clk);
          #0.5;
          ring_rst_n = 0;
          #50;
          ring_rst_n = 1;
        end
      join
      allow_busy = 1;
      ring_tolerant = 1;
      reg_read(REG_CONTROL, value);
      allow_busy = 0;
      ring_tolerant = 0;
      if (value != 32'hF)
        fail($sformatf("control %08h after a ring reset", value));
    end

    // core reset: once long with a request inside, then at the minimum length mid-frame
    core_reset(0.0, 1);
    for (int phase = 0; phase < 3; phase++) begin
      wait_frame_edge(phase, 1);
      #(5.3 + phase * 1.0);
      core_reset(50.0, 0);
      #1000;
    end

    // staged keys must not survive the core reset that follows
    ring_do(KEY_STAGE, 16'h0000, key_c1, read_data);
    ring_do(KEY_STAGE, 16'h0001, fpe_crypto::decrypt_start(key_c1), read_data);
    ring_do(KEY_STAGE, 16'h0002, key_c2, read_data);

    // all resets together at a random point of the traffic
    #(100.0 + source.below(2000));
    $display("all resets together at %0.1f ns", $realtime);
    core_rst_n = 0;
    ring_rst_n = 0;
    mac_rst_n = '0;
    for (int p = 0; p < ports; p++) begin
      lanes[p].cuts++;
      lanes[p].joint_cuts++;
      rx_frame_open[p] = 0;
    end
    #50;
    mac_rst_n = '1;
    ring_rst_n = 1;
    core_rst_n = 1;
    for (int p = 0; p < ports; p++) begin
      lanes[p].epoch++;
      lanes[p].reset_release = $realtime;
      port_enabled[p] = 0;
      rx_frame_open[p] = 0;
    end
    model.clear_core();
    allow_busy = 1;
    ring_tolerant = 1;
    wait_cleared();
    ring_tolerant = 0;
    reinstall_contexts();
    set_enables(4'hF);
    allow_busy = 0;
    ring_do(KEY_COMMIT, 16'h0007, '0, read_data);
    model.data_keys[7] = '0;
    model.tweak_keys[7] = '0;
    model.key_known[7] = 1;
    cleared_staging = new(8'h77, 32'h7700_0077, 1, 7, 64'h77, 24'hFFFFFF);
    write_context(0, cleared_staging.index, cleared_staging.entry());
    offer(next_frame(0, cleared_staging, 256));
    #4000;
    traffic_on = 0;
    wait_drained(30000.0);
    for (int p = 0; p < ports; p++) begin
      check_counters(p, 0, counter_count - 1);
      foreach (exchanges[p][k])
        check_context(p, exchanges[p][k].index);
    end
    check_context(0, cleared_staging.index);
  endtask

  // port enable written during the context clear and cleared again around the end of the clear
  int pulse_rounds = 0;
  int pulse_failures = 0;
  int pulse_taken_rounds = 0;

  function automatic int frames_in_flight(int port);
    int count;
    count = lanes[port].open_frame != null && lanes[port].open_frame.epoch == lanes[port].epoch;
    foreach (lanes[port].expected[k])
      if (lanes[port].expected[k].epoch == lanes[port].epoch)
        count++;
    return count;
  endfunction

  task automatic enable_pulse_round(int port, int step);
    packet_t response;
    bit complete;
    int enable_first;
    int disable_first;
    int errors_before;
    int offered_before;
    fpe_frame carried;
    int remaining;
    bit idle_seen;
    bit partial;
    logic [31:0] value;
    logic [15:0] enable_status;
    logic [15:0] disable_status;
    realtime deadline;
    string what;
    errors_before = errors;

    // back-to-back frames waiting at the MAC, more words than the receive fifo holds
    while (lanes[port].pending.size() < 4)
      offer(next_frame(port, exchanges[port][0], 16 * (1 + (step + lanes[port].pending.size()) % 4)));

    // the reset moves one core cycle a step against the fixed ring timing. the enable write executes 79 down to 57 ns
    // after the release and the disable 200 ns after it, from 20 core cycles after the clear end to 2 before it.
    @(posedge ring_clk);
    #0.5;
    fork
      begin
        #(5.0 + step);
        assert_core_reset();
        #200;
        release_core_reset();
        offered_before = lanes[port].frames_offered;
        carried = lanes[port].position > 0 ? lanes[port].current : null;
        port_enabled[port] = 1;
      end
      begin
        repeat (7)
          @(posedge ring_clk);
        ring_send(make_packet(6'd0, REG_WRITE, {8'h00, REG_CONTROL}, 256'(4'h1 << port)), 19, enable_first);
        ring_send(make_packet(6'd0, REG_WRITE, {8'h00, REG_CONTROL}, 256'h0), 19, disable_first);
      end
    join
    ring_collect(enable_first, 19, response, complete);
    enable_status = complete ? packet_word(response, 18) : 16'h0000;
    ring_collect(disable_first, 19, response, complete);
    disable_status = complete ? packet_word(response, 18) : 16'h0000;
    port_enabled[port] = 0;
    pulse_rounds++;
    what = $sformatf("port %0d step %0d", port, step);
    if (enable_status != STATUS_DONE || disable_status != STATUS_DONE)
      fail($sformatf("%s: enable write answered %04h, disable write %04h, expected DONE for both", what, enable_status,
                     disable_status));

    // status shows the port idle only once every frame that it took has left whole
    deadline = $realtime + 2000.0;
    idle_seen = 0;
    while (!idle_seen && $realtime < deadline && errors == errors_before) begin
      reg_read(REG_STATUS, value);
      remaining = frames_in_flight(port);
      partial = lanes[port].current != null && lanes[port].current != carried && lanes[port].position > 0;
      if (value[port] && (remaining > 0 || partial))
        fail($sformatf("%s: status %08h reads the port idle while %0d frames that it took have not left%s", what, value,
                       remaining, partial ? ", one of them taken in part" : ""));
      idle_seen = value[port];
    end
    if (errors == errors_before && !idle_seen)
      fail($sformatf("%s: %0d frames taken, %0d not left and status %08h not idle 2 us after the disable", what,
                     lanes[port].frames_offered - offered_before, frames_in_flight(port), value));
    if (lanes[port].frames_offered != offered_before)
      pulse_taken_rounds++;
    if (errors != errors_before)
      pulse_failures++;
  endtask

  task automatic test_enable_pulse();
    int port;
    for (int k = 0; k < 2; k++) begin
      port = (seed - 1 + 2 * k) % 4;
      for (int step = 0; step < 23; step++)
        enable_pulse_round(port, step);
    end
    $display("enable pulse after core reset: %0d rounds, %0d took a frame, %0d failed", pulse_rounds,
             pulse_taken_rounds, pulse_failures);

    // the sweep must reach both sides of the clear end, or it tested nothing
    if (pulse_taken_rounds == 0 || pulse_taken_rounds == pulse_rounds)
      fail($sformatf("%0d of %0d enable pulses took a frame: the disable never met the end of the clear from both sides",
                     pulse_taken_rounds, pulse_rounds));
  endtask

  // memory address lines, the context clear after core reset, and keys kept through it
  function automatic void one_bit_apart(int width, ref int values[$]);
    int all_ones;
    all_ones = (1 << width) - 1;
    values.delete();
    values.push_back(0);
    values.push_back(all_ones);
    for (int b = 0; b < width; b++) begin
      values.push_back(1 << b);
      values.push_back(all_ones ^ (1 << b));
    end
  endfunction

  task automatic test_memories();
    fpe_random source;
    int indices[$];
    int slots[$];
    context_t entry;
    key_t data_keys[$];
    key_t tweak_keys[$];
    fpe_exchange exchange;
    fpe_exchange users[$];
    source = new(seed * 6007 + 5);
    start_block();

    // a distinct key in slots one address bit apart
    one_bit_apart(6, slots);
    foreach (slots[k]) begin
      data_keys.push_back({source.next(), source.next(), source.next(), source.next()});
      tweak_keys.push_back({source.next(), source.next(), source.next(), source.next()});
      install_key(slots[k], data_keys[k], tweak_keys[k]);
    end

    // distinct entries one index bit apart on every port
    one_bit_apart(8, indices);
    for (int p = 0; p < ports; p++)
      foreach (indices[k]) begin
        entry = {source.next(), source.next(), source.next(), source.next()};
        write_context(p, indices[k], entry);
      end
    for (int p = 0; p < ports; p++)
      foreach (indices[k])
        check_context(p, indices[k]);

    // core reset alone at its minimum length clears every entry
    core_rst_n = 0;
    for (int p = 0; p < ports; p++)
      lanes[p].cuts++;
    #50;
    core_rst_n = 1;
    for (int p = 0; p < ports; p++) begin
      lanes[p].epoch++;
      lanes[p].reset_release = $realtime;
      port_enabled[p] = 0;
    end
    model.clear_core();
    allow_busy = 1;
    wait_cleared();
    allow_busy = 0;
    for (int p = 0; p < ports; p++)
      foreach (indices[k])
        check_context(p, indices[k]);

    // each slot used to encrypt on one port and to decrypt on the next
    foreach (slots[k]) begin
      exchange = new(8'h40 + k, {8'h3c, 24'h00a000 + 24'(k)}, 1, slots[k], 64'h2000 + 64'(k), 24'hFFFFFF);
      users.push_back(exchange);
      write_context(k % 4, exchange.index, exchange.entry());
      exchange = new(8'hC0 + k, {8'hc3, 24'h00b000 + 24'(k)}, 0, slots[k], 64'h3000 + 64'(k), 24'hFFFFFF);
      users.push_back(exchange);
      write_context((k + 1) % 4, exchange.index, exchange.entry());
    end
    set_enables(4'hF);
    foreach (users[k])
      offer(next_frame((k / 2 + k % 2) % 4, users[k], 48));
    wait_drained(20000.0);
    for (int p = 0; p < ports; p++)
      check_counters(p, 0, counter_count - 1);
  endtask

  // a request to this node right behind a cut packet
  task automatic test_ring_cuts();
    packet_t cuts[7];
    string names[7] = '{"REG_WRITE with hop 3", "CTX_READ with hop 3", "CTX_WRITE", "REG_WRITE", "KEY_STAGE",
                        "CTX_READ", "REG_READ"};
    packet_t response;
    bit complete;
    int first;
    int idle;
    int cases;
    int answered;
    logic [31:0] value;
    context_t entry;
    start_block();

    // values that no cut packet may change
    set_enables(4'h5);
    entry = {chance.next(), chance.next(), chance.next(), chance.next()};
    write_context(1, 8'h33, entry);

    cuts[0] = make_packet(6'd3, REG_WRITE, 16'h0000, 256'hA);
    cuts[1] = make_packet(6'd3, CTX_READ, 16'h0133, '0);
    cuts[2] = make_packet(6'd0, CTX_WRITE, 16'h0133, {chance.next(), chance.next(), chance.next(), chance.next()});
    cuts[3] = make_packet(6'd0, REG_WRITE, 16'h0000, 256'hA);
    cuts[4] = make_packet(6'd0, KEY_STAGE, 16'h0002, {chance.next(), chance.next(), chance.next(), chance.next()});
    // a cut read to this node may have begun its access before the cut, since its data is due in its own packet
    cuts[5] = make_packet(6'd0, CTX_READ, 16'h0133, '0);
    cuts[6] = make_packet(6'd0, REG_READ, 16'h0000, '0);
    cases = 0;
    answered = 0;

    // the idle gap turns with the cut length, so every kind meets 0, 1 and 2 idle cycles, and a read to this
    // node meets all three at every length
    for (int kind = 0; kind < 7; kind++)
      for (int count = 1; count < 8; count++)
        for (idle = 0; idle < 3; idle++) begin
          if (kind < 5 && idle != (count + kind) % 3)
            continue;
          #100;
          ring_send_cut(cuts[kind], count, idle, make_packet(6'd0, REG_READ, 16'h0000, '0), first);
          ring_collect(first, 19, response, complete);
          cases++;
          if (complete && packet_word(response, 18) == STATUS_DONE && response[271:16] == 256'h5)
            answered++;
          else
            fail($sformatf("control read behind a %s cut to %0d words, %0d idle cycles, answered %04h with data %08h",
                           names[kind], count, idle, packet_word(response, 18), response[47:16]));
        end
    $display("read behind a cut packet: %0d of %0d cases answered DONE with control", answered, cases);
    reg_read(REG_CONTROL, value);
    if (value != 32'h5)
      fail($sformatf("control %08h after cut writes, expected 00000005", value));
    check_context(1, 8'h33);
  endtask

  // a write stalled by a stopped core_clk, with a later request that carries data
  int stall_trials = 0;
  int stall_old = 0;
  int stall_new = 0;

  function automatic logic [255:0] marked_data(logic [3:0] nibble);
    logic [255:0] value;
    value = {chance.next(), chance.next(), chance.next(), chance.next()};
    for (int w = 0; w < 16; w++)
      value[16 * w +: 4] = nibble;
    return value;
  endfunction

  task automatic stall_trial(bit control_write, bit second_register, real restart_delay);
    context_t old_entry;
    context_t new_entry;
    context_t other_entry;
    context_t seen;
    logic [31:0] old_control;
    logic [31:0] new_control;
    logic [31:0] value;
    logic [255:0] second_data;
    logic [255:0] read_data;
    logic [15:0] status;
    logic [15:0] second_status;
    packet_t second;
    packet_t response;
    bit complete;
    int first;
    int port;
    int other_port;
    string what;
    string stalled_names[2] = '{"CTX_WRITE", "REG_WRITE of control"};
    string second_names[2] = '{"CTX_WRITE", "REG_WRITE"};
    port = stall_trials % 4;
    other_port = (stall_trials + stall_trials / 4) % 4;
    stall_trials++;

    // the value before, written with DONE
    old_control = stall_trials % 2 ? 32'h3 : 32'h5;
    new_control = stall_trials % 2 ? 32'h5 : 32'h3;
    old_entry = {chance.next(), chance.next(), chance.next(), chance.next()};
    new_entry = {chance.next(), chance.next(), chance.next(), chance.next()};
    if (control_write)
      reg_write(REG_CONTROL, old_control);
    else
      write_context(port, 8'h21, old_entry);
    #200;

    // the write meets a stopped core_clk
    core_clock_on = 0;
    #20;
    if (control_write)
      ring_once(REG_WRITE, {8'h00, REG_CONTROL}, {224'h0, new_control}, status, read_data);
    else
      ring_once(CTX_WRITE, {6'h00, 2'(port), 8'h21}, new_entry, status, read_data);
    if (status != STATUS_BUSY)
      fail($sformatf("write answered %04h with core_clk stopped, expected BUSY", status));

    // a second request with data, with core_clk started again before it or inside it
    second_data = marked_data(4'hC);
    if (second_register)
      second = make_packet(6'd0, REG_WRITE, {8'h00, REG_CLEAR}, second_data);
    else
      second = make_packet(6'd0, CTX_WRITE, {6'h00, 2'(other_port), 8'h22}, second_data);
    fork
      begin
        repeat (3)
          @(posedge ring_clk);
        ring_send(second, 19, first);
      end
      begin
        @(posedge ring_clk);
        #(restart_delay);
        core_clock_on = 1;
      end
    join
    ring_collect(first, 19, response, complete);
    second_status = packet_word(response, 18);
    #300;

    // the stalled write took its own data or none
    what = $sformatf("trial %0d (%s, then %s, core_clk back %0.1f ns after the edge 4 ring cycles before the second request)",
                     stall_trials, stalled_names[control_write], second_names[second_register], restart_delay);
    allow_busy = 1;
    if (control_write) begin
      reg_read(REG_CONTROL, value);
      if (value == old_control)
        stall_old++;
      else if (value == new_control)
        stall_new++;
      else
        fail($sformatf("%s: control %08h, written were %08h and %08h", what, value, old_control, new_control));
    end else begin
      ring_do(CTX_READ, {6'h00, 2'(port), 8'h21}, '0, read_data);
      seen = read_data;
      if (seen == old_entry)
        stall_old++;
      else if (seen == new_entry)
        stall_new++;
      else
        fail($sformatf("%s: entry %0d/21 holds %s, written were %s and %s", what, port, context_text(seen),
                       context_text(old_entry), context_text(new_entry)));
      model.contexts[port][8'h21] = seen;
    end

    // the second request itself, executed when DONE
    if (!second_register) begin
      other_entry = model.contexts[other_port][8'h22];
      ring_do(CTX_READ, {6'h00, 2'(other_port), 8'h22}, '0, read_data);
      seen = read_data;
      if (seen != second_data && (second_status == STATUS_DONE || seen != other_entry))
        fail($sformatf("%s: second write answered %04h left entry %0d/22 %s", what, second_status, other_port,
                       context_text(seen)));
      model.contexts[other_port][8'h22] = seen;
    end
    allow_busy = 0;
  endtask

  task automatic test_ring_stall();
    real delays[5] = '{5.0, 46.0, 72.0, 113.0, 187.0};
    start_block();

    // enables change under the test, and no frame is offered
    for (int p = 0; p < ports; p++)
      port_enabled[p] = 1;
    for (int kind = 0; kind < 4; kind++)
      foreach (delays[k])
        stall_trial(kind / 2, kind % 2, delays[k]);
    $display("stalled writes: %0d trials, %0d kept the old value, %0d took the new one", stall_trials, stall_old,
             stall_new);
  endtask

  // a tracked frame whose lookup waits at the key store, then a frame with no payload right behind it
  task automatic test_update_spacing();
    fpe_exchange straddling[4];
    fpe_exchange empty[4];
    fpe_frame frame;
    logic [15:0] status;
    logic [255:0] read_data;
    int idle;
    int late;
    start_block();
    install_key(1, key_a1, key_a2);
    install_key(2, key_b1, key_b2);
    for (int p = 0; p < ports; p++) begin
      straddling[p] = new(8'h21, {8'h71, 24'(p)}, p % 2, 1 + p % 2, 64'h4000 * (p + 1), 24'hFFFFFF);
      empty[p] = new(8'h22, {8'h72, 24'(p)}, (p + 1) % 2, 2 - p % 2, 64'h5000 * (p + 1), 24'hFFFFFF);
      write_context(p, straddling[p].index, straddling[p].entry());
      write_context(p, empty[p].index, empty[p].entry());
    end
    set_enables(4'hF);

    // frame A on every port, so that one lookup waits three cycles at the key store, and frame B on one port. the
    // second pass adds a key commit whose ring request leads the frames by 173 to 195 ns, which in this bench brings
    // it to the key store with the lookups, for the fourth cycle.
    for (int trial = 0; trial < 72; trial++) begin
      late = trial < 48 ? (trial / 12) % 4 : (trial / 6) % 4;
      idle = trial < 48 ? (trial / 4) % 3 : trial % 3;
      if (trial >= 48) begin
        fork
          ring_once(KEY_COMMIT, 16'h0009, '0, status, read_data);
        join_none
        #(173.0 + (trial * 7) % 23);
      end
      @(posedge mac_clk[0]);
      #1.5;
      for (int p = 0; p < ports; p++)
        offer(exchange_frame(p, straddling[p], 32'h1F0, 32));
      frame = exchange_frame(late, empty[late], 32'h0, 0);
      frame.gap_before = idle;
      offer(frame);
      wait_drained(5000.0);
    end
    for (int p = 0; p < ports; p++) begin
      check_counters(p, 0, counter_count - 1);
      check_context(p, straddling[p].index);
      check_context(p, empty[p].index);
    end
  endtask

  // CRC field in the order of IEEE 802.3, with the bench's own routine held to the standard's check value
  task automatic test_crc_order();
    fpe_frame frame;
    fpe_frame seen;
    fpe_exchange exchange;
    logic [31:0] value;
    word_t crc;
    word_t field;
    string text;
    text = "123456789";
    frame = new();
    for (int k = 0; k < 9; k++)
      frame.bytes.push_back(text[k]);
    repeat (4)
      frame.bytes.push_back(8'h00);
    crc = frame.crc_over(9);
    frame.seal();
    if (crc != 32'hCBF43926 || {frame.bytes[9], frame.bytes[10], frame.bytes[11], frame.bytes[12]} != 32'h2639F4CB)
      fail($sformatf("bench CRC of '123456789' is %08h carried as %02h %02h %02h %02h, expected cbf43926 as 26 39 f4 cb",
                     crc, frame.bytes[9], frame.bytes[10], frame.bytes[11], frame.bytes[12]));

    // a tracked frame on port 0, and the same frame on port 1, where it misses
    start_block();
    install_key(1, key_a1, key_a2);
    exchange = new(8'h3b, 32'h6e00_4410, 1, 1, 64'h0000_0000_0002_7100, 24'hFFFFFF);
    write_context(0, exchange.index, exchange.entry());
    set_enables(4'h3);
    captured.delete();
    capture_port = 0;
    frame = exchange_frame(0, exchange, 32'h3B30, 128);
    offer(frame);
    offer(exchange_frame(1, exchange, 32'h3B30, 128));
    wait_drained(10000.0);
    capture_port = -1;

    for (int p = 0; p < 2; p++) begin
      reg_read(8'(8'h10 + 16 * p + CNT_CRC_ERROR), value);
      if (value != 0)
        fail($sformatf("port %0d counted %0d crc_error for a frame with a good CRC in IEEE 802.3 order", p, value));
    end
    reg_read(8'(8'h10 + CNT_ENCRYPTED), value);
    if (value != 1)
      fail($sformatf("port 0 encrypted %0d frames, expected the one tracked frame", value));

    // the field sent, against the CRC of the bytes sent
    seen = new();
    seen.bytes = captured;
    if (seen.bytes.size() != frame.bytes.size()) begin
      fail($sformatf("port 0 sent %0d bytes for a frame of %0d", seen.bytes.size(), frame.bytes.size()));
    end else begin
      crc = seen.crc_over(seen.bytes.size() - 4);
      field = {seen.bytes[152], seen.bytes[153], seen.bytes[154], seen.bytes[155]};
      $display("tracked frame at offset 3b30: CRC %08h, field sent %08h", crc, field);
      if (field != {crc[7:0], crc[15:8], crc[23:16], crc[31:24]})
        fail($sformatf("tracked frame at offset 3b30 left with CRC field %08h, expected %02h%02h%02h%02h (C %08h, C[7:0] first)",
                       field, crc[7:0], crc[15:8], crc[23:16], crc[31:24], crc));
      if (seen.word(3) == frame.word(3) && seen.word(4) == frame.word(4))
        fail("tracked frame at offset 3b30 left with its first block in clear");
    end
    check_counters(0, 0, counter_count - 1);
    check_counters(1, 0, counter_count - 1);
  endtask

  // IEEE Std 1619-2007, Annex B, vector 10: ciphertext of bytes 0 to 255 twice, data unit ff
  localparam logic [4095:0] VECTOR10_CIPHER = {
    256'h1c3b3a102f770386e4836c99e370cf9bea00803f5e482357a4ae12d414a3e63b,
    256'h5d31e276f8fe4a8d66b317f9ac683f44680a86ac35adfc3345befecb4bb188fd,
    256'h5776926c49a3095eb108fd1098baec70aaa66999a72a82f27d848b21d4a741b0,
    256'hc5cd4d5fff9dac89aeba122961d03a757123e9870f8acf1000020887891429ca,
    256'h2a3e7a7d7df7b10355165c8b9a6d0a7de8b062c4500dc4cd120c0f7418dae3d0,
    256'hb5781c34803fa75421c790dfe1de1834f280d7667b327f6c8cd7557e12ac3a0f,
    256'h93ec05c52e0493ef31a12d3d9260f79a289d6a379bc70c50841473d1a8cc81ec,
    256'h583e9645e07b8d9670655ba5bbcfecc6dc3966380ad8fecb17b6ba02469a020a,
    256'h84e18e8f84252070c13e9f1f289be54fbc481457778f616015e1327a02b140f1,
    256'h505eb309326d68378f8374595c849d84f4c333ec4423885143cb47bd71c5edae,
    256'h9be69a2ffeceb1bec9de244fbe15992b11b77c040f12bd8f6a975a44a0f90c29,
    256'ha9abc3d4d893927284c58754cce294529f8614dcd2aba991925fedc4ae74ffac,
    256'h6e333b93eb4aff0479da9a410e4450e0dd7ae4c6e2910900575da401fc07059f,
    256'h645e8b7e9bfdef33943054ff84011493c27b3429eaedb4ed5376441a77ed4385,
    256'h1ad77f16f541dfd269d50d6a5f14fb0aab1cbb4c1550be97f7ab4066193c4caa,
    256'h773dad38014bd2092fa755c824bb5e54c4f36ffda9fcea70b9c6e693e148c151
  };

  // vector 11: the same with data unit ffff
  localparam logic [4095:0] VECTOR11_CIPHER = {
    256'h77a31251618a15e6b92d1d66dffe7b50b50bad552305ba0217a610688eff7e11,
    256'he1d0225438e093242d6db274fde801d4cae06f2092c728b2478559df58e837c2,
    256'h469ee4a4fa794e4bbc7f39bc026e3cb72c33b0888f25b4acf56a2a9804f1ce6d,
    256'h3d6e1dc6ca181d4b546179d55544aa7760c40d06741539c7e3cd9d2f6650b201,
    256'h3fd0eeb8c2b8e3d8d240ccae2d4c98320a7442e1c8d75a42d6e6cfa4c2eca179,
    256'h8d158c7aecdf82490f24bb9b38e108bcda12c3faf9a21141c3613b58367f922a,
    256'haa26cd22f23d708dae699ad7cb40a8ad0b6e2784973dcb605684c08b8d6998c6,
    256'h9aac049921871ebb65301a4619ca80ecb485a31d744223ce8ddc2394828d6a80,
    256'h470c092f5ba413c3378fa6054255c6f9df4495862bbb3287681f931b687c888a,
    256'hbf844dfc8fc28331e579928cd12bd2390ae123cf03818d14dedde5c0c24c8ab0,
    256'h18bfca75ca096f2d531f3d1619e785f1ada437cab92e980558b3dce1474afb75,
    256'hbfedbf8ff54cb2618e0244c9ac0d3c66fb51598cd2db11f9be39791abe447c63,
    256'h094f7c453b7ff87cb5bb36b7c79efb0872d17058b83b15ab0866ad8a58656c5a,
    256'h7e20dbdf308b2461d97c0ec0024a2715055249cf3b478ddd4740de654f75ca68,
    256'h6e0d7345c69ed50cdc2a8b332b1f8824108ac937eb050585608ee734097fc090,
    256'h54fbff89eeaeea791f4a7ab1f9868294a4f9e27b42af8100cb9d59cef9645803
  };

  key_t vector_key1 = 256'h2718281828459045235360287471352662497757247093699959574966967627;
  key_t vector_key2 = 256'h3141592653589793238462643383279502884197169399375105820974944592;

  function automatic fpe_frame vector_frame(int port, fpe_exchange exchange, logic [31:0] offset, int first, int count,
                                            bit cipher);
    fpe_frame frame;
    frame = exchange_frame(port, exchange, offset, count);
    for (int k = 0; k < count; k++)
      frame.bytes[24 + k] = cipher ? VECTOR10_CIPHER[4095 - 8 * (first + k) -: 8] : 8'(first + k);
    frame.seal();
    return frame;
  endfunction

  // IEEE 1619 vectors 10 to 14 through every port, both directions
  task automatic test_vectors();
    fpe_exchange exchange;
    fpe_exchange encrypting[4][$];
    fpe_exchange decrypting[4];
    fpe_frame frame;
    fpe_frame expected;
    logic [63:0] units[5] = '{64'hff, 64'hffff, 64'hffffff, 64'hffffffff, 64'hffffffffff};
    int cuts[3] = '{48, 256, 464};

    // the bench's own model against the typed vector
    exchange = new(8'h10, 32'h01020304, 1, 5, 64'hff, 24'h000200);
    model.data_keys[5] = vector_key1;
    model.tweak_keys[5] = vector_key2;
    model.key_known[5] = 1;
    model.contexts[0][8'h10] = exchange.entry();
    frame = vector_frame(0, exchange, 0, 0, 512, 0);
    frame.port = 0;
    expected = model.expect_frame(frame);
    for (int k = 0; k < 512; k++)
      if (expected.bytes[24 + k] != VECTOR10_CIPHER[4095 - 8 * k -: 8]) begin
        $display("BENCH FAIL the bench's XTS model misses IEEE 1619 vector 10 at byte %0d", k);
        $finish;
      end
    exchange.lba = 64'hffff;
    model.contexts[0][8'h10] = exchange.entry();
    expected = model.expect_frame(frame);
    for (int k = 0; k < 512; k++)
      if (expected.bytes[24 + k] != VECTOR11_CIPHER[4095 - 8 * k -: 8]) begin
        $display("BENCH FAIL the bench's XTS model misses IEEE 1619 vector 11 at byte %0d", k);
        $finish;
      end
    exchange.lba = 64'hff;
    exchange.encrypt = 0;
    model.contexts[0][8'h10] = exchange.entry();
    frame = vector_frame(0, exchange, 0, 0, 512, 1);
    expected = model.expect_frame(frame);
    for (int k = 0; k < 512; k++)
      if (expected.bytes[24 + k] != 8'(k)) begin
        $display("BENCH FAIL the bench's XTS model does not decrypt IEEE 1619 vector 10 at byte %0d", k);
        $finish;
      end
    lanes[0].serial = 0;

    start_block();
    install_key(5, vector_key1, vector_key2);
    for (int p = 0; p < ports; p++) begin
      exchange = new(8'h10, {8'h0a, 24'h0b0c00 + 24'(p)}, 1, 5, units[p], 24'h000200);
      encrypting[p].push_back(exchange);
      if (p == 0) begin
        exchange = new(8'h14, {8'h0a, 24'h0b0c14}, 1, 5, units[4], 24'h000200);
        encrypting[p].push_back(exchange);
      end
      exchange = new(8'h20, {8'h0d, 24'h0e0f00 + 24'(p)}, 0, 5, 64'hff, 24'h000400);
      decrypting[p] = exchange;
      foreach (encrypting[p][k])
        write_context(p, encrypting[p][k].index, encrypting[p][k].entry());
      write_context(p, decrypting[p].index, decrypting[p].entry());
    end
    set_enables(4'hF);

    // whole data units, then the same unit cut into two frames
    for (int p = 0; p < ports; p++) begin
      foreach (encrypting[p][k])
        offer(vector_frame(p, encrypting[p][k], 0, 0, 512, 0));
      offer(vector_frame(p, decrypting[p], 0, 0, 512, 1));
      offer(vector_frame(p, encrypting[p][0], 0, 0, cuts[p % 3], 0));
      offer(vector_frame(p, encrypting[p][0], 32'(cuts[p % 3]), cuts[p % 3], 512 - cuts[p % 3], 0));
      offer(vector_frame(p, decrypting[p], 32'(cuts[p % 3]), cuts[p % 3], 512 - cuts[p % 3], 1));
    end
    wait_drained(30000.0);
    for (int p = 0; p < ports; p++) begin
      check_counters(p, 0, counter_count - 1);
      foreach (encrypting[p][k])
        check_context(p, encrypting[p][k].index);
      check_context(p, decrypting[p].index);
    end
  endtask

  // counter events of tracked frames cut by a MAC reset
  task automatic test_receive_edges();
    fpe_exchange exchange;
    fpe_exchange untracked;
    fpe_frame frame;
    logic [31:0] counts[COUNTERS];
    int trials;
    reset_tolerant = 1;
    start_block();
    install_key(1, key_a1, key_a2);
    exchange = new(8'h11, 32'h5a01_0203, 1, 1, 64'h1000, 24'hFFFFFF);
    write_context(0, exchange.index, exchange.entry());
    set_enables(4'h1);

    // the last item of these frames is counted 25 to 30 core cycles after their last word at the pins. the reset
    // steps across that window one core cycle at a time, in three passes, because the MAC clock phase moves it.
    trials = 0;
    for (int pass = 0; pass < 3; pass++)
      for (int delay = 20; delay < 36; delay++) begin
        frame = next_frame(0, exchange, 32);
        frame.eof = 3'd3;
        frame.gap_before = pass;
        offer(frame);
        do begin
          @(posedge mac_clk[0]);
          #0.1;
        end while (lanes[0].pending.size() != 0 || lanes[0].current != null);

        repeat (delay)
          @(posedge core_clk);
        #0.5;
        mac_rst_n[0] = 0;
        lanes[0].cuts++;
        #50;
        mac_rst_n[0] = 1;
        lanes[0].epoch++;
        lanes[0].reset_release = $realtime;
        trials++;
        #150;
      end

    // an untracked frame at the end settles the frames that the resets dropped
    untracked = new(8'h12, 32'h5a01_0203, 1, 1, 64'h1000, 24'hFFFFFF);
    offer(next_frame(0, untracked, 32));
    wait_drained(5000.0);

    for (int n = 0; n < counter_count; n++)
      reg_read(8'(8'h10 + n), counts[n]);
    $display("%0d resets: %0d frames, %0d encrypted, %0d abort, %0d passed", trials, counts[CNT_FRAMES],
             counts[CNT_ENCRYPTED], counts[CNT_ABORT], counts[CNT_PASSED]);
    if (counts[CNT_ABORT] != counts[CNT_ENCRYPTED] || counts[CNT_DECRYPTED] != 0)
      fail($sformatf("abort counted %0d times for %0d encrypted and %0d decrypted frames, all tracked with an abort code",
                     counts[CNT_ABORT], counts[CNT_ENCRYPTED], counts[CNT_DECRYPTED]));
    if (counts[CNT_PASSED] != 1 || counts[CNT_FRAMES] != counts[CNT_ENCRYPTED] + counts[CNT_PASSED])
      fail($sformatf("frames %0d, encrypted %0d, passed %0d after one untracked frame", counts[CNT_FRAMES],
                     counts[CNT_ENCRYPTED], counts[CNT_PASSED]));

    // the sweep must have crossed the last item, or it tested nothing
    if (counts[CNT_ENCRYPTED] == 0 || counts[CNT_ENCRYPTED] >= 32'(trials))
      fail($sformatf("%0d of %0d frames counted: the resets never met the end of a frame", counts[CNT_ENCRYPTED],
                     trials));
  endtask

  // data units whose number carries out of its low 32 bits inside a frame
  task automatic offer_twice(int port, fpe_exchange exchange, logic [31:0] offset, int payload);
    // consecutive tracked frames take the engine's two descriptor slots in turn, so each case reaches both
    offer(exchange_frame(port, exchange, offset, payload));
    offer(exchange_frame(port, exchange, offset, payload));
  endtask

  task automatic test_engine_edges();
    fpe_exchange edges[4][$];
    fpe_exchange exchange;
    start_block();
    install_key(1, key_a1, key_a2);
    install_key(2, key_b1, key_b2);

    // carry taken with the descriptor, at a tweak reload, out of all 64 bits and after the offset add
    for (int p = 0; p < ports; p++) begin
      exchange = new(8'h61, {8'h2b, 24'h00f000 + 24'(p)}, 1, 1, {32'(p + 1), 32'hFFFF_FFFF}, 24'hFFFFFF);
      edges[p].push_back(exchange);
      exchange = new(8'h62, {8'h2c, 24'h00f100 + 24'(p)}, 0, 2, {32'(p + 7), 32'hFFFF_FFFE}, 24'hFFFFFF);
      edges[p].push_back(exchange);
      exchange = new(8'h63, {8'h2d, 24'h00f200 + 24'(p)}, p % 2, 1, 64'hFFFF_FFFF_FFFF_FFFF, 24'hFFFFFF);
      edges[p].push_back(exchange);
      exchange = new(8'h64, {8'h2e, 24'h00f300 + 24'(p)}, (p + 1) % 2, 2, {32'(p + 3), 32'hFFFF_FF80}, 24'hFFFFFF);
      edges[p].push_back(exchange);
      foreach (edges[p][k])
        write_context(p, edges[p][k].index, edges[p][k].entry());
    end
    set_enables(4'hF);

    for (int p = 0; p < ports; p++) begin
      offer_twice(p, edges[p][0], 32'h0000_0000, 1024);
      offer_twice(p, edges[p][0], 32'h0000_01F0, 32);
      offer_twice(p, edges[p][1], 32'h0000_0000, 1536);
      offer_twice(p, edges[p][2], 32'h0000_0000, 1024);
      offer_twice(p, edges[p][2], 32'h0000_01E0, 48);
      offer_twice(p, edges[p][3], 32'h0000_FFE0, 64);
      offer_twice(p, edges[p][3], 32'h0000_FE00, 2112);
    end
    wait_drained(40000.0);

    for (int p = 0; p < ports; p++) begin
      check_counters(p, 0, counter_count - 1);
      foreach (edges[p][k])
        check_context(p, edges[p][k].index);
    end
  endtask

  // short frames that each cross a data unit boundary, back to back; the rate is judged by
  // tests/straddle_rate against the offered load
  task automatic test_straddle_rate();
    int straddle;
    int payload;
    real worst;
    real span;
    real rate;
    straddle = 1;
    payload = 48;
    void'($value$plusargs("straddle=%d", straddle));
    void'($value$plusargs("payload=%d", payload));
    start_block();
    install_common(24'hFFFFFF);

    // from 16 bytes ahead of a boundary a short frame needs two tweaks, from the boundary itself one
    for (int p = 0; p < ports; p++)
      for (int k = 0; k < 500; k++)
        offer(exchange_frame(p, exchanges[p][k % 2], 32'(512 * (k + 1) - (straddle ? 16 : 0)), payload));
    set_enables(4'hF);
    wait_drained(80000.0);

    worst = 1.0e9;
    for (int p = 0; p < ports; p++) begin
      span = lanes[p].last_accept - lanes[p].first_accept;
      rate = span > 0 ? lanes[p].accepted_words * 64.0 / span : 0.0;
      $display("port %0d: %0d words in %0.1f ns, %0.3f Gb/s", p, lanes[p].accepted_words, span, rate);
      if (span < 20000.0)
        fail($sformatf("port %0d measured over %0.1f ns, less than 20 us", p, span));
      if (rate < worst)
        worst = rate;
    end
    $display("straddle %0d, payload %0d, gap %0d: lowest port rate %0.3f Gb/s", straddle, payload, frame_gap, worst);
  endtask

  // one process for each run keeps the generated code in pieces
  bit run_known = 0;

  initial begin
    wait (options_ready);
    if (test_name == "workload") begin
      run_known = 1;
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "random") begin
      run_known = 1;
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "ring") begin
      run_known = 1;
      test_ring();
      test_ring_stall();
      test_ring_cuts();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "ctx_order") begin
      run_known = 1;
      test_ctx_order();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "resets") begin
      run_known = 1;
      test_resets();
      test_enable_pulse();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "memories") begin
      run_known = 1;
      test_memories();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "vectors") begin
      run_known = 1;
      test_crc_order();
      test_vectors();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "receive_edges") begin
      run_known = 1;
      test_receive_edges();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "straddle_rate") begin
      run_known = 1;
      test_straddle_rate();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "engine_edges") begin
      run_known = 1;
      test_engine_edges();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    if (test_name == "update_spacing") begin
      run_known = 1;
      test_update_spacing();
      finish_run();
    end
  end

  initial begin
    wait (options_ready);
    #1;
    if (!run_known) begin
      $display("BENCH FAIL unknown run %s", test_name);
      $finish;
    end
  end

  // watchdog
  initial begin
    real limit;
    wait (options_ready);
    limit = 400000.0;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    $display("ERROR watchdog: run %s still going after %0.0f ns", test_name, limit);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    string mac_speed;
    for (int p = 0; p < ports; p++)
      lanes[p] = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("tx_throttle=%d", tx_throttle));
    void'($value$plusargs("tx_ready=%d", tx_ready_percent));
    void'($value$plusargs("frame_gap=%d", frame_gap));
    if ($value$plusargs("mac=%s", mac_speed) && mac_speed == "slow")
      mac_period_fs = '{4706353, 4706200, 4706300, 4706100};
    // one frequency and phase on every port, so that frames offered together meet at the key store
    if ($value$plusargs("mac=%s", mac_speed) && mac_speed == "aligned") begin
      mac_period_fs = '{4705000, 4705000, 4705000, 4705000};
      mac_phase_ns = '{0.41, 0.41, 0.41, 0.41};
    end
    chance = new(seed);
    if (self_test() != 0) begin
      $display("BENCH FAIL the bench's AES model fails FIPS 197 C.3");
      $finish;
    end
    options_ready = 1;
    $display("run %s seed %0d core %0.3f ns mac %0d %0d %0d %0d fs", test_name, seed, core_period,
             mac_period_fs[0], mac_period_fs[1], mac_period_fs[2], mac_period_fs[3]);
  end

endmodule
