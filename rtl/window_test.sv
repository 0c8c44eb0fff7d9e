// Coincidence strength of one road word over the window positions.
module window_test (
  input  logic [3:0][7:0] contain,   // [position][plane], positions beyond the window empty
  output logic [3:0]      strength,
  output logic [7:0]      mask
);

  // PER POSITION
  // Precision planes are 0, 1, 6 and 7. Thresholds are kept as flags, so the maximum over
  // the positions is an OR rather than a chain of compares.
  logic [3:0] at_least5;
  logic [3:0] at_least6;
  logic [3:0] at_least7;
  logic [3:0] all8;

  for (genvar k = 0; k < 4; k++) begin : g_position
    logic [3:0] precision;
    logic [3:0] stereo;
    logic       precision3;
    logic       precision4;
    logic       stereo2;
    logic       stereo3;
    logic       stereo4;

    assign precision = {contain[k][7], contain[k][6], contain[k][1], contain[k][0]};
    assign stereo = contain[k][5:2];

    assign precision4 = &precision;
    assign precision3 = (precision[0] && precision[1] && (precision[2] || precision[3]))
                     || (precision[2] && precision[3] && (precision[0] || precision[1]));
    assign stereo4 = &stereo;
    assign stereo3 = (stereo[0] && stereo[1] && (stereo[2] || stereo[3]))
                  || (stereo[2] && stereo[3] && (stereo[0] || stereo[1]));
    assign stereo2 = (stereo[0] && (stereo[1] || stereo[2] || stereo[3]))
                  || (stereo[1] && (stereo[2] || stereo[3]))
                  || (stereo[2] && stereo[3]);

    assign at_least5[k] = precision3 && stereo2;
    assign at_least6[k] = at_least5[k] && (precision4 || stereo3);
    assign at_least7[k] = at_least5[k] && ((precision4 && stereo3) || stereo4);
    assign all8[k] = precision4 && stereo4;
  end

  // BEST POSITION
  // The lowest position that reaches the strength gives the plane mask.
  logic [3:0] best;
  logic [3:0] first;

  always_comb begin
    if (|all8) begin
      strength = 4'd8;
      best = all8;
    end
    else if (|at_least7) begin
      strength = 4'd7;
      best = at_least7;
    end
    else if (|at_least6) begin
      strength = 4'd6;
      best = at_least6;
    end
    else if (|at_least5) begin
      strength = 4'd5;
      best = at_least5;
    end
    else begin
      strength = 4'd0;
      best = '0;
    end
  end

  assign first = best & ~(best - 4'd1);

  always_comb begin
    mask = '0;
    for (int k = 0; k < 4; k++) begin
      if (first[k]) begin
        mask = mask | contain[k];
      end
    end
  end

endmodule
