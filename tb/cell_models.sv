// Behavioural models of the two kit cells in the RTL, for the top-level testbench script.
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  // The state is updated with a nonblocking assignment. The kit's model updates QN in the
  // same time step as the flops that the synchronizer releases, so in Verilator they saw
  // the release one edge early.
  logic state;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state <= 1'b1;
    end
    else if (!RESETN) begin
      state <= 1'b0;
    end
    else begin
      state <= D;
    end
  end

  assign QN = !state;

endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule
