module fpe_gate_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] mac_rst_n,
  input  logic [3:0] partition_idle,
  input  logic [3:0] ctx_ready,
  input  logic [3:0] ctx_busy,
  input  logic       keys_busy,
  input  logic [3:0] ctx_pending,
  input  logic       keys_pending,
  input  logic       counters_pending,

  input  logic       control_write,
  input  logic [3:0] control_wdata,
  output logic [3:0] control,
  output logic [7:0] status,
  output logic [3:0] cfg_enable,

  output logic [3:0] port_open,
  output logic [3:0] ctx_open,
  output logic       keys_open,
  output logic       counters_open
);

  // port enables
  always_ff @(posedge clk) begin
    if (!rst_n)
      control <= '0;
    else if (control_write)
      control <= control_wdata;
  end

  logic [3:0] idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle       <= '0;
      cfg_enable <= '0;
    end else begin
      idle       <= partition_idle;
      cfg_enable <= control & ctx_ready;
    end
  end

  assign status = {ctx_ready, idle};

  // a partition keeps its clock through a MAC reset and a few cycles after it, because both sides of its FIFOs must clear
  logic [3:0] mac_running;
  logic [2:0] mac_hold [4];
  logic [3:0] mac_reset_active;

  fpe_sync #(.WIDTH(4)) u_mac_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (mac_rst_n),
    .sync_out (mac_running)
  );

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n)
        mac_hold[i] <= 3'd7;
      else if (!mac_running[i])
        mac_hold[i] <= 3'd7;
      else if (mac_hold[i] != 3'd0)
        mac_hold[i] <= mac_hold[i] - 3'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++)
      mac_reset_active[i] = !mac_running[i] | (mac_hold[i] != 3'd0);
  end

  // A port's gate stays open for four cycles after its enable falls: the
  // partition registers cfg_enable, and its idle flag falls two edges after
  // that and is registered here, so the flag shows the partition's answer
  // before the gate can close.
  logic [2:0] enable_hold [4];
  logic [3:0] enable_held;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n)
        enable_hold[i] <= 3'd0;
      else if (control[i] & ctx_ready[i])
        enable_hold[i] <= 3'd4;
      else if (enable_hold[i] != 3'd0)
        enable_hold[i] <= enable_hold[i] - 3'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++)
      enable_held[i] = enable_hold[i] != 3'd0;
  end

  // gate enables, open after reset
  logic [3:0] port_next;
  logic [3:0] ctx_next;
  logic       keys_next;
  logic       counters_next;
  logic [3:0] counters_tail;

  assign port_next     = (control & ctx_ready) | enable_held | ~idle | mac_reset_active;
  assign ctx_next      = port_next | port_open | ~ctx_ready | ctx_pending | ctx_busy;
  assign keys_next     = (|ctx_next) | keys_pending | keys_busy;
  assign counters_next = (|port_next) | (|port_open) | (counters_tail != 4'd0) | counters_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open     <= '1;
      ctx_open      <= '1;
      keys_open     <= 1'b1;
      counters_open <= 1'b1;
      counters_tail <= 4'd8;
    end else begin
      port_open     <= port_next;
      ctx_open      <= ctx_next;
      keys_open     <= keys_next;
      counters_open <= counters_next;
      // events of the last frames are still on their way to the counters
      if (|port_open)
        counters_tail <= 4'd8;
      else if (counters_tail != 4'd0)
        counters_tail <= counters_tail - 4'd1;
    end
  end

endmodule
