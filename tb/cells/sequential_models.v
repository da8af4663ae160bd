// behavioural models of the kit's sequential cells, written for simulation in Verilator, which cannot read the kit's own tables
// the models are for the regular threshold voltage; the simulation scripts rename them for the others

// scan flops
module SDFHx1_ASAP7_75t_R (
  output reg QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  always @(posedge CLK)
    QN <= !(SE ? SI : D);

endmodule

module SDFHx2_ASAP7_75t_R (
  output reg QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  always @(posedge CLK)
    QN <= !(SE ? SI : D);

endmodule

module SDFHx3_ASAP7_75t_R (
  output reg QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  always @(posedge CLK)
    QN <= !(SE ? SI : D);

endmodule

module SDFHx4_ASAP7_75t_R (
  output reg QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  always @(posedge CLK)
    QN <= !(SE ? SI : D);

endmodule

// plain flops
module DFFHQNx1_ASAP7_75t_R (
  output reg QN,
  input  D,
  input  CLK
);

  always @(posedge CLK)
    QN <= !D;

endmodule

module DFFHQNx2_ASAP7_75t_R (
  output reg QN,
  input  D,
  input  CLK
);

  always @(posedge CLK)
    QN <= !D;

endmodule

module DFFHQNx3_ASAP7_75t_R (
  output reg QN,
  input  D,
  input  CLK
);

  always @(posedge CLK)
    QN <= !D;

endmodule

// flop with asynchronous set and reset; SETN wins when both are low, as in the kit
module DFFASRHQNx1_ASAP7_75t_R (
  output reg QN,
  input  D,
  input  RESETN,
  input  SETN,
  input  CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;

endmodule

// latches, transparent while CLK is low
module DLLx1_ASAP7_75t_R (
  output reg Q,
  input  D,
  input  CLK
);

  always @(CLK or D)
    if (!CLK)
      Q = D;

endmodule

module DLLx2_ASAP7_75t_R (
  output reg Q,
  input  D,
  input  CLK
);

  always @(CLK or D)
    if (!CLK)
      Q = D;

endmodule

module DLLx3_ASAP7_75t_R (
  output reg Q,
  input  D,
  input  CLK
);

  always @(CLK or D)
    if (!CLK)
      Q = D;

endmodule
