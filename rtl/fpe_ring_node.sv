module fpe_ring_node (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_start,
  input  logic [15:0]  in_data,
  output logic         out_valid,
  output logic         out_start,
  output logic [15:0]  out_data,

  output logic         issue,
  output logic [3:0]   issue_opcode,
  output logic [9:0]   issue_address,
  output logic [255:0] write_data,
  input  logic         bridge_ready,
  input  logic         bridge_idle,
  input  logic         bridge_ok,
  input  logic [255:0] bridge_rdata
);

  localparam int DEPTH = 11;

  localparam logic [3:0] CTX_READ   = 4'd1;
  localparam logic [3:0] CTX_WRITE  = 4'd2;
  localparam logic [3:0] KEY_STAGE  = 4'd3;
  localparam logic [3:0] KEY_COMMIT = 4'd4;
  localparam logic [3:0] REG_READ   = 4'd5;
  localparam logic [3:0] REG_WRITE  = 4'd6;

  localparam logic [15:0] STATUS_DONE  = 16'h0001;
  localparam logic [15:0] STATUS_BUSY  = 16'h0002;
  localparam logic [15:0] STATUS_ERROR = 16'h0003;

  // forwarding pipeline, eleven stages and the output register
  logic        stage_valid [DEPTH];
  logic        stage_start [DEPTH];
  logic [15:0] stage_data  [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        stage_valid[i] <= 1'b0;
        stage_start[i] <= 1'b0;
        stage_data[i]  <= '0;
      end
    end else begin
      stage_valid[0] <= in_valid;
      stage_start[0] <= in_start & in_valid;
      stage_data[0]  <= in_data;
      for (int i = 1; i < DEPTH; i++) begin
        stage_valid[i] <= stage_valid[i-1];
        stage_start[i] <= stage_start[i-1];
        stage_data[i]  <= stage_data[i-1];
      end
    end
  end

  // receive side parses the word in the first stage
  logic        head_valid;
  logic        head_start;
  logic [15:0] head_data;

  assign head_valid = stage_valid[0];
  assign head_start = stage_start[0];
  assign head_data  = stage_data[0];

  logic        receive_active;
  logic [4:0]  receive_count;
  logic [3:0]  receive_sequence;
  logic        receive_addressed;
  logic [3:0]  receive_opcode;
  logic [9:0]  receive_address;
  logic        receive_error;
  logic        receive_issued;

  logic continuing;
  logic address_error;
  logic receive_read;

  assign continuing   = head_valid & !head_start & receive_active;
  assign receive_read = (receive_opcode == CTX_READ) | (receive_opcode == REG_READ);

  // address checks per opcode on word 1
  always_comb begin
    case (receive_opcode)
      CTX_READ, CTX_WRITE, KEY_COMMIT:
        address_error = 1'b0;
      KEY_STAGE:
        address_error = (head_data[1:0] == 2'd3);
      REG_READ:
        address_error = !((head_data[7:0] <= 8'h02) |
                          ((head_data[7:4] >= 4'h1) & (head_data[7:4] <= 4'h4) & (head_data[3:0] <= 4'h9)));
      REG_WRITE:
        address_error = !((head_data[7:0] == 8'h00) | (head_data[7:0] == 8'h02));
      default:
        address_error = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_active    <= 1'b0;
      receive_count     <= '0;
      receive_sequence  <= '0;
      receive_addressed <= 1'b0;
      receive_opcode    <= '0;
      receive_address   <= '0;
      receive_error     <= 1'b0;
    end else if (!head_valid) begin
      receive_active <= 1'b0;
    end else if (head_start) begin
      receive_active    <= 1'b1;
      receive_count     <= 5'd1;
      receive_sequence  <= receive_sequence + 4'd1;
      receive_addressed <= (head_data[15:10] == 6'd0) & !head_data[7];
      receive_opcode    <= head_data[3:0];
    end else if (receive_active) begin
      receive_count <= receive_count + 5'd1;
      if (receive_count == 5'd1) begin
        receive_address <= head_data[9:0];
        receive_error   <= address_error;
      end
      if (receive_count == 5'd18)
        receive_active <= 1'b0;
    end
  end

  // one bridge request at a time, and a read may wait for the previous one until its data is due
  logic issue_read;
  logic issue_write;
  logic       job_report;
  logic [3:0] job_sequence;

  assign issue_read  = receive_active & receive_addressed & receive_read & !receive_error & !receive_issued
                     & (receive_count >= 5'd2) & (receive_count <= 5'd10);
  assign issue_write = continuing & (receive_count == 5'd18) & receive_addressed & !receive_read & !receive_error;
  assign issue       = (issue_read | issue_write) & bridge_ready & bridge_idle;

  assign issue_opcode  = receive_opcode;
  assign issue_address = receive_address;

  always_ff @(posedge clk) begin
    if (!rst_n)
      receive_issued <= 1'b0;
    else if (head_valid & head_start)
      receive_issued <= 1'b0;
    else if (issue)
      receive_issued <= 1'b1;
  end

  // send side works on the last stage
  logic        tail_valid;
  logic        tail_start;
  logic [15:0] tail_data;

  assign tail_valid = stage_valid[DEPTH-1];
  assign tail_start = stage_start[DEPTH-1];
  assign tail_data  = stage_data[DEPTH-1];

  logic       send_active;
  logic [4:0] send_count;
  logic [3:0] send_sequence;
  logic       send_addressed;
  logic       send_read;
  logic       send_error;
  logic       send_fill;
  logic       send_done;

  // the packet is still whole when the receive side has taken its words 0 to 9 and word 10 follows
  logic intact;
  logic job_complete;
  logic load;

  assign intact       = continuing & (receive_count == 5'd10);
  assign job_complete = job_report & (job_sequence == send_sequence) & bridge_ready & bridge_idle & bridge_ok;
  assign load         = tail_valid & !tail_start & send_active & (send_count == 5'd1)
                      & send_addressed & send_read & !send_error & job_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_active    <= 1'b0;
      send_count     <= '0;
      send_sequence  <= '0;
      send_addressed <= 1'b0;
      send_read      <= 1'b0;
      send_error     <= 1'b0;
      send_fill      <= 1'b0;
      send_done      <= 1'b0;
    end else if (!tail_valid) begin
      send_active <= 1'b0;
    end else if (tail_start) begin
      send_active    <= 1'b1;
      send_count     <= 5'd1;
      send_sequence  <= send_sequence + 4'd1;
      send_addressed <= intact & (tail_data[15:10] == 6'd0) & !tail_data[7];
      send_read      <= receive_read;
      send_error     <= receive_error;
      send_fill      <= 1'b0;
      send_done      <= 1'b0;
    end else if (send_active) begin
      send_count <= send_count + 5'd1;
      // the next packet's read may take the bridge before this status leaves
      if (job_complete)
        send_done <= 1'b1;
      if (load)
        send_fill <= 1'b1;
      if (send_count == 5'd18)
        send_active <= 1'b0;
    end
  end

  // ownership of the bridge result
  // sequence numbers count packet starts in four bits, because the send side can be as many as eight starts
  // behind a read when it is issued, and the job must match none of them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_report   <= 1'b0;
      job_sequence <= '0;
    end else if (issue) begin
      job_report   <= 1'b1;
      job_sequence <= receive_sequence;
    end else if (!bridge_ready) begin
      job_report <= 1'b0;
    end else if (tail_valid & tail_start & (job_sequence == send_sequence)) begin
      job_report <= 1'b0;
    end
  end

  // data register, collecting write data on receive and supplying read data on send
  logic shift_in;
  logic shift_out;
  logic tail_data_word;

  assign tail_data_word = tail_valid & !tail_start & send_active & (send_count >= 5'd2) & (send_count <= 5'd17);
  assign shift_in       = continuing & (receive_count >= 5'd2) & (receive_count <= 5'd17)
                        & receive_addressed & !receive_read & !receive_error;
  assign shift_out      = tail_data_word & send_fill;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_data <= '0;
    else if (load)
      write_data <= bridge_rdata;
    else if (shift_in | shift_out)
      write_data <= {write_data[239:0], head_data};
  end

  // word changes on the way out
  logic [15:0] status;
  logic [15:0] send_word;

  always_comb begin
    if (send_error)
      status = STATUS_ERROR;
    else if (send_read)
      status = send_fill ? STATUS_DONE : STATUS_BUSY;
    else
      status = (send_done | job_complete) ? STATUS_DONE : STATUS_BUSY;
  end

  always_comb begin
    send_word = tail_data;
    if (tail_start & intact & !tail_data[7]) begin
      if (tail_data[15:10] == 6'd0)
        send_word[7] = 1'b1;
      else
        send_word[15:10] = tail_data[15:10] - 6'd1;
    end else if (shift_out) begin
      send_word = write_data[255:240];
    end else if (tail_valid & !tail_start & send_active & (send_count == 5'd18) & send_addressed) begin
      send_word = status;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= tail_valid;
      out_start <= tail_start;
      out_data  <= send_word;
    end
  end

endmodule
