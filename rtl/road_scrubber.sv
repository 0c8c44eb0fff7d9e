// Post-reset clear and scrub pacing of one road bank.
module road_scrubber (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       age_bit,     // low bit of the crossing count, toggles on every strobe
  input  logic       offered,     // the bank's pipeline takes a group this cycle
  input  logic       visit,       // that slot went to a scrub visit
  input  logic       visit_read,  // a visit takes its ages in the merge stage
  output logic       clearing,
  output logic [5:0] row,         // row being cleared, or next row to visit
  output logic       pending,     // visits owed
  output logic       claim        // the scrubber takes this slot from updates
);

  localparam int VISITS_PER_STROBE = 8;
  localparam int URGENT_DELAY = 10;

  logic       age_bit_q;
  logic       strobe;
  logic [4:0] owed;
  logic [3:0] since_strobe;
  logic       last_visit;
  logic       urgent;
  logic [5:0] owed_next;

  assign strobe = age_bit != age_bit_q;
  assign pending = owed != '0;

  // Past the delay, or more than one strobe behind, the scrubber takes one offered slot in
  // two, so the rows owed for a crossing are visited before the next strobe.
  assign urgent = pending && ((since_strobe >= 4'(URGENT_DELAY)) || (owed > 5'(VISITS_PER_STROBE)));
  assign claim = urgent && !last_visit;

  // PACING
  assign owed_next = {1'b0, owed} + (strobe ? 6'(VISITS_PER_STROBE) : 6'd0) - 6'(visit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_bit_q <= age_bit;
      owed <= '0;
      since_strobe <= '0;
    end
    else begin
      age_bit_q <= age_bit;
      owed <= owed_next[5] ? 5'h1f : owed_next[4:0];
      if (strobe) begin
        since_strobe <= '0;
      end
      else if (since_strobe != 4'hf) begin
        since_strobe <= since_strobe + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_visit <= 1'b0;
    end
    else if (offered) begin
      last_visit <= visit;
    end
  end

  // ROWS
  // The clear and the visits walk the rows in ascending order with one counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      row <= '0;
    end
    else if (clearing) begin
      row <= row + 6'd1;
      if (row == 6'd63) begin
        clearing <= 1'b0;
      end
    end
    else if (visit) begin
      row <= row + 6'd1;
    end
  end

  // DEADLINE
  // Visits are read in the order they are owed, so the visits still unread at a strobe are
  // the ones whose deadline is the next strobe. A visit read in the strobe's own cycle takes
  // its ages after the strobe and counts as late. Only the check below reads these counters.
  logic [5:0] unread;              // owed or in the pipeline, not yet read
  logic [5:0] due;                 // unread visits owed before the last strobe

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread <= '0;
      due <= '0;
    end
    else begin
      if (strobe) begin
        unread <= unread + 6'(VISITS_PER_STROBE) - 6'(visit_read);
        due <= unread - 6'(visit_read && (unread != '0));
      end
      else begin
        unread <= unread - 6'(visit_read && (unread != '0));
        due <= due - 6'(visit_read && (due != '0));
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!visit || (pending && offered && !clearing));
      assert (!visit_read || (unread != '0));
      // A visit read after the strobe after next would let an empty byte wrap.
      assert (!strobe || clearing || (due == '0))
        else $error("scrub deadline missed: %0d visits owed two strobes ago are unread", due);
    end
  end

endmodule
