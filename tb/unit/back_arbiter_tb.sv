// Directed cases of the road arbiter's drop and release decisions.
`timescale 1ns / 1ps

module back_arbiter_tb;
  import eure_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [1:0]           window_m1 = 2'd3;
  logic [BANKS-1:0]     held_valid = '0;
  logic [BANKS-1:0]     held_released = '0;
  cand_t [BANKS-1:0]    held = '0;
  logic [BANKS-1:0]     next_valid = '0;
  cand_t [BANKS-1:0]    next = '0;
  cand_t [BANKS-1:0]    waiting = '0;
  key_t [BANKS-1:0]     wm = '0;
  cycle_t [BANKS-1:0]   settle;
  logic [BANKS-1:0]     stalled = '0;
  logic [BANKS-1:0]     settled = '0;
  logic [BANKS-1:0]     waits = '0;
  logic [BANKS-1:0]     clear_own = '0;
  logic [BANKS-1:0]     clear_lower = '0;
  logic [BANKS-1:0]     clear_upper = '0;
  logic [BANKS-1:0]     arb_drop;
  logic [BANKS-1:0]     arb_drop_next;
  logic [BANKS-1:0]     arb_drop_wait;
  logic [BANKS-1:0]     arb_release;
  logic [3*BANKS-1:0]   cand_dropped;

  road_arbiter dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .window_m1     (window_m1),
    .held_valid    (held_valid),
    .held_released (held_released),
    .held          (held),
    .next          (next),
    .waiting       (waiting),
    .next_valid    (next_valid),
    .settle        (settle),
    .wm            (wm),
    .stalled       (stalled),
    .settled       (settled),
    .waits         (waits),
    .clear_own     (clear_own),
    .clear_lower   (clear_lower),
    .clear_upper   (clear_upper),
    .arb_drop      (arb_drop),
    .arb_drop_next (arb_drop_next),
    .arb_drop_wait (arb_drop_wait),
    .arb_release   (arb_release),
    .cand_dropped  (cand_dropped)
  );

  // The banks hold the key's accept cycle plus the straggler wait beside each candidate.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      settle[b] = held[b].key.cycle + cycle_t'(STRAGGLE);
    end
  end

  always #0.5 clk = ~clk;

  int errors = 0;
  int cases = 0;

  // Empty every bank; watermarks far ahead so that only the case's own settings hold a release back.
  task automatic clear_banks(int now);
    held_valid = '0;
    held_released = '0;
    held = '0;
    next_valid = '0;
    next = '0;
    stalled = '0;
    // a stalled bank always waits with some candidate: far rows that no case uses and that
    // are never adjacent across a pair
    for (int b = 0; b < BANKS; b++) begin
      waiting[b] = '0;
      waiting[b].road = 10'((b % 2 == 0 ? 60 : 62) * BANKS + b);
    end
    settled = '0;
    waits = '0;
    clear_own = '0;
    clear_lower = '0;
    clear_upper = '0;
    for (int b = 0; b < BANKS; b++) wm[b] = mark(now);
  endtask

  function automatic key_t mark(int cycle, int plane = 0);
    return '{cycle: cycle_t'(cycle), plane: 3'(plane)};
  endfunction

  task automatic hold(int road, int strength, int sstamp, int key_cycle, int key_plane = 0);
    int b = road % BANKS;
    held_valid[b] = 1'b1;
    held_released[b] = 1'b0;
    held[b] = '0;
    held[b].road = 10'(road);
    held[b].strength = 4'(strength);
    held[b].sstamp = 4'(sstamp);
    held[b].key.cycle = cycle_t'(key_cycle);
    held[b].key.plane = 3'(key_plane);
    held[b].stamp = 6'(road);
  endtask

  // A next candidate behind the held one of its bank
  task automatic queue_next(int road, int strength, int sstamp, int key_cycle, int key_plane = 0);
    int b = road % BANKS;
    next_valid[b] = 1'b1;
    next[b] = '0;
    next[b].road = 10'(road);
    next[b].strength = 4'(strength);
    next[b].sstamp = 4'(sstamp);
    next[b].key.cycle = cycle_t'(key_cycle);
    next[b].key.plane = 3'(key_plane);
    next[b].stamp = 6'(road);
  endtask

  // A candidate waiting in the stalled fire stage of its bank
  task automatic queue_wait(int road, int strength, int sstamp, int key_cycle, int key_plane = 0);
    int b = road % BANKS;
    stalled[b] = 1'b1;
    waiting[b] = '0;
    waiting[b].road = 10'(road);
    waiting[b].strength = 4'(strength);
    waiting[b].sstamp = 4'(sstamp);
    waiting[b].key.cycle = cycle_t'(key_cycle);
    waiting[b].key.plane = 3'(key_plane);
    waiting[b].stamp = 6'(road);
  endtask

  task automatic expect_banks(string name, logic [BANKS-1:0] drop, logic [BANKS-1:0] freed,
                              logic [BANKS-1:0] drop_next = '0, logic [BANKS-1:0] drop_wait = '0);
    #0.1;
    cases++;
    if (arb_drop !== drop || arb_release !== freed || arb_drop_next !== drop_next || arb_drop_wait !== drop_wait) begin
      errors++;
      $display("FAIL %s: drop %h next %h wait %h release %h, expected drop %h next %h wait %h release %h", name,
               arb_drop, arb_drop_next, arb_drop_wait, arb_release, drop, drop_next, drop_wait, freed);
    end
  endtask

  function automatic logic [BANKS-1:0] bit_of(int b);
    return BANKS'(1) << b;
  endfunction

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // ADJACENT ROAD DROP
    clear_banks(200);
    hold(83, 6, 5, 100);
    hold(84, 7, 5, 100);
    expect_banks("lower road weaker", bit_of(3), bit_of(4));
    hold(83, 7, 5, 100);
    hold(84, 6, 5, 100);
    expect_banks("higher road weaker", bit_of(4), bit_of(3));
    hold(83, 6, 5, 100);
    hold(84, 6, 5, 100);
    expect_banks("equal strength keeps the lower road", bit_of(4), bit_of(3));
    clear_banks(200);
    hold(84, 6, 5, 100);
    hold(101, 8, 5, 100);
    expect_banks("different rows", '0, bit_of(4) | bit_of(5));
    clear_banks(200);
    hold(83, 5, 5, 100);
    hold(84, 6, 5, 100);
    hold(85, 7, 5, 100);
    expect_banks("chain of three", bit_of(3) | bit_of(4), bit_of(5));
    hold(83, 7, 5, 100);
    hold(85, 7, 5, 100);
    expect_banks("middle road weakest", bit_of(4), bit_of(3) | bit_of(5));

    // bank 15 row 5 is road 95, bank 0 row 6 is road 96
    clear_banks(200);
    hold(95, 6, 9, 100);
    hold(96, 6, 9, 100);
    expect_banks("wrap, equal strength keeps road 95", bit_of(0), bit_of(15));
    hold(96, 8, 9, 100);
    expect_banks("wrap, road 96 stronger", bit_of(15), bit_of(0));
    clear_banks(200);
    hold(95, 6, 9, 100);
    hold(80, 8, 9, 100);
    expect_banks("wrap, same row is not adjacent", '0, bit_of(0) | bit_of(15));
    clear_banks(200);
    hold(1023, 6, 9, 100);
    hold(0, 8, 9, 100);
    expect_banks("roads 1023 and 0 are not adjacent", '0, bit_of(0) | bit_of(15));
    clear_banks(200);
    hold(15, 6, 9, 100);
    hold(16, 8, 9, 100);
    expect_banks("wrap from row 0 to row 1", bit_of(15), bit_of(0));

    // STAMP WINDOW
    clear_banks(200);
    window_m1 = 2'd0;
    hold(83, 6, 5, 100);
    hold(84, 7, 6, 100);
    expect_banks("window 1, stamps one apart", '0, bit_of(3) | bit_of(4));
    hold(84, 7, 5, 100);
    expect_banks("window 1, equal stamps", bit_of(3), bit_of(4));
    window_m1 = 2'd1;
    hold(84, 7, 4, 100);
    expect_banks("window 2, stamps one apart", bit_of(3), bit_of(4));
    hold(84, 7, 7, 100);
    expect_banks("window 2, stamps two apart", '0, bit_of(3) | bit_of(4));
    window_m1 = 2'd3;
    hold(84, 7, 8, 100);
    expect_banks("window 4, stamps three apart", bit_of(3), bit_of(4));
    hold(84, 7, 9, 100);
    expect_banks("window 4, stamps four apart", '0, bit_of(3) | bit_of(4));
    hold(84, 7, 1, 100);
    expect_banks("window 4, four apart the other way", '0, bit_of(3) | bit_of(4));
    hold(83, 6, 15, 100);
    hold(84, 7, 1, 100);
    expect_banks("window 4, stamps 15 and 1 across the wrap", bit_of(3), bit_of(4));

    // RELEASED CANDIDATES ARE NOT COMPARED
    clear_banks(200);
    hold(83, 6, 5, 100);
    hold(84, 7, 5, 100);
    held_released[4] = 1'b1;
    expect_banks("stronger neighbour already released", '0, bit_of(3));
    held_released[3] = 1'b1;
    expect_banks("both released", '0, '0);

    // WATERMARK RELEASE
    clear_banks(110);
    hold(7, 6, 5, 100);
    expect_banks("all watermarks past the straggler wait", '0, bit_of(7));
    wm[6] = mark(100);
    expect_banks("lower neighbour has not tested cycle 100", '0, '0);
    wm[6] = mark(104);
    expect_banks("lower neighbour inside the straggler wait", '0, '0);
    wm[6] = mark(105);
    expect_banks("lower neighbour just past the straggler wait", '0, bit_of(7));
    wm[8] = mark(103);
    expect_banks("upper neighbour inside the straggler wait", '0, '0);
    wm[8] = mark(110);
    wm[7] = mark(104);
    expect_banks("own bank inside the straggler wait", '0, '0);
    wm[7] = mark(105);
    expect_banks("own bank just past the straggler wait", '0, bit_of(7));
    wm[9] = mark(100);
    wm[5] = mark(100);
    expect_banks("banks two away do not hold a release", '0, bit_of(7));

    // WAIVER TOWARDS STALLED BANKS
    clear_banks(110);
    hold(7, 6, 5, 100);
    wm[8] = mark(101);
    expect_banks("upper neighbour at 101, not stalled", '0, '0);
    stalled[8] = 1'b1;
    expect_banks("upper neighbour at 101, stalled", '0, bit_of(7));
    wm[8] = mark(100);
    expect_banks("stalled upper neighbour still at 100", '0, '0);
    wm[8] = mark(110);
    stalled[8] = 1'b0;
    wm[7] = mark(100);
    expect_banks("own bank at 100", '0, '0);
    stalled[7] = 1'b1;
    expect_banks("own bank at 100, stalled", '0, bit_of(7));

    // Two stalled neighbours, each holding a candidate that waits for the other's watermark.
    // Without the waiver each would wait for the other to pass its key by the straggler wait.
    clear_banks(130);
    hold(5, 6, 5, 10 + 100);
    hold(38, 6, 9, 11 + 100);
    stalled[5] = 1'b1;
    stalled[6] = 1'b1;
    wm[5] = mark(112);
    wm[6] = mark(111);
    expect_banks("stalled neighbours release each other", '0, bit_of(5) | bit_of(6));

    // KEY ORDER
    // A stalled neighbour is waived from the straggler wait, so only the key compare holds.
    clear_banks(130);
    hold(7, 6, 5, 100, 3);
    stalled[6] = 1'b1;
    wm[6] = mark(100, 3);
    expect_banks("neighbour at the candidate's own key", '0, '0);
    wm[6] = mark(100, 4);
    expect_banks("neighbour at the same cycle, later plane", '0, bit_of(7));
    wm[6] = mark(99, 7);
    expect_banks("neighbour at the cycle before, last plane", '0, '0);
    wm[6] = mark(101, 0);
    expect_banks("neighbour at the next cycle, plane 0", '0, bit_of(7));
    stalled[6] = 1'b0;
    wm[6] = mark(104, 7);
    expect_banks("key passed but straggler wait counts cycles only", '0, '0);
    wm[6] = mark(105, 0);
    expect_banks("neighbour cycle just past the straggler wait", '0, bit_of(7));

    // Two stalled neighbours with candidates of one accept cycle, each with a second one
    // waiting. A cycle-only watermark would hold both for good.
    clear_banks(130);
    hold(5, 6, 5, 110, 2);
    hold(38, 6, 9, 110, 5);
    stalled[5] = 1'b1;
    stalled[6] = 1'b1;
    wm[5] = mark(110, 6);
    wm[6] = mark(110, 7);
    expect_banks("shared accept cycle, stalled neighbours", '0, bit_of(5) | bit_of(6));
    wm[6] = mark(110, 2);
    expect_banks("shared accept cycle, upper bank behind the lower key", '0, bit_of(6));

    // ROW CLEAR
    // Every watermark behind the key, so only the banks' flags can release road 7.
    clear_banks(100);
    hold(7, 6, 5, 100);
    expect_banks("watermarks behind the key, no flags", '0, '0);
    settled[7] = 1'b1;
    clear_upper[6] = 1'b1;
    clear_own[7] = 1'b1;
    clear_lower[8] = 1'b1;
    expect_banks("all three roads clear after the straggler wait", '0, bit_of(7));
    settled[7] = 1'b0;
    expect_banks("roads clear, straggler wait not yet passed", '0, '0);
    settled[7] = 1'b1;
    clear_upper[6] = 1'b0;
    expect_banks("lower bank busy in road 6", '0, '0);
    clear_upper[6] = 1'b1;
    clear_lower[8] = 1'b0;
    expect_banks("upper bank busy in road 8", '0, '0);
    clear_lower[8] = 1'b1;
    clear_own[7] = 1'b0;
    expect_banks("own bank busy in road 7", '0, '0);
    wm[7] = mark(105);
    expect_banks("own bank past the straggler wait, neighbours clear", '0, bit_of(7));
    clear_upper[6] = 1'b0;
    clear_lower[8] = 1'b0;
    clear_lower[6] = 1'b1;
    clear_upper[8] = 1'b1;
    expect_banks("flags about other candidates", '0, '0);

    // bank 15 row 5 (road 95) beside bank 0 row 6 (road 96)
    clear_banks(100);
    hold(96, 6, 5, 100);
    settled[0] = 1'b1;
    clear_own[0] = 1'b1;
    clear_lower[1] = 1'b1;
    expect_banks("wrap, bank 15 not yet clear", '0, '0);
    clear_upper[15] = 1'b1;
    expect_banks("wrap, bank 15 clear", '0, bit_of(0));

    // ADMISSION HOLD
    // A plane of the candidate's crossing waits at admission. Neither the watermarks nor the
    // row flags may release it then, and a stalled own bank waives the hold.
    clear_banks(200);
    hold(7, 6, 5, 100);
    waits[7] = 1'b1;
    expect_banks("crossing held up at admission, watermarks far ahead", '0, '0);
    wm = '{default: mark(100)};
    settled[7] = 1'b1;
    clear_upper[6] = 1'b1;
    clear_own[7] = 1'b1;
    clear_lower[8] = 1'b1;
    expect_banks("crossing held up at admission, roads clear", '0, '0);
    stalled[7] = 1'b1;
    expect_banks("crossing held up at admission, own bank stalled", '0, bit_of(7));
    stalled[7] = 1'b0;
    expect_banks("crossing held up at admission, own bank running again", '0, '0);
    waits[7] = 1'b0;
    expect_banks("hold over, roads clear", '0, bit_of(7));
    clear_banks(200);
    hold(7, 6, 5, 100);
    hold(8, 7, 5, 100);
    waits[7] = 1'b1;
    expect_banks("held-up candidate still loses its compare", bit_of(7), bit_of(8));
    waits[8] = 1'b1;
    expect_banks("hold on the neighbour alone", bit_of(7), '0);

    // MODULAR CYCLES
    clear_banks(2);
    hold(7, 6, 5, 1020);
    expect_banks("key 1020, watermarks at 2 after the wrap", '0, bit_of(7));
    hold(7, 6, 5, 1022);
    expect_banks("key 1022, watermarks at 2 inside the straggler wait", '0, '0);
    clear_banks(3);
    hold(7, 6, 5, 1022);
    expect_banks("key 1022, watermarks at 3", '0, bit_of(7));

    // NEXT CANDIDATES
    // Compared with the unreleased held and the next candidates beside them, never released.
    clear_banks(200);
    hold(83, 6, 5, 100);
    hold(100, 6, 5, 100);
    queue_next(84, 7, 5, 101);
    expect_banks("next candidate drops the weaker held neighbour", bit_of(3), bit_of(4));
    clear_banks(200);
    hold(83, 8, 5, 100);
    hold(100, 6, 5, 100);
    queue_next(84, 7, 5, 101);
    expect_banks("held candidate drops the weaker next neighbour", '0, bit_of(3) | bit_of(4), bit_of(4));
    clear_banks(200);
    hold(3, 6, 5, 100);
    hold(36, 6, 5, 100);
    queue_next(83, 6, 5, 101);
    queue_next(84, 6, 5, 101);
    expect_banks("next pair, equal strength keeps the lower road", '0, bit_of(3) | bit_of(4), bit_of(4));
    clear_banks(200);
    hold(47, 6, 5, 100);
    hold(0, 6, 5, 100);
    queue_next(95, 7, 9, 101);
    queue_next(96, 6, 9, 101);
    expect_banks("next pair across the wrap", '0, bit_of(0) | bit_of(15), bit_of(0));
    clear_banks(200);
    window_m1 = 2'd0;
    hold(83, 6, 5, 100);
    hold(100, 6, 5, 100);
    queue_next(84, 7, 6, 101);
    expect_banks("window 1, next candidate one crossing later", '0, bit_of(3) | bit_of(4));
    window_m1 = 2'd3;
    clear_banks(200);
    hold(83, 6, 5, 100);
    held_released[3] = 1'b1;
    hold(100, 6, 5, 100);
    queue_next(84, 8, 5, 101);
    expect_banks("released held candidate is not compared with a next one", '0, bit_of(4));
    clear_banks(200);
    hold(83, 8, 5, 100);
    hold(84, 6, 5, 100);
    queue_next(100, 5, 5, 101);
    hold(101, 8, 5, 100);
    expect_banks("held and next candidates of one bank both dropped", bit_of(4), bit_of(3) | bit_of(5), bit_of(4));
    @(posedge clk);
    #0.1;
    cases++;
    if (cand_dropped !== {BANKS'(0), bit_of(4), bit_of(4)}) begin
      errors++;
      $display("FAIL two drop events in one bank: %h", cand_dropped);
    end

    // A DROP WINS OVER A RELEASE
    clear_banks(200);
    hold(83, 6, 5, 100);
    hold(84, 7, 5, 100);
    expect_banks("weaker candidate ready to go is dropped", bit_of(3), bit_of(4));

    // DROP EVENTS ARE REGISTERED
    @(posedge clk);
    #0.1;
    cases++;
    if (cand_dropped !== {BANKS'(0), BANKS'(0), bit_of(3)}) begin
      errors++;
      $display("FAIL drop event: %h", cand_dropped);
    end

    // WAITING CANDIDATES
    // Bank 1 is stalled with road 657 waiting behind a released candidate and a next one.
    // Road 656 of bank 0 is released under the waiver towards the stalled bank, and the
    // waiting road 657, of equal strength and the higher road, is dropped in that cycle.
    clear_banks(800);
    hold(656, 5, 13, 729, 6);
    hold(561, 5, 13, 724);
    held_released[1] = 1'b1;
    queue_next(577, 5, 13, 726);
    queue_wait(657, 5, 13, 730);
    wm[1] = mark(730);
    expect_banks("waiting road beside an equal held one is dropped", '0, bit_of(0), '0, bit_of(1));
    @(posedge clk);
    #0.1;
    cases++;
    if (cand_dropped !== {bit_of(1), BANKS'(0), BANKS'(0)}) begin
      errors++;
      $display("FAIL waiting drop event: %h", cand_dropped);
    end
    clear_banks(800);
    hold(656, 5, 13, 729, 6);
    queue_wait(657, 7, 13, 730);
    wm[1] = mark(730);
    expect_banks("stronger waiting road drops the held one", bit_of(0), '0);
    clear_banks(800);
    queue_wait(655, 6, 13, 728);
    queue_wait(656, 5, 12, 729);
    expect_banks("two waiting neighbours, weaker dropped", '0, '0, '0, bit_of(0));
    clear_banks(800);
    hold(656, 5, 13, 729, 6);
    queue_wait(657, 5, 9, 730);
    wm[1] = mark(730);
    expect_banks("waiting road outside the window is kept", '0, bit_of(0));

    $display("back_arbiter_tb: %0d cases, %0d errors", cases, errors);
    if (errors != 0) $fatal(1, "back_arbiter_tb FAILED");
    $display("back_arbiter_tb PASSED");
    $finish;
  end

endmodule
