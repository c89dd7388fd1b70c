// Sequential cells of the kit for a zero-delay scan simulation. The kit's
// own models clock their UDPs from the delayed nets of timing checks, and
// those nets stay undriven where the timing checks are ignored.

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFLx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(negedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(negedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(negedge CLK) QN <= !(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(negedge CLK) QN <= !(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= !D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= !D;
endmodule

module DFFHQx4_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_ff @(posedge CLK) Q <= D;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, RESETN, SETN, CLK);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN)
      QN <= 1'b1;
    else if (!SETN)
      QN <= 1'b0;
    else
      QN <= !D;
  end
endmodule

module DHLx1_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (CLK) Q = D;
endmodule

module DHLx2_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (CLK) Q = D;
endmodule

module DHLx3_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (CLK) Q = D;
endmodule

module DLLx1_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DLLx2_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DLLx3_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;
endmodule

module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2p67DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx4DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx5p33DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx6p67DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx8DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
