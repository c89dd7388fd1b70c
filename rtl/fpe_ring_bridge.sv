module fpe_ring_bridge (
  input  logic          ring_clk,
  input  logic          core_clk,
  input  logic          ring_rst_n,
  input  logic          core_rst_n,
  input  logic          test_mode,

  input  logic          issue,
  input  logic [3:0]    issue_opcode,
  input  logic [9:0]    issue_address,
  input  logic [255:0]  write_data,
  output logic          ready,
  output logic          idle,
  output logic          ok,
  output logic [255:0]  data,

  output logic [3:0]    ctx_valid,
  output logic          ctx_write,
  output logic [7:0]    ctx_index,
  input  logic [3:0]    ctx_accept,
  input  logic [3:0]    ctx_done,
  input  logic [1023:0] ctx_rdata,
  input  logic [3:0]    ctx_ready,

  output logic          stage_valid,
  output logic [1:0]    stage_select,
  output logic          commit_valid,
  output logic [5:0]    commit_slot,
  input  logic          commit_grant,

  output logic          control_write,
  output logic [3:0]    control_wdata,
  input  logic [3:0]    control,
  input  logic [7:0]    status,

  output logic          counter_clear,
  output logic [3:0]    counter_ports,
  output logic [7:0]    counter_address,
  input  logic [31:0]   counter_rdata,

  output logic [3:0]    ctx_pending,
  output logic          keys_pending,
  output logic          counters_pending,
  input  logic [3:0]    ctx_open,
  input  logic          keys_open,
  input  logic          counters_open
);

  localparam logic [3:0] CTX_READ   = 4'd1;
  localparam logic [3:0] CTX_WRITE  = 4'd2;
  localparam logic [3:0] KEY_STAGE  = 4'd3;
  localparam logic [3:0] KEY_COMMIT = 4'd4;
  localparam logic [3:0] REG_READ   = 4'd5;
  localparam logic [3:0] REG_WRITE  = 4'd6;

  // both sides clear together, whichever reset is asserted
  logic joint_rst_n;
  logic ring_side_rst_n;
  logic core_side_rst_n;

  assign joint_rst_n = ring_rst_n & core_rst_n;

  fpe_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (joint_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_side_rst_n)
  );

  fpe_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (joint_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_side_rst_n)
  );

  // ring side request registers, held until the acknowledge returns
  logic         request_toggle;
  logic [3:0]   request_opcode;
  logic [9:0]   request_address;
  logic [255:0] request_data;
  logic         acknowledge_toggle;
  logic         acknowledge_seen;
  logic         core_alive;
  logic         core_alive_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_side_rst_n) begin
      request_toggle  <= 1'b0;
      request_opcode  <= '0;
      request_address <= '0;
      request_data    <= '0;
    end else if (issue) begin
      request_toggle  <= !request_toggle;
      request_opcode  <= issue_opcode;
      request_address <= issue_address;
      request_data    <= write_data;
    end
  end

  fpe_sync #(.WIDTH(2)) u_ring_sync (
    .clk      (ring_clk),
    .rst_n    (ring_side_rst_n),
    .async_in ({core_alive, acknowledge_toggle}),
    .sync_out ({core_alive_seen, acknowledge_seen})
  );

  assign ready = core_alive_seen;
  assign idle  = (request_toggle == acknowledge_seen);

  // core side
  logic request_seen;

  fpe_sync #(.WIDTH(1)) u_core_sync (
    .clk      (core_clk),
    .rst_n    (core_side_rst_n),
    .async_in (request_toggle),
    .sync_out (request_seen)
  );

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    ACCESS,
    READ,
    FINISH
  } state_t;

  localparam logic [1:0] TARGET_CTX      = 2'd0;
  localparam logic [1:0] TARGET_KEYS     = 2'd1;
  localparam logic [1:0] TARGET_COUNTERS = 2'd2;
  localparam logic [1:0] TARGET_CONTROL  = 2'd3;

  state_t      state;
  logic [3:0]  opcode;
  logic [7:0]  address;
  logic [1:0]  target;
  logic [3:0]  port_select;
  logic        result_ok;

  logic       pending;
  logic       write_op;
  logic [1:0] decoded_target;
  logic [3:0] decoded_port;
  logic       region_open;

  assign pending  = (state == IDLE) & (request_seen != acknowledge_toggle);
  assign write_op = (request_opcode == CTX_WRITE) | (request_opcode == KEY_STAGE) | (request_opcode == REG_WRITE);

  always_comb begin
    decoded_port = 4'b0001 << request_address[9:8];
    case (request_opcode)
      CTX_READ, CTX_WRITE:
        decoded_target = TARGET_CTX;
      KEY_STAGE, KEY_COMMIT:
        decoded_target = TARGET_KEYS;
      default:
        decoded_target = (request_address[7:4] == 4'h0 & request_address[1:0] != 2'd2) ? TARGET_CONTROL : TARGET_COUNTERS;
    endcase
  end

  always_comb begin
    case (target)
      TARGET_CTX:      region_open = |(ctx_open & port_select);
      TARGET_KEYS:     region_open = keys_open;
      TARGET_COUNTERS: region_open = counters_open;
      default:         region_open = 1'b1;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      state              <= IDLE;
      opcode             <= '0;
      address            <= '0;
      target             <= TARGET_CTX;
      port_select        <= '0;
      result_ok          <= 1'b0;
      acknowledge_toggle <= 1'b0;
      core_alive         <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      case (state)
        IDLE: begin
          if (pending) begin
            opcode      <= request_opcode;
            address     <= request_address[7:0];
            target      <= decoded_target;
            port_select <= decoded_port;
            // a context memory still being cleared answers busy
            if ((decoded_target == TARGET_CTX) & !(|(ctx_ready & decoded_port))) begin
              result_ok <= 1'b0;
              state     <= FINISH;
            end else begin
              result_ok <= 1'b1;
              state     <= OPEN;
            end
          end
        end

        OPEN: begin
          if (region_open)
            state <= ACCESS;
        end

        ACCESS: begin
          case (target)
            TARGET_CTX: begin
              if (|(ctx_accept & port_select) & (opcode == CTX_READ))
                state <= READ;
              else if (|(ctx_accept & port_select))
                state <= FINISH;
            end
            TARGET_KEYS: begin
              if ((opcode == KEY_STAGE) | commit_grant)
                state <= FINISH;
            end
            default: begin
              state <= FINISH;
            end
          endcase
        end

        READ: begin
          if (|(ctx_done & port_select))
            state <= FINISH;
        end

        default: begin
          acknowledge_toggle <= !acknowledge_toggle;
          state              <= IDLE;
        end
      endcase
    end
  end

  assign ok = result_ok;

  // data register, from the ring for a write and from the region for a read
  logic         load_write;
  logic         load_context;
  logic         load_register;
  logic [255:0] context_data;
  logic [31:0]  register_data;

  assign load_write    = pending;
  assign load_context  = (state == READ) & (|(ctx_done & port_select));
  assign load_register = (state == ACCESS) & (opcode == REG_READ) & ((target == TARGET_CONTROL) | (address[7:4] != 4'h0));
  assign register_data = (target == TARGET_COUNTERS) ? counter_rdata : {24'd0, (address[1:0] == 2'd1) ? status : {4'd0, control}};

  always_comb begin
    context_data = '0;
    for (int p = 0; p < 4; p++)
      context_data = context_data | (ctx_rdata[256*p +: 256] & {256{port_select[p]}});
  end

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n)
      data <= '0;
    else if (load_write)
      data <= write_op ? request_data : '0;
    else if (load_context)
      data <= context_data;
    else if (load_register)
      data[31:0] <= register_data;
  end

  // requests to the regions
  logic accessing;

  assign accessing = (state == ACCESS);

  assign ctx_valid       = {4{accessing & (target == TARGET_CTX)}} & port_select;
  assign ctx_write       = (opcode == CTX_WRITE);
  assign ctx_index       = address[7:0];
  assign stage_valid     = accessing & (target == TARGET_KEYS) & (opcode == KEY_STAGE);
  assign stage_select    = address[1:0];
  assign commit_valid    = accessing & (target == TARGET_KEYS) & (opcode == KEY_COMMIT);
  assign commit_slot     = address[5:0];
  assign control_write   = accessing & (target == TARGET_CONTROL) & (opcode == REG_WRITE);
  assign control_wdata   = data[3:0];
  assign counter_clear   = accessing & (target == TARGET_COUNTERS) & (opcode == REG_WRITE);
  assign counter_ports   = data[3:0];
  assign counter_address = address[7:0];

  // a region stays open from the request until its access has completed
  logic busy_region;

  assign busy_region      = (state == OPEN) | (state == ACCESS) | (state == READ);
  assign ctx_pending      = {4{busy_region & (target == TARGET_CTX)}} & port_select;
  assign keys_pending     = busy_region & (target == TARGET_KEYS);
  assign counters_pending = busy_region & (target == TARGET_COUNTERS);

endmodule
