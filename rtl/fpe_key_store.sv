module fpe_key_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   port_request,
  input  logic [3:0]   port_read,
  input  logic [3:0]   port_encrypt,
  input  logic [23:0]  port_slot,
  output logic [3:0]   port_grant,
  output logic [3:0]   port_beat0,
  output logic [3:0]   port_beat1,
  output logic [255:0] tweak_key,
  output logic [255:0] data_key,

  input  logic         stage_valid,
  input  logic [1:0]   stage_select,
  input  logic [255:0] stage_data,
  input  logic         commit_valid,
  input  logic [5:0]   commit_slot,
  output logic         commit_grant,
  output logic         busy
);

  // staging registers
  logic [255:0] stage_encrypt;
  logic [255:0] stage_decrypt;
  logic [255:0] stage_tweak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_encrypt <= '0;
      stage_decrypt <= '0;
      stage_tweak   <= '0;
    end else if (stage_valid) begin
      if (stage_select == 2'd0)
        stage_encrypt <= stage_data;
      if (stage_select == 2'd1)
        stage_decrypt <= stage_data;
      if (stage_select == 2'd2)
        stage_tweak <= stage_data;
    end
  end

  // per-port spacing keeps a port's beats and response fields apart
  logic [1:0] port_hold [4];
  logic [4:0] eligible;
  logic       first_read;

  always_comb begin
    for (int p = 0; p < 4; p++)
      eligible[p] = port_request[p] & (port_hold[p] == 2'd0);
    // a commit must not meet the second read of the lookup granted just before
    eligible[4] = commit_valid & !first_read;
  end

  // round robin over four ports and the commit, starting after the last grant
  logic [4:0] last_grant;
  logic [4:0] after_last;
  logic [4:0] preferred;
  logic [4:0] grant;

  always_comb begin
    for (int i = 0; i < 5; i++)
      after_last[i] = (last_grant & ((5'd1 << i) - 5'd1)) != 5'd0;
  end

  assign preferred = eligible & after_last;
  assign grant     = (preferred != 5'd0) ? (preferred & (~preferred + 5'd1)) : (eligible & (~eligible + 5'd1));

  assign port_grant   = grant[3:0];
  assign commit_grant = grant[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 5'b10000;
      for (int p = 0; p < 4; p++)
        port_hold[p] <= '0;
    end else begin
      if (grant != 5'd0)
        last_grant <= grant;
      for (int p = 0; p < 4; p++) begin
        if (grant[p])
          port_hold[p] <= 2'd3;
        else if (port_hold[p] != 2'd0)
          port_hold[p] <= port_hold[p] - 2'd1;
      end
    end
  end

  // granted lookup
  logic       grant_read;
  logic       grant_encrypt;
  logic [5:0] grant_slot;

  always_comb begin
    grant_read    = 1'b0;
    grant_encrypt = 1'b0;
    grant_slot    = commit_slot;
    for (int p = 0; p < 4; p++) begin
      if (grant[p]) begin
        grant_read    = port_read[p];
        grant_encrypt = port_encrypt[p];
        grant_slot    = port_slot[6*p +: 6];
      end
    end
  end

  // edge 4 tweak read, edge 5 data key read
  logic [3:0] first_port;
  logic       first_encrypt;
  logic [5:0] first_slot;
  logic [3:0] second_port;
  logic       second_read;
  logic       second_encrypt;
  logic [3:0] third_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_port     <= '0;
      first_read     <= 1'b0;
      first_encrypt  <= 1'b0;
      first_slot     <= '0;
      second_port    <= '0;
      second_read    <= 1'b0;
      second_encrypt <= 1'b0;
      third_port     <= '0;
    end else begin
      first_port     <= grant[3:0];
      first_read     <= (grant[3:0] != 4'd0) & grant_read;
      first_encrypt  <= grant_encrypt;
      first_slot     <= grant_slot;
      second_port    <= first_port;
      second_read    <= first_read;
      second_encrypt <= first_encrypt;
      third_port     <= second_port;
    end
  end

  assign port_beat0 = second_port;
  assign port_beat1 = third_port;
  assign busy       = (first_port != 4'd0) | (second_port != 4'd0) | (third_port != 4'd0);

  // key memories
  logic         tweak_enable;
  logic         encrypt_enable;
  logic         decrypt_enable;
  logic [5:0]   data_address;
  logic [255:0] tweak_rdata;
  logic [255:0] encrypt_rdata;
  logic [255:0] decrypt_rdata;

  assign tweak_enable   = commit_grant | ((grant[3:0] != 4'd0) & grant_read);
  assign encrypt_enable = commit_grant | (first_read & first_encrypt);
  assign decrypt_enable = commit_grant | (first_read & !first_encrypt);
  assign data_address   = commit_grant ? commit_slot : first_slot;

  fpe_ram_64x256 enc_ram (
    .clk   (clk),
    .ce    (encrypt_enable),
    .we    (commit_grant),
    .addr  (data_address),
    .wdata (stage_encrypt),
    .rdata (encrypt_rdata)
  );

  fpe_ram_64x256 dec_ram (
    .clk   (clk),
    .ce    (decrypt_enable),
    .we    (commit_grant),
    .addr  (data_address),
    .wdata (stage_decrypt),
    .rdata (decrypt_rdata)
  );

  fpe_ram_64x256 twk_ram (
    .clk   (clk),
    .ce    (tweak_enable),
    .we    (commit_grant),
    .addr  (grant_slot),
    .wdata (stage_tweak),
    .rdata (tweak_rdata)
  );

  // key data registered at the key store, zero for a miss
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tweak_key <= '0;
      data_key  <= '0;
    end else begin
      tweak_key <= first_read ? tweak_rdata : '0;
      if (!second_read)
        data_key <= '0;
      else if (second_encrypt)
        data_key <= encrypt_rdata;
      else
        data_key <= decrypt_rdata;
    end
  end

  // the commit writes all three memories in one cycle and never meets a lookup's second read
  assert property (@(posedge clk) disable iff (!rst_n) !(commit_grant & first_read));

endmodule
