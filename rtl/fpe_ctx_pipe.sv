module fpe_ctx_pipe (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  input  logic         req_update,
  input  logic [7:0]   req_index,
  input  logic [31:0]  req_tag,
  input  logic [23:0]  req_offset,
  input  logic [23:0]  req_length,

  output logic         rsp_valid,
  output logic         rsp_last,
  output logic         rsp_hit,
  output logic         rsp_encrypt,
  output logic [63:0]  rsp_lba,
  output logic [23:0]  rsp_length,
  output logic [255:0] rsp_key,

  output logic         key_request,
  output logic         key_read,
  output logic         key_encrypt,
  output logic [5:0]   key_slot,
  input  logic         key_grant,
  input  logic         key_beat0,
  input  logic         key_beat1,
  input  logic [255:0] key_tweak,
  input  logic [255:0] key_data,

  input  logic         ring_valid,
  input  logic         ring_write,
  input  logic [7:0]   ring_index,
  input  logic [255:0] ring_wdata,
  output logic         ring_accept,
  output logic         ring_done,
  output logic [255:0] ring_rdata,

  output logic         evt_out_of_order,
  output logic         evt_update_miss,
  output logic         init_done,
  output logic         busy
);

  // operation kinds after the memory port
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_RING   = 2'd2;

  // request capture at edge 1
  logic        request_valid;
  logic        request_update;
  logic [7:0]  request_index;
  logic [31:0] request_tag;
  logic [23:0] request_offset;
  logic [23:0] request_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      request_update <= 1'b0;
      request_index  <= '0;
      request_tag    <= '0;
      request_offset <= '0;
      request_length <= '0;
    end else begin
      request_valid  <= req_valid;
      request_update <= req_update;
      request_index  <= req_index;
      request_tag    <= req_tag;
      request_offset <= req_offset;
      request_length <= req_length;
    end
  end

  // pending write of the last update
  logic         buffer_valid;
  logic         buffer_pending;
  logic [7:0]   buffer_index;
  logic [255:0] buffer_data;

  // stage registers behind the memory
  logic        read_valid;
  logic [1:0]  read_kind;
  logic [7:0]  read_index;
  logic [31:0] read_tag;
  logic [23:0] read_offset;
  logic [23:0] read_length;

  logic        entry_valid;
  logic [1:0]  entry_kind;
  logic [7:0]  entry_index;
  logic [31:0] entry_tag;
  logic [23:0] entry_offset;
  logic [23:0] entry_length;
  logic [255:0] entry_read;

  // memory clearing after reset
  logic [7:0] clear_index;
  logic       cleared;

  // memory port selection
  logic       use_drain;
  logic       use_ring;
  logic       use_clear;
  logic       update_in_flight;

  assign update_in_flight = (read_valid & (read_kind == OP_UPDATE)) | (entry_valid & (entry_kind == OP_UPDATE));

  // a ring access waits until no update is in flight, so it never meets a pending write
  assign use_drain   = !request_valid & buffer_pending;
  assign use_ring    = !request_valid & !buffer_pending & !update_in_flight & cleared & ring_valid;
  assign use_clear   = !request_valid & !buffer_pending & !cleared;
  assign ring_accept = use_ring;

  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [255:0] memory_wdata;
  logic [255:0] memory_rdata;

  always_comb begin
    memory_enable  = request_valid | use_drain | use_ring | use_clear;
    memory_write   = use_drain | (use_ring & ring_write) | use_clear;
    memory_address = clear_index;
    memory_wdata   = '0;
    if (request_valid) begin
      memory_address = request_index;
    end else if (use_drain) begin
      memory_address = buffer_index;
      memory_wdata   = buffer_data;
    end else if (use_ring) begin
      memory_address = ring_index;
      memory_wdata   = ring_wdata;
    end
  end

  fpe_ram_256x256 ctx_ram (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (memory_wdata),
    .rdata (memory_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_index <= '0;
      cleared     <= 1'b0;
    end else if (use_clear) begin
      clear_index <= clear_index + 8'd1;
      cleared     <= (clear_index == 8'hff);
    end
  end

  assign init_done = cleared;

  // memory samples the index at edge 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_kind   <= OP_LOOKUP;
      read_index  <= '0;
      read_tag    <= '0;
      read_offset <= '0;
      read_length <= '0;
    end else begin
      read_valid  <= request_valid | (use_ring & !ring_write);
      read_kind   <= request_valid ? {1'b0, request_update} : OP_RING;
      read_index  <= request_valid ? request_index : ring_index;
      read_tag    <= request_tag;
      read_offset <= request_offset;
      read_length <= request_length;
    end
  end

  // memory output registered at edge 3, before any logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= 1'b0;
      entry_kind   <= OP_LOOKUP;
      entry_index  <= '0;
      entry_tag    <= '0;
      entry_offset <= '0;
      entry_length <= '0;
      entry_read   <= '0;
    end else begin
      entry_valid  <= read_valid;
      entry_kind   <= read_kind;
      entry_index  <= read_index;
      entry_tag    <= read_tag;
      entry_offset <= read_offset;
      entry_length <= read_length;
      if (read_valid)
        entry_read <= memory_rdata;
    end
  end

  // bypass from the pending write
  logic         forward_hit;
  logic [255:0] entry;

  assign forward_hit = buffer_valid & (buffer_index == entry_index);
  assign entry       = forward_hit ? buffer_data : entry_read;

  // fields returned by a lookup
  logic        field_encrypt;
  logic [5:0]  field_slot;
  logic [63:0] field_lba;
  logic [23:0] field_length;

  assign field_encrypt = entry[1];
  assign field_slot    = entry[7:2];
  assign field_lba     = entry[103:40];
  assign field_length  = entry[127:104];

  logic is_lookup;
  logic is_update;
  logic is_ring_read;

  assign is_lookup    = entry_valid & (entry_kind == OP_LOOKUP);
  assign is_update    = entry_valid & (entry_kind == OP_UPDATE);
  assign is_ring_read = entry_valid & (entry_kind == OP_RING);

  // Both candidates of the bypass are updated in parallel and selected last,
  // so the index compare runs beside the add instead of ahead of it.
  function automatic logic [257:0] apply_update(logic [255:0] old, logic [31:0] tag, logic [23:0] offset, logic [23:0] length);
    logic [257:0] result;
    logic         differs;
    differs          = (offset != old[175:152]);
    result           = {old[0] & (old[39:8] == tag), differs, old};
    result[151:128]  = old[151:128] + length;
    result[175:152]  = offset + length;
    if (differs && old[191:176] != 16'hffff)
      result[191:176] = old[191:176] + 16'd1;
    return result;
  endfunction

  logic [257:0] from_read;
  logic [257:0] from_buffer;
  logic [257:0] update_result;
  logic         hit;
  logic         out_of_order;
  logic [255:0] updated;

  assign from_read     = apply_update(entry_read, entry_tag, entry_offset, entry_length);
  assign from_buffer   = apply_update(buffer_data, entry_tag, entry_offset, entry_length);
  // an and-or select keeps synthesis from sharing one adder between the candidates
  assign update_result = (from_buffer & {258{forward_hit}}) | (from_read & {258{!forward_hit}});
  assign hit           = update_result[257];
  assign out_of_order  = update_result[256];
  assign updated       = update_result[255:0];

  // write buffer update
  logic write_back;

  assign write_back = is_update & hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid   <= 1'b0;
      buffer_pending <= 1'b0;
      buffer_index   <= '0;
      buffer_data    <= '0;
    end else if (write_back) begin
      buffer_valid   <= 1'b1;
      buffer_pending <= 1'b1;
      buffer_index   <= entry_index;
      buffer_data    <= updated;
    end else if (use_ring & ring_write) begin
      buffer_valid <= 1'b0;
    end else if (use_drain) begin
      buffer_pending <= 1'b0;
    end
  end

  // update events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_out_of_order <= 1'b0;
      evt_update_miss  <= 1'b0;
    end else begin
      evt_out_of_order <= write_back & out_of_order;
      evt_update_miss  <= is_update & !hit;
    end
  end

  // no write is pending when a ring access is accepted, so the raw read is the entry
  assign ring_done  = is_ring_read;
  assign ring_rdata = entry_read;

  // lookups waiting for the key store
  logic [1:0]  wait_valid;
  logic        wait_hit     [2];
  logic        wait_encrypt [2];
  logic [5:0]  wait_slot    [2];
  logic [63:0] wait_lba     [2];
  logic [23:0] wait_length  [2];

  always_comb begin
    if (wait_valid[0]) begin
      key_request = 1'b1;
      key_read    = wait_hit[0];
      key_encrypt = wait_encrypt[0];
      key_slot    = wait_slot[0];
    end else begin
      key_request = is_lookup;
      key_read    = hit;
      key_encrypt = field_encrypt;
      key_slot    = field_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        wait_valid[i]   <= 1'b0;
        wait_hit[i]     <= 1'b0;
        wait_encrypt[i] <= 1'b0;
        wait_slot[i]    <= '0;
        wait_lba[i]     <= '0;
        wait_length[i]  <= '0;
      end
    end else if (wait_valid[0] & key_grant) begin
      wait_valid[0]   <= wait_valid[1] | is_lookup;
      wait_hit[0]     <= wait_valid[1] ? wait_hit[1] : hit;
      wait_encrypt[0] <= wait_valid[1] ? wait_encrypt[1] : field_encrypt;
      wait_slot[0]    <= wait_valid[1] ? wait_slot[1] : field_slot;
      wait_lba[0]     <= wait_valid[1] ? wait_lba[1] : field_lba;
      wait_length[0]  <= wait_valid[1] ? wait_length[1] : field_length;
      wait_valid[1]   <= wait_valid[1] & is_lookup;
      wait_hit[1]     <= hit;
      wait_encrypt[1] <= field_encrypt;
      wait_slot[1]    <= field_slot;
      wait_lba[1]     <= field_lba;
      wait_length[1]  <= field_length;
    end else if (wait_valid[0] & is_lookup) begin
      wait_valid[1]   <= 1'b1;
      wait_hit[1]     <= hit;
      wait_encrypt[1] <= field_encrypt;
      wait_slot[1]    <= field_slot;
      wait_lba[1]     <= field_lba;
      wait_length[1]  <= field_length;
    end else if (is_lookup & !key_grant) begin
      wait_valid[0]   <= 1'b1;
      wait_hit[0]     <= hit;
      wait_encrypt[0] <= field_encrypt;
      wait_slot[0]    <= field_slot;
      wait_lba[0]     <= field_lba;
      wait_length[0]  <= field_length;
    end
  end

  // response registers beside the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_hit     <= 1'b0;
      rsp_encrypt <= 1'b0;
      rsp_lba     <= '0;
      rsp_length  <= '0;
    end else if (key_grant) begin
      rsp_hit     <= key_read;
      rsp_encrypt <= key_encrypt;
      rsp_lba     <= wait_valid[0] ? wait_lba[0] : field_lba;
      rsp_length  <= wait_valid[0] ? wait_length[0] : field_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_last  <= 1'b0;
      rsp_key   <= '0;
    end else begin
      rsp_valid <= key_beat0 | key_beat1;
      rsp_last  <= key_beat1;
      if (key_beat0)
        rsp_key <= key_tweak;
      else if (key_beat1)
        rsp_key <= key_data;
      else
        rsp_key <= '0;
    end
  end

  // lookups between capture and their last beat
  logic [1:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= outstanding + {1'b0, req_valid & !req_update} - {1'b0, key_beat1};
  end

  assign busy = request_valid | read_valid | entry_valid | buffer_pending | (outstanding != 2'd0)
              | rsp_valid | evt_out_of_order | evt_update_miss;

  // the partition sends its updates at least four cycles apart, as the write buffer below needs
  assert property (@(posedge clk) disable iff (!rst_n)
    !(req_valid & req_update & ($past(req_valid & req_update, 1) | $past(req_valid & req_update, 2)
      | $past(req_valid & req_update, 3))));

  // at most two lookups outstanding, so the waiting queue never overflows
  assert property (@(posedge clk) disable iff (!rst_n) !(wait_valid[1] & is_lookup & !key_grant));

  // An update of another index must not replace a write that is still pending, nor one that lands
  // after the read of an update behind it. Both need updates closer together than the partition sends them.
  // A lookup may read around a pending write, because an update changes no field that a lookup returns.
  assert property (@(posedge clk) disable iff (!rst_n) !(write_back & !forward_hit & buffer_pending & !use_drain));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_back & !forward_hit & use_drain & read_valid & (read_kind == OP_UPDATE) & (read_index == buffer_index)));

  // an update whose read came before the pending write landed takes the bypass
  assert property (@(posedge clk) disable iff (!rst_n)
    !(is_update & $past(use_drain) & ($past(memory_address) == entry_index)) | forward_hit);

  // an uncontended lookup presents its last beat at edge 7, captured by the partition at edge 8
  assert property (@(posedge clk) disable iff (!rst_n)
    !($past(req_valid & !req_update & (outstanding == 2'd0), 7) & $past(key_grant & !wait_valid[0], 4)) | (rsp_valid & rsp_last));

endmodule
