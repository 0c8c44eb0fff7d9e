// Admission and issue statistics of one bench run, printed at its end.
module admission_probe
  import eure_pkg::*;
#(
  parameter int DEPTH = 8           // the design's BANK_QUEUE_DEPTH
);

  localparam int LONGEST = 64;

  eure_tb tb ();

  // SIGNALS
  logic                              clk;
  logic                              active;
  logic [PLANES-1:0]                 map_valid;
  logic [PLANES-1:0]                 admit;
  logic [BANKS-1:0][PLANES-1:0]      request;
  logic [BANKS-1:0][PLANES-1:0]      own_room;     // plane has a free slot of its own in the bank
  logic [PLANES-1:0]                 fifo_pop;
  logic [PLANES-1:0]                 spare_valid;
  logic [PLANES-1:0][3:0]            sstamp;
  logic [3:0]                        age_ref;

  logic [BANKS-1:0]                  update_issue;
  logic [BANKS-1:0]                  scrub_issue;
  logic [BANKS-1:0]                  drop;
  logic [BANKS-1:0]                  head_valid;
  logic [BANKS-1:0]                  freeze;
  logic [BANKS-1:0]                  room;         // the bank's pipeline takes a group
  logic [BANKS-1:0]                  urgent;
  logic [BANKS-1:0][DEPTH-1:0]       valid;
  logic [BANKS-1:0][DEPTH-1:0]       member;
  logic [BANKS-1:0][DEPTH-1:0]       remove;

  // visit path and scrubber pacing
  logic [BANKS-1:0] side_tail;
  logic [BANKS-1:0] side_read_q;
  logic [BANKS-1:0] side_data_q;
  logic [BANKS-1:0] side_age_q;
  logic [BANKS-1:0] pending;
  logic [BANKS-1:0][4:0] owed;
  logic [BANKS-1:0][4:0] since;

  for (genvar b = 0; b < BANKS; b++) begin : g_side
    assign side_tail[b] = tb.dut.g_bank[b].u_bank.side_tail;
    assign side_read_q[b] = tb.dut.g_bank[b].u_bank.side_read_q;
    assign side_data_q[b] = tb.dut.g_bank[b].u_bank.side_data_q;
    assign side_age_q[b] = tb.dut.g_bank[b].u_bank.side_age_q;
    assign pending[b] = tb.dut.g_bank[b].u_bank.scrub_pending;
    assign owed[b] = tb.dut.g_bank[b].u_bank.u_scrubber.owed;
    assign since[b] = tb.dut.g_bank[b].u_bank.u_scrubber.since_strobe;
  end

  assign clk = tb.core_clk;
  assign active = tb.case_active && (tb.cur_crossing >= 0);
  assign map_valid = tb.dut.map_valid;
  assign admit = tb.dut.u_xbar.admit;
  assign request = tb.dut.u_xbar.request;
  assign own_room = tb.dut.u_xbar.room;
  assign fifo_pop = tb.dut.fifo_pop;
  assign age_ref = tb.dut.age_ref[3:0];

  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    assign spare_valid[p] = tb.dut.g_mapper[p].u_mapper.spare_valid;
    assign sstamp[p] = tb.dut.map_out[p].sstamp;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign update_issue[b] = tb.dut.g_bank[b].u_bank.update_issue;
    assign scrub_issue[b] = tb.dut.g_bank[b].u_bank.scrub_issue;
    assign drop[b] = tb.dut.g_bank[b].u_bank.drop;
    assign head_valid[b] = tb.dut.g_bank[b].u_bank.head_valid;
    assign freeze[b] = tb.dut.g_bank[b].u_bank.freeze;
    assign room[b] = tb.dut.g_bank[b].u_bank.room;
    assign urgent[b] = tb.dut.g_bank[b].u_bank.scrub_urgent;
    assign valid[b] = tb.dut.queue_valid[b];
    assign member[b] = tb.dut.g_bank[b].u_bank.join_mask;
    assign remove[b] = tb.dut.queue_remove[b];
  end

  // LANE WRITES
  longint written [PLANES];
  longint overflowed [PLANES];

  // last 40 cycles of each plane: 0 idle or entered, and refused with its own slot busy in
  // 1 a stalled bank, 2 a bank frozen for scrub visits alone, 3 a running bank
  int recent [PLANES][40];
  int recent_at;

  function automatic string recent_summary(input int plane);
    int counts [4];
    counts = '{0, 0, 0, 0};
    for (int k = 0; k < 40; k++) counts[recent[plane][k]]++;
    return $sformatf("last 40 cycles: %0d refused on a frozen bank (%0d of them frozen for scrub visits only), %0d on a running bank",
                     counts[1] + counts[2], counts[2], counts[3]);
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_lane
    always @(posedge tb.rx_clk[n]) begin
      for (int h = 0; h < 2; h++) begin
        if (tb.dut.g_lane[n].u_rx.fifo_write[h]) written[2 * n + h]++;
        if (tb.dut.g_lane[n].u_rx.overflow[h]) begin
          overflowed[2 * n + h]++;
          $display("PROBE overflow plane %0d at core cycle %0d crossing %0d, %s", 2 * n + h,
                   tb.core_cycle, tb.cur_crossing, recent_summary(2 * n + h));
        end
      end
    end
  end

  // PLANE FIGURES
  longint cycles;
  longint popped [PLANES];
  longint offered [PLANES];
  longint refused [PLANES];
  longint own_busy [PLANES];          // refused with its own slot busy in a bank it needs
  longint own_busy_free [PLANES];     // and that bank had slots of other planes free
  longint own_busy_banks [PLANES][BANKS];
  longint on_stalled [PLANES];
  longint streak [PLANES];
  longint waits [PLANES][LONGEST + 1];
  longint backlog_max [PLANES];
  longint backlog_seen [PLANES][16];

  // BANK FIGURES
  longint issued [BANKS];
  longint scrubbed [BANKS];
  longint dropped [BANKS];
  longint head_idle [BANKS];
  longint idle_freeze [BANKS];
  longint idle_room [BANKS];
  longint idle_scrub [BANKS];
  longint refusing [BANKS];           // cycles in which the bank refused a plane
  longint unused_free [BANKS];        // of them, with slots of other planes free
  longint unused_slots [BANKS];
  longint free_sum [BANKS];
  int     free_min [BANKS];
  longint group_sizes [BANKS][DEPTH + 1];
  longint fill [BANKS][DEPTH + 1];
  longint urgent_cycles [BANKS];
  longint entered [BANKS];
  longint stall_cycles [BANKS];
  longint freeze_cycles [BANKS];
  longint stall_episodes [BANKS];
  logic [BANKS-1:0] stalled_q;

  function automatic int ones(input logic [31:0] bits);
    int total;
    total = 0;
    for (int i = 0; i < 32; i++) total += int'(bits[i]);
    return total;
  endfunction

  initial begin
    for (int b = 0; b < BANKS; b++) free_min[b] = DEPTH;
  end

  always @(posedge clk) begin
    bit busy_any;
    bit busy_free;
    int entering;
    int refused_count;
    int free_slots;
    int backlog;
    if (active) begin
      cycles++;
      for (int p = 0; p < PLANES; p++) begin
        popped[p] += longint'(fifo_pop[p]);
        backlog = int'(written[p] - popped[p]) + int'(spare_valid[p]) + int'(map_valid[p]);
        if (backlog > backlog_max[p]) backlog_max[p] = backlog;
        backlog_seen[p][backlog < 0 ? 0 : (backlog > 15 ? 15 : backlog)]++;
        recent[p][recent_at] = 0;
        if (map_valid[p] && !admit[p]) begin
          recent[p][recent_at] = 3;
          for (int b = 0; b < BANKS; b++) begin
            if (request[b][p] && !own_room[b][p] && freeze[b])
              recent[p][recent_at] = (tb.dut.stalled[b] ? 1 : (recent[p][recent_at] == 1 ? 1 : 2));
          end
        end
        if (!map_valid[p]) continue;
        offered[p]++;
        if (admit[p]) begin
          waits[p][streak[p] > LONGEST ? LONGEST : streak[p]]++;
          streak[p] = 0;
          continue;
        end
        streak[p]++;
        refused[p]++;

        // the banks whose slot of this plane was busy, and whether other planes' slots were free
        busy_any = 1'b0;
        busy_free = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          if (!request[b][p] || own_room[b][p]) continue;
          busy_any = 1'b1;
          own_busy_banks[p][b]++;
          if (ones(32'(~valid[b])) > 0) busy_free = 1'b1;
        end
        if (busy_any) own_busy[p]++;
        if (busy_free) own_busy_free[p]++;
        for (int b = 0; b < BANKS; b++) begin
          if (request[b][p] && !own_room[b][p] && (tb.dut.stalled[b] || freeze[b])) begin
            on_stalled[p]++;
            break;
          end
        end
      end

      recent_at = (recent_at + 1) % 40;
      for (int b = 0; b < BANKS; b++) begin
        free_slots = DEPTH - ones(32'(valid[b]));
        fill[b][DEPTH - free_slots]++;
        free_sum[b] += free_slots;
        if (free_slots < free_min[b]) free_min[b] = free_slots;
        stall_cycles[b] += longint'(tb.dut.stalled[b]);
        freeze_cycles[b] += longint'(freeze[b]);
        if (tb.dut.stalled[b] && !stalled_q[b]) stall_episodes[b]++;
        stalled_q[b] = tb.dut.stalled[b];
        urgent_cycles[b] += longint'(urgent[b]);
        if (update_issue[b]) begin
          issued[b]++;
          group_sizes[b][ones(32'(member[b]))]++;
        end
        if (scrub_issue[b]) scrubbed[b]++;
        if (drop[b]) dropped[b]++;
        if (head_valid[b] && !update_issue[b] && !drop[b]) begin
          head_idle[b]++;
          if (freeze[b]) idle_freeze[b]++;
          else if (!room[b]) idle_room[b]++;
          else if (scrub_issue[b]) idle_scrub[b]++;
        end
        entering = 0;
        refused_count = 0;
        for (int p = 0; p < PLANES; p++) begin
          if (request[b][p] && admit[p]) entering++;
          if (request[b][p] && !own_room[b][p]) refused_count++;
        end
        entered[b] += entering;
        if (refused_count > 0) begin
          refusing[b]++;
          if (free_slots > 0) begin
            unused_free[b]++;
            unused_slots[b] += free_slots;
          end
        end
      end
    end
  end

  // TRACE
  // +probe_trace=FIRST:LAST prints every plane and bank state over those core cycles.
  longint trace_first = -1;
  longint trace_last = -1;
  string  trace_range;

  initial begin
    if ($value$plusargs("probe_trace=%s", trace_range)) begin
      for (int k = 0; k < trace_range.len(); k++) begin
        if (trace_range[k] == ":") begin
          trace_first = trace_range.substr(0, k - 1).atoi();
          trace_last = trace_range.substr(k + 1, trace_range.len() - 1).atoi();
        end
      end
    end
  end

  always @(posedge clk) begin
    string line;
    int backlog;
    if (tb.core_cycle >= trace_first && tb.core_cycle <= trace_last) begin
      line = $sformatf("TRACE %0d x%0d a%0d |", tb.core_cycle, tb.cur_crossing, age_ref);
      for (int p = 0; p < PLANES; p++) begin
        string banks;
        backlog = int'(written[p] - popped[p]) + int'(spare_valid[p]) + int'(map_valid[p]);
        banks = "";
        for (int b = 0; b < BANKS; b++) begin
          if (request[b][p]) banks = {banks, $sformatf("%0d%s", b, own_room[b][p] ? "+" : "x"), ","};
        end
        line = {line, $sformatf(" %0d:%s%s%s s%0d q%0d", p, !map_valid[p] ? "-" : (admit[p] ? "A" : "w"),
                                map_valid[p] ? banks : "", "", sstamp[p], backlog)};
      end
      line = {line, " |"};
      for (int b = 0; b < BANKS; b++) begin
        line = {line, $sformatf(" %0d:%0d%s%s", b, DEPTH - ones(32'(valid[b])),
                                update_issue[b] ? $sformatf("U%0d", ones(32'(member[b]))) :
                                (scrub_issue[b] ? "S" : (head_valid[b] ? (freeze[b] ? "F" : "i") : ".")),
                                urgent[b] ? "!" : "")};
      end
      $display("%s", line);
      line = $sformatf("TRACEB %0d |", tb.core_cycle);
      for (int b = 0; b < BANKS; b++) begin
        line = {line, $sformatf(" %0d:%s%s%s%s%s%s", b,
                                tb.dut.held_valid[b] ? (tb.dut.held_released[b] ? "H" : "h") : "-",
                                tb.dut.held_waits[b] ? "w" : "",
                                tb.dut.next_valid[b] ? "n" : "",
                                tb.dut.stalled[b] ? "S" : "",
                                tb.dut.arb_release[b] ? "r" : "",
                                tb.dut.take[b] ? "t" : "")};
      end
      $display("%s", line);
      line = $sformatf("TRACEF %0d |", tb.core_cycle);
      for (int b = 0; b < BANKS; b++) begin
        if (freeze[b]) line = {line, $sformatf(" %0d:stall%0d tail%0d rd%0d data%0d age%0d pend%0d urg%0d owed%0d since%0d", b,
                                               tb.dut.stalled[b], side_tail[b], side_read_q[b],
                                               side_data_q[b], side_age_q[b], pending[b], urgent[b],
                                               owed[b], since[b])};
      end
      $display("%s", line);
    end
  end

  // REPORT
  final begin
    $display("PROBE depth %0d, %0d slots per plane, %0d active cycles", DEPTH, DEPTH / PLANES, cycles);
    $display("PROBE plane offered refused own_busy own_busy_free on_stalled backlog_max overflows  waits 0/1/2/3-7/8-15/16-31/32+");
    for (int p = 0; p < PLANES; p++) begin
      longint w [7];
      w = '{0, 0, 0, 0, 0, 0, 0};
      for (int k = 0; k <= LONGEST; k++) begin
        if (k < 3) w[k] += waits[p][k];
        else if (k < 8) w[3] += waits[p][k];
        else if (k < 16) w[4] += waits[p][k];
        else if (k < 32) w[5] += waits[p][k];
        else w[6] += waits[p][k];
      end
      $display("PROBE %5d %7d %7d %8d %13d %10d %11d %9d  %0d/%0d/%0d/%0d/%0d/%0d/%0d", p, offered[p], refused[p],
               own_busy[p], own_busy_free[p], on_stalled[p], backlog_max[p], overflowed[p], w[0], w[1], w[2], w[3],
               w[4], w[5], w[6]);
    end
    for (int p = 0; p < PLANES; p++) begin
      string line;
      line = "";
      for (int b = 0; b < BANKS; b++) line = {line, $sformatf(" %0d", own_busy_banks[p][b])};
      $display("PROBE plane %0d refused cycles with its own slot busy, by bank 0..15:%s", p, line);
    end
    for (int b = 0; b < BANKS; b++) begin
      $display("PROBE bank %0d stall cycles %0d in %0d episodes, freeze cycles %0d", b, stall_cycles[b],
               stall_episodes[b], freeze_cycles[b]);
    end
    for (int p = 0; p < PLANES; p++) begin
      string line;
      line = "";
      for (int k = 0; k < 16; k++) line = {line, $sformatf(" %0d", backlog_seen[p][k])};
      $display("PROBE backlog plane %0d:%s", p, line);
    end
    $display("PROBE bank  entered  issued scrubbed dropped head_idle freeze no_room scrub_took free_mean free_min refusing refusing_free free_then urgent  groups 1..%0d  fill 0..%0d", DEPTH, DEPTH);
    for (int b = 0; b < BANKS; b++) begin
      string groups;
      string fills;
      groups = "";
      fills = "";
      for (int k = 1; k <= DEPTH; k++) groups = {groups, $sformatf(" %0d", group_sizes[b][k])};
      for (int k = 0; k <= DEPTH; k++) fills = {fills, $sformatf(" %0d", fill[b][k])};
      $display("PROBE %4d %8d %7d %8d %7d %9d %6d %7d %10d %9.2f %8d %8d %13d %9d %6d %s |%s", b, entered[b], issued[b],
               scrubbed[b], dropped[b], head_idle[b], idle_freeze[b], idle_room[b], idle_scrub[b],
               cycles == 0 ? 0.0 : real'(free_sum[b]) / real'(cycles), free_min[b], refusing[b], unused_free[b],
               unused_slots[b], urgent_cycles[b], groups, fills);
    end
  end

endmodule
