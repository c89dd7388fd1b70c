module fpe_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] partition_events,
  input  logic [3:0]  out_of_order,
  input  logic [3:0]  update_miss,

  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        clear,
  input  logic [3:0]  clear_ports
);

  // partition events, registered at the boundary
  logic [31:0] events;

  always_ff @(posedge clk) begin
    if (!rst_n)
      events <= '0;
    else
      events <= partition_events;
  end

  // ten counters a port
  logic [31:0] count [4][10];
  logic [9:0]  increment [4];

  always_comb begin
    for (int p = 0; p < 4; p++)
      increment[p] = {update_miss[p], out_of_order[p], events[8*p +: 8]};
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < 10; n++) begin
        if (!rst_n)
          count[p][n] <= '0;
        else if (clear & clear_ports[p])
          count[p][n] <= '0;
        else
          count[p][n] <= count[p][n] + {31'd0, increment[p][n]};
      end
    end
  end

  // read at 0x10 + 16p + n
  logic [1:0] read_port;

  assign read_port = 2'(read_address[7:4] - 4'd1);

  always_comb begin
    read_data = '0;
    for (int p = 0; p < 4; p++)
      for (int n = 0; n < 10; n++)
        if (read_port == 2'(p) && read_address[3:0] == 4'(n))
          read_data = count[p][n];
  end

endmodule
