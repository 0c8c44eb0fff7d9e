// Unit testbench of the hit mappers, crossbar, bank queues and road banks.
`timescale 1ns / 1ps

module core_tb;
  import eure_pkg::*;

  parameter int DEPTH = 8;

  localparam int WAIT_LIMIT = 200;       // cycles a plane's hit may wait at the crossbar
  localparam int STROBE_PERIOD = 26;     // core cycles per bunch crossing
  localparam int LATENCY = 6;            // FIFO pop to held register: mapper, queue and four bank stages

  // CLOCK, RESET AND CROSSING NUMBERS
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   core_ready = 1'b0;
  logic [7:0] age_ref = '0;
  logic [5:0] ref6 = '0;
  logic [5:0] ref6_prev = '0;
  cycle_t cycle_now = '0;
  logic [1:0] window_m1 = '0;
  bit     auto_strobe = 1'b0;
  int     since_strobe = 0;
  int     strobes = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle_now <= cycle_now + 1'b1;
  end

  task automatic strobe();
    ref6_prev = ref6;
    ref6 = ref6 + 6'd1;
    age_ref = age_ref + 8'd1;
    strobes++;
    since_strobe = 0;
  endtask

  always @(negedge clk) begin
    since_strobe++;
    if (auto_strobe && since_strobe >= STROBE_PERIOD) begin
      strobe();
    end
  end

  // HIT FIFO MODELS
  hit_t              fifo_q [PLANES][$];
  logic [PLANES-1:0] fifo_valid = '0;
  hit_t [PLANES-1:0] fifo_hit = '0;
  logic [PLANES-1:0] fifo_pop;
  logic [PLANES-1:0][BANKS-1:0] fifo_banks = '0;   // entries behind the output register
  int                fifo_peak [PLANES];
  int                hits_sent = 0;
  int                updates_expected = 0;

  always @(negedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      fifo_valid[p] = fifo_q[p].size() > 0;
      fifo_hit[p] = fifo_valid[p] ? fifo_q[p][0] : '0;
      fifo_banks[p] = '0;
      for (int i = 1; i < fifo_q[p].size(); i++) fifo_banks[p] |= hit_banks(fifo_q[p][i].strip);
      if (fifo_q[p].size() > fifo_peak[p]) begin
        fifo_peak[p] = fifo_q[p].size();
      end
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      if (fifo_pop[p]) begin
        void'(fifo_q[p].pop_front());
      end
    end
  end

  task automatic send(int plane, int strip, logic [5:0] stamp);
    hit_t hit;
    hit.strip = 13'(strip);
    hit.stamp = stamp;
    fifo_q[plane].push_back(hit);
    hits_sent++;
  endtask

  // strip of a road at an offset 0..7, seen at offset+8 in the road below
  function automatic int strip_of(int road, int offset);
    return 8 * road + offset;
  endfunction

  // DEVICE UNDER TEST
  logic [PLANES-1:0]                     map_valid;
  mapped_t [PLANES-1:0]                  map_out;
  logic [PLANES-1:0]                     map_accept;
  logic [PLANES-1:0]                     stamp_drop;
  logic [PLANES-1:0]                     hit_accepted;
  update_t [BANKS-1:0][DEPTH-1:0]        queue_entry;
  logic [BANKS-1:0][DEPTH-1:0]           queue_valid;
  logic [BANKS-1:0][DEPTH-1:0][DEPTH-1:0] queue_older;
  logic [BANKS-1:0][DEPTH-1:0]           queue_remove;
  logic [BANKS-1:0][DEPTH-1:0]           queue_late;
  logic [BANKS-1:0]                      held_valid;
  logic [BANKS-1:0]                      held_released;
  cand_t [BANKS-1:0]                     held;
  key_t [BANKS-1:0]                      wm;
  logic [BANKS-1:0]                      stalled;
  logic [BANKS-1:0]                      arb_drop = '0;
  logic [BANKS-1:0]                      arb_drop_next = '0;
  logic [BANKS-1:0]                      arb_drop_wait = '0;
  logic [BANKS-1:0]                      next_valid;
  cand_t [BANKS-1:0]                     next;
  logic [BANKS-1:0]                      arb_release = '0;
  logic [BANKS-1:0]                      take = '0;
  logic [BANKS-1:0][3:0]                 updates_written;
  logic [BANKS-1:0][3:0]                 aged_drops;
  logic [BANKS-1:0]                      clear_done;
  logic [PLANES-1:0]                     front_waiting;
  logic [PLANES-1:0][3:0]                front_sstamp;
  logic [PLANES-1:0][BANKS-1:0]          front_banks;
  logic [BANKS-1:0][PLANES-1:0]          admit_near;
  logic [PLANES-1:0][3:0]                admit_sstamp;
  logic [15:0]                           admit_waits;
  logic [15:0]                           forced_waits = '0;   // added to what every bank sees, as plane 7
  logic [PLANES-1:0][3:0]                forced_sstamp;

  // Candidate stamps that a set of reported stamps holds: each stamp and the three after it.
  function automatic logic [15:0] held_stamps(logic [15:0] reported);
    logic [15:0] held;
    held = '0;
    for (int k = 0; k < 4; k++) held |= (reported << k) | (reported >> (16 - k));
    return held;
  endfunction

  // A forced stamp stands in for plane 7, which no case backs up while it forces one.
  always_comb begin
    forced_sstamp = admit_sstamp;
    for (int s = 0; s < 16; s++) if (forced_waits[s]) forced_sstamp[7] = 4'(s);
  end

  // Candidate stamps held in bank b by the planes reported near it.
  function automatic logic [15:0] bank_holds(int b);
    logic [15:0] held;
    held = '0;
    for (int p = 0; p < PLANES; p++) if (admit_near[b][p]) held |= held_stamps(16'(1) << admit_sstamp[p]);
    return held;
  endfunction
  logic [BANKS-1:0]                      held_waits;
  cycle_t [BANKS-1:0]                    held_settle;

  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    hit_mapper #(
      .PLANE (p)
    ) u_mapper (
      .clk        (clk),
      .rst_n      (rst_n),
      .core_ready (core_ready),
      .ref6       (ref6),
      .ref6_prev  (ref6_prev),
      .age_ref    (age_ref[3:0]),
      .fifo_valid (fifo_valid[p]),
      .fifo_hit   (fifo_hit[p]),
      .fifo_banks (fifo_banks[p]),
      .fifo_pop   (fifo_pop[p]),
      .map_valid  (map_valid[p]),
      .map_out    (map_out[p]),
      .map_accept    (map_accept[p]),
      .front_waiting (front_waiting[p]),
      .front_sstamp  (front_sstamp[p]),
      .front_banks   (front_banks[p]),
      .stamp_drop    (stamp_drop[p])
    );
  end

  road_xbar #(
    .DEPTH (DEPTH)
  ) u_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle_now    (cycle_now),
    .age_ref      (age_ref[3:0]),
    .map_valid    (map_valid),
    .map_out      (map_out),
    .map_accept   (map_accept),
    .hit_accepted (hit_accepted),
    .front_waiting (front_waiting),
    .front_sstamp (front_sstamp),
    .front_banks  (front_banks),
    .admit_near   (admit_near),
    .admit_sstamp (admit_sstamp),
    .admit_waits  (admit_waits),
    .queue_entry  (queue_entry),
    .queue_valid  (queue_valid),
    .queue_older  (queue_older),
    .queue_late   (queue_late),
    .queue_remove (queue_remove)
  );

  // COLLECTOR MODEL
  // Release the cycle after a candidate is held, take the cycle after release, unless
  // the case holds a bank's candidates back or asks to respect the admission hold.
  bit [BANKS-1:0] take_enable = '1;
  bit [BANKS-1:0] release_enable = '1;
  bit             hold_gate = 1'b0;
  int             take_percent = 100;    // chance of a take in a cycle, to back the banks up
  cand_t          taken [BANKS][$];

  always @(negedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      arb_release[b] = held_valid[b] && !held_released[b] && release_enable[b] && !(hold_gate && held_waits[b]);
      take[b] = held_valid[b] && held_released[b] && take_enable[b] && ($urandom_range(0, 99) < take_percent);
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (take[b]) begin
        taken[b].push_back(held[b]);
      end
    end
  end

  // SCOREBOARD STATE
  typedef struct {
    bit         scrub;
    int         row;
    logic [7:0] mask;
    logic [3:0] sstamp;
    logic [31:0] offsets;
    key_t       key;
    int         cycles [$];
  } group_record_t;

  typedef struct {
    bit         fire;
    logic [3:0] strength;
    logic [7:0] mask;
    logic [31:0] offsets;
    int         cycles [$];
  } result_t;

  typedef struct {
    int         row;
    logic [7:0] mask;
    logic [3:0] sstamp;
  } write_record_t;

  logic [7:0]    model_mem [BANKS][64][8];
  group_record_t issued [BANKS][$];
  result_t       expected [BANKS][$];
  int            untested [BANKS][int];
  write_record_t writes [BANKS][$];
  int            fires [BANKS][$];
  logic [7:0]    fire_masks [BANKS][$];
  int            issue_cycles [BANKS][$];
  int            scrub_cycles [BANKS][64][$];
  int            update_cycles [BANKS][64][$];
  int            last_visit_strobe [BANKS][64];
  int            replays [BANKS];
  int            stall_cycles [BANKS];
  int            side_visits [BANKS];
  int            errors = 0;
  int            tick = 0;
  int            updates_total = 0;
  int            aged_total = 0;
  int            accepted_total = 0;
  int            stamp_drop_total = 0;
  int            empty_run [BANKS];
  int            trace_bank = -1;
  logic [DEPTH-1:0] queue_valid_next [BANKS];
  logic [DEPTH-1:0] queue_written_next [BANKS];
  update_t       queue_entry_next [BANKS][DEPTH];
  bit            queue_armed [BANKS];
  key_t          last_head [BANKS];
  int            last_head_tick [BANKS];
  logic [DEPTH-1:0] late_next [BANKS];      // late flags the queue registers at the edge
  int            late_first_issues = 0;     // groups issued ahead of the oldest entry

  // The queues empty at reset, so the model starts again after one.
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        queue_armed[b] = 1'b0;
        last_head_tick[b] = -1;
        late_next[b] = '0;
      end
    end
  end

  always @(posedge clk) begin
    tick++;
  end

  // reference window test, written from the coincidence rule
  function automatic void reference_window(input logic [7:0] bytes [8], input logic [3:0] now,
                                           input logic [3:0] issued_stamp, input int width,
                                           output int strength, output logic [7:0] mask);
    strength = 0;
    mask = '0;
    for (int k = 0; k < width; k++) begin
      int precision = 0;
      int stereo = 0;
      logic [7:0] contained = '0;
      for (int p = 0; p < 8; p++) begin
        logic [3:0] age;
        logic [3:0] difference;
        int distance;
        age = now - bytes[p][7:4];
        difference = bytes[p][7:4] - issued_stamp;
        distance = difference[3] ? int'(difference) - 16 : int'(difference);
        if (age <= 4'd5 && distance >= k - width + 1 && distance <= k) begin
          contained[p] = 1'b1;
          if (p == 0 || p == 1 || p == 6 || p == 7) precision++;
          else stereo++;
        end
      end
      if (precision >= 3 && stereo >= 2 && precision + stereo > strength) begin
        strength = precision + stereo;
        mask = contained;
      end
    end
  endfunction

  // expected window test of a group, from the old row and the row with the group written
  function automatic void expected_result(input logic [7:0] old_word [8], input logic [7:0] new_word [8],
                                          input logic [3:0] issued_stamp, inout result_t result);
    int         old_strength;
    int         new_strength;
    logic [7:0] old_mask;
    logic [7:0] new_mask;
    reference_window(old_word, age_ref[3:0], issued_stamp, int'(window_m1) + 1, old_strength, old_mask);
    reference_window(new_word, age_ref[3:0], issued_stamp, int'(window_m1) + 1, new_strength, new_mask);
    result.fire = new_strength > old_strength;
    result.strength = 4'(new_strength);
    result.mask = new_mask;
    result.offsets = '0;
    for (int p = 0; p < 8; p++) begin
      if (new_mask[p]) result.offsets[4*p+:4] = new_word[p][3:0];
    end
  endfunction

  function automatic bit key_before(key_t a, key_t b);
    cycle_t gap;
    gap = b.cycle - a.cycle;
    if (a.cycle == b.cycle) return a.plane < b.plane;
    return !gap[CYCLE_W-1];
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("FAIL t=%0d %s", tick, text);
    end
  endtask

  // QUEUE MODEL
  // Slot i of a queue belongs to plane i % PLANES. A plane enters when every bank that its
  // hit needs has a free slot of that plane, and takes the lowest such slot in each.
  localparam int SLOTS = DEPTH / PLANES;

  // banks and rows of a mapped hit, from its road pair
  function automatic bit hit_needs(mapped_t hit, int b, output logic [5:0] row, output logic [3:0] offset);
    logic [9:0] road_lo;
    road_lo = hit.road_hi - 10'd1;
    row = '0;
    offset = '0;
    if (int'(hit.road_hi[3:0]) == b) begin
      row = hit.road_hi[9:4];
      offset = hit.offset_hi;
      return 1'b1;
    end
    if (hit.two && int'(road_lo[3:0]) == b) begin
      row = road_lo[9:4];
      offset = hit.offset_lo;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // lowest free slot of a plane in a queue, or -1
  // A slot whose entry issues in this cycle takes the plane's next update at the same edge.
  function automatic int own_free_slot(int b, int plane);
    for (int k = 0; k < SLOTS; k++) begin
      if (!queue_valid[b][k * PLANES + plane] || queue_remove[b][k * PLANES + plane]) return k * PLANES + plane;
    end
    return -1;
  endfunction

  initial begin
    if (DEPTH != 8 && DEPTH != 16) begin
      $display("FAIL core_tb: queue depth %0d, the queue takes 8 or 16", DEPTH);
      $fatal(1);
    end
  end

  // ADMISSION CHECK
  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PLANES; p++) begin
        bit         fits;
        bit         needed;
        logic [5:0] row;
        logic [3:0] offset;
        fits = map_valid[p];
        for (int b = 0; b < BANKS; b++) begin
          needed = hit_needs(map_out[p], b, row, offset);
          if (needed && own_free_slot(b, p) < 0) fits = 1'b0;
        end
        if (map_accept[p] != fits) begin
          fail($sformatf("plane %0d accept %0d, its own slots in the banks it needs give %0d", p, map_accept[p], fits));
        end
      end
    end
  end

  // EVENT COUNTS AND WAIT BOUND
  int wait_count [PLANES];
  int wait_peak [PLANES];

  always @(posedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      // The accept event is registered, so the updates are counted from the handshake.
      if (hit_accepted[p]) begin
        accepted_total++;
      end
      if (map_valid[p] && map_accept[p]) begin
        updates_expected += (map_out[p].two ? 2 : 1);
      end
      if (stamp_drop[p]) begin
        stamp_drop_total++;
      end
      if (map_valid[p] && !map_accept[p]) begin
        wait_count[p]++;
        if (wait_count[p] > wait_peak[p]) wait_peak[p] = wait_count[p];
        if (wait_count[p] == WAIT_LIMIT) fail($sformatf("plane %0d waited %0d cycles", p, WAIT_LIMIT));
      end
      else begin
        wait_count[p] = 0;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      updates_total += int'(updates_written[b]);
      aged_total += int'(aged_drops[b]);
    end
  end

  // BANKS AND THEIR MONITORS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    road_bank #(
      .BANK  (b),
      .DEPTH (DEPTH)
    ) u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (1'b0),
      .age_ref         (age_ref[3:0]),
      .cycle_now       (cycle_now),
      .window_m1       (window_m1),
      .queue_entry     (queue_entry[b]),
      .queue_valid     (queue_valid[b]),
      .queue_older     (queue_older[b]),
      .queue_late      (queue_late[b]),
      .queue_remove    (queue_remove[b]),
      .held_valid      (held_valid[b]),
      .held_released   (held_released[b]),
      .held            (held[b]),
      .held_settle     (held_settle[b]),
      .held_settled    (),
      .next_valid      (next_valid[b]),
      .next            (next[b]),
      .admit_near      (admit_near[b] | {forced_waits != '0, 7'd0}),
      .admit_sstamp    (forced_sstamp),
      .admit_waits     (admit_waits | forced_waits),
      .held_waits      (held_waits[b]),
      .lower_row       (held[(b + BANKS - 1) % BANKS].road[9:4]),
      .upper_row       (held[(b + 1) % BANKS].road[9:4]),
      .clear_own       (),
      .clear_lower     (),
      .clear_upper     (),
      .wm              (wm[b]),
      .stalled         (stalled[b]),
      .arb_drop        (arb_drop[b]),
      .waiting         (),
      .arb_drop_next   (arb_drop_next[b]),
      .arb_drop_wait   (arb_drop_wait[b]),
      .arb_release     (arb_release[b]),
      .take            (take[b]),
      .updates_written (updates_written[b]),
      .aged_drops      (aged_drops[b]),
      .clear_done      (clear_done[b])
    );

    always @(posedge clk) begin
      if (rst_n) begin
        monitor_bank(b);
      end
    end

    // SCRUBBER PACING AND SETTLE
    // In the first 16 cycles after a strobe, with no more than its own 8 visits owed, the
    // scrubber takes no slot from a ready update. The owed count here is taken at the
    // strobe and the urgency window ends two cycles early, so the check never runs ahead
    // of the scrubber's registered strobe. A candidate loaded at an edge starts unsettled.
    int   pace_owed = 0;
    int   pace_strobes = 0;
    logic settle_load_q = 1'b0;

    always @(posedge clk) begin
      if (!rst_n) begin
        pace_owed = 0;
        pace_strobes = strobes;
        settle_load_q = 1'b0;
      end
      else begin
        pace_owed += 8 * (strobes - pace_strobes);
        pace_strobes = strobes;
        if (u_bank.scrub_issue && u_bank.update_ready && since_strobe >= 2 && since_strobe <= 14 && pace_owed <= 8) begin
          fail($sformatf("bank %0d scrubber took a ready update's slot %0d cycles after a strobe, %0d visits owed", b, since_strobe, pace_owed));
        end
        if (u_bank.scrub_issue || u_bank.side_owed) pace_owed--;
        if (settle_load_q && u_bank.held_settled) begin
          fail($sformatf("bank %0d candidate settled in the cycle after its load", b));
        end
        settle_load_q = u_bank.held_load;
      end
    end
  end

  // One bank's checks at a clock edge, on the values of the cycle that ends there.
  task automatic monitor_bank(int b);
    logic [DEPTH-1:0] removed;
    logic [DEPTH-1:0] written;
    logic [DEPTH-1:0] late;
    bit   any_untested;

    // watermark: no untested key below it, and cycle_now less one when idle
    any_untested = 1'b0;
    foreach (untested[b][k]) begin
      if (untested[b][k] > 0) begin
        key_t key;
        key.cycle = cycle_t'(k / 8);
        key.plane = 3'(k % 8);
        any_untested = 1'b1;
        if (key_before(key, wm[b])) begin
          fail($sformatf("bank %0d watermark %0d.%0d passes untested entry %0d.%0d", b, wm[b].cycle, wm[b].plane, key.cycle, key.plane));
        end
      end
    end
    // a candidate waiting for the held register holds the watermark back
    if (any_untested || bank_stall(b)) begin
      empty_run[b] = 0;
    end
    else begin
      empty_run[b]++;
      if (empty_run[b] >= 3 && (wm[b].cycle != cycle_now - 1'b1 || wm[b].plane != 3'd0)) begin
        fail($sformatf("bank %0d idle watermark %0d.%0d at cycle %0d", b, wm[b].cycle, wm[b].plane, cycle_now));
      end
    end

    // post-reset clear
    if (bank_clearing(b)) begin
      for (int p = 0; p < 8; p++) begin
        model_mem[b][bank_scrub_row(b)][p] = {age_ref[3:0] - 4'd6, 4'd0};
      end
      for (int r = 0; r < 64; r++) last_visit_strobe[b][r] = strobes;
    end

    // queue contents: each entry in a slot of its own plane, age matrix in key order
    for (int i = 0; i < DEPTH; i++) begin
      if (!queue_valid[b][i]) continue;
      if (int'(queue_entry[b][i].plane) != i % PLANES) begin
        fail($sformatf("bank %0d slot %0d holds an entry of plane %0d", b, i, queue_entry[b][i].plane));
      end
      for (int j = 0; j < DEPTH; j++) begin
        key_t key_i;
        key_t key_j;
        if (j == i || !queue_valid[b][j]) continue;
        key_i.cycle = queue_entry[b][i].cycle;
        key_i.plane = queue_entry[b][i].plane;
        key_j.cycle = queue_entry[b][j].cycle;
        key_j.plane = queue_entry[b][j].plane;
        if (queue_older[b][i][j] != key_before(key_j, key_i)) begin
          fail($sformatf("bank %0d age matrix: slot %0d (%0d.%0d) older than slot %0d (%0d.%0d) reads %0d",
                         b, j, key_j.cycle, key_j.plane, i, key_i.cycle, key_i.plane, queue_older[b][i][j]));
        end
      end
    end

    // the writes of the last edge landed where the model put them
    if (queue_armed[b]) begin
      if (queue_valid[b] != queue_valid_next[b]) begin
        fail($sformatf("bank %0d queue valid %b, model %b", b, queue_valid[b], queue_valid_next[b]));
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (queue_written_next[b][i] && queue_entry[b][i] != queue_entry_next[b][i]) begin
          fail($sformatf("bank %0d slot %0d holds row %0d plane %0d offset %0d cycle %0d, model row %0d plane %0d offset %0d cycle %0d",
                         b, i, queue_entry[b][i].row, queue_entry[b][i].plane, queue_entry[b][i].offset, queue_entry[b][i].cycle,
                         queue_entry_next[b][i].row, queue_entry_next[b][i].plane, queue_entry_next[b][i].offset,
                         queue_entry_next[b][i].cycle));
        end
      end
    end

    // queue writes: an entering plane takes its own lowest free slot, keyed by accept cycle and plane
    written = '0;
    for (int p = 0; p < PLANES; p++) begin
      logic [5:0] row;
      logic [3:0] offset;
      int         slot;
      slot = own_free_slot(b, p);
      if (u_xbar.room[b][p] != (slot >= 0)) begin
        fail($sformatf("bank %0d room of plane %0d reads %0d, free own slot %0d", b, p, u_xbar.room[b][p], slot));
      end
      if (!(map_valid[p] && map_accept[p] && hit_needs(map_out[p], b, row, offset))) continue;
      if (slot < 0) continue;
      written[slot] = 1'b1;
      queue_entry_next[b][slot].row = row;
      queue_entry_next[b][slot].plane = 3'(p);
      queue_entry_next[b][slot].offset = offset;
      queue_entry_next[b][slot].sstamp = map_out[p].sstamp;
      queue_entry_next[b][slot].stamp = map_out[p].stamp;
      queue_entry_next[b][slot].cycle = cycle_now;
    end
    if (bank_written(b) != written) begin
      fail($sformatf("bank %0d wrote slots %b, model %b", b, bank_written(b), written));
    end
    queue_written_next[b] = written;
    queue_valid_next[b] = (queue_valid[b] & ~queue_remove[b]) | written;
    queue_armed[b] = 1'b1;
    for (int i = 0; i < DEPTH; i++) begin
      if (written[i]) begin
        int k = 8 * int'(cycle_now) + i % PLANES;
        if (untested[b].exists(k)) untested[b][k]++;
        else untested[b][k] = 1;
      end
    end

    // late flags: stored age 1 to 7 in the cycle before, on entries that stay
    late = late_next[b];
    if (queue_late[b] != late) begin
      fail($sformatf("bank %0d late flags %b, model %b", b, queue_late[b], late));
    end
    for (int i = 0; i < DEPTH; i++) begin
      logic [3:0] age = age_ref[3:0] - queue_entry[b][i].sstamp;
      late_next[b][i] = queue_valid[b][i] && !queue_remove[b][i] && age >= 4'd1 && age <= 4'd7;
    end

    // issue: the head is the oldest late entry that no older entry of its row and plane blocks,
    // else the oldest entry, and the group follows the coalescing rule and takes the key of
    // the oldest entry
    removed = queue_remove[b];
    if (removed != '0) begin
      int head = -1;
      int first = -1;
      key_t first_key;
      bit head_blocked = 1'b0;
      logic [DEPTH-1:0] eligible;
      logic [DEPTH-1:0] late_free = '0;   // late entries that no older entry of their row and plane blocks
      logic [DEPTH-1:0] members = '0;
      group_record_t group;
      for (int i = 0; i < DEPTH; i++) begin
        bit held_back = 1'b0;
        if (!queue_valid[b][i] || !late[i]) continue;
        for (int j = 0; j < DEPTH; j++) begin
          key_t key_i;
          key_t key_j;
          if (j == i || !queue_valid[b][j]) continue;
          key_i.cycle = queue_entry[b][i].cycle;
          key_i.plane = queue_entry[b][i].plane;
          key_j.cycle = queue_entry[b][j].cycle;
          key_j.plane = queue_entry[b][j].plane;
          if (key_before(key_j, key_i) && queue_entry[b][j].row == queue_entry[b][i].row
              && queue_entry[b][j].plane == queue_entry[b][i].plane) held_back = 1'b1;
        end
        if (!held_back) late_free[i] = 1'b1;
      end
      eligible = (late_free != '0) ? late_free : queue_valid[b];
      for (int i = 0; i < DEPTH; i++) begin
        key_t key_i;
        if (!queue_valid[b][i]) continue;
        key_i.cycle = queue_entry[b][i].cycle;
        key_i.plane = queue_entry[b][i].plane;
        if (first < 0 || key_before(key_i, first_key)) begin
          first = i;
          first_key = key_i;
        end
        if (eligible[i]) begin
          if (head < 0) begin
            head = i;
          end
          else begin
            key_t key_head;
            key_head.cycle = queue_entry[b][head].cycle;
            key_head.plane = queue_entry[b][head].plane;
            if (key_before(key_i, key_head)) head = i;
          end
        end
      end
      for (int i = 0; i < DEPTH; i++) begin
        bit blocked = 1'b0;
        if (!queue_valid[b][i]) continue;
        if (queue_entry[b][i].row != queue_entry[b][head].row) continue;
        if (queue_entry[b][i].sstamp != queue_entry[b][head].sstamp) continue;
        for (int j = 0; j < DEPTH; j++) begin
          key_t key_i;
          key_t key_j;
          if (j == i || !queue_valid[b][j]) continue;
          key_i.cycle = queue_entry[b][i].cycle;
          key_i.plane = queue_entry[b][i].plane;
          key_j.cycle = queue_entry[b][j].cycle;
          key_j.plane = queue_entry[b][j].plane;
          if (key_before(key_j, key_i) && queue_entry[b][j].row == queue_entry[b][i].row
              && queue_entry[b][j].plane == queue_entry[b][i].plane) blocked = 1'b1;
        end
        if (!blocked) members[i] = 1'b1;
        else if (i == head) head_blocked = 1'b1;
      end
      if (removed != members) begin
        fail($sformatf("bank %0d removed %b, rule gives %b", b, removed, members));
      end
      // An older entry of the head's row and plane keeps a late head out of its own group,
      // which only a queue of two slots a plane can hold.
      if (!removed[head] && !head_blocked) begin
        fail($sformatf("bank %0d issued %b without its head, slot %0d (late %b)", b, removed, head, late));
      end
      if (!removed[first] && !bank_dropping(b)) late_first_issues++;
      // keys along the pipeline never fall, equal keys allowed
      if (!bank_dropping(b)) begin
        key_t key_issued = bank_new_key(b);
        if (key_issued != first_key) begin
          fail($sformatf("bank %0d issued group key %0d.%0d, oldest queued entry %0d.%0d", b, key_issued.cycle,
                         key_issued.plane, first_key.cycle, first_key.plane));
        end
        if (last_head_tick[b] >= 0 && tick - last_head_tick[b] < 400 && key_before(key_issued, last_head[b])) begin
          fail($sformatf("bank %0d issued key %0d.%0d after key %0d.%0d", b, key_issued.cycle, key_issued.plane,
                         last_head[b].cycle, last_head[b].plane));
        end
        last_head[b] = key_issued;
        last_head_tick[b] = tick;
      end
      group.scrub = 1'b0;
      group.row = int'(queue_entry[b][head].row);
      group.mask = '0;
      group.offsets = '0;
      group.sstamp = queue_entry[b][head].sstamp;
      group.key = first_key;
      for (int i = 0; i < DEPTH; i++) begin
        if (removed[i]) begin
          group.mask[queue_entry[b][i].plane] = 1'b1;
          group.offsets[4*queue_entry[b][i].plane+:4] = queue_entry[b][i].offset;
          group.cycles.push_back(8 * int'(queue_entry[b][i].cycle) + int'(queue_entry[b][i].plane));
        end
      end
      if (bank_dropping(b)) begin
        logic [3:0] age = age_ref[3:0] - group.sstamp;
        if (age < 4'd3) fail($sformatf("bank %0d dropped a group of age %0d", b, age));
        foreach (group.cycles[n]) untested[b][group.cycles[n]]--;
      end
      else begin
        logic [3:0] age = age_ref[3:0] - group.sstamp;
        if (age >= 4'd3) fail($sformatf("bank %0d issued a group of age %0d", b, age));
        issued[b].push_back(group);
        issue_cycles[b].push_back(tick);
        update_cycles[b][group.row].push_back(tick);
      end
    end
    // a visit that the frozen bank's visit path takes from the scrubber
    if (bank_side_owed(b)) begin
      int row = int'(bank_scrub_row(b));
      scrub_cycles[b][row].push_back(tick);
      if (strobes - last_visit_strobe[b][row] > 9) begin
        fail($sformatf("bank %0d row %0d visited %0d strobes after the last", b, row, strobes - last_visit_strobe[b][row]));
      end
      last_visit_strobe[b][row] = strobes;
      side_visits[b]++;
    end

    // a visit on the visit path empties the aged bytes when it takes its ages, and leaves
    // their offset nibbles as they are
    if (bank_side_merge(b) || bank_side_age(b)) begin
      int row = bank_side_merge(b) ? int'(bank_merge_row(b)) : int'(bank_side_age_row(b));
      for (int p = 0; p < 8; p++) begin
        logic [3:0] age = age_ref[3:0] - model_mem[b][row][p][7:4];
        if (age >= 4'd6) model_mem[b][row][p] = {age_ref[3:0] - 4'd6, model_mem[b][row][p][3:0]};
      end
    end

    if (bank_scrub_issue(b)) begin
      group_record_t group;
      group.scrub = 1'b1;
      group.row = int'(bank_scrub_row(b));
      group.mask = '0;
      group.offsets = '0;
      group.sstamp = '0;
      group.key = '0;
      issued[b].push_back(group);
      scrub_cycles[b][group.row].push_back(tick);
      if (strobes - last_visit_strobe[b][group.row] > 9) begin
        fail($sformatf("bank %0d row %0d visited %0d strobes after the last", b, group.row, strobes - last_visit_strobe[b][group.row]));
      end
      last_visit_strobe[b][group.row] = strobes;
    end

    // merge: apply the group to the model word and predict the window test
    if (bank_merge_valid(b) && !bank_freeze(b)) begin
      group_record_t group;
      logic [7:0] old_word [8];
      logic [7:0] new_word [8];
      result_t result;
      if (issued[b].size() == 0) begin
        fail($sformatf("bank %0d merged a group never issued", b));
      end
      else begin
        group = issued[b].pop_front();
        if (int'(bank_merge_row(b)) != group.row || bank_merge_scrub(b) != group.scrub
            || (!group.scrub && (bank_merge_mask(b) != group.mask || bank_merge_offsets(b) != group.offsets
                                 || bank_merge_sstamp(b) != group.sstamp))) begin
          fail($sformatf("bank %0d merged row %0d mask %h, issued row %0d mask %h", b, bank_merge_row(b), bank_merge_mask(b), group.row, group.mask));
        end
        for (int p = 0; p < 8; p++) old_word[p] = model_mem[b][group.row][p];
        if (group.scrub && bank_merge_done(b)) begin
          // made on the visit path already
        end
        else if (group.scrub) begin
          for (int p = 0; p < 8; p++) begin
            logic [3:0] age = age_ref[3:0] - old_word[p][7:4];
            if (age >= 4'd6) model_mem[b][group.row][p] = {age_ref[3:0] - 4'd6, 4'd0};
          end
        end
        else begin
          for (int p = 0; p < 8; p++) begin
            new_word[p] = group.mask[p] ? {group.sstamp, group.offsets[4*p+:4]} : old_word[p];
            model_mem[b][group.row][p] = new_word[p];
          end
          expected_result(old_word, new_word, group.sstamp, result);
          result.cycles = group.cycles;
          expected[b].push_back(result);
        end
      end
    end

    // window test result
    if (bank_test_valid(b) && !bank_freeze(b)) begin
      result_t result;
      if (expected[b].size() == 0) begin
        fail($sformatf("bank %0d tested a group never merged", b));
      end
      else begin
        result = expected[b].pop_front();
        if (bank_fire(b) != result.fire) begin
          fail($sformatf("bank %0d fire %0d, expected %0d (strength %0d mask %h)", b, bank_fire(b), result.fire, result.strength, result.mask));
        end
        else if (result.fire) begin
          cand_t fresh = bank_fresh(b);
          if (fresh.strength != result.strength || fresh.mask != result.mask || fresh.offsets != result.offsets
              || fresh.road[3:0] != 4'(b)) begin
            fail($sformatf("bank %0d candidate strength %0d mask %h offsets %h, expected %0d %h %h",
                           b, fresh.strength, fresh.mask, fresh.offsets, result.strength, result.mask, result.offsets));
          end
          fires[b].push_back(int'(fresh.strength));
          fire_masks[b].push_back(fresh.mask);
        end
        foreach (result.cycles[n]) untested[b][result.cycles[n]]--;
      end
    end

    // write port log of update groups
    if (bank_write_en(b) && bank_test_valid(b)) begin
      write_record_t record;
      record.row = int'(bank_write_row(b));
      record.mask = bank_write_mask(b);
      record.sstamp = bank_write_sstamp(b);
      writes[b].push_back(record);
    end

    if (bank_slot_arrived(b) && bank_freeze(b)) replays[b]++;
    if (trace_bank == b) begin
      $display("t=%0d map_valid %b accept %b queue %b remove %b stall %0d merge %0d test %0d", tick, map_valid, map_accept,
               queue_valid[b], queue_remove[b], bank_stall(b), bank_merge_valid(b), bank_test_valid(b));
    end
    if (stalled[b]) stall_cycles[b]++;
  endtask

  // INTERNAL PROBES
  // One function per probe, so that the monitor reads every bank through one switch.
  `define CORE_PROBE(name, type_, expression) \
    function automatic type_ name(int b); \
      case (b) \
        0: return g_bank[0].u_bank.expression; \
        1: return g_bank[1].u_bank.expression; \
        2: return g_bank[2].u_bank.expression; \
        3: return g_bank[3].u_bank.expression; \
        4: return g_bank[4].u_bank.expression; \
        5: return g_bank[5].u_bank.expression; \
        6: return g_bank[6].u_bank.expression; \
        7: return g_bank[7].u_bank.expression; \
        8: return g_bank[8].u_bank.expression; \
        9: return g_bank[9].u_bank.expression; \
        10: return g_bank[10].u_bank.expression; \
        11: return g_bank[11].u_bank.expression; \
        12: return g_bank[12].u_bank.expression; \
        13: return g_bank[13].u_bank.expression; \
        14: return g_bank[14].u_bank.expression; \
        default: return g_bank[15].u_bank.expression; \
      endcase \
    endfunction

  `CORE_PROBE(bank_clearing, logic, clearing)
  `CORE_PROBE(bank_scrub_row, logic [5:0], scrub_row)
  `CORE_PROBE(bank_scrub_issue, logic, scrub_issue)
  `CORE_PROBE(bank_dropping, logic, drop)
  `CORE_PROBE(bank_stall, logic, stall)
  `CORE_PROBE(bank_freeze, logic, freeze)
  `CORE_PROBE(bank_side_owed, logic, side_owed)
  `CORE_PROBE(bank_side_merge, logic, side_merge)
  `CORE_PROBE(bank_side_age, logic, side_age_q)
  `CORE_PROBE(bank_side_age_row, logic [5:0], side_age_row)
  `CORE_PROBE(bank_merge_done, logic, merge_group.done)
  `CORE_PROBE(bank_merge_valid, logic, merge_valid)
  `CORE_PROBE(bank_merge_row, logic [5:0], merge_group.row)
  `CORE_PROBE(bank_merge_scrub, logic, merge_group.scrub)
  `CORE_PROBE(bank_merge_mask, logic [7:0], merge_group.mask)
  `CORE_PROBE(bank_merge_sstamp, logic [3:0], merge_group.sstamp)
  `CORE_PROBE(bank_merge_offsets, logic [31:0], merge_group.offsets)
  `CORE_PROBE(bank_test_valid, logic, test_valid)
  `CORE_PROBE(bank_fire, logic, fire)
  `CORE_PROBE(bank_fresh, cand_t, fresh)
  `CORE_PROBE(bank_write_en, logic, write_en_q)
  `CORE_PROBE(bank_write_row, logic [5:0], test_row)
  `CORE_PROBE(bank_write_mask, logic [7:0], test_mask)
  `CORE_PROBE(bank_write_sstamp, logic [3:0], test_sstamp)
  `CORE_PROBE(bank_slot_arrived, logic, slot_arrived)
  `CORE_PROBE(bank_new_key, key_t, new_group.key)

  `undef CORE_PROBE

  function automatic logic [DEPTH-1:0] bank_written(int b);
    case (b)
      0: return u_xbar.g_bank[0].u_queue.written;
      1: return u_xbar.g_bank[1].u_queue.written;
      2: return u_xbar.g_bank[2].u_queue.written;
      3: return u_xbar.g_bank[3].u_queue.written;
      4: return u_xbar.g_bank[4].u_queue.written;
      5: return u_xbar.g_bank[5].u_queue.written;
      6: return u_xbar.g_bank[6].u_queue.written;
      7: return u_xbar.g_bank[7].u_queue.written;
      8: return u_xbar.g_bank[8].u_queue.written;
      9: return u_xbar.g_bank[9].u_queue.written;
      10: return u_xbar.g_bank[10].u_queue.written;
      11: return u_xbar.g_bank[11].u_queue.written;
      12: return u_xbar.g_bank[12].u_queue.written;
      13: return u_xbar.g_bank[13].u_queue.written;
      14: return u_xbar.g_bank[14].u_queue.written;
      default: return u_xbar.g_bank[15].u_queue.written;
    endcase
  endfunction

  function automatic logic [7:0] memory_byte(int b, int row, int plane);
    logic [63:0] word;
    case (b)
      0: word = g_bank[0].u_bank.u_memory.u_macro.mem[row];
      1: word = g_bank[1].u_bank.u_memory.u_macro.mem[row];
      2: word = g_bank[2].u_bank.u_memory.u_macro.mem[row];
      3: word = g_bank[3].u_bank.u_memory.u_macro.mem[row];
      4: word = g_bank[4].u_bank.u_memory.u_macro.mem[row];
      5: word = g_bank[5].u_bank.u_memory.u_macro.mem[row];
      6: word = g_bank[6].u_bank.u_memory.u_macro.mem[row];
      7: word = g_bank[7].u_bank.u_memory.u_macro.mem[row];
      8: word = g_bank[8].u_bank.u_memory.u_macro.mem[row];
      9: word = g_bank[9].u_bank.u_memory.u_macro.mem[row];
      10: word = g_bank[10].u_bank.u_memory.u_macro.mem[row];
      11: word = g_bank[11].u_bank.u_memory.u_macro.mem[row];
      12: word = g_bank[12].u_bank.u_memory.u_macro.mem[row];
      13: word = g_bank[13].u_bank.u_memory.u_macro.mem[row];
      14: word = g_bank[14].u_bank.u_memory.u_macro.mem[row];
      default: word = g_bank[15].u_bank.u_memory.u_macro.mem[row];
    endcase
    return word[8*plane+:8];
  endfunction

  // COMMON STEPS
  task automatic start(int stamp);
    rst_n = 1'b0;
    core_ready = 1'b0;
    age_ref = 8'(stamp);
    ref6 = 6'(stamp);
    ref6_prev = 6'(stamp - 1);
    // The watermarks read zero until the first edge out of reset, so a case that resets again
    // starts the idle count again.
    foreach (empty_run[b]) empty_run[b] = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_clear();
    while (clear_done != '1) @(negedge clk);
    repeat (2) @(negedge clk);
    core_ready = 1'b1;
  endtask

  // Every FIFO, queue and pipeline empty, every candidate taken.
  task automatic drain(int limit);
    int quiet = 0;
    for (int n = 0; n < limit && quiet < 12; n++) begin
      bit busy = 1'b0;
      @(negedge clk);
      for (int p = 0; p < PLANES; p++) if (fifo_q[p].size() > 0 || map_valid[p]) busy = 1'b1;
      if (queue_valid != '0) busy = 1'b1;
      for (int b = 0; b < BANKS; b++) if (issued[b].size() > 0 || expected[b].size() > 0) busy = 1'b1;
      if ((held_valid & take_enable & release_enable) != '0) busy = 1'b1;
      quiet = busy ? 0 : quiet + 1;
    end
    if (quiet < 12) fail("traffic did not drain");
  endtask

  task automatic check_totals();
    if (updates_total + aged_total != updates_expected) begin
      fail($sformatf("updates written %0d and aged %0d, accepted hits need %0d", updates_total, aged_total, updates_expected));
    end
  endtask

  task automatic check_memory();
    int mismatches = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < 64; r++) begin
        for (int p = 0; p < 8; p++) begin
          if (memory_byte(b, r, p) != model_mem[b][r][p]) begin
            mismatches++;
            if (mismatches <= 4) fail($sformatf("bank %0d row %0d plane %0d holds %h, model %h", b, r, p, memory_byte(b, r, p), model_mem[b][r][p]));
          end
        end
      end
    end
  endtask

  function automatic string list_text(int values [$]);
    string text = "";
    foreach (values[n]) text = {text, $sformatf(" %0d", values[n])};
    return text;
  endfunction

  task automatic expect_fires(int b, int strengths [$], string name);
    if (fires[b] != strengths) begin
      fail($sformatf("%s: bank %0d fired%s, expected%s", name, b, list_text(fires[b]), list_text(strengths)));
    end
  endtask

  task automatic clear_logs();
    for (int b = 0; b < BANKS; b++) begin
      fires[b].delete();
      fire_masks[b].delete();
      writes[b].delete();
      taken[b].delete();
      issue_cycles[b].delete();
    end
  endtask

  // SOLO BANK
  // A bank of its own beside the sixteen, fed straight from a queue that the case fills, with
  // a collector of its own. A case can then choose the cycle of every fire into full
  // registers, the end of every stall and every strobe, which traffic through the crossbar
  // cannot do.
  update_t [7:0]   solo_entry;
  logic [7:0]      solo_valid;
  logic [7:0][7:0] solo_older;
  logic [7:0]      solo_remove;
  logic            solo_held_valid;
  logic            solo_held_released;
  logic            solo_next_valid;
  logic            solo_stalled;
  cand_t           solo_held;
  cand_t           solo_next;
  logic            solo_release = 1'b0;
  bit              solo_release_off = 1'b0;   // the collector releases nothing
  logic            solo_held_waits;
  logic [PLANES-1:0]       solo_admit_near = '0;
  logic [PLANES-1:0][3:0]  solo_admit_sstamp = '0;
  logic [15:0]             solo_admit_waits = '0;
  logic            solo_take = 1'b0;
  logic            solo_drop_next = 1'b0;
  logic            solo_drop_wait = 1'b0;
  update_t         solo_queue [$];

  road_bank #(
    .BANK  (3),
    .DEPTH (8)
  ) u_solo (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .age_ref         (age_ref[3:0]),
    .cycle_now       (cycle_now),
    .window_m1       (window_m1),
    .queue_entry     (solo_entry),
    .queue_valid     (solo_valid),
    .queue_older     (solo_older),
    .queue_late      ('0),          // the solo queue issues in key order
    .queue_remove    (solo_remove),
    .held_valid      (solo_held_valid),
    .held_released   (solo_held_released),
    .held            (solo_held),
    .held_settle     (),
    .held_settled    (),
    .next_valid      (solo_next_valid),
    .next            (solo_next),
    .admit_near      (solo_admit_near),
    .admit_sstamp    (solo_admit_sstamp),
    .admit_waits     (solo_admit_waits),
    .held_waits      (solo_held_waits),
    .lower_row       (6'd0),
    .upper_row       (6'd0),
    .clear_own       (),
    .clear_lower     (),
    .clear_upper     (),
    .wm              (),
    .stalled         (solo_stalled),
    .waiting         (),
    .arb_drop        (1'b0),
    .arb_drop_next   (solo_drop_next),
    .arb_drop_wait   (solo_drop_wait),
    .arb_release     (solo_release),
    .take            (solo_take),
    .updates_written (),
    .aged_drops      (),
    .clear_done      ()
  );

  // Entries older first, so the queue's first entry is the head.
  function automatic void solo_present();
    solo_entry = '0;
    solo_valid = '0;
    solo_older = '0;
    for (int i = 0; i < 8 && i < solo_queue.size(); i++) begin
      solo_entry[i] = solo_queue[i];
      solo_valid[i] = 1'b1;
      for (int j = 0; j < i; j++) solo_older[i][j] = 1'b1;
    end
  endfunction

  task automatic solo_push(int row, int planes [$], logic [3:0] sstamp);
    foreach (planes[n]) begin
      update_t entry;
      entry = '0;
      entry.row = 6'(row);
      entry.plane = 3'(planes[n]);
      entry.offset = 4'(planes[n] + 1);
      entry.sstamp = sstamp;
      entry.stamp = 6'(sstamp);
      entry.cycle = cycle_now - 10'd8;
      solo_queue.push_back(entry);
    end
    solo_present();
  endtask

  task automatic solo_push_offsets(int row, int planes [$], logic [3:0] offsets [8], logic [3:0] sstamp);
    int first = solo_queue.size();
    solo_push(row, planes, sstamp);
    foreach (planes[n]) solo_queue[first + n].offset = offsets[planes[n]];
    solo_present();
  endtask

  // With solo_feed set, a five-plane group of a fresh row waits whenever the queue is empty,
  // so an update is offered every cycle and every update group fires.
  bit         solo_feed = 1'b0;
  int         solo_feed_row = 16;
  logic [7:0] solo_removed = '0;

  always @(posedge clk) begin
    solo_removed <= solo_remove;
  end

  // The queue changes after the case's own steps at the falling edge, and well before the
  // next rising edge. Cases only add entries, so the mask of the last edge still fits.
  always @(negedge clk) begin
    #0.1;
    if (solo_removed != '0) begin
      automatic update_t kept [$];
      foreach (solo_queue[i]) begin
        if (i >= 8 || !solo_removed[i]) kept.push_back(solo_queue[i]);
      end
      solo_queue = kept;
    end
    if (solo_feed && solo_queue.size() == 0) begin
      solo_push(solo_feed_row, '{0, 1, 6, 2, 4}, age_ref[3:0]);
      solo_feed_row = (solo_feed_row + 1) % 64;
    end
    solo_present();
  end

  // COLLECTOR OF THE SOLO BANK
  // Every held candidate is released at once. A fire into full registers waits only where the
  // case asks for a stall, by fire cycle or by road, for the given number of cycles (negative
  // when the arbiter drops the waiting candidate at the end, else the held one is taken).
  // Any other fire finds room, because the next candidate is dropped. With solo_take_all set,
  // a released candidate is also taken outside a stall.
  int solo_cycle = 0;              // cycles since the case's reference strobe
  int solo_stall_at [int];
  int solo_stall_road [int];
  int solo_stall_left = 0;
  bit solo_stall_drop = 1'b0;
  int solo_stall_starts [$];       // fire cycles of the stalls made
  bit solo_take_all = 1'b0;

  always @(negedge clk) begin
    #0.2;
    solo_release = solo_held_valid && !solo_held_released && !solo_release_off;
    solo_take = 1'b0;
    solo_drop_wait = 1'b0;
    solo_drop_next = 1'b0;
    if (solo_stalled && solo_stall_left > 0) begin
      solo_stall_left--;
      if (solo_stall_left == 0) begin
        if (solo_stall_drop) begin
          solo_drop_wait = 1'b1;
        end
        else begin
          if (!solo_held_released) fail("solo bank: the stall should end by a take, held candidate not released");
          solo_take = 1'b1;
        end
      end
    end
    if (solo_take_all && solo_held_released && !solo_stalled) begin
      solo_take = 1'b1;
    end
    if (u_solo.fire && !u_solo.freeze) begin
      automatic int length = 0;
      automatic int road = int'(u_solo.fresh.road);
      if (solo_stall_at.exists(solo_cycle)) length = solo_stall_at[solo_cycle];
      if (solo_stall_road.exists(road)) begin
        length = solo_stall_road[road];
        solo_stall_road.delete(road);
      end
      if (length != 0 && solo_held_valid && solo_next_valid) begin
        solo_stall_left = length > 0 ? length : -length;
        solo_stall_drop = length < 0;
        solo_stall_starts.push_back(solo_cycle);
      end
      else if (solo_next_valid) begin
        solo_drop_next = 1'b1;
      end
    end
  end

  // MONITOR OF THE SOLO BANK
  int    solo_read_rows [$];       // visits in the order they take their ages
  int    solo_read_cycles [$];
  int    solo_start_cycles [$];    // visits started on the visit path
  cand_t solo_fires [$];
  int    solo_tail = 0;            // frozen cycles since the stall ended
  int    solo_tail_peak = 0;
  int    solo_tail_starts = 0;     // visits started in a tail
  int    solo_freeze_run = 0;
  int    solo_freeze_peak = 0;
  int    solo_urgent_stalls [$];   // first cycles of stalls, by the scrubber's urgency then
  int    solo_calm_stalls [$];
  bit    solo_stall_q = 1'b0;

  task automatic solo_clear_logs();
    solo_read_rows.delete();
    solo_read_cycles.delete();
    solo_start_cycles.delete();
    solo_fires.delete();
    solo_stall_starts.delete();
    solo_tail_peak = 0;
    solo_tail_starts = 0;
    solo_freeze_peak = 0;
    solo_urgent_stalls.delete();
    solo_calm_stalls.delete();
  endtask

  always @(posedge clk) begin
    if (rst_n && !u_solo.clearing) begin
      if (u_solo.visit_read) begin
        solo_read_rows.push_back(u_solo.side_age_q ? int'(u_solo.side_age_row) : int'(u_solo.merge_group.row));
        solo_read_cycles.push_back(solo_cycle);
      end
      if (u_solo.side_merge || u_solo.side_read) begin
        solo_start_cycles.push_back(solo_cycle);
        if (!u_solo.stall) solo_tail_starts++;
      end
      if (u_solo.fire && !u_solo.freeze) solo_fires.push_back(u_solo.fresh);
      if (solo_feed && u_solo.test_valid && !u_solo.freeze && !u_solo.fire) fail("solo bank: a fed update group did not fire");
      solo_tail = (u_solo.freeze && !u_solo.stall) ? solo_tail + 1 : 0;
      solo_freeze_run = u_solo.freeze ? solo_freeze_run + 1 : 0;
      if (solo_tail > solo_tail_peak) solo_tail_peak = solo_tail;
      if (solo_freeze_run > solo_freeze_peak) solo_freeze_peak = solo_freeze_run;
      if (u_solo.stall && !solo_stall_q) begin
        if (u_solo.scrub_urgent) solo_urgent_stalls.push_back(solo_cycle);
        else solo_calm_stalls.push_back(solo_cycle);
      end
    end
    solo_stall_q = rst_n && u_solo.stall;
    solo_cycle++;
  end

  // SCOREBOARD OF THE SOLO BANK
  // With solo_scored set, the groups that the solo bank issues are applied to a model of its
  // memory in issue order. The word that the merge stage tests, forwarded bytes included, must
  // equal the model's row, and the window test follows from the model as for the sixteen banks.
  // Visits are left out of the model, so a scored case sends no strobe.
  bit            solo_scored = 1'b0;
  string         solo_context = "";
  logic [7:0]    solo_model [64][8];
  group_record_t solo_issued [$];
  result_t       solo_expected [$];
  int            solo_word_misses = 0;
  int            solo_test_misses = 0;

  function automatic logic [63:0] word_of(logic [7:0] bytes [8]);
    logic [63:0] word;
    for (int p = 0; p < 8; p++) word[8*p+:8] = bytes[p];
    return word;
  endfunction

  task automatic solo_score();
    if (u_solo.scrub_issue || u_solo.side_merge || u_solo.side_read || u_solo.drop) fail($sformatf("solo scoreboard, %s: visit or aged drop", solo_context));

    if (u_solo.update_issue) begin
      group_record_t group;
      group.scrub = 1'b0;
      group.mask = '0;
      group.offsets = '0;
      for (int i = 0; i < 8; i++) begin
        if (solo_remove[i]) begin
          group.row = int'(solo_entry[i].row);
          group.sstamp = solo_entry[i].sstamp;
          group.mask[solo_entry[i].plane] = 1'b1;
          group.offsets[4*solo_entry[i].plane+:4] = solo_entry[i].offset;
        end
      end
      solo_issued.push_back(group);
    end

    if (u_solo.test_valid && !u_solo.freeze) begin
      if (solo_expected.size() == 0) begin
        fail($sformatf("solo scoreboard, %s: tested a group never merged", solo_context));
      end
      else begin
        result_t result = solo_expected.pop_front();
        cand_t   fresh = u_solo.fresh;
        if (u_solo.fire != result.fire || (result.fire && (fresh.strength != result.strength || fresh.mask != result.mask
                                                           || fresh.offsets != result.offsets))) begin
          solo_test_misses++;
          fail($sformatf("solo scoreboard, %s: row %0d fire %0d strength %0d mask %h offsets %h, expected %0d %0d %h %h",
                         solo_context, u_solo.test_row, u_solo.fire, fresh.strength, fresh.mask, fresh.offsets,
                         result.fire, result.strength, result.mask, result.offsets));
        end
      end
    end

    if (u_solo.merge_valid && !u_solo.freeze) begin
      if (solo_issued.size() == 0) begin
        fail($sformatf("solo scoreboard, %s: merged a group never issued", solo_context));
      end
      else begin
        group_record_t group = solo_issued.pop_front();
        logic [7:0] old_word [8];
        logic [7:0] merged [8];
        logic [7:0] new_word [8];
        result_t    result;
        if (int'(u_solo.merge_group.row) != group.row || u_solo.merge_group.mask != group.mask
            || u_solo.merge_group.sstamp != group.sstamp || u_solo.merge_group.offsets != group.offsets) begin
          fail($sformatf("solo scoreboard, %s: merged row %0d mask %h, issued row %0d mask %h", solo_context,
                         u_solo.merge_group.row, u_solo.merge_group.mask, group.row, group.mask));
        end
        for (int p = 0; p < 8; p++) begin
          old_word[p] = solo_model[group.row][p];
          merged[p] = {u_solo.old_stamp[p], u_solo.old_offset[p]};
          new_word[p] = group.mask[p] ? {group.sstamp, group.offsets[4*p+:4]} : old_word[p];
          solo_model[group.row][p] = new_word[p];
        end
        if (word_of(merged) != word_of(old_word)) begin
          solo_word_misses++;
          fail($sformatf("solo scoreboard, %s: row %0d merged word %h, model %h", solo_context, group.row,
                         word_of(merged), word_of(old_word)));
        end
        expected_result(old_word, new_word, group.sstamp, result);
        solo_expected.push_back(result);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && solo_scored) solo_score();
  end

  task automatic solo_check_memory();
    int mismatches = 0;
    for (int r = 0; r < 64; r++) begin
      logic [63:0] word = u_solo.u_memory.u_macro.mem[r];
      for (int p = 0; p < 8; p++) begin
        if (word[8*p+:8] != solo_model[r][p]) begin
          mismatches++;
          if (mismatches <= 4) fail($sformatf("solo bank, %s: row %0d plane %0d holds %h, model %h", solo_context, r, p, word[8*p+:8], solo_model[r][p]));
        end
      end
    end
  endtask

  // CASES
  // Queue A (plane 0, stamp 5), B (plane 1, stamp 4), C (plane 1, stamp 5) on row 3 of bank 3.
  // B, of the earlier crossing, goes first, and A and C then leave as one group. C must never
  // leave before B, or B would overwrite plane 1 with the older hit.
  task automatic case_coalesce();
    int road = 3 * 16 + 3;
    start(5);
    window_m1 = 2'd0;
    core_ready = 1'b1;
    send(0, strip_of(road, 0), 6'd5);
    send(1, strip_of(road, 1), 6'd4);
    send(1, strip_of(road, 2), 6'd5);
    wait_clear();
    drain(200);
    if (writes[3].size() != 2 || writes[3][0].mask != 8'h02 || writes[3][1].mask != 8'h03
        || writes[3][0].sstamp != 4'd4 || writes[3][1].sstamp != 4'd5) begin
      fail($sformatf("coalesce: bank 3 wrote %0d groups", writes[3].size()));
      foreach (writes[3][n]) $display("  write row %0d mask %h stamp %0d", writes[3][n].row, writes[3][n].mask, writes[3][n].sstamp);
    end
    if (memory_byte(3, 3, 1) != 8'h52) fail($sformatf("coalesce: plane 1 byte %h", memory_byte(3, 3, 1)));
    send(2, strip_of(road, 3), 6'd5);
    send(3, strip_of(road, 4), 6'd5);
    send(6, strip_of(road, 5), 6'd5);
    drain(200);
    expect_fires(3, '{5}, "coalesce");
    expect_fires(2, '{5}, "coalesce");
    if (taken[3].size() != 1 || taken[3][0].mask != 8'h4f || taken[3][0].road != 10'(road)) fail("coalesce: candidate of road 51");
  endtask

  // One plane a cycle into one row, so that every read misses the three writes before it.
  task automatic case_forward();
    int road = 3 * 16 + 3;
    int order [8] = '{0, 1, 2, 3, 6, 7, 4, 5};
    int consecutive = 0;
    start(5);
    window_m1 = 2'd0;
    wait_clear();
    foreach (order[n]) begin
      send(order[n], strip_of(road, n), 6'd5);
      @(negedge clk);
    end
    drain(200);
    expect_fires(3, '{5, 6, 7, 8}, "forward");
    expect_fires(2, '{5, 6, 7, 8}, "forward");
    for (int n = 1; n < issue_cycles[3].size(); n++) begin
      if (issue_cycles[3][n] == issue_cycles[3][n-1] + 1) consecutive++;
    end
    if (consecutive < 4) fail($sformatf("forward: only %0d back-to-back issues:%s", consecutive, list_text(issue_cycles[3])));
    if (taken[3].size() == 0 || taken[3][$].strength != 4'd8 || taken[3][$].mask != 8'hff) fail("forward: last candidate not the full track");
  endtask

  // An update of row 3 sent at several offsets from the scrubber's visit of that row.
  task automatic case_scrub_update();
    int road = 3 * 16 + 3;
    int ahead = 0;
    int after = 0;
    start(20);
    window_m1 = 2'd3;
    wait_clear();
    auto_strobe = 1'b1;
    for (int p = 0; p < 8; p++) send(p, strip_of(road, p), ref6);
    drain(200);
    for (int round = 0; round < 10; round++) begin
      int plane = round % 8;
      int lead = round % 5;
      int offset = (round * 3) % 8;
      logic [3:0] sstamp;
      // wait for the visit of the row that comes `lead` visits before row 3
      while (!(bank_scrub_issue(3) && bank_scrub_row(3) == 6'(3 - lead))) @(posedge clk);
      @(negedge clk);
      sstamp = age_ref[3:0];
      send(plane, strip_of(road, offset), ref6);
      drain(400);
      if (memory_byte(3, 3, plane) != {sstamp, 4'(offset)}) begin
        fail($sformatf("scrub: round %0d plane %0d byte %h, expected %h", round, plane, memory_byte(3, 3, plane), {sstamp, 4'(offset)}));
      end
      if (scrub_cycles[3][3].size() > 0 && update_cycles[3][3].size() > 0) begin
        int gap = update_cycles[3][3][$] - scrub_cycles[3][3][$];
        if (gap >= -3 && gap < 0) ahead++;
        if (gap > 0 && gap <= 3) after++;
      end
    end
    auto_strobe = 1'b0;
    if (ahead == 0 || after == 0) fail($sformatf("scrub: update close before the visit %0d times, after %0d times", ahead, after));
    $display("scrub: update within three cycles before the visit %0d times, after %0d times", ahead, after);
  endtask

  // Entries that reach stored age 3 in the queue are dropped and counted.
  task automatic case_aged();
    int road = 3 * 16 + 3;
    start(2);
    window_m1 = 2'd0;
    core_ready = 1'b1;
    send(0, strip_of(road, 0), 6'd2);
    send(1, strip_of(road, 1), 6'd1);
    send(2, strip_of(road, 2), 6'd2);
    repeat (10) @(negedge clk);
    strobe();
    repeat (10) @(negedge clk);
    strobe();
    wait_clear();
    drain(200);
    if (aged_total != 2) fail($sformatf("aged: %0d entries dropped, expected 2", aged_total));
    if (updates_total != 4) fail($sformatf("aged: %0d bytes written, expected 4", updates_total));
    if (memory_byte(3, 3, 0) != 8'h20 || memory_byte(3, 3, 2) != 8'h22) fail("aged: kept planes not written");
    if (memory_byte(3, 3, 1)[3:0] != 4'd0) fail("aged: dropped plane written");
  endtask

  // Every plane's hits need bank 5 while the banks still clear and issue nothing. The other
  // planes fill their own slots there first, and plane 1 must still enter at once in a slot
  // of its own. Each plane is then refused by bank 5 alone. Later planes 0 and 2 keep bank 5
  // busy while plane 1 sends one more hit for it.
  task automatic case_admission();
    int others = -1;
    int waited = -1;
    start(9);
    window_m1 = 2'd1;
    core_ready = 1'b1;
    for (int p = 0; p < PLANES; p++) begin
      if (p == 1) continue;
      for (int n = 0; n < 6; n++) send(p, strip_of(((p * 6 + n) % 64) * 16 + ((n % 2 == 1) ? 6 : 5), n), 6'd9);
    end
    while (others < (PLANES - 1) * SLOTS && bank_clearing(5)) begin
      @(negedge clk);
      others = 0;
      for (int i = 0; i < DEPTH; i++) if (queue_valid[5][i] && queue_entry[5][i].plane != 3'd1) others++;
    end
    for (int n = 0; n < 6; n++) send(1, strip_of(((6 + n) % 64) * 16 + ((n % 2 == 1) ? 6 : 5), n), 6'd9);
    for (int n = 0; n < 20 && waited < 0; n++) begin
      @(negedge clk);
      if (map_valid[1] && map_accept[1]) waited = wait_count[1];
    end
    if (waited < 0) waited = wait_count[1];
    if (!bank_clearing(5)) fail("admission: bank 5 done clearing before plane 1 came");
    if (others != (PLANES - 1) * SLOTS) fail($sformatf("admission: other planes hold %0d entries of bank 5", others));
    if (waited != 0) fail($sformatf("admission: plane 1 refused %0d cycles with its own slots free", waited));

    while (!(bank_clearing(5) && bank_scrub_row(5) >= 6'd60)) @(negedge clk);
    for (int p = 0; p < PLANES; p++) begin
      int own = 0;
      for (int i = 0; i < DEPTH; i++) if (queue_valid[5][i] && int'(queue_entry[5][i].plane) == p) own++;
      if (own != SLOTS) fail($sformatf("admission: bank 5 holds %0d entries of plane %0d during the clear, expected %0d", own, p, SLOTS));
      if (!map_valid[p] || map_accept[p]) fail($sformatf("admission: plane %0d not refused with its slots in bank 5 full", p));
      for (int b = 0; b < BANKS; b++) begin
        logic [5:0] row;
        logic [3:0] offset;
        if (b != 5 && hit_needs(map_out[p], b, row, offset) && own_free_slot(b, p) < 0) begin
          fail($sformatf("admission: plane %0d has no free slot in bank %0d either", p, b));
        end
      end
    end
    wait_clear();
    drain(400);

    // planes 0 and 2 keep bank 5 busy; plane 1 has one hit for banks 6 and 5
    for (int n = 0; n < 60; n++) begin
      send(0, strip_of(((n + 1) % 64) * 16 + 5, 1), ref6);
      send(2, strip_of(((n + 33) % 64) * 16 + 6, 2), ref6);
    end
    repeat (12) @(negedge clk);
    send(1, strip_of(7 * 16 + 6, 3), ref6);
    drain(800);
    $display("admission: plane 1 entered bank 5 after %0d refused cycles beside %0d entries of other planes, wait peaks %0d %0d %0d %0d %0d %0d %0d %0d",
             waited, others, wait_peak[0], wait_peak[1], wait_peak[2], wait_peak[3], wait_peak[4], wait_peak[5], wait_peak[6], wait_peak[7]);
    if (accepted_total != hits_sent) fail($sformatf("admission: %0d of %0d hits accepted", accepted_total, hits_sent));
  endtask

  // The same spread track under every window setting, one road each.
  task automatic case_window();
    int expect_list [4][$];
    expect_list[0] = '{};
    expect_list[1] = '{};
    expect_list[2] = '{5};
    expect_list[3] = '{5, 8};
    start(30);
    wait_clear();
    for (int width = 1; width <= 4; width++) begin
      int road = (10 + width) * 16 + 3;
      window_m1 = 2'(width - 1);
      clear_logs();
      send(0, strip_of(road, 0), ref6);
      send(1, strip_of(road, 1), ref6);
      send(6, strip_of(road, 2), ref6);
      repeat (12) @(negedge clk);
      strobe();
      send(2, strip_of(road, 3), ref6);
      repeat (12) @(negedge clk);
      strobe();
      send(3, strip_of(road, 4), ref6);
      repeat (12) @(negedge clk);
      strobe();
      send(7, strip_of(road, 5), ref6);
      send(4, strip_of(road, 6), ref6);
      send(5, strip_of(road, 7), ref6);
      drain(200);
      expect_fires(3, expect_list[width-1], $sformatf("window %0d", width));
      expect_fires(2, expect_list[width-1], $sformatf("window %0d", width));
    end
  endtask

  // Bytes of age 5 still count: the last plane's group reaches its test one strobe later.
  task automatic case_age5();
    int road = 20 * 16 + 3;
    start(40);
    window_m1 = 2'd3;
    wait_clear();
    send(0, strip_of(road, 0), ref6);
    send(1, strip_of(road, 1), ref6);
    send(6, strip_of(road, 2), ref6);
    repeat (12) @(negedge clk);
    strobe();
    send(2, strip_of(road, 3), ref6);
    repeat (12) @(negedge clk);
    strobe();
    repeat (12) @(negedge clk);
    strobe();
    repeat (12) @(negedge clk);
    strobe();
    // stamp of three crossings after the first, one strobe behind
    send(3, strip_of(road, 4), ref6_prev);
    @(negedge clk);
    @(negedge clk);
    strobe();
    drain(200);
    expect_fires(3, '{5}, "age 5");
    if (fire_masks[3].size() != 1 || fire_masks[3][0] != 8'h4f) fail("age 5: mask");
  endtask

  // A third road's candidate while bank 3 holds a released one and a next one: the bank
  // stalls with reads behind it, and loses nothing.
  task automatic case_stall();
    int noise = 0;
    start(12);
    window_m1 = 2'd0;
    wait_clear();
    take_enable[3] = 1'b0;
    for (int p = 0; p < 8; p++) send(p, strip_of(3 * 16 + 3, p), ref6);
    repeat (20) @(negedge clk);
    for (int p = 0; p < 8; p++) send(p, strip_of(4 * 16 + 3, p), ref6);
    for (int p = 0; p < 5; p++) send(p == 4 ? 6 : p, strip_of(5 * 16 + 3, p), ref6);
    for (int n = 0; n < 24; n++) begin
      send(n % 8, strip_of((8 + n % 6) * 16 + 3, n % 8), ref6);
      noise++;
    end
    for (int p = 2; p < 4; p++) send(p, strip_of(5 * 16 + 3, p), ref6);
    repeat (60) @(negedge clk);
    if (!stalled[3]) fail("stall: bank 3 not stalled");
    if (taken[3].size() != 0) fail("stall: candidate taken while held back");
    take_enable[3] = 1'b1;
    drain(400);
    $display("stall: %0d stalled cycles, %0d discarded reads, %0d candidates", stall_cycles[3], replays[3], taken[3].size());
    if (taken[3].size() < 3) fail($sformatf("stall: %0d candidates taken from bank 3", taken[3].size()));
    else if (taken[3][0].road != 10'd51 || taken[3][1].road != 10'd67 || taken[3][$].road != 10'd83) fail("stall: candidate order");
    if (replays[3] == 0) fail("stall: no read was discarded and made again");
  endtask

  // CANDIDATE REGISTER CASES
  // Bank 3 holds candidates of roads 51, 83 and 99 (rows 3, 5 and 6). Each track also writes
  // the road below it in bank 2, which is left alone here.
  int road_a = 3 * 16 + 3;
  int road_b = 5 * 16 + 3;
  int road_c = 6 * 16 + 3;

  task automatic send_planes(int road, int planes [$]);
    foreach (planes[n]) send(planes[n], strip_of(road, planes[n]), ref6);
  endtask

  task automatic wait_until_held(int b, int road, bit released, string name);
    int n;
    for (n = 0; n < 100; n++) begin
      @(negedge clk);
      if (held_valid[b] && held[b].road == 10'(road) && held_released[b] == released) break;
    end
    if (n == 100) fail($sformatf("%s: road %0d never held in bank %0d", name, road, b));
  endtask

  task automatic wait_until_next(int b, int road, int strength, string name);
    int n;
    for (n = 0; n < 100; n++) begin
      @(negedge clk);
      if (next_valid[b] && next[b].road == 10'(road) && next[b].strength == 4'(strength)) break;
    end
    if (n == 100) fail($sformatf("%s: road %0d strength %0d never in the next register", name, road, strength));
  endtask

  // Returns in the middle of the cycle in which bank b's fire stage offers the candidate, so
  // that the case can drive a take or a drop for the same edge.
  task automatic wait_fire(int b, int road, int strength, string name);
    int n;
    for (n = 0; n < 100; n++) begin
      @(negedge clk);
      #0.2;
      if (bank_fire(b) && !bank_freeze(b) && bank_fresh(b).road == 10'(road) && bank_fresh(b).strength == 4'(strength)) break;
    end
    if (n == 100) fail($sformatf("%s: road %0d strength %0d never fired", name, road, strength));
  endtask

  task automatic end_of_cycle();
    @(posedge clk);
    #0.1;
    arb_drop = '0;
    arb_drop_next = '0;
    arb_drop_wait = '0;
  endtask

  task automatic expect_taken(int b, int roads [$], int strengths [$], string name);
    int got_roads [$];
    int got_strengths [$];
    foreach (taken[b][n]) begin
      got_roads.push_back(int'(taken[b][n].road));
      got_strengths.push_back(int'(taken[b][n].strength));
    end
    if (got_roads != roads || got_strengths != strengths) begin
      fail($sformatf("%s: bank %0d gave roads%s strengths%s, expected%s and%s", name, b, list_text(got_roads),
                     list_text(got_strengths), list_text(roads), list_text(strengths)));
    end
  endtask

  // Held road 51 unreleased and road 83 next: a stronger candidate of each road replaces
  // its own register without a stall, and a drop of the held one alone moves the next up.
  task automatic case_replace_and_move_up();
    start(12);
    window_m1 = 2'd3;
    wait_clear();
    release_enable[3] = 1'b0;
    send_planes(road_a, '{0, 1, 2, 3, 6});
    wait_until_held(3, road_a, 1'b0, "replace and move up");
    send_planes(road_b, '{0, 1, 2, 3, 6});
    wait_until_next(3, road_b, 5, "replace and move up");
    send_planes(road_a, '{7});
    repeat (20) @(negedge clk);
    if (held[3].road != 10'(road_a) || held[3].strength != 4'd6) fail("replace and move up: road 51 not replaced in the held register");
    send_planes(road_b, '{7});
    wait_until_next(3, road_b, 6, "replace and move up");
    if (held[3].road != 10'(road_a) || held[3].strength != 4'd6) fail("replace and move up: held register changed");
    arb_drop[3] = 1'b1;
    end_of_cycle();
    if (!held_valid[3] || held[3].road != 10'(road_b) || held[3].strength != 4'd6 || next_valid[3]) begin
      fail("replace and move up: road 83 did not move up alone");
    end
    release_enable[3] = 1'b1;
    drain(200);
    expect_taken(3, '{road_b}, '{6}, "replace and move up");
    if (stall_cycles[3] != 0) fail("replace and move up: bank 3 stalled");
  endtask

  // A stronger candidate of the next candidate's road fires at the edge at which the held
  // candidate is taken. It meets the next candidate in the held register and replaces it.
  task automatic case_stronger_at_take();
    start(12);
    window_m1 = 2'd3;
    wait_clear();
    take_enable[3] = 1'b0;
    send_planes(road_a, '{0, 1, 2, 3, 6});
    wait_until_held(3, road_a, 1'b1, "stronger at take");
    send_planes(road_b, '{0, 1, 2, 3, 5, 7});
    wait_until_next(3, road_b, 6, "stronger at take");
    send_planes(road_b, '{4, 6});
    wait_fire(3, road_b, 8, "stronger at take");
    take[3] = 1'b1;
    end_of_cycle();
    if (!held_valid[3] || held[3].road != 10'(road_b) || held[3].strength != 4'd8 || next_valid[3]) begin
      fail("stronger at take: road 83 at strength 8 not alone in the held register");
    end
    take_enable[3] = 1'b1;
    drain(200);
    expect_taken(3, '{road_a, road_b}, '{5, 8}, "stronger at take");
    if (stall_cycles[3] != 0) fail("stronger at take: bank 3 stalled");
  endtask

  // The held candidate is dropped while a stronger one of its own road fires. The next
  // candidate moves up and the new one goes behind it.
  task automatic case_drop_with_own_road();
    start(12);
    window_m1 = 2'd3;
    wait_clear();
    release_enable[3] = 1'b0;
    send_planes(road_a, '{0, 1, 2, 3, 6});
    wait_until_held(3, road_a, 1'b0, "drop with own road");
    send_planes(road_b, '{0, 1, 2, 3, 6});
    wait_until_next(3, road_b, 5, "drop with own road");
    send_planes(road_a, '{7});
    wait_fire(3, road_a, 6, "drop with own road");
    arb_drop[3] = 1'b1;
    end_of_cycle();
    if (!held_valid[3] || held[3].road != 10'(road_b) || !next_valid[3] || next[3].road != 10'(road_a)
        || next[3].strength != 4'd6) begin
      fail("drop with own road: expected road 83 held and road 51 at strength 6 next");
    end
    release_enable[3] = 1'b1;
    drain(200);
    expect_taken(3, '{road_b, road_a}, '{5, 6}, "drop with own road");
    if (stall_cycles[3] != 0) fail("drop with own road: bank 3 stalled");
  endtask

  // The next candidate is dropped at the edge at which the held one is taken. It must not
  // move up, and the candidate of a third road then fires into an empty bank.
  task automatic case_next_drop_at_take();
    start(12);
    window_m1 = 2'd3;
    wait_clear();
    take_enable[3] = 1'b0;
    send_planes(road_a, '{0, 1, 2, 3, 6});
    wait_until_held(3, road_a, 1'b1, "next drop at take");
    send_planes(road_b, '{0, 1, 2, 3, 6});
    wait_until_next(3, road_b, 5, "next drop at take");
    send_planes(road_c, '{0, 1, 2, 3, 6});
    wait_fire(3, road_c, 5, "next drop at take");
    take[3] = 1'b1;
    arb_drop_next[3] = 1'b1;
    end_of_cycle();
    if (!held_valid[3] || held[3].road != 10'(road_c) || next_valid[3] || stalled[3]) begin
      fail("next drop at take: expected road 99 alone in the held register");
    end
    take_enable[3] = 1'b1;
    drain(200);
    expect_taken(3, '{road_a, road_c}, '{5, 5}, "next drop at take");
    if (stall_cycles[3] != 0) fail("next drop at take: bank 3 stalled");
  endtask

  // A released candidate waits for the collector, another road is next, and the released
  // road fires again. The bank stalls until the collector takes, and loses nothing.
  task automatic case_released_fires_again();
    start(12);
    window_m1 = 2'd3;
    wait_clear();
    take_enable[3] = 1'b0;
    send_planes(road_a, '{0, 1, 2, 3, 6});
    wait_until_held(3, road_a, 1'b1, "released fires again");
    send_planes(road_b, '{0, 1, 2, 3, 6});
    wait_until_next(3, road_b, 5, "released fires again");
    send_planes(road_a, '{7});
    repeat (20) @(negedge clk);
    if (!stalled[3]) fail("released fires again: bank 3 not stalled");
    take_enable[3] = 1'b1;
    drain(200);
    expect_taken(3, '{road_a, road_b, road_a}, '{5, 5, 6}, "released fires again");
  endtask

  // Roads 51 and 83 fill both registers and road 99 waits. The arbiter drops the waiting
  // candidate, which ends the stall at that edge, and road 99 never leaves.
  task automatic case_waiting_dropped();
    start(12);
    window_m1 = 2'd3;
    wait_clear();
    take_enable[3] = 1'b0;
    send_planes(road_a, '{0, 1, 2, 3, 6});
    wait_until_held(3, road_a, 1'b1, "waiting dropped");
    send_planes(road_b, '{0, 1, 2, 3, 6});
    wait_until_next(3, road_b, 5, "waiting dropped");
    send_planes(road_c, '{0, 1, 2, 3, 6});
    repeat (20) @(negedge clk);
    if (!stalled[3]) fail("waiting dropped: bank 3 not stalled");
    #0.2;
    arb_drop_wait[3] = 1'b1;
    end_of_cycle();
    if (stalled[3]) fail("waiting dropped: bank 3 still stalled after the drop");
    if (!held_valid[3] || held[3].road != 10'(road_a) || !next_valid[3] || next[3].road != 10'(road_b)) begin
      fail("waiting dropped: held and next registers changed");
    end
    take_enable[3] = 1'b1;
    drain(200);
    expect_taken(3, '{road_a, road_b}, '{5, 5}, "waiting dropped");
  endtask

  // W = 1 and a weaker candidate of the next candidate's road two crossings later. The
  // two never meet in the arbiter, so the new one must be kept and wait.
  task automatic case_window_one_next();
    start(12);
    window_m1 = 2'd0;
    wait_clear();
    take_enable[3] = 1'b0;
    send_planes(road_a, '{0, 1, 2, 3, 6});
    wait_until_held(3, road_a, 1'b1, "window one next");
    send_planes(road_b, '{0, 1, 2, 3, 5, 7});
    wait_until_next(3, road_b, 6, "window one next");
    strobe();
    repeat (12) @(negedge clk);
    strobe();
    send_planes(road_b, '{0, 1, 2, 3, 6});
    repeat (20) @(negedge clk);
    if (!stalled[3]) fail("window one next: bank 3 not stalled with the later crossing");
    take_enable[3] = 1'b1;
    drain(200);
    expect_taken(3, '{road_a, road_b, road_b}, '{5, 6, 5}, "window one next");
  endtask

  // Core reset while bank 3 is stalled with both registers full. Nothing held survives, and
  // a track sent while the banks clear is the only candidate after the reset.
  task automatic case_reset_stalled();
    start(12);
    window_m1 = 2'd3;
    wait_clear();
    take_enable[3] = 1'b0;
    send_planes(road_a, '{0, 1, 2, 3, 6});
    wait_until_held(3, road_a, 1'b1, "reset stalled");
    send_planes(road_b, '{0, 1, 2, 3, 6});
    send_planes(road_c, '{0, 1, 2, 3, 6});
    repeat (20) @(negedge clk);
    if (!stalled[3] || !held_valid[3] || !next_valid[3]) fail("reset stalled: bank 3 not stalled with both registers full");
    drain(200);
    rst_n = 1'b0;
    core_ready = 1'b0;
    take_enable[3] = 1'b1;
    repeat (4) @(negedge clk);
    for (int b = 0; b < BANKS; b++) begin
      issued[b].delete();
      expected[b].delete();
      untested[b].delete();
      empty_run[b] = 0;
    end
    clear_logs();
    rst_n = 1'b1;
    @(negedge clk);
    if (held_valid[3] || next_valid[3] || stalled[3]) fail("reset stalled: bank 3 state survived the reset");
    send_planes(road_b, '{0, 1, 2, 3, 6, 7});
    wait_clear();
    drain(300);
    expect_taken(3, '{road_b}, '{6}, "reset stalled");
  endtask

  // VISIT PATH CASES
  // These run on the solo bank. Road 675 (row 42) is the candidate that fires into full
  // registers, after roads 643 and 659 have filled them.
  int road_wait = 42 * 16 + 3;

  task automatic solo_fill_registers(string name);
    solo_push(40, '{0, 1, 6, 2, 4}, age_ref[3:0]);
    for (int n = 0; n < 20 && !solo_held_valid; n++) @(negedge clk);
    solo_push(41, '{0, 1, 6, 2, 4}, age_ref[3:0]);
    for (int n = 0; n < 20 && !solo_next_valid; n++) @(negedge clk);
    if (!solo_held_valid || !solo_next_valid) fail($sformatf("%s: solo bank registers not filled", name));
    solo_clear_logs();
  endtask

  // After a strobe the scrubber leaves every slot to updates until it is urgent, 16 cycles on,
  // so one-plane updates of rows 20 on, which fire nothing, hold its visits back for as many
  // cycles as there are updates. A stall that starts 16 or more cycles after the strobe then
  // finds the scrubber urgent, and only then makes visits on the visit path.
  task automatic solo_strobe_busy(int updates);
    strobe();
    solo_cycle = 0;
    for (int n = 0; n < updates; n++) solo_push(20 + n, '{3}, age_ref[3:0]);
  endtask

  task automatic solo_check_urgent_stall(string name);
    if (solo_stall_starts.size() == 0) begin
      fail($sformatf("%s: no stall", name));
    end
    else if (solo_calm_stalls.size() != 0 || solo_urgent_stalls.size() == 0 || solo_urgent_stalls[0] < 16) begin
      fail($sformatf("%s: stall started at%s with the scrubber not urgent, stalls fired at%s", name,
                     list_text(solo_calm_stalls), list_text(solo_stall_starts)));
    end
  endtask

  function automatic logic [7:0] solo_byte(int row, int plane);
    return u_solo.u_memory.u_macro.mem[row][8*plane+:8];
  endfunction

  // Sixteen visits are unread at S_0: eight owed at a strobe in the last cycle of the clear,
  // which the bank counts though the core would not send it, and eight owed at S_0, five
  // cycles after the clear. An update group is offered every cycle, so the scrubber takes one
  // slot in two and the last visit issues at cycle 31. The update ahead of it fires into full
  // registers at cycle 32, and the one-cycle stall starts that visit from its read slot on the
  // visit path, so it takes its ages at cycle 36 instead of 34. No schedule with an update
  // offered every cycle and up to three stalls fired in cycles 24 to 45 reads it later.
  task automatic case_visit_bound();
    start(5);
    window_m1 = 2'd0;
    solo_feed = 1'b1;
    while (!(u_solo.clearing && u_solo.scrub_row == 6'd63)) @(negedge clk);
    strobe();
    repeat (6) @(negedge clk);
    strobe();
    solo_cycle = 0;
    solo_clear_logs();
    solo_stall_at[32] = 1;
    for (int t = 1; t < 64; t++) begin
      @(negedge clk);
      if (t == 34 || t == 60) strobe();
    end
    solo_feed = 1'b0;
    solo_stall_at.delete();
    if (solo_stall_starts.size() != 1 || solo_stall_starts[0] != 32) fail($sformatf("visit bound: stalls made at%s", list_text(solo_stall_starts)));
    for (int n = 0; n < 16; n++) begin
      if (n >= solo_read_rows.size() || solo_read_rows[n] != n) begin
        fail($sformatf("visit bound: visits read in row order%s", list_text(solo_read_rows)));
        break;
      end
    end
    if (solo_read_cycles.size() < 16 || solo_read_cycles[15] != 36) begin
      fail($sformatf("visit bound: visits read at%s, the last owed at S_0 must be read at cycle 36", list_text(solo_read_cycles)));
    end
    $display("visit bound: visits read at%s, longest tail %0d, longest freeze %0d", list_text(solo_read_cycles),
             solo_tail_peak, solo_freeze_peak);
  endtask

  // A one-cycle stall with a visit in the merge stage and an update of the same row in read
  // slot 0, late enough after the strobe that the scrubber is urgent. The visit is made on the
  // visit path in the stall cycle and its write lands at the next edge. Nothing forwards that
  // write, so the update's read must come at a later edge and find the emptied bytes.
  task automatic case_visit_same_row();
    int row = -1;
    int write_tick = -1;
    int merge_tick = -1;
    int read_ticks [$];
    logic [7:0] empty_byte = '0;
    start(5);
    window_m1 = 2'd0;
    wait_clear();
    solo_fill_registers("visit same row");
    solo_stall_road[road_wait] = 1;
    solo_strobe_busy(12);
    solo_push(42, '{0, 1, 6, 2, 4}, age_ref[3:0]);
    solo_push(43, '{0}, age_ref[3:0]);
    // the queue runs dry after the two, so the scrubber's first visit takes the next slot
    for (int n = 0; n < 40 && row < 0; n++) begin
      @(negedge clk);
      #0.3;
      if (u_solo.scrub_issue) row = int'(u_solo.scrub_row);
    end
    @(negedge clk);
    solo_push(row, '{3}, age_ref[3:0]);
    for (int n = 0; n < 30; n++) begin
      @(negedge clk);
      #0.3;
      if (u_solo.side_merge) begin
        if (int'(u_solo.merge_group.row) != row || !u_solo.stall || !u_solo.slot_valid[0] || int'(u_solo.slot0.row) != row) begin
          fail("visit same row: visit path started a visit other than the merge stage's, or slot 0 holds another row");
        end
        empty_byte = {age_ref[3:0] - 4'd6, 4'd0};
      end
      if (u_solo.mem_write_q && u_solo.mem_side_q && int'(u_solo.mem_row_q) == row) write_tick = tick;
      if (u_solo.read_en_q && !u_solo.side_read_q && int'(u_solo.read_row_q) == row) read_ticks.push_back(tick);
      if (u_solo.merge_valid && !u_solo.freeze && !u_solo.merge_group.scrub && int'(u_solo.merge_group.row) == row) begin
        merge_tick = tick;
        for (int p = 0; p < 8; p++) begin
          if (u_solo.merge_data[8*p+:8] != empty_byte) begin
            fail($sformatf("visit same row: update read plane %0d as %h, the visit wrote %h", p, u_solo.merge_data[8*p+:8], empty_byte));
          end
        end
      end
    end
    solo_check_urgent_stall("visit same row");
    if (row < 0 || write_tick < 0 || merge_tick < 0) fail("visit same row: visit path write or the update's merge not seen");
    foreach (read_ticks[n]) begin
      if (read_ticks[n] == write_tick) fail("visit same row: slot read on the edge of the visit path write");
    end
    $display("visit same row: row %0d, visit path write at tick %0d, slot reads at%s", row, write_tick, list_text(read_ticks));
  endtask

  // A group frozen in the merge stage, with plane 2 forwarded from the test stage over the
  // aged byte of the word it read. The forwarded byte is fresh, so the flag that keeps aged
  // bytes out of a frozen word must not take it out, and the group fires with it.
  task automatic case_visit_forwarded();
    bit seen = 1'b0;
    start(5);
    window_m1 = 2'd0;
    wait_clear();
    solo_fill_registers("visit forwarded");
    solo_stall_road[road_wait] = 1;
    solo_push(42, '{0, 1, 6, 2, 4}, age_ref[3:0]);
    solo_push(12, '{2}, age_ref[3:0]);
    // the rest of the road after plane 2 has issued, so that the two stay apart
    repeat (2) @(negedge clk);
    solo_push(12, '{0, 1, 6, 4}, age_ref[3:0]);
    for (int n = 0; n < 30; n++) begin
      @(negedge clk);
      #0.3;
      if (u_solo.freeze && u_solo.merge_valid && u_solo.merge_group.row == 6'd12 && u_solo.forward_test && u_solo.test_mask[2]
          && (age_ref[3:0] - u_solo.merge_data[8*2+4+:4]) >= 4'd6) seen = 1'b1;
    end
    if (!seen) fail("visit forwarded: no frozen merge of row 12 with plane 2 forwarded over an aged byte");
    if (solo_fires.size() != 2 || solo_fires[1].road != 10'(12 * 16 + 3) || solo_fires[1].strength != 4'd5
        || solo_fires[1].mask != 8'h57) begin
      fail($sformatf("visit forwarded: %0d fires, road 195 must fire at strength 5 with planes 0, 1, 2, 4 and 6", solo_fires.size()));
    end
  endtask

  // A byte fifteen crossings old in a word frozen in the merge stage across a strobe. Row 0
  // holds planes 0 and 1 of this crossing and a plane 6 byte whose stamp reads age 15, placed
  // in the macro directly, since the scrubber never lets a byte get that old within a case.
  // The update of planes 2 and 4 is frozen in the merge stage by a stall that finds the
  // scrubber urgent, the stall's first visit empties plane 6 in the memory, and a strobe
  // follows. Plane 6 of the frozen word then reads age 0 and would make a candidate at W = 4
  // unless it stays out.
  task automatic case_visit_sticky();
    logic [3:0] now;
    bit wrapped = 1'b0;
    int read_at = -1;
    start(5);
    window_m1 = 2'd3;
    wait_clear();
    solo_fill_registers("visit sticky");
    solo_stall_road[road_wait] = 8;
    solo_strobe_busy(12);
    now = age_ref[3:0];
    u_solo.u_memory.u_macro.mem[0][8*0+:8] = {now, 4'd1};
    u_solo.u_memory.u_macro.mem[0][8*1+:8] = {now, 4'd2};
    u_solo.u_memory.u_macro.mem[0][8*6+:8] = {now + 4'd1, 4'd7};
    solo_push(42, '{0, 1, 6, 2, 4}, now);
    solo_push(43, '{0}, now);
    solo_push(0, '{2, 4}, now);
    // strobe once the visit of row 0 has taken its ages
    for (int n = 0; n < 50 && read_at < 0; n++) begin
      @(negedge clk);
      foreach (solo_read_rows[k]) if (solo_read_rows[k] == 0) read_at = n;
    end
    if (!solo_stalled || read_at < 0) fail("visit sticky: row 0 not visited within the stall");
    solo_check_urgent_stall("visit sticky");
    strobe();
    for (int n = 0; n < 40; n++) begin
      @(negedge clk);
      #0.3;
      if (u_solo.freeze && u_solo.merge_valid && u_solo.merge_group.row == 6'd0 && !u_solo.merge_group.scrub
          && age_ref[3:0] - u_solo.merge_data[8*6+4+:4] == 4'd0) wrapped = 1'b1;
    end
    if (!wrapped) fail("visit sticky: frozen word of row 0 never held plane 6 at age 0");
    foreach (solo_fires[k]) begin
      if (solo_fires[k].road == 10'(3)) fail($sformatf("visit sticky: road 3 fired at strength %0d mask %h", solo_fires[k].strength, solo_fires[k].mask));
    end
    if (solo_byte(0, 6) != {now - 4'd6, 4'd7} || solo_byte(0, 2) != {now, 4'd3} || solo_byte(0, 4) != {now, 4'd5}) begin
      fail($sformatf("visit sticky: row 0 planes 2, 4 and 6 hold %h %h %h", solo_byte(0, 2), solo_byte(0, 4), solo_byte(0, 6)));
    end
  endtask

  // A stall that ends two cycles after a strobe, with no visit owed before it. The scrubber
  // is not urgent, so the stall starts no visit on the visit path, and the freeze ends with
  // the stall. The strobe's visits are then made in the idle slots after it.
  task automatic case_visit_tail();
    int strobe_at;
    start(5);
    window_m1 = 2'd0;
    wait_clear();
    solo_fill_registers("visit tail");
    solo_stall_road[road_wait] = 5;
    solo_push(42, '{0, 1, 6, 2, 4}, age_ref[3:0]);
    for (int n = 0; n < 20 && !solo_stalled; n++) @(negedge clk);
    solo_cycle = 0;
    repeat (2) @(negedge clk);
    strobe();
    strobe_at = solo_cycle;
    repeat (20) @(negedge clk);
    $display("visit tail: strobe at %0d, visits started at%s, read at%s, tail %0d cycles", strobe_at,
             list_text(solo_start_cycles), list_text(solo_read_cycles), solo_tail_peak);
    if (solo_start_cycles.size() != 0) fail("visit tail: visits started on the visit path with the scrubber not urgent");
    if (solo_tail_starts != 0) fail($sformatf("visit tail: %0d visits started after the stall", solo_tail_starts));
    if (solo_tail_peak != 0) fail($sformatf("visit tail: tail of %0d cycles, expected none", solo_tail_peak));
    if (solo_read_rows.size() != 8) fail($sformatf("visit tail: %0d of the strobe's 8 visits read", solo_read_rows.size()));
  endtask

  // An update group that fires into full registers issues with the given number of the strobe's
  // visits still owed, and visits take the slots behind it. The stall starts with the scrubber
  // urgent and freezes visits in the merge stage and the read slots, where the visit path makes
  // them before those still owed, and each must keep its done mark until it leaves, or it would
  // take its ages again.
  // Returns the visits made on the visit path, as stage and row.
  task automatic visit_behind_fire(int left, string name, output string made [$], output string text);
    int made_rows [$];
    int rows [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    start(5);
    window_m1 = 2'd0;
    wait_clear();
    solo_fill_registers(name);
    solo_stall_road[road_wait] = 3;
    solo_strobe_busy(left + 4);

    // the update takes a visit's slot, which the scrubber yields before it is urgent
    for (int n = 0; n < 40 && u_solo.u_scrubber.owed != 5'(left); n++) begin
      @(negedge clk);
      #0.3;
    end
    if (u_solo.u_scrubber.owed != 5'(left) || u_solo.scrub_urgent) fail($sformatf("%s: scrubber not at %0d visits owed", name, left));
    solo_push(42, '{0, 1, 6, 2, 4}, age_ref[3:0]);

    for (int n = 0; n < 30; n++) begin
      @(negedge clk);
      #0.3;
      if (u_solo.freeze) begin
        if (u_solo.merge_valid && u_solo.merge_group.scrub && !u_solo.merge_group.done && (int'(u_solo.merge_group.row) inside {made_rows})) begin
          fail($sformatf("%s: row %0d frozen in the merge stage without its done mark", name, u_solo.merge_group.row));
        end
        if (u_solo.slot_valid[0] && u_solo.slot0.scrub && !u_solo.slot0.done && (int'(u_solo.slot0.row) inside {made_rows})) begin
          fail($sformatf("%s: row %0d frozen in read slot 0 without its done mark", name, u_solo.slot0.row));
        end
      end
      // alone: no other term of the group's enable is asserted
      if (u_solo.side_merge) begin
        string entry = $sformatf("merge %0d", u_solo.merge_group.row);
        if (!(u_solo.slot_valid[0] && u_solo.slot_arrived)) entry = {entry, " alone"};
        made.push_back(entry);
        made_rows.push_back(int'(u_solo.merge_group.row));
      end
      if (u_solo.side_slot0) begin
        string entry = $sformatf("slot0 %0d", u_solo.slot0.row);
        if (!(u_solo.slot_arrived || u_solo.head_valid || u_solo.scrub_pending)) entry = {entry, " alone"};
        made.push_back(entry);
        made_rows.push_back(int'(u_solo.slot0.row));
      end
      if (u_solo.side_slot1 || u_solo.side_owed) begin
        made.push_back("other");
      end
    end
    solo_stall_road.delete();
    solo_check_urgent_stall(name);

    text = "";
    foreach (made[k]) text = {text, k == 0 ? " " : ", ", made[k]};
    $display("%s: visits made on the visit path:%s, visits read in rows%s at%s", name, text,
             list_text(solo_read_rows), list_text(solo_read_cycles));
    if (solo_read_rows != rows) fail($sformatf("%s: visits read in rows%s, expected each of rows 0 to 7 once", name, list_text(solo_read_rows)));
  endtask

  // Six visits left: row 3 is frozen in the merge stage and made first on the visit path, with
  // no arrived word in read slot 0.
  task automatic case_visit_merge_alone();
    string made [$];
    string text;
    visit_behind_fire(6, "visit merge alone", made, text);
    if (made.size() == 0 || made[0] != "merge 3 alone") fail({"visit merge alone: visits made as", text, ", expected merge 3 alone first"});
  endtask

  // Seven visits left: row 2 is frozen in the merge stage, and row 3 in read slot 0, whose word
  // has arrived. The slot's word is discarded in the freeze, so when the visit path makes it in
  // the next cycle the slot holds no arrived word, no update waits and nothing is owed.
  task automatic case_visit_slot_alone();
    string made [$];
    string text;
    visit_behind_fire(7, "visit slot alone", made, text);
    if (made.size() < 2 || made[0] != "merge 2" || made[1] != "slot0 3 alone") fail({"visit slot alone: visits made as", text, ", expected merge 2, slot0 3 alone first"});
  endtask

  // Rows 50 and 51 hold planes with offsets of their own, seven crossings old when a stall
  // starts, and row 50 four more planes written a crossing before it. The strobe before the
  // stall owes rows 48 to 55, and updates hold the visits back until the stall finds the
  // scrubber urgent, so the visit path empties the old planes of both rows, leaves the young
  // ones alone and must keep every offset nibble. Seven crossings later, before the scrubber
  // comes back, a five-plane track fires in row 50 over the young planes and one emptied
  // plane. The other emptied planes are then three stamps ahead of it in 4-bit arithmetic,
  // inside the last window position at W = 4, so if they took part the candidate would have
  // all eight planes and their stale offsets. The young planes, eight stamps behind, stay
  // outside every window.
  task automatic case_visit_offsets();
    int rows [2] = '{50, 51};
    int old_planes [2][$];
    int young_planes [$] = '{1, 2, 4, 6};
    int track_planes [$] = '{0, 1, 6, 2, 4};
    logic [3:0] kept [2][8];
    logic [3:0] young [8] = '{4'd0, 4'd1, 4'd4, 4'd0, 4'd9, 4'd0, 4'd10, 4'd0};
    logic [3:0] track [8] = '{4'd3, 4'd6, 4'd7, 4'd0, 4'd5, 4'd0, 4'd8, 4'd0};
    int road = rows[0] * 16 + 3;
    int widths [2] = '{1, 4};
    kept[0] = '{4'd12, 4'd0, 4'd0, 4'd11, 4'd0, 4'd13, 4'd0, 4'd14};
    kept[1] = '{4'd0, 4'd9, 4'd10, 4'd0, 4'd15, 4'd0, 4'd4, 4'd0};
    old_planes[0] = '{0, 3, 5, 7};
    old_planes[1] = '{1, 2, 4, 6};

    foreach (widths[w]) begin
      logic [3:0]  old_stamp;
      logic [3:0]  young_stamp;
      logic [3:0]  emptied [2];
      logic [7:0]  after [2][8];
      logic [63:0] words [2];
      bit          visited [2];
      bit          side_written [2];
      int          crossings = 0;
      logic [7:0]  mask = '0;
      logic [31:0] offsets = '0;
      int          found = 0;
      cand_t       candidate;
      string       name = $sformatf("visit offsets W = %0d", widths[w]);

      start(5);
      window_m1 = 2'(widths[w] - 1);
      wait_clear();

      // old planes, which fire nothing on their own
      old_stamp = age_ref[3:0];
      foreach (rows[i]) solo_push_offsets(rows[i], old_planes[i], kept[i], old_stamp);
      for (int s = 0; s < 6; s++) begin
        repeat (STROBE_PERIOD) @(negedge clk);
        strobe();
      end
      repeat (STROBE_PERIOD) @(negedge clk);
      if (u_solo.scrub_row != 6'd48 || u_solo.scrub_pending) fail($sformatf("%s: scrubber at row %0d before the stall", name, u_solo.scrub_row));

      // young planes, then a strobe that owes rows 48 to 55, and a stall that starts once the
      // scrubber is urgent and outlasts the visits
      young_stamp = age_ref[3:0];
      solo_push_offsets(rows[0], young_planes, young, young_stamp);
      solo_fill_registers(name);
      foreach (rows[i]) begin
        foreach (old_planes[i][n]) begin
          int p = old_planes[i][n];
          if (solo_byte(rows[i], p) != {old_stamp, kept[i][p]} || 4'(age_ref[3:0] - old_stamp) < 4'd6) begin
            fail($sformatf("%s: row %0d plane %0d holds %h at stamp %0d before the visits", name, rows[i], p, solo_byte(rows[i], p), age_ref[3:0]));
          end
        end
      end
      solo_stall_road[road_wait] = 16;
      solo_strobe_busy(12);
      solo_push(42, '{0, 1, 6, 2, 4}, age_ref[3:0]);
      for (int n = 0; n < 6; n++) solo_push(56 + n, '{3}, age_ref[3:0]);
      for (int n = 0; n < 40 && !solo_stalled; n++) @(negedge clk);
      if (!solo_stalled) fail($sformatf("%s: solo bank not stalled", name));
      for (int n = 0; n < 40; n++) begin
        @(negedge clk);
        #0.3;
        foreach (rows[i]) begin
          if (u_solo.side_age_q && int'(u_solo.side_age_row) == rows[i]) begin
            visited[i] = 1'b1;
            emptied[i] = age_ref[3:0] - 4'd6;
          end
          if (u_solo.mem_write_q && u_solo.mem_side_q && int'(u_solo.mem_row_q) == rows[i]) side_written[i] = 1'b1;
        end
      end

      solo_check_urgent_stall(name);

      // emptied old planes with their offsets, young planes untouched
      foreach (rows[i]) begin
        for (int p = 0; p < 8; p++) after[i][p] = {emptied[i], kept[i][p]};
      end
      foreach (young_planes[n]) after[0][young_planes[n]] = {young_stamp, young[young_planes[n]]};
      foreach (rows[i]) begin
        if (!visited[i] || !side_written[i]) begin
          fail($sformatf("%s: row %0d not emptied on the visit path (ages %0d, write %0d)", name, rows[i], visited[i], side_written[i]));
        end
        for (int p = 0; p < 8; p++) begin
          if (solo_byte(rows[i], p) != after[i][p]) begin
            fail($sformatf("%s: row %0d plane %0d holds %h after the visit, expected %h", name, rows[i], p, solo_byte(rows[i], p), after[i][p]));
          end
        end
        words[i] = u_solo.u_memory.u_macro.mem[rows[i]];
      end

      // the track
      while (crossings < 7) begin
        repeat (STROBE_PERIOD) @(negedge clk);
        strobe();
        crossings++;
      end
      for (int p = 0; p < 8; p++) begin
        if (solo_byte(rows[0], p) != after[0][p]) fail($sformatf("%s: row %0d plane %0d rewritten before the track", name, rows[0], p));
      end
      solo_push_offsets(rows[0], track_planes, track, age_ref[3:0]);
      repeat (30) @(negedge clk);

      foreach (track_planes[n]) begin
        mask[track_planes[n]] = 1'b1;
        offsets[4*track_planes[n]+:4] = track[track_planes[n]];
      end
      foreach (solo_fires[k]) begin
        if (solo_fires[k].road == 10'(road)) begin
          found++;
          candidate = solo_fires[k];
        end
      end
      if (found != 1) begin
        fail($sformatf("%s: road %0d fired %0d times", name, road, found));
      end
      else if (candidate.strength != 4'd5 || candidate.mask != mask || candidate.offsets != offsets) begin
        fail($sformatf("%s: road %0d fired at strength %0d mask %h offsets %h, expected 5 %h %h", name, road,
                       candidate.strength, candidate.mask, candidate.offsets, mask, offsets));
      end
      $display("visit offsets: W = %0d, rows 50 and 51 emptied on the visit path at stamp %0d as %h and %h, road %0d fired %0d crossings later at strength %0d mask %h offsets %h",
               widths[w], emptied[0], words[0], words[1], road, crossings, candidate.strength, candidate.mask, candidate.offsets);
      solo_stall_road.delete();
    end
  endtask

  // GATED GROUPS AT RESET
  // Each gated group of the solo bank with a reset, as one vector, and its enable.
  string group_names [7] = '{"read slots", "merge stage", "test stage", "write port", "write history", "visit path", "candidates"};

  function automatic bit solo_group_reset(int group);
    case (group)
      0: return {u_solo.slot0, u_solo.slot1} == '0;
      1: return {u_solo.merge_group, u_solo.merge_data} == '0;
      2: return {u_solo.test_row, u_solo.test_mask, u_solo.test_sstamp, u_solo.test_offsets, u_solo.test_contain, u_solo.test_open,
                 u_solo.test_group_ok, u_solo.test_stamp, u_solo.test_key} == '0;
      3: return {u_solo.mem_row_q, u_solo.mem_mask_q, u_solo.mem_offset_mask_q, u_solo.mem_sstamp_q} == '0;
      4: return {u_solo.history_valid, u_solo.history_row, u_solo.history_mask, u_solo.history_sstamp, u_solo.history_offsets} == '0;
      5: return {u_solo.side_data_row, u_solo.side_age_row, u_solo.side_stamps} == '0;
      default: return {u_solo.held, u_solo.next, u_solo.waiting} == '0;
    endcase
  endfunction

  function automatic logic solo_group_enable(int group);
    case (group)
      0: return u_solo.slot_enable;
      1: return u_solo.merge_enable;
      2: return u_solo.test_enable;
      3: return u_solo.port_enable;
      4: return u_solo.history_enable;
      5: return u_solo.visit_enable;
      default: return u_solo.cand_enable;
    endcase
  endfunction

  // A core reset of an idle solo bank, after a stall with visits on the visit path has left
  // data in every gated group and every enable is off. The stall starts with the scrubber
  // urgent, since only then does the visit path run. The reset alone must open each gate,
  // so every group reads its reset value after the two edges that the reset synchronizer
  // gives at the least.
  task automatic case_reset_idle();
    int n;
    start(5);
    window_m1 = 2'd0;
    wait_clear();
    solo_fill_registers("reset idle");
    solo_stall_road[road_wait] = 5;
    solo_strobe_busy(12);
    solo_push(42, '{0, 1, 6, 2, 4}, age_ref[3:0]);
    for (n = 0; n < 40 && !solo_stalled; n++) @(negedge clk);
    solo_take_all = 1'b1;

    // every candidate taken and every visit made
    for (n = 0; n < 100; n++) begin
      bit open = 1'b0;
      @(negedge clk);
      for (int g = 0; g < 7; g++) open = open || solo_group_enable(g);
      if (!open && !solo_held_valid && u_solo.u_scrubber.owed == '0) break;
    end
    solo_take_all = 1'b0;
    solo_stall_road.delete();
    solo_check_urgent_stall("reset idle");
    if (n == 100) fail("reset idle: solo bank never idle with every gate closed");
    if (solo_start_cycles.size() == 0) fail("reset idle: no visit on the visit path");
    for (int g = 0; g < 7; g++) begin
      if (solo_group_reset(g)) fail($sformatf("reset idle: %s at its reset value before the reset", group_names[g]));
    end

    rst_n = 1'b0;
    core_ready = 1'b0;
    repeat (2) @(negedge clk);
    for (int g = 0; g < 7; g++) begin
      if (!solo_group_reset(g)) fail($sformatf("reset idle: %s not reset", group_names[g]));
    end
    for (int b = 0; b < BANKS; b++) begin
      issued[b].delete();
      expected[b].delete();
      untested[b].delete();
      empty_run[b] = 0;
    end
    rst_n = 1'b1;
    wait_clear();
    $display("reset idle: solo bank idle after %0d cycles, %0d visits on the visit path, every gated group reset", n, solo_start_cycles.size());
  endtask

  // Stage of the solo bank's group whose head entry has the given accept cycle.
  function automatic string solo_stage(cycle_t cycle);
    if (u_solo.test_valid && u_solo.test_key.cycle == cycle) return "test";
    if (u_solo.merge_valid && u_solo.merge_group.key.cycle == cycle) return "merge";
    if (u_solo.slot_valid[0] && u_solo.slot0.key.cycle == cycle) return u_solo.slot_arrived ? "capture" : "read";
    if (u_solo.slot_valid[1] && u_solo.slot1.key.cycle == cycle) return "read";
    foreach (solo_queue[i]) begin
      if (solo_queue[i].cycle == cycle) return "issue";
    end
    return "none";
  endfunction

  // One group a cycle on rows that repeat every one to four groups. A read then misses the
  // writes of the same row that are one to three groups ahead of it, which the capture and
  // the merge forward, and at period 4 it misses none. Groups of one row take five planes,
  // four of them the last group's, with stored stamps that alternate and offsets that change
  // every group, so a byte forwarded from the wrong write, in the wrong order or not at all
  // changes the merged word, and at W = 1 also the window test. Each period runs once
  // without a freeze and then fifteen times with one: an eight-plane group two stamps back
  // fires into full registers and stalls the bank for one to three cycles while group 8 is
  // in its test, merge, capture, read or issue cycle.
  task automatic case_forward_periods();
    string      stages [5] = '{"test", "merge", "capture", "read", "issue"};
    logic [3:0] now;
    start(5);
    window_m1 = 2'd0;
    wait_clear();
    now = age_ref[3:0];
    for (int r = 0; r < 64; r++) begin
      for (int p = 0; p < 8; p++) solo_model[r][p] = {now - 4'd6, 4'd0};
    end
    solo_context = "register fill";
    solo_scored = 1'b1;
    solo_fill_registers("forward periods");

    for (int period = 1; period <= 4; period++) begin
      int    groups = 0;
      int    fired = 0;
      int    from_history = 0;
      int    from_test = 0;
      int    at_merge = 0;
      int    word_misses = solo_word_misses;
      int    test_misses = solo_test_misses;
      string seen = "";

      for (int run = 0; run < 16; run++) begin
        int     length = run == 0 ? 0 : (run - 1) / 5 + 1;
        int     stage = run == 0 ? -1 : (run - 1) % 5;
        int     total = run == 0 ? 24 : 16;
        int     stall_group = run == 0 ? -1 : 7 - stage;
        int     next_group = 0;
        int     quiet = 0;
        int     frozen = 0;
        int     stalls = solo_stall_starts.size();
        cycle_t watched = '0;
        cycle_t stalling = '0;
        string  frozen_stage = "";

        solo_context = run == 0 ? $sformatf("period %0d", period)
                                : $sformatf("period %0d, freeze of %0d with group 8 in %s", period, length, stages[stage]);
        while (next_group < total || quiet < 8) begin
          @(negedge clk);
          #0.15;

          // the next group once the last has issued
          if (next_group < total && solo_queue.size() == 0) begin
            int         row = 8 + next_group % period;
            int         turn = next_group / period;
            logic [3:0] offsets [8];
            int         planes [$];
            for (int p = 0; p < 8; p++) offsets[p] = 4'(5 * next_group + 3 * p + run + 1);
            if (next_group == stall_group) begin
              planes = '{0, 1, 2, 3, 4, 5, 6, 7};
              stalling = cycle_now - 10'd8;
              solo_push_offsets(row, planes, offsets, now - 4'd2);
            end
            else begin
              for (int n = 0; n < 5; n++) planes.push_back((turn + n) % 8);
              solo_push_offsets(row, planes, offsets, now - 4'(turn % 2));
            end
            if (next_group == 8) watched = cycle_now - 10'd8;
            next_group++;
            groups++;
            quiet = 0;
          end
          else if (solo_queue.size() == 0 && !u_solo.freeze && u_solo.slot_valid == '0 && !u_solo.merge_valid && !u_solo.test_valid) begin
            quiet++;
          end

          // forwards seen in this cycle
          if (u_solo.capture && u_solo.capture_history && u_solo.history_mask != '0) from_history++;
          if (u_solo.capture && u_solo.capture_test && u_solo.test_mask != '0) from_test++;
          if (u_solo.merge_valid && !u_solo.freeze && u_solo.forward_test && u_solo.test_mask != '0) at_merge++;
          if (u_solo.fire && !u_solo.freeze) fired++;

          // the freeze, and where group 8 stands in its first cycle
          if (u_solo.freeze) begin
            if (frozen == 0) frozen_stage = solo_stage(watched);
            frozen++;
          end
          if (stall_group >= 0 && next_group > stall_group && u_solo.test_valid && !u_solo.freeze && u_solo.test_key.cycle == stalling) begin
            solo_stall_at[solo_cycle] = length;
          end
        end

        solo_stall_at.delete();
        if (solo_issued.size() != 0 || solo_expected.size() != 0) fail($sformatf("forward periods, %s: groups left in the scoreboard", solo_context));
        if (run == 0 && frozen != 0) fail($sformatf("forward periods, %s: %0d frozen cycles", solo_context, frozen));
        if (run > 0) begin
          if (solo_stall_starts.size() != stalls + 1 || frozen != length || frozen_stage != stages[stage]) begin
            fail($sformatf("forward periods, %s: %0d stalls made, %0d frozen cycles, group 8 in %s", solo_context,
                           solo_stall_starts.size() - stalls, frozen, frozen_stage));
          end
          if (run <= 5) seen = {seen, " ", frozen_stage};
        end
      end

      solo_context = $sformatf("period %0d", period);
      solo_check_memory();
      $display("forward periods: period %0d, %0d groups, %0d fired, forwarded at capture from history %0d and test stage %0d, at merge %0d, freezes of 1 to 3 cycles with group 8 in%s, %0d merged words and %0d window tests off the model",
               period, groups, fired, from_history, from_test, at_merge, seen,
               solo_word_misses - word_misses, solo_test_misses - test_misses);
    end
    solo_scored = 1'b0;
  endtask

  // Stamp check and stored stamps.
  task automatic case_mapper();
    int road = 30 * 16 + 7;
    start(10);
    window_m1 = 2'd0;
    wait_clear();
    send(0, strip_of(road, 0), 6'd10);
    send(1, strip_of(road, 1), 6'd9);
    send(2, strip_of(road, 2), 6'd11);
    send(3, strip_of(road, 3), 6'd8);
    send(4, 3, 6'd10);
    drain(200);
    if (stamp_drop_total != 2) fail($sformatf("mapper: %0d stamp drops", stamp_drop_total));
    if (accepted_total != 3) fail($sformatf("mapper: %0d hits accepted", accepted_total));
    if (memory_byte(7, 30, 0) != 8'ha0 || memory_byte(7, 30, 1) != 8'h91) fail("mapper: stored stamps of road 487");
    if (memory_byte(6, 30, 0) != 8'ha8) fail("mapper: lower road offset");
    if (memory_byte(0, 0, 4) != 8'ha3) fail("mapper: single-road strip");
  endtask

  // Cycles from the FIFO pop of a track's hits to its candidates in the held registers.
  task automatic case_latency();
    int road = 40 * 16 + 9;
    int arrive [2] = '{-1, -1};
    start(3);
    window_m1 = 2'd1;
    wait_clear();
    take_enable = '0;
    for (int p = 0; p < 8; p++) send(p, strip_of(road, p), ref6);
    @(posedge clk);
    while (fifo_pop == '0) @(posedge clk);
    // edges counted from the pop edge
    for (int n = 1; n <= 20 && (arrive[0] < 0 || arrive[1] < 0); n++) begin
      @(posedge clk);
      @(negedge clk);
      if (held_valid[9] && arrive[0] < 0) arrive[0] = n;
      if (held_valid[8] && arrive[1] < 0) arrive[1] = n;
    end
    take_enable = '1;
    $display("latency: candidates held %0d and %0d cycles after the FIFO pop", arrive[0], arrive[1]);
    if (arrive[0] != LATENCY || arrive[1] != LATENCY) fail($sformatf("latency: expected %0d cycles", LATENCY));
  endtask

  // Tracks and noise at the full lane rate with strobes, checked by the scoreboard.
  task automatic case_random(int seed, int cycles);
    int track_road = 100;
    int offered = 0;
    int accepted_start;
    int window_start;
    void'($urandom(seed));
    start(50);
    window_m1 = 2'd3;
    wait_clear();
    late_first_issues = 0;
    auto_strobe = 1'b1;
    // first half with a slow collector, so that banks stall and reads are made again;
    // second half at full speed, where FIFO peaks and the accepted rate are measured
    take_percent = 30;
    for (int n = 0; n < cycles; n++) begin
      if (n == cycles / 2) begin
        take_percent = 100;
      end
      // the measurement starts once the slow half's backlog is gone
      if (n == cycles / 2 + 300) begin
        for (int p = 0; p < PLANES; p++) fifo_peak[p] = 0;
        accepted_start = accepted_total;
        window_start = tick;
        offered = 0;
      end
      // every window setting in turn, widest first
      window_m1 = 2'(3 - (4 * n) / cycles);
      // a small pool of roads, so that rows are met again across crossings
      if (n % 4 == 0) track_road = 16 * $urandom_range(2, 9) + $urandom_range(0, 15);
      for (int p = 0; p < PLANES; p++) begin
        // one word per lane edge: 0.376 hits per plane per core cycle
        if ($urandom_range(0, 999) < 376) begin
          int strip;
          logic [5:0] stamp;
          if ($urandom_range(0, 1) == 0) strip = strip_of(track_road, $urandom_range(0, 7));
          else if ($urandom_range(0, 1) == 0) strip = strip_of(16 * $urandom_range(2, 9) + $urandom_range(0, 15), $urandom_range(0, 7));
          else strip = $urandom_range(0, 8191);
          stamp = ($urandom_range(0, 9) == 0) ? ref6_prev : ref6;
          send(p, strip, stamp);
          offered++;
        end
      end
      @(negedge clk);
    end
    $display("random: last %0d hits offered, %0d accepted in %0d cycles (%0.3f per cycle)",
             offered, accepted_total - accepted_start, tick - window_start,
             real'(accepted_total - accepted_start) / real'(tick - window_start));
    take_percent = 100;
    drain(2000);
    auto_strobe = 1'b0;
    begin
      int stalled_total = 0;
      int replay_total = 0;
      for (int b = 0; b < BANKS; b++) begin
        stalled_total += stall_cycles[b];
        replay_total += replays[b];
      end
      $display("random: %0d stalled bank cycles, %0d discarded reads, %0d groups issued ahead of the oldest entry",
               stalled_total, replay_total, late_first_issues);
      if (replay_total == 0) fail("random: no read discarded under a slow collector");
      if (late_first_issues == 0) fail("random: no late entry issued ahead of the oldest entry");
    end
    $display("random: FIFO peaks %0d %0d %0d %0d %0d %0d %0d %0d, wait peaks %0d %0d %0d %0d %0d %0d %0d %0d",
             fifo_peak[0], fifo_peak[1], fifo_peak[2], fifo_peak[3], fifo_peak[4], fifo_peak[5], fifo_peak[6], fifo_peak[7],
             wait_peak[0], wait_peak[1], wait_peak[2], wait_peak[3], wait_peak[4], wait_peak[5], wait_peak[6], wait_peak[7]);
    for (int p = 0; p < PLANES; p++) begin
      if (fifo_peak[p] > 8) fail($sformatf("random: plane %0d FIFO reached %0d entries", p, fifo_peak[p]));
    end
    if (accepted_total != hits_sent - stamp_drop_total) fail("random: hits lost");
  endtask

  task automatic flood_banks_4_5();
    int planes [5] = '{0, 2, 3, 4, 5};
    for (int n = 0; n < 12; n++) begin
      foreach (planes[k]) send(planes[k], strip_of(((5 * n + k + 1) % 64) * 16 + 5, 1), ref6);
    end
  endtask

  // A plane held up at admission reports the stored stamp of its oldest hit a cycle later,
  // which stands for the hits behind it too, whether or not its head needs a stalled bank. A
  // held candidate of that crossing, or of the three before it, then waits, and its settle
  // cycle follows the reports.
  task automatic case_hold();
    int road = 12 * 16 + 3;
    int behind = 9 * 16 + 9;
    int reported = 0;
    int behind_reported = 0;
    int pending_reported = 0;
    int held_cycles = 0;
    bit refused;
    bit behind_pending;
    bit behind_entered = 1'b0;
    bit behind_head;
    logic [3:0] now;
    cycle_t last_held;
    start(9);
    window_m1 = 2'd0;
    wait_clear();
    now = age_ref[3:0];

    // planes 0 and 2 to 5 fill banks 4 and 5, plane 1 backs up on its own slots there with a
    // hit for banks 8 and 9 behind
    flood_banks_4_5();
    repeat (6) @(negedge clk);
    for (int n = 0; n < 4; n++) send(1, strip_of(((61 + n) % 64) * 16 + 5, 2), ref6);
    send(1, strip_of(7 * 16 + 5, 2), ref6);
    send(1, strip_of(behind, 2), ref6);
    refused = 1'b0;
    behind_pending = 1'b0;
    behind_head = 1'b0;
    // Banks 3 to 6 see the floods and plane 1's head, banks 7 to 10 the hit behind it, and
    // the far banks nothing.
    for (int n = 0; n < 200 && (fifo_q[1].size() > 0 || map_valid[1] || refused || behind_head); n++) begin
      @(negedge clk);
      if (refused) begin
        reported++;
        if (!bank_holds(5)[now] || !admit_waits[now]) fail("hold: plane 1 refused, its crossing not reported");
      end
      if (refused && behind_pending) begin
        pending_reported++;
        if (!bank_holds(9)[now] || !bank_holds(7)[now]) fail("hold: hit behind the refused head not reported near its banks");
      end
      if (behind_head) begin
        behind_reported++;
        if (!bank_holds(9)[now]) fail("hold: hit behind the refused head not reported");
      end
      if ((admit_waits & ~(16'(1) << now)) != '0) fail($sformatf("hold: stamps %h reported", admit_waits));
      for (int b = 0; b < BANKS; b++) begin
        if ((bank_holds(b) & ~held_stamps(16'(1) << now)) != '0) fail($sformatf("hold: bank %0d holds stamps %h", b, bank_holds(b)));
        if ((b < 3 || b > 10) && admit_near[b] != '0) fail($sformatf("hold: far bank %0d sees planes %b", b, admit_near[b]));
      end
      refused = map_valid[1] && wait_count[1] > 0;
      behind_head = map_valid[1] && map_out[1].road_hi == 10'(behind);
      behind_pending = !behind_head && !behind_entered;
      if (behind_head && map_accept[1]) behind_entered = 1'b1;
    end
    if (reported < 2 || behind_reported == 0 || pending_reported == 0) fail("hold: plane 1 never waited behind the others");
    drain(400);
    if (admit_waits != '0 || admit_near != '0) fail("hold: stamps reported after the drain");


    // a full track in road 195 (banks 3 and 2) while its crossing, three back, is held up
    hold_gate = 1'b1;
    clear_logs();
    forced_waits = 16'(1) << 4'(now - 4'd3);
    for (int p = 0; p < PLANES; p++) send(p, strip_of(road, p), ref6);
    while (!held_valid[3]) @(negedge clk);
    if (!held_waits[3] || held_settle[3] != cycle_now - 2'd2) fail($sformatf("hold: first held cycle, waits %b settle %0d at %0d", held_waits[3], held_settle[3], cycle_now));
    repeat (6) begin
      @(negedge clk);
      held_cycles++;
      if (!held_waits[3] || held_released[3] || taken[3].size() != 0) fail("hold: candidate left while its crossing was held up");
      if (held_settle[3] != cycle_now - 2'd2) fail($sformatf("hold: settle %0d at cycle %0d", held_settle[3], cycle_now));
    end
    last_held = cycle_now - 2'd2;
    // a newer crossing held up does not hold the candidate
    forced_waits = 16'(1) << 4'(now + 4'd1);
    @(negedge clk);
    if (held_waits[3]) fail("hold: a newer crossing holds the candidate");
    drain(200);
    if (taken[3].size() != 1 || taken[3][0].strength != 4'd8) fail("hold: candidate of road 195 not taken once");
    if (held_settle[3] != last_held) fail($sformatf("hold: settle %0d after the hold, last held cycle %0d", held_settle[3], last_held));

    // four crossings back is outside the hold; the candidate starts a cycle before its load
    clear_logs();
    forced_waits = 16'(1) << 4'(now - 4'd4);
    for (int p = 0; p < PLANES; p++) send(p, strip_of(road + 16, p), ref6);
    while (!held_valid[3]) @(negedge clk);
    if (held_waits[3] || held_settle[3] != cycle_now - 2'd2) fail($sformatf("hold: free candidate waits %b settle %0d at %0d", held_waits[3], held_settle[3], cycle_now));
    drain(200);
    if (taken[3].size() != 1) fail("hold: candidate of road 211 not taken");
    forced_waits = '0;
    hold_gate = 1'b0;
    $display("hold: plane 1 reported %0d cycles, %0d with the hit behind the head, %0d with it as head, candidate held %0d cycles",
             reported, pending_reported, behind_reported, held_cycles);
  endtask

  // Planes 4 and 5 back up on bank 8, each hit in a row of its own (plane 4 even rows,
  // plane 5 odd rows), so that every hit updates banks 8 and 7.
  task automatic flood_bank_8(int hits);
    for (int n = 0; n < hits; n++) begin
      send(4, 8 * (16 * (2 * n) + 8) + n % 8, ref6);
      send(5, 8 * (16 * (2 * n + 1) + 8) + n % 8, ref6);
    end
  endtask

  // Cycle in which bank b's candidate of the watched road is first released, or -1.
  int released_at [BANKS];
  int watched_road [BANKS];

  always @(negedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (released_at[b] < 0 && held_valid[b] && held_released[b] && int'(held[b].road) == watched_road[b]) released_at[b] = tick;
    end
  end

  task automatic watch(int b, int road);
    watched_road[b] = road;
    released_at[b] = -1;
  endtask

  // A backlog on bank 8 holds no candidate far from it. A track of the backed-up crossing
  // in road 194 (banks 2 and 1) leaves as it would alone, while planes 4 and 5 still wait.
  task automatic case_hold_far();
    int road = 12 * 16 + 2;
    int held_cycle [2] = '{-1, -1};
    int near_reported = 0;
    logic [3:0] now;
    start(9);
    window_m1 = 2'd0;
    wait_clear();
    now = age_ref[3:0];
    hold_gate = 1'b1;
    clear_logs();
    watch(2, road);
    watch(1, road - 1);

    flood_bank_8(24);
    repeat (10) @(negedge clk);
    send_planes(road, '{0, 1, 2, 3, 6, 7});
    for (int n = 0; n < 60 && (released_at[2] < 0 || released_at[1] < 0); n++) begin
      @(negedge clk);
      if (bank_holds(8)[now]) near_reported++;
      if (held_valid[2] && held_cycle[0] < 0) held_cycle[0] = tick;
      if (held_valid[1] && held_cycle[1] < 0) held_cycle[1] = tick;
      if (held_waits[2] || held_waits[1]) fail($sformatf("hold_far: candidate of bank %0d held by the backlog on bank 8", held_waits[2] ? 2 : 1));
    end
    if (near_reported == 0) fail("hold_far: the backlog on bank 8 was never reported");
    if (fifo_q[4].size() == 0 || fifo_q[5].size() == 0) fail("hold_far: planes 4 and 5 no longer backed up when the track left");
    if (held_cycle[0] < 0 || released_at[2] != held_cycle[0] + 1) fail($sformatf("hold_far: road 194 held at %0d, released at %0d", held_cycle[0], released_at[2]));
    if (held_cycle[1] < 0 || released_at[1] != held_cycle[1] + 1) fail($sformatf("hold_far: road 193 held at %0d, released at %0d", held_cycle[1], released_at[1]));
    drain(400);
    expect_taken(2, '{road}, '{6}, "hold_far");
    expect_taken(1, '{road - 1}, '{6}, "hold_far");
    hold_gate = 1'b0;
    $display("hold_far: bank 8 saw the backlog in %0d cycles, roads 194 and 193 released %0d and %0d cycles after they were held",
             near_reported, released_at[2] - held_cycle[0], released_at[1] - held_cycle[1]);
  endtask

  // Sends a track of six planes into road while plane has a hit for hit_road behind its
  // flood. The candidate of bank b must wait until that hit has entered, and its settle
  // cycle must then cover the hit's accept cycle, so that the arbiter meets it.
  task automatic hold_guard(int b, int road, int plane, int hit_road, string name);
    int   accepted_at = -1;
    int   waits_seen = 0;
    cycle_t accept_cycle;
    cycle_t settle_at_release;
    clear_logs();
    watch(b, road);
    flood_bank_8(24);
    send(plane, strip_of(hit_road, plane), ref6);
    repeat (10) @(negedge clk);
    send_planes(road, '{0, 1, 2, 3, 6, 7});
    for (int n = 0; n < 200 && released_at[b] < 0; n++) begin
      @(negedge clk);
      if (map_valid[plane] && map_accept[plane] && map_out[plane].road_hi == 10'(hit_road)) begin
        accepted_at = tick;
        accept_cycle = cycle_now;
      end
      if (held_valid[b] && held_waits[b]) waits_seen++;
      if (held_valid[b] && !held_released[b]) settle_at_release = held_settle[b];
    end
    if (waits_seen == 0) fail($sformatf("%s: road %0d never waited for plane %0d", name, road, plane));
    if (accepted_at < 0 || released_at[b] <= accepted_at) begin
      fail($sformatf("%s: road %0d released at %0d, plane %0d's hit for road %0d accepted at %0d", name, road, released_at[b], plane, hit_road, accepted_at));
    end
    else if (cycle_t'(settle_at_release - accept_cycle) > cycle_t'(8)) begin
      fail($sformatf("%s: settle cycle %0d at release misses the accept cycle %0d", name, settle_at_release, accept_cycle));
    end
    drain(400);
    $display("%s: road %0d waited %0d cycles, released %0d cycles after plane %0d's hit for road %0d entered",
             name, road, waits_seen, released_at[b] - accepted_at, plane, hit_road);
  endtask

  // A plane reported near the solo bank holds its candidate, with the next register empty
  // and with it full, and the settle cycle follows the reports in both.
  task automatic case_hold_next();
    int waits_alone = 0;
    int waits_next = 0;
    int next_cycles = 0;
    cycle_t settle_at_next;
    start(5);
    window_m1 = 2'd0;
    wait_clear();
    solo_release_off = 1'b1;
    solo_admit_near = PLANES'(1);
    solo_admit_sstamp[0] = age_ref[3:0];
    solo_push(40, '{0, 1, 6, 2, 4}, age_ref[3:0]);
    for (int n = 0; n < 20 && !solo_held_valid; n++) @(negedge clk);
    for (int n = 0; n < 6; n++) begin
      @(negedge clk);
      if (solo_held_waits) waits_alone++;
    end
    solo_push(41, '{0, 1, 6, 2, 4}, age_ref[3:0]);
    for (int n = 0; n < 20 && !solo_next_valid; n++) @(negedge clk);
    settle_at_next = u_solo.held_settle;
    for (int n = 0; n < 6; n++) begin
      @(negedge clk);
      if (solo_next_valid) next_cycles++;
      if (solo_held_waits) waits_next++;
    end
    $display("hold next: held %0d of 6 cycles alone, %0d of %0d cycles with a next candidate, settle cycle %0d then %0d",
             waits_alone, waits_next, next_cycles, settle_at_next, u_solo.held_settle);
    if (waits_alone != 6) fail("hold next: candidate not held while the next register was empty");
    if (next_cycles != 6) fail("hold next: next register did not stay full");
    if (waits_next != 6) fail("hold next: candidate released with a candidate in the next register");
    if (u_solo.held_settle == settle_at_next || u_solo.held_settle != cycle_now - 2'd2) fail("hold next: settle cycle did not follow the reports with a candidate in the next register");
    solo_admit_near = '0;
    solo_admit_sstamp = '0;
    solo_release_off = 1'b0;
  endtask

  // At W = 2 the stamp after the candidate's, reported by any backed-up plane, holds it on
  // the same terms: only while the next register is empty.
  task automatic case_hold_next_newer();
    int waits_alone = 0;
    int waits_next = 0;
    int next_cycles = 0;
    start(5);
    window_m1 = 2'd1;
    wait_clear();
    solo_release_off = 1'b1;
    solo_admit_waits = '1;
    solo_push(40, '{0, 1, 6, 2, 4}, age_ref[3:0]);
    for (int n = 0; n < 20 && !solo_held_valid; n++) @(negedge clk);
    for (int n = 0; n < 6; n++) begin
      @(negedge clk);
      if (solo_held_waits) waits_alone++;
    end
    solo_push(41, '{0, 1, 6, 2, 4}, age_ref[3:0]);
    for (int n = 0; n < 20 && !solo_next_valid; n++) @(negedge clk);
    for (int n = 0; n < 6; n++) begin
      @(negedge clk);
      if (solo_next_valid) next_cycles++;
      if (solo_held_waits) waits_next++;
    end
    $display("hold next newer: held %0d of 6 cycles alone, %0d of %0d cycles with a next candidate",
             waits_alone, waits_next, next_cycles);
    if (waits_alone != 6) fail("hold next newer: candidate not held for the newer stamp while the next register was empty");
    if (next_cycles != 6) fail("hold next newer: next register did not stay full");
    if (waits_next != 0) fail("hold next newer: candidate still held with a candidate in the next register");
    solo_admit_waits = '0;
    solo_release_off = 1'b0;
  endtask

  // With an update offered every cycle, the scrubber leaves every slot to the updates for 16
  // cycles after a strobe that owes no more than its own 8 visits, and then takes one in two,
  // so the visits issue at cycles 17 to 31.
  task automatic case_visit_delay();
    int issued [$];
    start(5);
    window_m1 = 2'd0;
    wait_clear();
    solo_feed = 1'b1;
    repeat (4) @(negedge clk);
    strobe();
    solo_cycle = 0;
    for (int t = 0; t < 40; t++) begin
      @(negedge clk);
      if (u_solo.scrub_issue) issued.push_back(solo_cycle);
    end
    solo_feed = 1'b0;
    $display("visit delay: visits issued at%s", list_text(issued));
    if (issued.size() != 8) fail($sformatf("visit delay: %0d visits issued", issued.size()));
    foreach (issued[n]) begin
      if (issued[n] != 17 + 2 * n) begin
        fail($sformatf("visit delay: visit %0d issued at cycle %0d, expected %0d", n, issued[n], 17 + 2 * n));
        break;
      end
    end
  endtask

  // A backed-up plane still holds a candidate that its pending hits can change: plane 5
  // with a hit for the candidate's own road 173 (bank 13), and plane 4 with a hit for road
  // 207 (bank 15, row 12) beside road 208 (bank 0, row 13).
  task automatic case_hold_near();
    start(9);
    window_m1 = 2'd0;
    wait_clear();
    hold_gate = 1'b1;
    hold_guard(13, 10 * 16 + 13, 5, 10 * 16 + 13, "hold_near own road");
    hold_guard(0, 13 * 16, 4, 13 * 16 - 1, "hold_near beside");
    hold_gate = 1'b0;
  endtask

  initial begin
    string name;
    int seed;
    if (!$value$plusargs("test=%s", name)) name = "coalesce";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace_bank)) trace_bank = -1;
    case (name)
      "coalesce": case_coalesce();
      "forward": case_forward();
      "scrub": case_scrub_update();
      "aged": case_aged();
      "admission": case_admission();
      "window": case_window();
      "age5": case_age5();
      "stall": case_stall();
      "replace_and_move_up": case_replace_and_move_up();
      "stronger_at_take": case_stronger_at_take();
      "drop_with_own_road": case_drop_with_own_road();
      "next_drop_at_take": case_next_drop_at_take();
      "released_fires_again": case_released_fires_again();
      "waiting_dropped": case_waiting_dropped();
      "window_one_next": case_window_one_next();
      "reset_stalled": case_reset_stalled();
      "reset_idle": case_reset_idle();
      "visit_bound": case_visit_bound();
      "visit_same_row": case_visit_same_row();
      "visit_forwarded": case_visit_forwarded();
      "visit_sticky": case_visit_sticky();
      "visit_tail": case_visit_tail();
      "visit_merge_alone": case_visit_merge_alone();
      "visit_slot_alone": case_visit_slot_alone();
      "visit_offsets": case_visit_offsets();
      "forward_periods": case_forward_periods();
      "hold": case_hold();
      "hold_far": case_hold_far();
      "hold_near": case_hold_near();
      "hold_next": case_hold_next();
      "hold_next_newer": case_hold_next_newer();
      "visit_delay": case_visit_delay();
      "mapper": case_mapper();
      "latency": case_latency();
      "random": case_random(seed, 6000);
      default: fail({"unknown case ", name});
    endcase
    drain(400);
    check_totals();
    check_memory();
    if (errors == 0) begin
      $display("PASS core_tb %s", name);
      $finish;
    end
    else begin
      $display("FAIL core_tb %s: %0d errors", name, errors);
      $fatal(1);
    end
  end

  initial begin
    #2000000;
    $display("FAIL core_tb: time limit");
    $fatal(1);
  end

endmodule
