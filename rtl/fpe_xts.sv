module fpe_xts #(
  parameter int ROUND_UNITS = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         frame_valid,
  output logic         frame_ready,
  input  logic         frame_encrypt,
  input  logic [63:0]  frame_unit,
  input  logic [4:0]   frame_block,
  input  logic [255:0] frame_data_key,
  input  logic [255:0] frame_tweak_key,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last
);

  function automatic int width_for(input int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width++;
    end
    return width;
  endfunction

  // Every operation enters at unit 0 and leaves the loop after the unit that
  // runs its last round, so with three units the slot then passes unit 2 empty.
  localparam int LAST_UNIT = 13 % ROUND_UNITS;
  localparam int SLOTS = 2 * ROUND_UNITS;
  localparam int OUTPUT_DEPTH = SLOTS + 1;
  localparam int POINTER_WIDTH = width_for(OUTPUT_DEPTH);
  localparam int COUNT_WIDTH = width_for(OUTPUT_DEPTH + 1);

  // Every operation carries one copy of its direction for each byte lane of
  // the round, one for each chained key word and one for control. Synthesis
  // would merge equal registers, but each copy closes its own loop.
  localparam int DIRECTIONS = 20;
  localparam int KEY_DIRECTION = 16;
  localparam int CONTROL_DIRECTION = 19;

  localparam logic [1:0] BASE_EMPTY = 2'd0;
  localparam logic [1:0] BASE_PENDING = 2'd1;
  localparam logic [1:0] BASE_READY = 2'd2;

  // loop registers at the unit inputs
  logic         op_valid       [ROUND_UNITS];
  logic         op_data        [ROUND_UNITS];
  logic         op_slot        [ROUND_UNITS];
  logic         op_last        [ROUND_UNITS];
  logic [DIRECTIONS-1:0] op_encrypt [ROUND_UNITS];
  logic [3:0]   op_round       [ROUND_UNITS];
  logic [127:0] op_state       [ROUND_UNITS];
  logic [255:0] op_key         [ROUND_UNITS];
  logic [127:0] op_tweak       [ROUND_UNITS];

  // control of the operation in each unit's second stage
  logic         mid_valid      [ROUND_UNITS];
  logic         mid_data       [ROUND_UNITS];
  logic         mid_slot       [ROUND_UNITS];
  logic         mid_last       [ROUND_UNITS];
  logic [DIRECTIONS-1:0] mid_encrypt [ROUND_UNITS];
  logic         mid_final      [ROUND_UNITS];
  logic [3:0]   mid_round      [ROUND_UNITS];
  logic [127:0] mid_tweak      [ROUND_UNITS];

  logic         final_round    [ROUND_UNITS];
  logic [127:0] round_key      [ROUND_UNITS];
  logic [127:0] whitening      [ROUND_UNITS];
  logic [127:0] round_out      [ROUND_UNITS];
  logic [127:0] final_out      [ROUND_UNITS];
  logic [255:0] key_out        [ROUND_UNITS];
  logic [3:0]   next_round     [ROUND_UNITS];

  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_unit
    if (unit == LAST_UNIT) begin : g_final
      assign final_round[unit] = op_encrypt[unit][CONTROL_DIRECTION] ? (op_round[unit] == 4'd14) : (op_round[unit] == 4'd0);

      // round key and tweak of the last round
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          whitening[unit] <= '0;
        end else begin
          whitening[unit] <= op_key[unit][127:0] ^ op_tweak[unit];
        end
      end
    end else begin : g_inner
      assign final_round[unit] = 1'b0;
      assign whitening[unit] = '0;
    end

    fpe_aes_round u_round (
      .clk       (clk),
      .rst_n     (rst_n),
      .encrypt   (op_encrypt[unit][15:0]),
      .state_in  (op_state[unit]),
      .round_key (round_key[unit]),
      .whitening (whitening[unit]),
      .state_out (round_out[unit]),
      .final_out (final_out[unit])
    );

    fpe_key_step u_key_step (
      .clk       (clk),
      .rst_n     (rst_n),
      .encrypt   (op_encrypt[unit][KEY_DIRECTION +: 3]),
      .round     (op_round[unit]),
      .key_in    (op_key[unit]),
      .round_key (round_key[unit]),
      .key_out   (key_out[unit])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mid_valid[unit] <= 1'b0;
        mid_data[unit] <= 1'b0;
        mid_slot[unit] <= 1'b0;
        mid_last[unit] <= 1'b0;
        mid_encrypt[unit] <= '0;
        mid_final[unit] <= 1'b0;
        mid_round[unit] <= '0;
        mid_tweak[unit] <= '0;
      end else begin
        mid_valid[unit] <= op_valid[unit];
        mid_data[unit] <= op_data[unit];
        mid_slot[unit] <= op_slot[unit];
        mid_last[unit] <= op_last[unit];
        mid_encrypt[unit] <= op_encrypt[unit];
        mid_final[unit] <= final_round[unit];
        mid_round[unit] <= op_round[unit];
        mid_tweak[unit] <= op_tweak[unit];
      end
    end

    assign next_round[unit] = mid_encrypt[unit][CONTROL_DIRECTION] ? mid_round[unit] + 4'd1 : mid_round[unit] - 4'd1;

    if (unit > 0) begin : g_follow
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          op_valid[unit] <= 1'b0;
          op_data[unit] <= 1'b0;
          op_slot[unit] <= 1'b0;
          op_last[unit] <= 1'b0;
          op_encrypt[unit] <= '0;
          op_round[unit] <= '0;
          op_state[unit] <= '0;
          op_key[unit] <= '0;
          op_tweak[unit] <= '0;
        end else begin
          op_valid[unit] <= mid_valid[unit-1] && !mid_final[unit-1];
          op_data[unit] <= mid_data[unit-1];
          op_slot[unit] <= mid_slot[unit-1];
          op_last[unit] <= mid_last[unit-1];
          op_encrypt[unit] <= mid_encrypt[unit-1];
          op_round[unit] <= next_round[unit-1];
          op_state[unit] <= round_out[unit-1];
          op_key[unit] <= key_out[unit-1];
          op_tweak[unit] <= mid_tweak[unit-1];
        end
      end
    end
  end

  // finished operations
  logic         exit_valid;
  logic         exit_data;
  logic         exit_slot;
  logic         exit_last;
  logic [127:0] exit_value;

  assign exit_valid = mid_valid[LAST_UNIT] && mid_final[LAST_UNIT];
  assign exit_data = mid_data[LAST_UNIT];
  assign exit_slot = mid_slot[LAST_UNIT];
  assign exit_last = mid_last[LAST_UNIT];
  assign exit_value = final_out[LAST_UNIT];

  // frame descriptors, two slots used in order
  logic         desc_valid      [2];
  logic         desc_encrypt    [2];
  logic [63:0]  desc_unit       [2];
  logic         desc_carry      [2];
  logic [4:0]   desc_block      [2];
  logic [255:0] desc_data_key   [2];
  logic [255:0] desc_tweak_key  [2];
  logic [1:0]   base_state      [2][2];
  logic [127:0] base_value      [2][2];
  logic         base_discard    [2][2];
  logic         issue_entry     [2];
  logic         arrive_entry    [2];
  logic         load_entry      [2];
  logic         bases_none      [2];
  logic         bases_full      [2];
  logic         desc_head;
  logic         desc_tail;
  logic         head;
  logic         other;

  assign head = desc_head;
  assign other = !desc_head;
  assign frame_ready = !desc_valid[desc_tail];

  // head frame progress
  logic         active;
  logic [4:0]   block_index;
  logic         tweak_valid;
  logic [127:0] tweak;

  // the slot reaching unit 0 in the next cycle
  logic slot_free;

  assign slot_free = !(mid_valid[ROUND_UNITS-1] && !mid_final[ROUND_UNITS-1]);

  // Tweak encryptions go first, and each slot holds two tweak bases. A frame
  // that starts in the last quarter of a data unit gets the next unit's base
  // before it starts, so a short frame across a unit boundary does not wait
  // a whole tweak encryption at the boundary. The running frame starts its
  // next unit's tweak from block 24 on, so short frames rarely encrypt a
  // tweak that they never use.
  logic head_loaded;
  logic head_near;
  logic other_near;
  logic head_wants_tweak;
  logic other_wants_tweak;
  logic issue_tweak;
  logic issue_slot;

  assign head_loaded = active && tweak_valid;
  assign head_near = active ? block_index[4:3] == 2'b11 : desc_block[head][4:3] == 2'b11;
  assign other_near = desc_block[other][4:3] == 2'b11;
  assign head_wants_tweak = desc_valid[head] && (head_loaded ? bases_none[head] && head_near : bases_none[head] || head_near && !bases_full[head]);
  assign other_wants_tweak = desc_valid[other] && (bases_none[other] || other_near && !bases_full[other]);
  assign issue_tweak = slot_free && (head_wants_tweak || other_wants_tweak);
  assign issue_slot = head_wants_tweak ? head : other;

  // A block enters only with an output entry reserved for it, so the loop
  // never stalls. The entry beyond one per slot covers the cycle in which a
  // block leaves the loop and its successor enters.
  logic [COUNT_WIDTH-1:0] outstanding;
  logic                   credit;

  assign credit = outstanding != COUNT_WIDTH'(OUTPUT_DEPTH);

  assign in_ready = slot_free && active && tweak_valid && credit && !issue_tweak;

  logic admit;
  logic frame_accept;
  logic frame_start;
  logic reload;
  logic frame_done;

  assign admit = in_valid && in_ready;
  assign frame_accept = frame_valid && frame_ready;
  assign frame_start = desc_valid[head] && !active;
  assign reload = active && !tweak_valid && base_state[head][load_entry[head]] == BASE_READY;
  assign frame_done = admit && in_last;

  fpe_gf_mul u_gf_mul (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (reload),
    .base     (base_value[head][load_entry[head]]),
    .exponent (block_index),
    .step     (admit),
    .tweak    (tweak)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      block_index <= '0;
      tweak_valid <= 1'b0;
      desc_head <= 1'b0;
      desc_tail <= 1'b0;
    end else begin
      if (frame_accept) begin
        desc_tail <= !desc_tail;
      end
      if (frame_start) begin
        active <= 1'b1;
        block_index <= desc_block[head];
      end else if (reload) begin
        tweak_valid <= 1'b1;
      end else if (admit) begin
        block_index <= block_index + 5'd1;
        if (frame_done || block_index == 5'd31) begin
          tweak_valid <= 1'b0;
        end
        if (frame_done) begin
          active <= 1'b0;
          desc_head <= !desc_head;
        end
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic accept_here;
    logic free_here;
    logic issue_here;
    logic reload_here;
    logic arrive_here;

    assign accept_here = frame_accept && desc_tail == slot;
    assign free_here = frame_done && head == slot;
    assign issue_here = issue_tweak && issue_slot == slot;
    assign reload_here = reload && head == slot;
    assign arrive_here = exit_valid && !exit_data && exit_slot == slot;

    // The unit number steps in two halves, with the carry between them kept
    // in a flag, because a 64-bit increment is too long for one placed cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        desc_valid[slot] <= 1'b0;
        desc_encrypt[slot] <= 1'b0;
        desc_unit[slot] <= '0;
        desc_carry[slot] <= 1'b0;
        desc_block[slot] <= '0;
        desc_data_key[slot] <= '0;
        desc_tweak_key[slot] <= '0;
      end else if (accept_here) begin
        desc_valid[slot] <= 1'b1;
        desc_encrypt[slot] <= frame_encrypt;
        desc_unit[slot] <= frame_unit;
        desc_carry[slot] <= &frame_unit[31:0];
        desc_block[slot] <= frame_block;
        desc_data_key[slot] <= frame_data_key;
        desc_tweak_key[slot] <= frame_tweak_key;
      end else if (free_here) begin
        desc_valid[slot] <= 1'b0;
      end else if (issue_here) begin
        desc_unit[slot][31:0] <= desc_unit[slot][31:0] + 32'd1;
        desc_unit[slot][63:32] <= desc_unit[slot][63:32] + 32'(desc_carry[slot]);
        desc_carry[slot] <= desc_unit[slot][31:0] == 32'hffff_fffe;
      end
    end

    // Tweak results return in the order of issue, so the entries of a slot
    // are written and loaded in turn.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_entry[slot] <= 1'b0;
        arrive_entry[slot] <= 1'b0;
        load_entry[slot] <= 1'b0;
      end else begin
        if (issue_here) begin
          issue_entry[slot] <= !issue_entry[slot];
        end
        if (arrive_here) begin
          arrive_entry[slot] <= !arrive_entry[slot];
        end
        if (free_here) begin
          load_entry[slot] <= issue_entry[slot];
        end else if (reload_here) begin
          load_entry[slot] <= !load_entry[slot];
        end
      end
    end

    assign bases_none[slot] = base_state[slot][0] == BASE_EMPTY && base_state[slot][1] == BASE_EMPTY;
    assign bases_full[slot] = base_state[slot][0] != BASE_EMPTY && base_state[slot][1] != BASE_EMPTY;

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic issue_entry_here;
      logic arrive_entry_here;
      logic reload_entry_here;

      assign issue_entry_here = issue_here && issue_entry[slot] == entry;
      assign arrive_entry_here = arrive_here && arrive_entry[slot] == entry;
      assign reload_entry_here = reload_here && load_entry[slot] == entry;

      // A slot freed while its tweak is in the loop drops that result when
      // it returns, since the slot may already hold the next frame.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          base_state[slot][entry] <= BASE_EMPTY;
          base_discard[slot][entry] <= 1'b0;
        end else if (free_here) begin
          base_state[slot][entry] <= BASE_EMPTY;
          base_discard[slot][entry] <= base_state[slot][entry] == BASE_PENDING && !arrive_entry_here;
        end else begin
          if (arrive_entry_here) begin
            base_discard[slot][entry] <= 1'b0;
          end
          if (arrive_entry_here && !base_discard[slot][entry]) begin
            base_state[slot][entry] <= BASE_READY;
          end else if (issue_entry_here) begin
            base_state[slot][entry] <= BASE_PENDING;
          end else if (reload_entry_here) begin
            base_state[slot][entry] <= BASE_EMPTY;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          base_value[slot][entry] <= '0;
        end else if (arrive_entry_here && !base_discard[slot][entry]) begin
          base_value[slot][entry] <= exit_value;
        end
      end
    end
  end

  // new operation for unit 0
  logic [63:0]  tweak_unit;
  logic [255:0] tweak_key;
  logic [255:0] data_key;
  logic         data_encrypt;
  logic [127:0] data_first_key;
  logic [127:0] unit_bytes;

  assign tweak_unit = desc_unit[issue_slot];
  assign tweak_key = desc_tweak_key[issue_slot];
  assign data_key = desc_data_key[head];
  assign data_encrypt = desc_encrypt[head];
  assign data_first_key = data_encrypt ? data_key[255:128] : data_key[127:0];

  // data unit number as a little-endian block
  for (genvar i = 0; i < 8; i++) begin : g_unit_byte
    assign unit_bytes[127-8*i -: 8] = tweak_unit[8*i +: 8];
  end
  assign unit_bytes[63:0] = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid[0] <= 1'b0;
      op_data[0] <= 1'b0;
      op_slot[0] <= 1'b0;
      op_last[0] <= 1'b0;
      op_encrypt[0] <= '0;
      op_round[0] <= '0;
      op_state[0] <= '0;
      op_key[0] <= '0;
      op_tweak[0] <= '0;
    end else if (issue_tweak) begin
      op_valid[0] <= 1'b1;
      op_data[0] <= 1'b0;
      op_slot[0] <= issue_slot;
      op_last[0] <= 1'b0;
      op_encrypt[0] <= '1;
      op_round[0] <= 4'd1;
      op_state[0] <= unit_bytes ^ tweak_key[255:128];
      op_key[0] <= tweak_key;
      op_tweak[0] <= '0;
    end else if (admit) begin
      op_valid[0] <= 1'b1;
      op_data[0] <= 1'b1;
      op_slot[0] <= 1'b0;
      op_last[0] <= in_last;
      op_encrypt[0] <= {DIRECTIONS{data_encrypt}};
      op_round[0] <= data_encrypt ? 4'd1 : 4'd13;
      op_state[0] <= in_data ^ tweak ^ data_first_key;
      op_key[0] <= data_encrypt ? data_key : {data_key[127:0], data_key[255:128]};
      op_tweak[0] <= tweak;
    end else begin
      op_valid[0] <= mid_valid[ROUND_UNITS-1] && !mid_final[ROUND_UNITS-1];
      op_data[0] <= mid_data[ROUND_UNITS-1];
      op_slot[0] <= mid_slot[ROUND_UNITS-1];
      op_last[0] <= mid_last[ROUND_UNITS-1];
      op_encrypt[0] <= mid_encrypt[ROUND_UNITS-1];
      op_round[0] <= next_round[ROUND_UNITS-1];
      op_state[0] <= round_out[ROUND_UNITS-1];
      op_key[0] <= key_out[ROUND_UNITS-1];
      op_tweak[0] <= mid_tweak[ROUND_UNITS-1];
    end
  end

  // output buffer
  logic [127:0]             buffer_data [OUTPUT_DEPTH];
  logic                     buffer_last [OUTPUT_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   buffer_count;
  logic                     push;
  logic                     pop;

  assign push = exit_valid && exit_data;
  assign pop = out_valid && out_ready;

  for (genvar entry = 0; entry < OUTPUT_DEPTH; entry++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_data[entry] <= '0;
        buffer_last[entry] <= 1'b0;
      end else if (push && write_pointer == POINTER_WIDTH'(entry)) begin
        buffer_data[entry] <= exit_value;
        buffer_last[entry] <= exit_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
      outstanding <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(OUTPUT_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(OUTPUT_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      buffer_count <= buffer_count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      outstanding <= outstanding + COUNT_WIDTH'(admit) - COUNT_WIDTH'(pop);
    end
  end

  assign out_valid = buffer_count != '0;
  assign out_data = buffer_data[read_pointer];
  assign out_last = buffer_last[read_pointer];

endmodule
