module fpe_afifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 16,
  parameter bit READ_REGISTER = 1'b1,
  localparam int INDEX_WIDTH = $clog2(DEPTH)
) (
  input  logic                   wr_clk,
  input  logic                   wr_rst_n,
  input  logic                   wr_valid,
  output logic                   wr_ready,
  input  logic [WIDTH-1:0]       wr_data,
  output logic [INDEX_WIDTH:0]   wr_free,

  input  logic                   rd_clk,
  input  logic                   rd_rst_n,
  output logic                   rd_valid,
  input  logic                   rd_ready,
  output logic [WIDTH-1:0]       rd_data
);

  function automatic logic [INDEX_WIDTH:0] gray_to_binary(logic [INDEX_WIDTH:0] gray);
    logic [INDEX_WIDTH:0] binary;
    for (int index = 0; index <= INDEX_WIDTH; index++) begin
      binary[index] = ^(gray >> index);
    end
    return binary;
  endfunction

  logic [WIDTH-1:0]     words [DEPTH];
  logic [WIDTH-1:0]     read_word;

  logic [INDEX_WIDTH:0] wr_count;
  logic [DEPTH-1:0]     wr_select;
  logic [INDEX_WIDTH:0] wr_count_next;
  logic [INDEX_WIDTH:0] wr_gray;
  logic [INDEX_WIDTH:0] wr_rd_gray;
  logic                 wr_open;
  logic                 wr_full;
  logic                 write;

  logic [INDEX_WIDTH:0] rd_count;
  logic [DEPTH-1:0]     rd_select;
  logic [INDEX_WIDTH:0] rd_count_next;
  logic [INDEX_WIDTH:0] rd_gray;
  logic [INDEX_WIDTH:0] rd_wr_gray;
  logic                 rd_filled;
  logic                 read;

  // write side
  fpe_sync #(
    .WIDTH (INDEX_WIDTH + 1)
  ) u_rd_gray_sync (
    .clk      (wr_clk),
    .rst_n    (wr_rst_n),
    .async_in (rd_gray),
    .sync_out (wr_rd_gray)
  );

  assign wr_full = wr_gray == {~wr_rd_gray[INDEX_WIDTH -: 2], wr_rd_gray[INDEX_WIDTH-2:0]};
  assign wr_ready = wr_open & !wr_full;
  assign write = wr_valid & wr_ready;
  assign wr_count_next = wr_count + 1'b1;

  // free entries as the write side sees them, so never more than the truth
  assign wr_free = (INDEX_WIDTH + 1)'(DEPTH) - (wr_count - gray_to_binary(wr_rd_gray));

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_open <= 1'b0;
      wr_count <= '0;
      wr_gray <= '0;
      wr_select <= DEPTH'(1);
    end else begin
      wr_open <= 1'b1;
      if (write) begin
        wr_count <= wr_count_next;
        wr_gray <= wr_count_next ^ (wr_count_next >> 1);
        wr_select <= {wr_select[DEPTH-2:0], wr_select[DEPTH-1]};
      end
    end
  end

  // The entries are selected one-hot on both sides, because a binary index
  // would fan out to every word bit and miss the core clock.
  always_ff @(posedge wr_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (!wr_rst_n) begin
        words[entry] <= '0;
      end else if (write && wr_select[entry]) begin
        words[entry] <= wr_data;
      end
    end
  end

  // read side
  fpe_sync #(
    .WIDTH (INDEX_WIDTH + 1)
  ) u_wr_gray_sync (
    .clk      (rd_clk),
    .rst_n    (rd_rst_n),
    .async_in (wr_gray),
    .sync_out (rd_wr_gray)
  );

  assign rd_filled = rd_gray != rd_wr_gray;
  assign rd_count_next = rd_count + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_count <= '0;
      rd_gray <= '0;
      rd_select <= DEPTH'(1);
    end else if (read) begin
      rd_count <= rd_count_next;
      rd_gray <= rd_count_next ^ (rd_count_next >> 1);
      rd_select <= {rd_select[DEPTH-2:0], rd_select[DEPTH-1]};
    end
  end

  always_comb begin
    read_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_word = read_word | (words[entry] & {WIDTH{rd_select[entry]}});
    end
  end

  if (READ_REGISTER) begin : g_read_register
    logic             out_valid;
    logic [WIDTH-1:0] out_data;

    assign read = rd_filled & (!out_valid | rd_ready);

    always_ff @(posedge rd_clk) begin
      if (!rd_rst_n) begin
        out_valid <= 1'b0;
        out_data <= '0;
      end else begin
        if (read) begin
          out_valid <= 1'b1;
          out_data <= read_word;
        end else if (rd_ready) begin
          out_valid <= 1'b0;
        end
      end
    end

    assign rd_valid = out_valid;
    assign rd_data = out_data;
  end else begin : g_read_direct
    assign read = rd_filled & rd_ready;
    assign rd_valid = rd_filled;
    assign rd_data = read_word;
  end

endmodule
