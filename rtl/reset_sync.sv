// Reset synchronizer: asynchronous assertion, release after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic stage1_qn;

  // The kit flop stores the inverse of D on QN. The first stage is cleared (QN = 1)
  // and the second set (QN = 0) by the reset, so the chain needs no inverters.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .QN     (stage1_qn),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .QN     (rst_n),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .CLK    (clk)
  );

endmodule
