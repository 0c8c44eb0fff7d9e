// Arbiter and collector against a cycle model of the banks' held candidates.
`timescale 1ns / 1ps

module back_flow_tb;
  import eure_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [1:0]           window_m1 = 2'd3;
  logic                 tim_enable_q = 1'b1;
  logic [BANKS-1:0]     held_valid = '0;
  logic [BANKS-1:0]     held_released = '0;
  cand_t [BANKS-1:0]    held = '0;
  logic [BANKS-1:0]     next_valid = '0;
  cand_t [BANKS-1:0]    next = '0;
  key_t [BANKS-1:0]     wm = '0;
  cycle_t [BANKS-1:0]   settle;
  logic [BANKS-1:0]     stalled = '0;
  logic [BANKS-1:0]     arb_drop;
  logic [BANKS-1:0]     arb_drop_next;
  logic [BANKS-1:0]     arb_drop_wait;
  logic [BANKS-1:0]     arb_release;
  logic [3*BANKS-1:0]   cand_dropped;
  cand_t [BANKS-1:0]    waiting = '0;
  logic [BANKS-1:0]     take;
  logic                 out_valid;
  logic [9:0]           out_road;
  logic [5:0]           out_stamp;
  logic [7:0]           out_mask;
  logic [3:0]           out_strength;
  logic [31:0]          out_offsets;
  logic                 cand_discarded;

  road_arbiter u_arbiter (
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
    .settled       ('0),
    .waits         ('0),
    .clear_own     ('0),
    .clear_lower   ('0),
    .clear_upper   ('0),
    .arb_drop      (arb_drop),
    .arb_drop_next (arb_drop_next),
    .arb_drop_wait (arb_drop_wait),
    .arb_release   (arb_release),
    .cand_dropped  (cand_dropped)
  );

  cand_collect u_collect (
    .clk            (clk),
    .rst_n          (rst_n),
    .tim_enable_q   (tim_enable_q),
    .held_valid     (held_valid),
    .held_released  (held_released),
    .held           (held),
    .take           (take),
    .out_valid      (out_valid),
    .out_road       (out_road),
    .out_stamp      (out_stamp),
    .out_mask       (out_mask),
    .out_strength   (out_strength),
    .out_offsets    (out_offsets),
    .cand_discarded (cand_discarded)
  );

  // The banks hold the key's accept cycle plus the straggler wait beside each candidate.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      settle[b] = held[b].key.cycle + cycle_t'(STRAGGLE);
    end
  end

  always #0.5 clk = ~clk;

  int errors = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 30) $display("FAIL cycle %0d: %s", now, what);
  endtask

  // BANK MODEL
  // One tested entry per bank and cycle. Drops, take and the move of the next candidate come
  // first. A firing entry then replaces or yields to a candidate of its own road within the
  // window (the unreleased held one, else the next one), fills the first empty register, or
  // waits with the bank stalled. The arbiter can drop a waiting candidate, which ends the stall.
  typedef struct {
    int accept;
    int plane;
    int test;
    bit fires;
    int row;
    int strength;
    int sstamp;
    int id;
  } entry_t;

  typedef enum {HELD, TAKEN, SENT, DISCARDED, DROPPED, REPLACED} fate_t;

  entry_t script [BANKS][$];
  fate_t  fate [int];
  int     held_cycle [int];
  int     out_cycle [int];
  int     key_order [int];       // accept cycle * 128 + plane * 16 + bank
  int     sent [$];
  int     now = 0;
  int     next_id = 1;
  int     discards = 0;
  int     drops = 0;
  int     drop_events = 0;
  int     last_offsets = 0;
  int     stall_cycles = 0;

  function automatic cand_t make_cand(int bank, entry_t e);
    cand_t c;
    c = '0;
    c.road = 10'(e.row * 16 + bank);
    c.stamp = 6'(e.id);
    c.sstamp = 4'(e.sstamp);
    c.mask = 8'hff;
    c.strength = 4'(e.strength);
    c.offsets = 32'(e.id);
    c.key.cycle = cycle_t'(e.accept);
    c.key.plane = 3'(e.plane);
    return c;
  endfunction

  task automatic add(int bank, int accept, int plane, int test, bit fires, int row, int strength, int sstamp);
    entry_t e;
    e.accept = accept;
    e.plane = plane;
    e.test = test;
    e.fires = fires;
    e.row = row;
    e.strength = strength;
    e.sstamp = sstamp;
    e.id = fires ? next_id : 0;
    if (fires) begin
      key_order[next_id] = accept * 128 + plane * 16 + bank;
      next_id++;
    end
    script[bank].push_back(e);
  endtask

  // REFERENCE DECISIONS
  function automatic bit after(int a, int b);
    int d = (a - b) & 1023;
    return d >= 1 && d <= 511;
  endfunction

  // Key order: accept cycle modulo 1024 first, then plane.
  function automatic bit key_after(key_t a, key_t b);
    if (a.cycle == b.cycle) return a.plane > b.plane;
    return after(int'(a.cycle), int'(b.cycle));
  endfunction

  function automatic bit near(cand_t a, cand_t b);
    int gap = (int'(a.sstamp) - int'(b.sstamp)) & 15;
    return gap <= int'(window_m1) || (16 - gap) <= int'(window_m1);
  endfunction

  // Slot 0 is the held candidate, slot 1 the next one, slot 2 the waiting one.
  task automatic reference(output logic [BANKS-1:0] drop, output logic [BANKS-1:0] drop_next,
                           output logic [BANKS-1:0] drop_wait, output logic [BANKS-1:0] free);
    bit    open [BANKS][3];
    cand_t slot [BANKS][3];
    bit    lost [BANKS][3];
    for (int b = 0; b < BANKS; b++) begin
      open[b][0] = held_valid[b] && !held_released[b];
      open[b][1] = next_valid[b];
      open[b][2] = stalled[b];
      slot[b][0] = held[b];
      slot[b][1] = next[b];
      slot[b][2] = waiting[b];
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 3; i++) begin
        lost[b][i] = 1'b0;
        for (int side = -1; side <= 1; side += 2) begin
          int n = (b + side + BANKS) % BANKS;
          for (int j = 0; j < 3; j++) begin
            int road = int'(slot[b][i].road);
            int other = int'(slot[n][j].road);
            if (open[b][i] && open[n][j] && (other - road == 1 || road - other == 1) && near(slot[b][i], slot[n][j])) begin
              if (slot[n][j].strength > slot[b][i].strength
                  || (slot[n][j].strength == slot[b][i].strength && road > other)) begin
                lost[b][i] = 1'b1;
              end
            end
          end
        end
      end
      drop[b] = lost[b][0];
      drop_next[b] = lost[b][1];
      drop_wait[b] = lost[b][2];
    end
    for (int b = 0; b < BANKS; b++) begin
      int key = int'(held[b].key.cycle);
      free[b] = open[b][0] && !drop[b];
      for (int side = -1; side <= 1; side++) begin
        int n = (b + side + BANKS) % BANKS;
        if (side != 0 && !key_after(wm[n], held[b].key)) free[b] = 1'b0;
        if (!stalled[n] && !after(int'(wm[n].cycle), key + STRAGGLE)) free[b] = 1'b0;
      end
    end
  endtask

  logic [BANKS-1:0] expect_drop;
  logic [BANKS-1:0] expect_drop_next;
  logic [BANKS-1:0] expect_drop_wait;
  logic [BANKS-1:0] expect_free;

  always @(posedge clk) begin
    if (rst_n) begin
      reference(expect_drop, expect_drop_next, expect_drop_wait, expect_free);
      if (arb_drop !== expect_drop) fail($sformatf("arb_drop %h, expected %h", arb_drop, expect_drop));
      if (arb_drop_next !== expect_drop_next) fail($sformatf("arb_drop_next %h, expected %h", arb_drop_next, expect_drop_next));
      if (arb_drop_wait !== expect_drop_wait) fail($sformatf("arb_drop_wait %h, expected %h", arb_drop_wait, expect_drop_wait));
      if (arb_release !== expect_free) fail($sformatf("arb_release %h, expected %h", arb_release, expect_free));
      if ((take & ~(held_valid & held_released)) != '0) fail($sformatf("take %h of a candidate not released", take));
      if (cand_dropped != '0) drop_events += $countones(cand_dropped);

      for (int b = 0; b < BANKS; b++) begin
        automatic logic  valid = held_valid[b];
        automatic logic  released = held_released[b];
        automatic logic  open = held_valid[b] && !held_released[b];
        automatic cand_t cand = held[b];
        automatic logic  queued = next_valid[b];
        automatic cand_t behind = next[b];
        automatic logic  stall = 1'b0;
        automatic cand_t wait_cand = '0;
        automatic key_t  mark;

        if (valid && arb_drop[b]) begin
          fate[int'(cand.offsets)] = DROPPED;
          drops++;
          valid = 1'b0;
        end else if (valid && take[b]) begin
          fate[int'(cand.offsets)] = TAKEN;
          valid = 1'b0;
        end else if (valid && arb_release[b]) begin
          released = 1'b1;
        end
        if (queued && arb_drop_next[b]) begin
          fate[int'(behind.offsets)] = DROPPED;
          drops++;
          queued = 1'b0;
        end
        if (stalled[b] && arb_drop_wait[b]) begin
          fate[script[b][0].id] = DROPPED;
          drops++;
          void'(script[b].pop_front());
        end
        if (!valid && queued) begin
          cand = behind;
          valid = 1'b1;
          released = 1'b0;
          open = 1'b1;
          queued = 1'b0;
          held_cycle[int'(cand.offsets)] = now + 1;
        end

        if (script[b].size() > 0 && script[b][0].test <= now) begin
          automatic entry_t e = script[b][0];
          automatic cand_t  fresh = make_cand(b, e);
          if (!e.fires) begin
            void'(script[b].pop_front());
          end else if (valid && open && cand.road == fresh.road && near(cand, fresh)) begin
            if (fresh.strength >= cand.strength) begin
              fate[int'(cand.offsets)] = REPLACED;
              cand = fresh;
              released = 1'b0;
              fate[e.id] = HELD;
              held_cycle[e.id] = now + 1;
            end else begin
              fate[e.id] = REPLACED;
            end
            void'(script[b].pop_front());
          end else if (queued && behind.road == fresh.road && near(behind, fresh)) begin
            if (fresh.strength >= behind.strength) begin
              fate[int'(behind.offsets)] = REPLACED;
              behind = fresh;
              fate[e.id] = HELD;
            end else begin
              fate[e.id] = REPLACED;
            end
            void'(script[b].pop_front());
          end else if (!valid) begin
            cand = fresh;
            valid = 1'b1;
            released = 1'b0;
            fate[e.id] = HELD;
            held_cycle[e.id] = now + 1;
            void'(script[b].pop_front());
          end else if (!queued) begin
            behind = fresh;
            queued = 1'b1;
            fate[e.id] = HELD;
            void'(script[b].pop_front());
          end else begin
            stall = 1'b1;
            wait_cand = fresh;
            stall_cycles++;
          end
        end

        // Watermark: key of the oldest entry not yet tested. A candidate that waits for the
        // held register still counts as untested.
        mark = '{cycle: cycle_t'(now + 1), plane: 3'd0};
        if (script[b].size() > 0 && script[b][0].accept <= now + 1) begin
          mark = '{cycle: cycle_t'(script[b][0].accept), plane: 3'(script[b][0].plane)};
        end

        held_valid[b] <= valid;
        held_released[b] <= released;
        held[b] <= cand;
        next_valid[b] <= queued;
        next[b] <= behind;
        stalled[b] <= stall;
        waiting[b] <= wait_cand;
        wm[b] <= mark;
      end

      // collector output
      // Checked after the banks, since a candidate can be taken and sent in one cycle.
      if (out_valid) begin
        automatic int id = int'(out_offsets);
        if (!fate.exists(id) || fate[id] != TAKEN) fail($sformatf("candidate %0d sent but not taken", id));
        fate[id] = SENT;
        out_cycle[id] = now;
        sent.push_back(id);
      end
      if (cand_discarded) begin
        if (!fate.exists(last_offsets) || fate[last_offsets] != TAKEN) begin
          fail($sformatf("candidate %0d discarded but not taken", last_offsets));
        end
        fate[last_offsets] = DISCARDED;
        discards++;
      end
      if (out_valid && !tim_enable_q) fail("candidate sent while disabled");
      last_offsets = int'(out_offsets);
    end
    now <= now + 1;
  end

  // SCENARIO HELPERS
  function automatic bit settled();
    for (int b = 0; b < BANKS; b++) if (script[b].size() != 0 || held_valid[b] || next_valid[b]) return 1'b0;
    foreach (fate[id]) if (fate[id] == HELD || fate[id] == TAKEN) return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_until_settled(string name, int limit);
    int start = now;
    repeat (3) @(negedge clk);
    while (!settled() && now - start < limit) @(negedge clk);
    if (!settled()) fail($sformatf("%s: not settled after %0d cycles", name, limit));
    repeat (3) @(negedge clk);
  endtask

  task automatic expect_fate(string name, int id, fate_t want);
    if (!fate.exists(id) || fate[id] != want) begin
      fail($sformatf("%s: candidate %0d ends as %s, expected %s", name, id,
                     fate.exists(id) ? fate[id].name() : "nothing", want.name()));
    end
  endtask

  int base;
  int first_id;
  int ids [$];
  int previous;
  int span;
  int sent_before;
  int stall_before;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // ISOLATED CANDIDATE
    // Held in one cycle, released at the next edge and taken in that cycle, then on the
    // output from the collector's group register one cycle later.
    base = now + 5;
    first_id = next_id;
    add(3, base, 1, base + 5, 1'b1, 6, 6, 2);
    run_until_settled("isolated", 40);
    expect_fate("isolated", first_id, SENT);
    if (out_cycle[first_id] - held_cycle[first_id] != 2) begin
      fail($sformatf("isolated candidate sent %0d cycles after it was held", out_cycle[first_id] - held_cycle[first_id]));
    end

    // ADJACENT PAIR WITH A BACKLOGGED NEIGHBOUR
    // Road 100 (bank 4) fires first, road 99 (bank 3) four entries later and stronger: road 100
    // must wait for bank 3 and be dropped.
    base = now + 5;
    first_id = next_id;
    add(4, base + 1, 0, base + 6, 1'b1, 6, 6, 3);
    for (int i = 0; i < 4; i++) add(3, base, 2 + i, base + 5 + i, 1'b0, 0, 0, 0);
    add(3, base + 1, 0, base + 9, 1'b1, 6, 7, 3);
    run_until_settled("backlogged neighbour", 60);
    expect_fate("backlogged neighbour", first_id, DROPPED);
    expect_fate("backlogged neighbour", first_id + 1, SENT);

    // Equal strength across the bank 15 to bank 0 wrap: road 111 kept, road 112 dropped.
    base = now + 5;
    first_id = next_id;
    add(15, base, 4, base + 5, 1'b1, 6, 6, 3);
    add(0, base, 4, base + 7, 1'b1, 7, 6, 3);
    run_until_settled("wrap pair", 60);
    expect_fate("wrap pair", first_id, SENT);
    expect_fate("wrap pair", first_id + 1, DROPPED);

    // STALLED NEIGHBOURS
    // Banks 5 and 6 each hold two candidates and stall on a third one of another road. Each
    // held candidate's release waits on the other bank's frozen watermark, which only the
    // waiver towards a stalled bank lets through.
    base = now + 5;
    first_id = next_id;
    add(5, base, 0, base + 5, 1'b1, 0, 6, 4);
    add(5, base + 1, 0, base + 6, 1'b1, 2, 6, 4);
    add(5, base + 2, 0, base + 7, 1'b1, 4, 6, 4);
    add(5, base + 3, 0, base + 8, 1'b0, 0, 0, 0);
    add(6, base + 1, 1, base + 5, 1'b1, 1, 6, 4);
    add(6, base + 2, 1, base + 6, 1'b1, 3, 6, 4);
    add(6, base + 3, 1, base + 7, 1'b1, 5, 6, 4);
    add(6, base + 4, 1, base + 8, 1'b0, 0, 0, 0);
    stall_before = stall_cycles;
    run_until_settled("stalled neighbours", 40);
    for (int i = 0; i < 6; i++) expect_fate("stalled neighbours", first_id + i, SENT);
    if (stall_cycles == stall_before) fail("stalled neighbours: no bank stalled");

    // BURST
    // Four candidates in each bank, rows chosen so that no two are adjacent. The first round
    // is released in one cycle and must leave in key order, then all leave at one per cycle.
    base = now + 5;
    first_id = next_id;
    sent_before = sent.size();
    for (int round = 0; round < 4; round++) begin
      for (int b = 0; b < BANKS; b++) begin
        add(b, base + 10 * round + $urandom_range(0, 3), $urandom_range(0, 7), base + 40 + round,
            1'b1, 8 * round + 2 * (b % 2), 5 + $urandom_range(0, 3), 1);
      end
    end
    run_until_settled("burst", 200);
    for (int i = sent_before; i < sent_before + 16; i++) begin
      if (i > sent_before && key_order[sent[i]] < key_order[sent[i-1]]) begin
        fail($sformatf("burst order: candidate %0d (key %0d) after %0d (key %0d)", sent[i], key_order[sent[i]],
                       sent[i-1], key_order[sent[i-1]]));
      end
    end
    span = out_cycle[sent[sent.size()-1]] - out_cycle[sent[sent_before]] + 1;
    $display("burst: %0d candidates left in %0d cycles, %0.3f per cycle", sent.size() - sent_before, span,
             real'(sent.size() - sent_before) / real'(span));
    if (sent.size() - sent_before != 64) fail($sformatf("burst sent %0d of 64", sent.size() - sent_before));
    if (span != 64) fail($sformatf("burst took %0d cycles for 64 candidates", span));

    // DISABLED TRIGGER
    base = now + 5;
    first_id = next_id;
    tim_enable_q = 1'b0;
    for (int b = 0; b < 8; b++) add(2 * b, base, 0, base + 5, 1'b1, 1, 6, 0);
    run_until_settled("disabled", 40);
    tim_enable_q = 1'b1;
    for (int i = 0; i < 8; i++) expect_fate("disabled", first_id + i, DISCARDED);
    if (discards != 8) fail($sformatf("%0d discards counted, expected 8", discards));

    // RANDOM TRAFFIC
    // Few rows, so that adjacent roads meet often; decisions are checked every cycle above.
    base = now + 5;
    for (int b = 0; b < BANKS; b++) begin
      automatic int accept = base;
      automatic int test = base + 5;
      automatic int plane = 0;
      for (int i = 0; i < 150; i++) begin
        if ($urandom_range(0, 2) != 0) begin
          accept += $urandom_range(1, 4);
          plane = $urandom_range(0, 7);
        end else if (plane < 7) begin
          plane++;
        end else begin
          accept++;
          plane = 0;
        end
        test = (test + 1 > accept + 5 ? test + 1 : accept + 5) + ($urandom_range(0, 5) == 0 ? 2 : 0);
        add(b, accept, plane, test, $urandom_range(0, 3) == 0, $urandom_range(0, 2), $urandom_range(5, 8),
            (accept / 26) % 16);
      end
    end
    run_until_settled("random traffic", 3000);

    foreach (fate[id]) begin
      if (fate[id] == HELD || fate[id] == TAKEN) fail($sformatf("candidate %0d never left", id));
    end
    if (drop_events != drops) fail($sformatf("%0d drop events for %0d drops", drop_events, drops));
    $display("back_flow_tb: %0d candidates, %0d sent, %0d dropped, %0d discarded, %0d stall cycles, %0d errors",
             next_id - 1, sent.size(), drops, discards, stall_cycles, errors);
    if (errors != 0) $fatal(1, "back_flow_tb FAILED");
    $display("back_flow_tb PASSED");
    $finish;
  end

endmodule
