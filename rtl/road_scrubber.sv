// Post-reset clear and scrub pacing of one road bank.
module road_scrubber (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       age_bit,     // low bit of the crossing count, toggles on every strobe
  input  logic       offered,     // the bank's pipeline takes a group this cycle
  input  logic       visit,       // that slot went to a scrub visit
  input  logic       side_visit,  // a visit starts on the frozen bank's visit path
  input  logic       visit_read,  // a visit takes its ages
  output logic       clearing,
  output logic [5:0] row,         // row being cleared, or next row to visit
  output logic       pending,     // visits owed
  output logic       urgent,      // visits owed past the delay, or more than a strobe's
  output logic       claim        // the scrubber takes this slot from updates
);

  localparam int VISITS_PER_STROBE = 8;
  localparam int URGENT_DELAY = 16;
  localparam int READ_BOUND = 42;      // latest read of a visit, in cycles after its strobe

  logic       age_bit_q;
  logic       strobe;
  logic [4:0] owed;
  logic [4:0] since_strobe;
  logic       last_visit;
  logic       started;             // a visit leaves the owed count
  logic [5:0] owed_next;

  assign strobe = age_bit != age_bit_q;
  assign pending = owed != '0;

  // Past the delay, or more than one strobe behind, the scrubber takes one offered slot in
  // two. The delay leaves every slot to the tracks of a crossing, which arrive in the first
  // cycles after its strobe.
  assign urgent = pending && ((since_strobe >= 5'(URGENT_DELAY)) || (owed > 5'(VISITS_PER_STROBE)));
  assign claim = urgent && !last_visit;

  // PACING
  assign started = visit || side_visit;
  assign owed_next = {1'b0, owed} + (strobe ? 6'(VISITS_PER_STROBE) : 6'd0) - 6'(started);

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
      else if (since_strobe != 5'h1f) begin
        since_strobe <= since_strobe + 5'd1;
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
    else if (started) begin
      row <= row + 6'd1;
    end
  end

  // DEADLINE
  // Visits are read in the order they are owed, so the visits still unread at a strobe are
  // the ones whose deadline is the next strobe. A visit read in the strobe's own cycle takes
  // its ages after the strobe and counts as late. Only the check below reads these counters.
  logic [5:0] unread;              // owed or in the pipeline, not yet read
  logic [5:0] due;                 // unread visits owed before the last strobe
  logic [6:0] elapsed;             // cycles since the last strobe
  logic [6:0] due_elapsed;         // cycles since the strobe before it
  logic       paced;               // the last strobe came after the clear
  logic       due_paced;           // and the one before it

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

  // Visits owed at strobes during the clear are owed for rows that the clear rewrites.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elapsed <= '0;
      due_elapsed <= '0;
      paced <= 1'b0;
      due_paced <= 1'b0;
    end
    else if (strobe) begin
      elapsed <= 7'd1;
      due_elapsed <= (elapsed == '1) ? elapsed : elapsed + 7'd1;
      paced <= !clearing;
      due_paced <= paced;
    end
    else begin
      elapsed <= (elapsed == '1) ? elapsed : elapsed + 7'd1;
      due_elapsed <= (due_elapsed == '1) ? due_elapsed : due_elapsed + 7'd1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!visit || (pending && offered && !clearing));
      assert (!side_visit || (pending && !clearing && !visit));
      assert (!visit_read || (unread != '0));
      // A visit read after the strobe after next would let an empty byte wrap.
      assert (!strobe || clearing || (due == '0))
        else $error("scrub deadline missed: %0d visits owed two strobes ago are unread", due);
      // Every visit is read within the bound that the visit path gives, however long a stall.
      assert (!due_paced || (due == '0) || (due_elapsed <= 7'(READ_BOUND)))
        else $error("scrub visit late: %0d visits unread %0d cycles after their strobe", due, due_elapsed);
    end
  end

endmodule
