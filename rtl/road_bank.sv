// Road bank: issue, road memory access, merge, window test and candidate registers.
module road_bank
  import eure_pkg::*;
#(
  parameter int BANK  = 0,
  parameter int DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [3:0]                   age_ref,        // low bits of the crossing count
  input  cycle_t                       cycle_now,
  input  logic [1:0]                   window_m1,

  input  update_t [DEPTH-1:0]          queue_entry,
  input  logic [DEPTH-1:0]             queue_valid,
  input  logic [DEPTH-1:0][DEPTH-1:0]  queue_older,
  input  logic [DEPTH-1:0]             queue_late,     // stored age 1 or more, one cycle old
  output logic [DEPTH-1:0]             queue_remove,

  output logic                         held_valid,
  output logic                         held_released,
  output cand_t                        held,
  output cycle_t                       held_settle,    // last cycle whose entries it must meet
  output logic                         held_settled,   // straggler wait over, one cycle old
  output logic                         next_valid,
  output cand_t                        next,
  input  logic [PLANES-1:0]            admit_near,     // planes held up with a pending hit near this bank, one cycle old
  input  logic [PLANES-1:0][3:0]       admit_sstamp,   // per plane, the stored stamp of its report, one cycle old
  input  logic [15:0]                  admit_waits,    // stored stamps held up anywhere, one cycle old
  output logic                         held_waits,     // its crossing is among them
  input  logic [5:0]                   lower_row,      // row of the candidate held in bank b-1
  input  logic [5:0]                   upper_row,      // row of the candidate held in bank b+1
  output logic                         clear_own,      // no untested entry in the held road
  output logic                         clear_lower,    // none in the road above bank b-1's
  output logic                         clear_upper,    // none in the road below bank b+1's
  output key_t                         wm,
  output logic                         stalled,
  output cand_t                        waiting,        // valid while stalled
  input  logic                         arb_drop,       // held candidate
  input  logic                         arb_drop_next,
  input  logic                         arb_drop_wait,
  input  logic                         arb_release,
  input  logic                         take,

  output logic [3:0]                   updates_written,
  output logic [3:0]                   aged_drops,
  output logic                         clear_done
);

  typedef struct packed {
    logic        scrub;
    logic        done;             // a scrub visit already made on the visit path
    logic [5:0]  row;
    logic [7:0]  mask;
    logic [3:0]  sstamp;
    logic [31:0] offsets;
    logic [5:0]  stamp;
    key_t        key;
  } group_t;

  function automatic logic [3:0] count8(logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  localparam logic [3:0] EMPTY_AGE = 4'd6;   // an empty byte is written six crossings old

  // PIPELINE STATE
  logic        stall;           // a candidate waits for the next register
  logic        freeze;          // capture, merge and test stages hold

  logic [1:0]  slot_valid;      // slot 0 older
  logic        slot_arrived;    // slot 0 was read at the last edge
  group_t      slot0;
  group_t      slot1;
  logic        read_en_q;
  logic [5:0]  read_row_q;
  logic        read_second_q;   // the read at the coming edge is slot 1's

  logic        merge_valid;
  group_t      merge_group;
  logic [63:0] merge_data;

  logic        test_valid;      // an update group waits for its window test
  logic        write_held;      // the stage holds write data (update, visit or clear)
  logic        write_en_q;
  logic [5:0]  test_row;
  logic [7:0]  test_mask;
  logic [3:0]  test_sstamp;
  logic [31:0] test_offsets;
  logic [3:0][7:0] test_contain;
  logic [3:0]  test_open;       // window positions in use when the group was merged
  logic        test_group_ok;
  logic [5:0]  test_stamp;
  key_t        test_key;

  // ISSUE
  logic          head_valid;
  // verilator lint_off UNUSEDSIGNAL
  update_t       head;           // the group offsets replace the head's own
  update_t       first;          // the oldest queued entry
  // verilator lint_on UNUSEDSIGNAL
  logic [DEPTH-1:0] join_mask;
  logic [7:0]    group_planes;
  logic [31:0]   group_offsets;
  logic [3:0]    head_age;
  logic          head_aged;
  logic          update_ready;
  logic          drop;
  logic          capture;
  logic          read_ok;
  logic          room;
  logic          offered;
  logic          scrub_issue;
  logic          update_issue;
  logic          clearing;
  logic [5:0]    scrub_row;
  logic          scrub_pending;
  logic          scrub_claim;
  logic          scrub_urgent;
  logic          visit_read;     // a visit takes its ages, in the merge stage or on the visit path
  group_t        new_group;

  // VISIT PATH STATE
  logic          side_go;        // the frozen bank starts a visit on its visit path
  logic          side_merge;     // the visit frozen in the merge stage, whose word is read
  logic          side_slot0;     // the visit frozen in a read slot
  logic          side_slot1;
  logic          side_owed;      // a visit that the scrubber owes
  logic          side_read;      // a started visit that reads its row
  logic [5:0]    side_row;
  logic          side_read_q;    // the memory reads that row at the coming edge
  logic          side_data_q;    // its word is on the read data
  logic          side_age_q;     // the captured word takes its ages
  logic [5:0]    side_data_row;
  logic [5:0]    side_age_row;
  logic [31:0]   side_stamps;    // stored stamps of the captured word
  logic          side_write;     // the visit path loads the write port
  logic          side_tail;      // after the stall, the freeze goes on for urgent visits
  logic          freeze_q;

  // GROUP CLOCKS
  logic          freeze_may;     // a freeze can be on in this cycle
  logic          slot_enable;
  logic          merge_enable;
  logic          test_enable;
  logic          port_enable;
  logic          history_enable;
  logic          visit_enable;
  logic          cand_enable;
  logic          slot_clk;
  logic          merge_clk;
  logic          test_clk;
  logic          port_clk;
  logic          history_clk;
  logic          visit_clk;
  logic          cand_clk;

  issue_select #(
    .DEPTH (DEPTH)
  ) u_select (
    .entry      (queue_entry),
    .valid      (queue_valid),
    .older      (queue_older),
    .late       (queue_late),
    .head_valid (head_valid),
    .first      (first),
    .head       (head),
    .member     (join_mask),
    .plane_mask (group_planes),
    .offsets    (group_offsets)
  );

  // A head of stored age 3 or more is dropped with its group and counted, not issued.
  assign head_age = age_ref - head.sstamp;
  assign head_aged = head_age >= 4'd3;
  assign update_ready = head_valid && !head_aged;
  assign drop = head_valid && head_aged;

  assign capture = slot_valid[0] && slot_arrived && !freeze;
  assign read_ok = read_en_q && !freeze;
  assign room = !slot_valid[1] || capture;
  assign offered = room && !clearing;
  assign scrub_issue = offered && scrub_pending && (!update_ready || scrub_claim) && !freeze;
  assign update_issue = offered && update_ready && !scrub_issue;
  assign queue_remove = join_mask & {DEPTH{update_issue || drop}};

  // A group takes the key of the oldest queued entry, its head's unless an entry of an
  // earlier crossing goes first. Keys along the pipeline then never fall, so the watermark still takes
  // the first stage's key. A candidate of such a group only counts as older than it is,
  // and its release still waits out the straggler wait from when it was held.
  always_comb begin
    new_group = '0;
    if (scrub_issue) begin
      new_group.scrub = 1'b1;
      new_group.row = scrub_row;
    end
    else begin
      new_group.row = head.row;
      new_group.mask = group_planes;
      new_group.sstamp = head.sstamp;
      new_group.offsets = group_offsets;
      new_group.stamp = head.stamp;
      new_group.key.cycle = first.cycle;
      new_group.key.plane = first.plane;
    end
  end

  road_scrubber u_scrubber (
    .clk      (clk),
    .rst_n    (rst_n),
    .age_bit  (age_ref[0]),
    .offered  (offered),
    .visit    (scrub_issue),
    .side_visit (side_owed),
    .visit_read (visit_read),
    .clearing (clearing),
    .row      (scrub_row),
    .pending  (scrub_pending),
    .urgent   (scrub_urgent),
    .claim    (scrub_claim)
  );

  // GROUP CLOCKS
  // Register groups that hold in most cycles have gated clocks. Each enable comes from
  // registers through a few gates and covers every cycle in which its group can load, so
  // the gate's earlier clock leaves it time. Reset opens every gate.
  assign freeze_may = stall || freeze_q || side_read_q || side_data_q || side_age_q;

  assign slot_enable = !rst_n || (slot_valid[0] && slot_arrived) || head_valid || scrub_pending || freeze_may;
  assign merge_enable = !rst_n || (slot_valid[0] && slot_arrived) || freeze_may;
  assign test_enable = !rst_n || clearing || merge_valid;
  assign port_enable = !rst_n || clearing || merge_valid || freeze_may;
  assign history_enable = !rst_n || write_held;
  assign visit_enable = !rst_n || side_read_q || side_data_q;
  assign cand_enable = !rst_n || test_valid || stall || next_valid;

  clock_gate u_slot_gate (
    .clk     (clk),
    .enable  (slot_enable),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  clock_gate u_merge_gate (
    .clk     (clk),
    .enable  (merge_enable),
    .scan_en (scan_en),
    .gclk    (merge_clk)
  );

  clock_gate u_test_gate (
    .clk     (clk),
    .enable  (test_enable),
    .scan_en (scan_en),
    .gclk    (test_clk)
  );

  clock_gate u_port_gate (
    .clk     (clk),
    .enable  (port_enable),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  clock_gate u_history_gate (
    .clk     (clk),
    .enable  (history_enable),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  clock_gate u_visit_gate (
    .clk     (clk),
    .enable  (visit_enable),
    .scan_en (scan_en),
    .gclk    (visit_clk)
  );

  clock_gate u_cand_gate (
    .clk     (clk),
    .enable  (cand_enable),
    .scan_en (scan_en),
    .gclk    (cand_clk)
  );

  // READ SLOTS
  // A group waits in a slot for its read. While a candidate waits for the next register the
  // merge stage is frozen, so a read that has just been made is discarded and made again.
  logic [1:0] slot_valid_next;
  logic       slot_arrived_next;
  group_t     slot0_next;
  group_t     slot1_next;
  logic       read_en_next;
  logic [5:0] read_row_next;
  logic       read_second_next;
  logic       wait_moves;

  always_comb begin
    slot_valid_next = slot_valid;
    slot_arrived_next = slot_arrived;
    slot0_next = slot0;
    slot1_next = slot1;

    if (capture) begin
      slot0_next = slot1;
      slot_valid_next = {1'b0, slot_valid[1]};
      slot_arrived_next = read_ok && read_second_q;
    end
    else if (slot_arrived) begin
      slot_arrived_next = 1'b0;
    end
    else if (read_ok && !read_second_q) begin
      slot_arrived_next = 1'b1;
    end

    if (scrub_issue || update_issue) begin
      if (!slot_valid_next[0]) begin
        slot0_next = new_group;
        slot_valid_next[0] = 1'b1;
      end
      else begin
        slot1_next = new_group;
        slot_valid_next[1] = 1'b1;
      end
    end

    // a visit made on the visit path passes later as an empty slot
    if (side_slot0) begin
      slot0_next.done = 1'b1;
    end
    if (side_slot1) begin
      slot1_next.done = 1'b1;
    end

    read_en_next = 1'b0;
    read_row_next = read_row_q;
    read_second_next = 1'b0;
    if (slot_valid_next[0] && !slot_arrived_next) begin
      read_en_next = 1'b1;
      read_row_next = slot0_next.row;
    end
    else if (slot_valid_next[1]) begin
      read_en_next = 1'b1;
      read_row_next = slot1_next.row;
      read_second_next = 1'b1;
    end

    // No read while the freeze goes on, but the visit path's. The slots read again only
    // after the visit path's last write has landed, since nothing forwards it.
    if ((stall && !wait_moves) || side_read_q || side_data_q || side_write || side_read) begin
      read_en_next = 1'b0;
    end
    if (side_read) begin
      read_en_next = 1'b1;
      read_row_next = side_row;
      read_second_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_arrived <= 1'b0;
      read_en_q <= 1'b0;
      read_row_q <= '0;
      read_second_q <= 1'b0;
    end
    else begin
      slot_valid <= slot_valid_next;
      slot_arrived <= slot_arrived_next;
      read_en_q <= read_en_next;
      read_row_q <= read_row_next;
      read_second_q <= read_second_next;
    end
  end

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      slot0 <= '0;
      slot1 <= '0;
    end
    else begin
      slot0 <= slot0_next;
      slot1 <= slot1_next;
    end
  end

  // ROAD MEMORY
  // The write port has registers of its own, loaded with the test stage's write or, while
  // the pipeline is frozen and the test stage holds its group, with a visit path write.
  // The offsets come straight from the test stage, which holds them for every write but a
  // visit path write, and that one masks the offset nibbles off: an emptied byte keeps its
  // offset, which never takes part.
  logic [63:0] read_data;
  logic        mem_write_q;
  logic        mem_side_q;      // the write at the coming edge is the visit path's
  logic [5:0]  mem_row_q;
  logic [7:0]  mem_mask_q;      // stamp nibbles
  logic [7:0]  mem_offset_mask_q;
  logic [3:0]  mem_sstamp_q;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  for (genvar p = 0; p < 8; p++) begin : g_write_byte
    assign write_data[8*p+:8] = {mem_sstamp_q, test_offsets[4*p+:4]};
    assign write_mask[8*p+:8] = {{4{mem_mask_q[p]}}, {4{mem_offset_mask_q[p]}}};
  end

  sram_road u_memory (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_en_q),
    .raddr   (read_row_q),
    .rdata   (read_data),
    .wen     (mem_write_q),
    .waddr   (mem_row_q),
    .wdata   (write_data),
    .wmask   (write_mask)
  );

  // WRITE HISTORY STATE
  logic        history_valid;
  logic [5:0]  history_row;
  logic [7:0]  history_mask;
  logic [3:0]  history_sstamp;
  logic [31:0] history_offsets;

  // READ CAPTURE
  // A word is captured only after two cycles without a freeze, so the writes that it missed
  // are the one that landed at its read edge, now in history, and the test stage's, which
  // lands at the capture edge. Both are forwarded into the captured word, newest last.
  logic [63:0] captured_data;
  logic        capture_history;
  logic        capture_test;

  assign capture_history = history_valid && (history_row == slot0.row);
  assign capture_test = write_held && (test_row == slot0.row);

  for (genvar p = 0; p < 8; p++) begin : g_capture
    always_comb begin
      captured_data[8*p+:8] = read_data[8*p+:8];
      if (capture_history && history_mask[p]) begin
        captured_data[8*p+:8] = {history_sstamp, history_offsets[4*p+:4]};
      end
      if (capture_test && test_mask[p]) begin
        captured_data[8*p+:8] = {test_sstamp, test_offsets[4*p+:4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end
    else if (!freeze) begin
      merge_valid <= capture;
    end
  end

  always_ff @(posedge merge_clk) begin
    if (!rst_n) begin
      merge_group <= '0;
      merge_data <= '0;
    end
    else if (!freeze) begin
      if (capture) begin
        merge_group <= slot0;
        merge_data <= captured_data;
      end
    end
    else if (side_merge) begin
      merge_group.done <= 1'b1;
    end
  end

  // MERGE
  // The write of a group lands three edges after its read. The two writes before it were
  // forwarded at the capture, and the test stage's is forwarded here.

  logic [7:0][3:0] old_stamp;
  logic [7:0][3:0] old_offset;
  logic [7:0]      aged_planes;
  logic [3:0][7:0] contain_old;
  logic [3:0]      group_age;
  logic            group_ok;
  logic [31:0]     merged_offsets;
  logic            forward_test;
  logic [7:0]      merge_aged_hold;  // aged in some cycle of a freeze, so never taking part

  // window positions in use
  logic [3:0] position_open;

  assign position_open = {window_m1 == 2'd3, window_m1 >= 2'd2, window_m1 != 2'd0, 1'b1};

  assign forward_test = write_held && (test_row == merge_group.row);

  for (genvar p = 0; p < 8; p++) begin : g_merge
    logic [3:0] age;
    logic       taking_part;
    logic [3:0] difference;
    logic [3:0] biased;

    always_comb begin
      old_stamp[p] = merge_data[8*p+4+:4];
      old_offset[p] = merge_data[8*p+:4];
      if (forward_test && test_mask[p]) begin
        old_stamp[p] = test_sstamp;
        old_offset[p] = test_offsets[4*p+:4];
      end
    end

    assign age = age_ref - old_stamp[p];
    assign taking_part = (age <= 4'd5) && !merge_aged_hold[p];
    assign aged_planes[p] = !taking_part;

    // The signed 4-bit stamp difference is compared with 8 added, so every bound is unsigned.
    assign difference = old_stamp[p] - merge_group.sstamp;
    assign biased = {!difference[3], difference[2:0]};

    // Position k holds differences k-W+1 to k, with W = window_m1 + 1.
    for (genvar k = 0; k < 4; k++) begin : g_position
      assign contain_old[k][p] = taking_part
                              && position_open[k]
                              && (biased >= 4'(k + 8) - 4'(window_m1))
                              && (biased <= 4'(k + 8));
    end

    assign merged_offsets[4*p+:4] = merge_group.mask[p] ? merge_group.offsets[4*p+:4] : old_offset[p];
  end

  // A word frozen in the merge stage can be held through strobes, so a byte that was aged,
  // after forwarding, in any cycle of the freeze stays aged and cannot wrap back in.
  always_ff @(posedge clk) begin
    if (!rst_n || !freeze) begin
      merge_aged_hold <= '0;
    end
    else begin
      merge_aged_hold <= aged_planes;
    end
  end

  assign visit_read = (merge_valid && merge_group.scrub && !merge_group.done && !freeze)
                   || side_merge || side_age_q;

  assign group_age = age_ref - merge_group.sstamp;
  assign group_ok = group_age <= 4'd5;

  // TEST STAGE
  // The group's data is loaded only with a merged word or a clear, and nothing reads it
  // while the stage holds no write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
      write_held <= 1'b0;
      write_en_q <= 1'b0;
    end
    else if (clearing) begin
      test_valid <= 1'b0;
      write_held <= 1'b1;
      write_en_q <= 1'b1;
    end
    else if (!freeze) begin
      test_valid <= merge_valid && !merge_group.scrub;
      write_held <= merge_valid;
      write_en_q <= merge_valid && (!merge_group.scrub || ((aged_planes != '0) && !merge_group.done));
    end
    else begin
      write_en_q <= 1'b0;
    end
  end

  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      test_row <= '0;
      test_mask <= '0;
      test_sstamp <= '0;
      test_offsets <= '0;
      test_contain <= '0;
      test_open <= '0;
      test_group_ok <= 1'b0;
      test_stamp <= '0;
      test_key <= '0;
    end
    else if (clearing) begin
      test_row <= scrub_row;
      test_mask <= '1;
      test_sstamp <= age_ref - EMPTY_AGE;
      test_offsets <= '0;
    end
    else if (!freeze) begin
      test_row <= merge_group.row;
      test_mask <= merge_group.scrub ? (merge_group.done ? 8'd0 : aged_planes) : merge_group.mask;
      test_sstamp <= merge_group.scrub ? age_ref - EMPTY_AGE : merge_group.sstamp;
      test_offsets <= merge_group.scrub ? '0 : merged_offsets;
      test_contain <= contain_old;
      test_open <= position_open;
      test_group_ok <= group_ok;
      test_stamp <= merge_group.stamp;
      test_key <= merge_group.key;
    end
  end

  // WRITE PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_write_q <= 1'b0;
      mem_side_q <= 1'b0;
    end
    else if (clearing) begin
      mem_write_q <= 1'b1;
      mem_side_q <= 1'b0;
    end
    else if (!freeze) begin
      mem_write_q <= merge_valid && (!merge_group.scrub || ((aged_planes != '0) && !merge_group.done));
      mem_side_q <= 1'b0;
    end
    else if (side_write) begin
      mem_write_q <= 1'b1;
      mem_side_q <= 1'b1;
    end
    else begin
      mem_write_q <= 1'b0;
      mem_side_q <= 1'b0;
    end
  end

  // The port's address, masks and stamp matter only with a write.
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      mem_row_q <= '0;
      mem_mask_q <= '0;
      mem_offset_mask_q <= '0;
      mem_sstamp_q <= '0;
    end
    else if (clearing) begin
      mem_row_q <= scrub_row;
      mem_mask_q <= '1;
      mem_offset_mask_q <= '1;
      mem_sstamp_q <= age_ref - EMPTY_AGE;
    end
    else if (!freeze) begin
      mem_row_q <= merge_group.row;
      mem_mask_q <= merge_group.scrub ? aged_planes : merge_group.mask;
      mem_offset_mask_q <= merge_group.scrub ? aged_planes : merge_group.mask;
      mem_sstamp_q <= merge_group.scrub ? age_ref - EMPTY_AGE : merge_group.sstamp;
    end
    else if (side_write) begin
      mem_row_q <= side_merge ? merge_group.row : side_age_row;
      mem_mask_q <= side_merge ? aged_planes : side_aged;
      mem_offset_mask_q <= '0;
      mem_sstamp_q <= age_ref - EMPTY_AGE;
    end
  end

  // WRITE HISTORY
  // History moves only when the test stage moves on, so it holds the write before the test
  // stage's own, also through a freeze.
  always_ff @(posedge history_clk) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
      history_row <= '0;
      history_mask <= '0;
      history_sstamp <= '0;
      history_offsets <= '0;
    end
    else if (write_held && (clearing || !freeze)) begin
      history_valid <= 1'b1;
      history_row <= test_row;
      history_mask <= test_mask;
      history_sstamp <= test_sstamp;
      history_offsets <= test_offsets;
    end
  end

  // VISIT PATH
  // While the pipeline is frozen the memory ports are idle, so the urgent scrubber's visits
  // go on there, one started a cycle, in the order they are owed: a visit frozen in the merge
  // stage, whose word is read, then those in the read slots, then those the scrubber owes.
  // Any but the first reads its row, captures the stored stamps, takes its ages and writes
  // through the write port, one edge per step. Visits in flight are on consecutive rows and
  // read after every write from before the freeze has landed, so they need no forwarding.
  // After the stall the freeze goes on while the scrubber is urgent and a visit is still to
  // start, and then until the last captured word has taken its ages. A stall while the
  // scrubber is not urgent makes only the visits already in the merge stage and the read
  // slots, at most three, so it holds the freeze at most four cycles past the stall and
  // leaves no visit waiting for the stall's end.
  logic       merge_open;           // an unmade visit in the merge stage
  logic       slot0_open;
  logic       slot1_open;
  logic [7:0] side_aged;

  assign side_tail = freeze_q && !clearing && scrub_urgent && (merge_open || slot0_open || slot1_open || scrub_pending);
  assign freeze = stall || side_tail || side_read_q || side_data_q || side_age_q;

  assign merge_open = merge_valid && merge_group.scrub && !merge_group.done;
  assign slot0_open = slot_valid[0] && slot0.scrub && !slot0.done;
  assign slot1_open = slot_valid[1] && slot1.scrub && !slot1.done;

  assign side_go = freeze && !clearing && (scrub_urgent || merge_open || slot0_open || slot1_open);
  assign side_merge = side_go && merge_open;
  assign side_slot0 = side_go && !merge_open && slot0_open;
  assign side_slot1 = side_go && !merge_open && !slot0_open && slot1_open;
  assign side_owed = side_go && !merge_open && !slot0_open && !slot1_open && scrub_pending;
  assign side_read = side_slot0 || side_slot1 || side_owed;
  assign side_row = side_slot0 ? slot0.row : (side_slot1 ? slot1.row : scrub_row);

  for (genvar p = 0; p < 8; p++) begin : g_side_age
    logic [3:0] age;
    assign age = age_ref - side_stamps[4*p+:4];
    assign side_aged[p] = age > 4'd5;
  end

  assign side_write = (side_age_q && (side_aged != '0)) || (side_merge && (aged_planes != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeze_q <= 1'b0;
      side_read_q <= 1'b0;
      side_data_q <= 1'b0;
      side_age_q <= 1'b0;
    end
    else begin
      freeze_q <= freeze;
      side_read_q <= side_read;
      side_data_q <= side_read_q;
      side_age_q <= side_data_q;
    end
  end

  // Row and stamps of a visit's read, loaded only while one is under way.
  always_ff @(posedge visit_clk) begin
    if (!rst_n) begin
      side_data_row <= '0;
      side_age_row <= '0;
      side_stamps <= '0;
    end
    else begin
      side_data_row <= read_row_q;
      side_age_row <= side_data_row;
      for (int p = 0; p < 8; p++) begin
        side_stamps[4*p+:4] <= read_data[8*p+4+:4];
      end
    end
  end

  // WINDOW TEST
  logic [3:0][7:0] contain_merged;
  logic [3:0]      old_strength;
  logic [7:0]      old_mask_unused;
  logic [3:0]      merged_strength;
  logic [7:0]      merged_mask;
  logic            fire;
  cand_t           fresh;
  logic [31:0]     mask_nibbles;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 8; p++) begin
        if (test_mask[p]) begin
          contain_merged[k][p] = test_group_ok && test_open[k];
        end
        else begin
          contain_merged[k][p] = test_contain[k][p];
        end
      end
    end
  end

  window_test u_old_test (
    .contain  (test_contain),
    .strength (old_strength),
    .mask     (old_mask_unused)
  );

  window_test u_merged_test (
    .contain  (contain_merged),
    .strength (merged_strength),
    .mask     (merged_mask)
  );

  assign fire = test_valid && (merged_strength > old_strength);

  for (genvar p = 0; p < 8; p++) begin : g_nibble
    assign mask_nibbles[4*p+:4] = {4{merged_mask[p]}};
  end

  assign fresh.road = {test_row, 4'(BANK)};
  assign fresh.stamp = test_stamp;
  assign fresh.sstamp = test_sstamp;
  assign fresh.mask = merged_mask;
  assign fresh.strength = merged_strength;
  assign fresh.offsets = test_offsets & mask_nibbles;
  assign fresh.key = test_key;

  // HELD AND NEXT CANDIDATES
  // The drops, the take and the move of the next candidate into an emptied held register
  // come first. A new candidate is then placed against the registers as they will stand:
  // it replaces or yields to a candidate of its own road within the window, unreleased in
  // the held register or in the next register, else fills the first empty register, else
  // waits in the fire stage with the pipeline frozen. A waiting candidate has no such match,
  // since it would have replaced it, so it only moves when the next register empties.
  logic  held_leaves;              // taken or dropped at this edge
  logic  move_up;                  // the next candidate moves into the held register
  logic  held_stays;
  logic  held_after;               // held register occupied after the first step
  logic  next_after;
  logic  fresh_in;
  logic  held_match;               // the unreleased held candidate is of the same road
  logic  next_match;
  logic  own_match;                // rule 1, against the held register as it will stand
  logic  next_rule;                // rule 2
  logic  beats_held;
  logic  beats_next;
  logic  replace_held;
  logic  replace_next;
  logic  fresh_free;               // no candidate of its own road to meet
  logic  to_wait;
  logic  held_from_new;            // held register loads the fresh or the waiting candidate
  logic  held_from_next;
  logic  next_from_new;
  logic  held_load;
  cand_t incoming;

  assign held_leaves = held_valid && (take || arb_drop);
  assign move_up = next_valid && !arb_drop_next && (!held_valid || take || arb_drop);
  assign held_stays = held_valid && !held_leaves;
  assign held_after = held_stays || move_up;
  assign next_after = next_valid && !arb_drop_next && !move_up;

  assign held_match = !held_released && (held.road[9:4] == test_row) && stamps_near(held.sstamp, test_sstamp, window_m1);
  assign next_match = (next.road[9:4] == test_row) && stamps_near(next.sstamp, test_sstamp, window_m1);
  assign beats_held = merged_strength >= held.strength;
  assign beats_next = merged_strength >= next.strength;

  assign fresh_in = !freeze && fire;
  assign own_match = move_up ? next_match : (held_stays && held_match);
  assign next_rule = !own_match && next_after && next_match;
  assign replace_held = fresh_in && own_match && (move_up ? beats_next : beats_held);
  assign replace_next = fresh_in && next_rule && beats_next;
  assign fresh_free = fresh_in && !own_match && !next_rule;

  assign wait_moves = stall && !arb_drop_wait && !next_after;
  assign to_wait = fresh_free && held_after && next_after;
  assign incoming = stall ? waiting : fresh;

  assign held_from_new = replace_held || ((fresh_free || wait_moves) && !held_after);
  assign held_from_next = move_up && !replace_held;
  assign next_from_new = replace_next || ((fresh_free || wait_moves) && held_after && !next_after);
  assign held_load = held_from_new || held_from_next;

  // A release in the cycle of a replacement is lost with the candidate it was for.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_released <= 1'b0;
    end
    else if (held_from_new || held_from_next) begin
      held_valid <= 1'b1;
      held_released <= 1'b0;
    end
    else if (held_leaves) begin
      held_valid <= 1'b0;
      held_released <= 1'b0;
    end
    else if (arb_release) begin
      held_released <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end
    else if (next_from_new) begin
      next_valid <= 1'b1;
    end
    else if (arb_drop_next || move_up) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end
    else if (to_wait) begin
      stall <= 1'b1;
    end
    else if (wait_moves || arb_drop_wait) begin
      stall <= 1'b0;
    end
  end

  // Candidate words. A candidate enters only from the test stage or from the waiting
  // register, and moves up only from the next register.
  always_ff @(posedge cand_clk) begin
    if (!rst_n) begin
      held <= '0;
      next <= '0;
      waiting <= '0;
    end
    else begin
      if (held_from_new) begin
        held <= incoming;
      end
      else if (held_from_next) begin
        held <= next;
      end
      if (next_from_new) begin
        next <= incoming;
      end
      if (to_wait) begin
        waiting <= fresh;
      end
    end
  end

  assign stalled = stall;

  // ADMISSION HOLD
  // A plane held up at admission can still bring a straggler of the candidate's crossing, or
  // of the three before it, long after the straggler wait. At W of 2 or more it can also bring
  // the last plane of a rival one stamp newer, sent in the same crossing. The crossbar reports
  // such planes a cycle late, and the candidate is not released while one was reported. For
  // the candidate's stamp and the three before it, only planes with a pending hit for this
  // bank or a bank beside it count. The stamp after it counts from every plane, because a
  // rival's last plane can still be on its lane behind that plane's other words. Its
  // settle cycle then moves up to the reported cycle, so the watermarks and row flags must
  // cover every entry accepted until then. A candidate starts at the cycle before it is
  // held, which the pipeline puts at least the straggler wait after its key, and which also
  // covers a straggler accepted while the candidate was still in the pipeline.

  // The stamp after the candidate's counts only while the next register is empty. Under
  // steady load a busy bank's backed-up planes report the current crossing nearly always,
  // and a candidate one crossing older would keep both registers full until the bank stalls.
  // A near plane holds the candidate when the candidate's stamp is the plane's reported
  // stamp or one of the three after it, modulo 16.
  logic                   newer_counts;   // the stamp after the candidate's holds it
  logic                   newer_waits;
  logic [PLANES-1:0][3:0] plane_gap;      // candidate's stamp less the plane's
  logic                   near_waits;     // a near plane waits that holds the candidate

  assign newer_counts = (window_m1 != 2'd0) && !next_valid;
  assign newer_waits = newer_counts && admit_waits[held.sstamp + 4'd1];

  always_comb begin
    near_waits = 1'b0;
    for (int p = 0; p < PLANES; p++) begin
      plane_gap[p] = held.sstamp - admit_sstamp[p];
      near_waits = near_waits || (admit_near[p] && (plane_gap[p][3:2] == 2'b00));
    end
  end

  assign held_waits = held_valid && !held_released && (newer_waits || near_waits);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_settle <= '0;
    end
    else if (held_load || held_waits) begin
      held_settle <= cycle_now - 1'b1;
    end
  end

  // ROW CLEAR
  // A held candidate can only be changed by entries in its own road and the two roads
  // beside it, so each bank flags, for its own candidate and its neighbours', that it
  // holds no untested entry in the road concerned. The flags are registered and the
  // arbiter reads them a cycle late, so they count only together with a straggler wait
  // that had passed in the cycle they were taken, which covers entries accepted then.
  logic [5:0] own_row;
  logic [5:0] row_above_lower;     // road after bank b-1's candidate
  logic [5:0] row_below_upper;     // road before bank b+1's candidate
  logic [2:0] row_busy;
  cycle_t     settle_gap;          // top bit clear once cycle_now is past the settle cycle

  assign own_row = held.road[9:4];

  // Only bank 0 and bank 15 neighbour a road on another row.
  if (BANK == 0) begin : g_first_bank
    assign row_above_lower = lower_row + 6'd1;
  end else begin : g_lower_same_row
    assign row_above_lower = lower_row;
  end

  if (BANK == BANKS - 1) begin : g_last_bank
    assign row_below_upper = upper_row - 6'd1;
  end else begin : g_upper_same_row
    assign row_below_upper = upper_row;
  end

  always_comb begin
    logic [5:0] rows [3];
    rows[0] = own_row;
    rows[1] = row_above_lower;
    rows[2] = row_below_upper;
    for (int n = 0; n < 3; n++) begin
      row_busy[n] = (stall && (waiting.road[9:4] == rows[n]))
                 || (test_valid && (test_row == rows[n]))
                 || (merge_valid && !merge_group.scrub && (merge_group.row == rows[n]))
                 || (slot_valid[0] && !slot0.scrub && (slot0.row == rows[n]))
                 || (slot_valid[1] && !slot1.scrub && (slot1.row == rows[n]));
      for (int i = 0; i < DEPTH; i++) begin
        row_busy[n] = row_busy[n] || (queue_valid[i] && (queue_entry[i].row == rows[n]));
      end
    end
  end

  assign settle_gap = cycle_now + ~held_settle;

  // A candidate loaded at this edge starts unsettled, since the flags were taken for the
  // one before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_own <= 1'b0;
      clear_lower <= 1'b0;
      clear_upper <= 1'b0;
      held_settled <= 1'b0;
    end
    else begin
      clear_own <= !row_busy[0];
      clear_lower <= !row_busy[1];
      clear_upper <= !row_busy[2];
      held_settled <= !held_load && !settle_gap[CYCLE_W-1];
    end
  end

  // WATERMARK
  // Key of the oldest entry still untested after the coming edge, in pipeline order, so the
  // registered watermark is current when the arbiter reads it. A candidate that waits for
  // the next register still counts as untested, so that a neighbour never releases past a
  // stronger candidate it cannot see; keys are unique, so the waits cannot form a loop.
  // It stops counting at the edge that moves it into a candidate register. The next
  // candidate counts as tested, since the arbiter sees it.
  key_t oldest;
  key_t oldest_behind;             // oldest entry behind the test stage

  always_comb begin
    if (merge_valid && !merge_group.scrub) begin
      oldest_behind = merge_group.key;
    end
    else if (slot_valid[0] && !slot0.scrub) begin
      oldest_behind = slot0.key;
    end
    else if (slot_valid[1] && !slot1.scrub) begin
      oldest_behind = slot1.key;
    end
    else if (head_valid) begin
      oldest_behind = '{cycle: first.cycle, plane: first.plane};
    end
    else begin
      oldest_behind = '{cycle: cycle_now, plane: 3'd0};
    end
  end

  // The late decisions of the candidate registers select last, so they meet only this mux.
  // The arbiter's drops are left out of them: a candidate that moves only because of a drop
  // is still counted as untested for one cycle. The mark then trails by a cycle, which
  // delays a release and never allows an early one, and the drops stay off this path. A
  // fresh candidate can only wait when no drop came, so that part is exact.
  logic registers_stay;            // held and next registers both stay full without a drop

  assign registers_stay = held_valid && next_valid && !take;

  always_comb begin
    if (stall) begin
      if (registers_stay) begin
        oldest = waiting.key;
      end
      else if (test_valid) begin
        oldest = test_key;
      end
      else begin
        oldest = oldest_behind;
      end
    end
    else if (freeze) begin
      oldest = test_valid ? test_key : oldest_behind;
    end
    else if (fire && registers_stay && !held_match && !next_match) begin
      oldest = test_key;
    end
    else begin
      oldest = oldest_behind;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wm <= '0;
    end
    else begin
      wm <= oldest;
    end
  end

  // EVENTS
  assign updates_written = (write_en_q && test_valid) ? count8(test_mask) : 4'd0;
  assign clear_done = !clearing;

  // Aged drops are counted from a registered plane mask, which keeps the issue logic and
  // the adder apart. The counter therefore sees a drop two edges after it.
  logic [7:0] dropped_planes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_planes <= '0;
      aged_drops <= '0;
    end
    else begin
      dropped_planes <= drop ? group_planes : 8'd0;
      aged_drops <= count8(dropped_planes);
    end
  end

  // CHECKS
  logic   moved_q;                 // the held candidate came from the next register
  cycle_t loaded_cycle;

  assign loaded_cycle = held_from_next ? next.key.cycle : incoming.key.cycle;

  logic   visit_enable_q;          // the visit path gate was open one and two edges ago
  logic   visit_enable_qq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved_q <= 1'b0;
      visit_enable_q <= 1'b0;
      visit_enable_qq <= 1'b0;
    end
    else begin
      moved_q <= held_from_next;
      visit_enable_q <= visit_enable;
      visit_enable_qq <= visit_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(arb_drop && take));
      assert (!take || (held_valid && held_released));
      assert (!arb_drop || (held_valid && !held_released));
      assert (!arb_release || (held_valid && !held_released));
      assert (!arb_drop_next || next_valid);
      assert (!arb_drop_wait || stall);
      assert (!next_valid || held_valid);
      assert (!moved_q || !held_released);
      assert (!(held_from_new && held_from_next));
      assert (!(next_from_new && next_after && !replace_next));
      assert (!stall || (held_valid && next_valid));
      assert (!(stall && !held_released && (held.road == waiting.road) && stamps_near(held.sstamp, waiting.sstamp, window_m1)));
      assert (!(stall && (next.road == waiting.road) && stamps_near(next.sstamp, waiting.sstamp, window_m1)));
      assert (!fresh_in || held_from_new || next_from_new || to_wait || own_match || next_rule);
      assert (!slot_valid[1] || slot_valid[0]);
      assert (!slot_arrived || slot_valid[0]);
      assert (!read_en_q || side_read_q || (read_second_q ? slot_valid[1] : (slot_valid[0] && !slot_arrived)));
      assert (!(mem_side_q && read_en_q && !side_read_q));
      assert (!mem_write_q || (mem_side_q ? (mem_offset_mask_q == '0) : (mem_offset_mask_q == mem_mask_q)));
      assert (!(clearing && write_held && (test_offsets != '0)));
      assert (!side_merge || (!side_read_q && !side_data_q && !side_age_q));
      assert (!held_load || (cycle_t'(cycle_now - loaded_cycle) > cycle_t'(STRAGGLE)));

      // every load of a gated group falls in a cycle of its enable
      assert (slot_enable || ((slot0_next == slot0) && (slot1_next == slot1)));
      assert (merge_enable || !((!freeze && capture) || side_merge));
      assert (test_enable || !(clearing || (!freeze && merge_valid)));
      assert (port_enable || !(clearing || (!freeze && merge_valid) || side_write));
      assert (history_enable || !(write_held && (clearing || !freeze)));
      assert (cand_enable || !(held_load || next_from_new || to_wait));
      assert (!side_age_q || (visit_enable_q && visit_enable_qq));
    end
  end

endmodule
