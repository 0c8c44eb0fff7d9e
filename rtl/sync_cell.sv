// Two-flop synchronizer for a level or a Gray-coded bus.
module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The stages carry no reset, because a reset in the destination domain must not
  // change what the source domain shows (pointers and toggles survive one-sided resets).
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
