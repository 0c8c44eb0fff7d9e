// Neighbour compare, drop and release of the candidates held in the road banks.
module road_arbiter
  import eure_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             window_m1,
  input  logic [BANKS-1:0]       held_valid,
  input  logic [BANKS-1:0]       held_released,
  // verilator lint_off UNUSEDSIGNAL
  input  cand_t [BANKS-1:0]      held,           // stamp, mask and offsets are not compared
  input  cand_t [BANKS-1:0]      next,
  input  cand_t [BANKS-1:0]      waiting,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [BANKS-1:0]       next_valid,
  input  cycle_t [BANKS-1:0]     settle,         // last accept cycle the candidate must meet
  input  key_t [BANKS-1:0]       wm,
  input  logic [BANKS-1:0]       stalled,
  input  logic [BANKS-1:0]       settled,        // straggler wait over, one cycle old
  input  logic [BANKS-1:0]       waits,          // its crossing was held up at admission last cycle
  input  logic [BANKS-1:0]       clear_own,      // no untested entry in the bank's held road
  input  logic [BANKS-1:0]       clear_lower,    // none in the road above bank b-1's candidate
  input  logic [BANKS-1:0]       clear_upper,    // none in the road below bank b+1's candidate
  output logic [BANKS-1:0]       arb_drop,       // held candidate
  output logic [BANKS-1:0]       arb_drop_next,
  output logic [BANKS-1:0]       arb_drop_wait,
  output logic [BANKS-1:0]       arb_release,
  output logic [3*BANKS-1:0]     cand_dropped    // held, next and waiting candidates in thirds
);

  // Watermark past the key: mark - key in 1..512 modulo the cycle range, read off one borrow.
  // Only a distance of exactly 512 cycles differs from the package's half-range order.
  function automatic logic passed(cycle_t mark, cycle_t key);
    cycle_t gap;
    gap = mark + ~key;
    return !gap[CYCLE_W-1];
  endfunction

  // Watermark key past the candidate's key: accept cycle first, then plane.
  function automatic logic key_passed(key_t mark, key_t key);
    return (mark.cycle == key.cycle) ? (mark.plane > key.plane) : passed(mark.cycle, key.cycle);
  endfunction

  // Bank 0 of row r+1 follows bank 15 of row r
  function automatic logic adjacent_rows(logic [5:0] lower_row, logic [5:0] upper_row, logic wrap);
    return wrap ? (({1'b0, lower_row} + 7'd1) == {1'b0, upper_row}) : (lower_row == upper_row);
  endfunction

  logic [BANKS-1:0] open;          // held and not yet released
  logic [BANKS-1:0] drop_lower;    // pair p drops bank p's held candidate
  logic [BANKS-1:0] drop_upper;    // pair p drops bank p+1's held candidate
  logic [BANKS-1:0] drop_lower_next;
  logic [BANKS-1:0] drop_upper_next;
  logic [BANKS-1:0] drop_lower_wait;
  logic [BANKS-1:0] drop_upper_wait;

  assign open = held_valid & ~held_released;

  // ADJACENT ROAD PAIRS
  // Pair p compares bank p with bank p+1, whose candidates are the higher road. Each bank
  // offers its unreleased held candidate, its next candidate and the candidate that waits
  // in its stalled fire stage, so a pair makes nine compares.
  for (genvar p = 0; p < BANKS; p++) begin : g_pair
    localparam int UPPER = (p + 1) % BANKS;
    localparam logic WRAP = (p == BANKS - 1);

    cand_t [2:0]     lower;              // 0 held, 1 next, 2 waiting
    cand_t [2:0]     upper;
    logic [2:0]      lower_in;
    logic [2:0]      upper_in;
    logic [2:0][2:0] conflict;           // [lower][upper]
    logic [2:0][2:0] upper_stronger;
    logic [2:0][2:0] lower_loses;
    logic [2:0][2:0] upper_loses;

    assign lower = {waiting[p], next[p], held[p]};
    assign upper = {waiting[UPPER], next[UPPER], held[UPPER]};
    assign lower_in = {stalled[p], next_valid[p], open[p]};
    assign upper_in = {stalled[UPPER], next_valid[UPPER], open[UPPER]};

    for (genvar i = 0; i < 3; i++) begin : g_lower
      for (genvar j = 0; j < 3; j++) begin : g_upper
        assign conflict[i][j] = lower_in[i] && upper_in[j]
                             && adjacent_rows(lower[i].road[9:4], upper[j].road[9:4], WRAP)
                             && stamps_near(lower[i].sstamp, upper[j].sstamp, window_m1);
        assign upper_stronger[i][j] = upper[j].strength > lower[i].strength;
        assign lower_loses[i][j] = conflict[i][j] && upper_stronger[i][j];
        assign upper_loses[j][i] = conflict[i][j] && !upper_stronger[i][j];
      end
    end

    assign drop_lower[p] = |lower_loses[0];
    assign drop_lower_next[p] = |lower_loses[1];
    assign drop_lower_wait[p] = |lower_loses[2];
    assign drop_upper[p] = |upper_loses[0];
    assign drop_upper_next[p] = |upper_loses[1];
    assign drop_upper_wait[p] = |upper_loses[2];
  end

  // RELEASE
  // A stalled bank is waived from the straggler wait, so its own watermark is compared as it is.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int LOWER = (b + BANKS - 1) % BANKS;
    localparam int UPPER = (b + 1) % BANKS;

    logic   lower_done;
    logic   upper_done;
    logic   own_done;

    logic   lower_settled;
    logic   upper_settled;

    logic   lower_clear;
    logic   upper_clear;
    logic   own_clear;

    // The straggler wait is waived towards a stalled bank, whose watermark stands still.
    // The bank adds the wait to the key when it holds the candidate, so a watermark past
    // the sum has passed the key by more than the wait, with no subtraction here.
    assign lower_settled = stalled[LOWER] || passed(wm[LOWER].cycle, settle[b]);
    assign upper_settled = stalled[UPPER] || passed(wm[UPPER].cycle, settle[b]);

    // A bank whose untested entries all lie in other roads is done with the candidate once
    // the straggler wait has passed, however far its watermark trails. The flags are
    // registered, so this adds one gate to the release and nothing to the compares.
    assign lower_clear = settled[b] && clear_upper[LOWER];
    assign upper_clear = settled[b] && clear_lower[UPPER];
    assign own_clear = settled[b] && clear_own[b];

    assign lower_done = (key_passed(wm[LOWER], held[b].key) && lower_settled) || lower_clear;
    assign upper_done = (key_passed(wm[UPPER], held[b].key) && upper_settled) || upper_clear;
    assign own_done = stalled[b] || passed(wm[b].cycle, settle[b]) || own_clear;

    // The admission hold is waived while the bank itself is stalled, as the straggler
    // wait is. Held through a stall, it kept a backed-up plane waiting until its stamp
    // was dropped and stretched stalls past the scrubber's margin.
    assign arb_drop[b] = drop_lower[b] || drop_upper[LOWER];
    assign arb_drop_next[b] = drop_lower_next[b] || drop_upper_next[LOWER];
    assign arb_drop_wait[b] = drop_lower_wait[b] || drop_upper_wait[LOWER];
    assign arb_release[b] = open[b] && lower_done && upper_done && own_done && (!waits[b] || stalled[b])
                            && !arb_drop[b];
  end

  // CHECKS
  drop_open: assert property (@(posedge clk) disable iff (!rst_n) (arb_drop & ~open) == '0);
  drop_next_valid: assert property (@(posedge clk) disable iff (!rst_n) (arb_drop_next & ~next_valid) == '0);
  drop_wait_stalled: assert property (@(posedge clk) disable iff (!rst_n) (arb_drop_wait & ~stalled) == '0);
  drop_or_release: assert property (@(posedge clk) disable iff (!rst_n) (arb_drop & arb_release) == '0);

  // DROP EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_dropped <= '0;
    end else begin
      cand_dropped <= {arb_drop_wait, arb_drop_next, arb_drop};
    end
  end

endmodule
