`timescale 1ns/1ps

module eure_tb;

  // SIZES
  localparam int HITS_MAX     = 16384;
  localparam int CANDS_MAX    = 512;
  localparam int SLOTS_SURE   = 9;         // lane words of a plane that every crossing has
  localparam real LANE_PERIOD = 2.5;
  localparam real RING_PERIOD = 10.0;
  localparam int RING_TIMEOUT = 400;       // ring cycles for one response
  localparam int LATENCY_LIMIT = 24;

  // REGISTER ADDRESSES
  localparam logic [15:0] A_ID          = 16'h000;
  localparam logic [15:0] A_CONTROL     = 16'h001;
  localparam logic [15:0] A_STATUS      = 16'h002;
  localparam logic [15:0] A_CROSSING    = 16'h003;
  localparam logic [15:0] A_FRAME       = 16'h010;
  localparam logic [15:0] A_OVERFLOW    = 16'h014;
  localparam logic [15:0] A_STAMP_DROPS = 16'h018;
  localparam logic [15:0] A_ACCEPTED    = 16'h020;
  localparam logic [15:0] A_UPDATES     = 16'h021;
  localparam logic [15:0] A_AGED        = 16'h022;
  localparam logic [15:0] A_SENT        = 16'h023;
  localparam logic [15:0] A_DISCARDED   = 16'h024;
  localparam logic [15:0] A_DRAIN       = 16'h025;
  localparam logic [15:0] A_DROPPED     = 16'h026;

  localparam logic [7:0] CMD_REG_WRITE   = 8'h01;
  localparam logic [7:0] CMD_REG_READ    = 8'h02;
  localparam logic [7:0] CMD_CONST_WRITE = 8'h03;
  localparam logic [7:0] CMD_CONST_READ  = 8'h04;

  localparam logic [31:0] ID_VALUE = 32'h4555_4D31;

  // PORTS
  logic        core_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic [3:0]  rx_clk = '0;
  logic [3:0]  rst_rx_n = '0;
  logic [19:0] lane_data [4];
  logic [3:0]  lane_frame = '0;
  logic        ring_clk = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        tim_strobe = 1'b0;
  logic        tim_bcr = 1'b0;
  logic        tim_enable = 1'b1;
  logic        cand_valid;
  logic [70:0] cand_data;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  eure_mmt dut (
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rst_rx0_n      (rst_rx_n[0]),
    .rst_rx1_n      (rst_rx_n[1]),
    .rst_rx2_n      (rst_rx_n[2]),
    .rst_rx3_n      (rst_rx_n[3]),
    .lane0_data     (lane_data[0]),
    .lane1_data     (lane_data[1]),
    .lane2_data     (lane_data[2]),
    .lane3_data     (lane_data[3]),
    .lane0_frame    (lane_frame[0]),
    .lane1_frame    (lane_frame[1]),
    .lane2_frame    (lane_frame[2]),
    .lane3_frame    (lane_frame[3]),
    .ring_clk       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .tim_strobe     (tim_strobe),
    .tim_bcr        (tim_bcr),
    .tim_enable     (tim_enable),
    .cand_valid     (cand_valid),
    .cand_data      (cand_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string  test_name = "";
  bit     test_ready = 1'b0;
  real    core_period = 0.941176;
  int     errors = 0;
  longint core_cycle = 0;
  bit     monitor_on = 1'b0;
  longint core_release_cycle = 0;
  bit     core_reset_quiet = 1'b0;
  bit     verbose = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0t %s", $time, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  initial begin
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end
  end

  // CASE DATA
  logic [47:0] hits_mem [HITS_MAX];
  logic [71:0] cands_mem [CANDS_MAX];
  int          hit_count;
  int          group_index [HITS_MAX];
  int          plane_queue [8][$];
  int          plane_next [8];
  string       cfg [string];
  logic [71:0] expected [$];
  string       case_name = "";
  logic [63:0] case_constant [int];
  logic [63:0] written_constant [int];

  int case_window = 1;
  int case_latency = 0;
  int case_bcr = -1;
  int case_crossings = 0;
  bit case_fill = 1'b0;

  // CROSSINGS
  int  strobe_count = 0;             // strobes since the start of the run
  int  case_origin = 1 << 30;        // strobe that opens crossing 0 of the case
  int  cur_crossing = -1000;
  bit  case_active = 1'b0;
  bit  strobes_on = 1'b0;
  bit  strobes_hold = 1'b0;
  bit  bcr_at [int];
  int  last_traffic_strobe = 0;
  int  control_latency = 0;          // CONTROL[13:8] as the design holds it
  int  ref6 = 0;                     // the design's crossing numbers, followed here
  int  age_ref = 0;
  int  bcr_count = -1;
  real strobe_time [int];
  int  strobe_gap = 0;               // a case's fixed gap in core cycles, 0 for the mixed pattern

  localparam int STROBE_GAP [16] = '{27, 26, 27, 26, 27, 26, 27, 26, 27, 27, 26, 27, 26, 27, 26, 27};

  function automatic int stamp_of(input int crossing);
    if (case_bcr >= 0 && crossing >= case_bcr + case_latency)
      return (crossing - case_bcr - case_latency) & 63;
    return crossing & 63;
  endfunction

  function automatic void follow_strobe(input bit bcr);
    age_ref = (age_ref + 1) & 255;
    if (bcr) bcr_count = control_latency;
    if (bcr_count == 0) begin
      ref6 = 0;
      bcr_count = -1;
    end else begin
      ref6 = (ref6 + 1) & 63;
      if (bcr_count > 0) bcr_count--;
    end
  endfunction

  // A strobe every 26 or 27 core cycles, 25 ns on average, unless the case fixes the gap.
  // A fixed gap is counted from strobe to strobe, which takes the strobe's own cycle and the
  // one after it off the wait.
  initial begin
    int index;
    index = 0;
    forever begin
      repeat (strobe_gap > 0 ? strobe_gap - 2 : STROBE_GAP[index % 16] - 1) @(negedge core_clk);
      index++;
      while (strobes_hold || !strobes_on || !rst_core_n || core_cycle < core_release_cycle + 12)
        @(negedge core_clk);
      @(negedge core_clk);
      strobe_count++;
      tim_strobe = 1'b1;
      tim_bcr = bcr_at.exists(strobe_count);
      strobe_time[strobe_count] = $realtime;
      follow_strobe(tim_bcr);
      cur_crossing = strobe_count - case_origin;
      if (case_active && cur_crossing >= 0 && stamp_of(cur_crossing) != ref6)
        fail($sformatf("crossing %0d: stamp %0d but the design counts %0d", cur_crossing,
                       stamp_of(cur_crossing), ref6));
      @(negedge core_clk);
      tim_strobe = 1'b0;
      tim_bcr = 1'b0;
    end
  end

  task automatic wait_crossing(input int crossing);
    while (!(case_active && cur_crossing >= crossing)) @(negedge core_clk);
  endtask

  // LANES
  real lane_phase [4] = '{0.0, 0.55, 1.3, 1.95};
  real lane_stretch [4] = '{0.0, 0.0, 0.0, 0.0};
  real lane_last_rise [4] = '{0.0, 0.0, 0.0, 0.0};
  int  slot_crossing [8];
  int  slot [8];
  int  frame_errors_left [4] = '{0, 0, 0, 0};
  bit  lane_bad_pair [4] = '{0, 0, 0, 0};
  bit  flood_on = 1'b0;
  int  flood_left [8];
  int  flood_stamp = 0;
  int  flood_offered = 0;

  // counts of the current case
  int  offered [8];
  int  offered_stale [8];
  int  offered_bytes = 0;
  int  skipped = 0;
  int  lane_words_in_reset [4] = '{0, 0, 0, 0};
  bit  lane_lossy [4] = '{0, 0, 0, 0};
  real measure_start = -1.0;
  real measure_end = -1.0;
  real measure_times [$];

  longint first_edge [longint];
  longint pending_key [8][2];
  int     pending_keys [8];
  bit     pending_valid [8];

  function automatic longint edge_key(input int crossing, input int road);
    return (longint'(crossing) << 16) | longint'(road);
  endfunction

  // Next word of one plane, sampled at the coming edge of its lane.
  function automatic logic [19:0] pick_word(input int plane);
    logic [47:0] hit;
    logic [19:0] word;
    int crossing;
    int send;
    int delay;
    int strip;
    int flags;
    int index;
    word = {1'b0, 13'($urandom), 6'($urandom)};
    pending_valid[plane] = 1'b0;
    pending_keys[plane] = 0;
    if (flood_on && flood_left[plane] > 0) begin
      flood_left[plane]--;
      flood_offered++;
      pending_valid[plane] = 1'b1;
      return {1'b1, 13'($urandom_range(8, 8191)), 6'(flood_stamp)};
    end
    if (!case_active || cur_crossing < 0) return word;
    if (slot_crossing[plane] != cur_crossing) begin
      slot_crossing[plane] = cur_crossing;
      slot[plane] = 0;
    end
    while (plane_next[plane] < plane_queue[plane].size()) begin
      index = plane_queue[plane][plane_next[plane]];
      hit = hits_mem[index];
      crossing = int'(hit[47:32]);
      delay = int'(hit[27:24]);
      strip = int'(hit[23:8]);
      flags = int'(hit[7:0]);
      send = crossing + (flags & 1);
      if (send < cur_crossing) begin
        if (group_index[index] < SLOTS_SURE || !case_fill)
          fail($sformatf("%s: hit %0d of crossing %0d plane %0d could not be sent", case_name,
                         index, crossing, plane));
        skipped++;
        plane_next[plane]++;
        continue;
      end
      if (send > cur_crossing || slot[plane] < (delay + 1) / 2) break;
      plane_next[plane]++;
      offered[plane]++;
      pending_valid[plane] = 1'b1;
      if (flags & 2) begin
        offered_stale[plane]++;
        word = {1'b1, 13'(strip), 6'(stamp_of(crossing - 2))};
      end else begin
        word = {1'b1, 13'(strip), 6'(stamp_of(crossing))};
        offered_bytes += (strip >= 8) ? 2 : 1;
        pending_key[plane][0] = edge_key(crossing, strip >> 3);
        pending_key[plane][1] = edge_key(crossing, (strip >> 3) - 1);
        pending_keys[plane] = (strip >= 8) ? 2 : 1;
      end
      break;
    end
    slot[plane]++;
    return word;
  endfunction

  function automatic void lane_edge(input int lane, input int plane);
    if (!pending_valid[plane]) return;
    if (!rst_rx_n[lane] || lane_lossy[lane]) lane_words_in_reset[lane]++;
    if (measure_start >= 0.0 && $realtime >= measure_start && measure_end < 0.0)
      measure_times.push_back($realtime);
    for (int k = 0; k < pending_keys[plane]; k++) begin
      if (!first_edge.exists(pending_key[plane][k]))
        first_edge[pending_key[plane][k]] = core_cycle;
    end
  endfunction

  // A frame error replaces one pair with valid words whose rising frame bit is low.
  function automatic void drive_word(input int lane, input bit rising);
    int plane;
    plane = 2 * lane + (rising ? 0 : 1);
    if (rising && frame_errors_left[lane] > 0) begin
      frame_errors_left[lane]--;
      lane_bad_pair[lane] = 1'b1;
      pending_valid[plane] = 1'b0;
      lane_data[lane] = {1'b1, 13'($urandom_range(8, 8191)), 6'(ref6)};
      lane_frame[lane] = 1'b0;
    end else if (!rising && lane_bad_pair[lane]) begin
      lane_bad_pair[lane] = 1'b0;
      pending_valid[plane] = 1'b0;
      lane_data[lane] = {1'b1, 13'($urandom_range(8, 8191)), 6'(ref6)};
      lane_frame[lane] = 1'b0;
    end else begin
      lane_data[lane] = pick_word(plane);
      lane_frame[lane] = rising;
    end
  endfunction

  // Each word changes a quarter period before the edge that samples it.
  for (genvar n = 0; n < 4; n++) begin : lane
    initial begin
      lane_data[n] = '0;
      lane_frame[n] = 1'b1;
      #(lane_phase[n]);
      forever begin
        rx_clk[n] = 1'b1;
        lane_last_rise[n] = $realtime;
        lane_edge(n, 2 * n);
        #(LANE_PERIOD / 4.0);
        drive_word(n, 1'b0);
        #(LANE_PERIOD / 4.0);
        rx_clk[n] = 1'b0;
        lane_edge(n, 2 * n + 1);
        #(LANE_PERIOD / 4.0);
        drive_word(n, 1'b1);
        #(LANE_PERIOD / 4.0);
        if (lane_stretch[n] > 0.0) begin
          #(lane_stretch[n]);
          lane_stretch[n] = 0.0;
        end
      end
    end
  end

  initial begin
    for (int p = 0; p < 8; p++) begin
      slot_crossing[p] = -1000;
      pending_valid[p] = 1'b0;
      flood_left[p] = 0;
    end
  end

  function automatic real phase_of(input int lane);
    return lane_last_rise[lane] - LANE_PERIOD * $floor(lane_last_rise[lane] / LANE_PERIOD);
  endfunction

  // Moves every lane's rising edge to lane 0's phase plus its offset.
  function automatic void set_lane_phases(input real offset0, input real offset1,
                                          input real offset2, input real offset3);
    real offset [4];
    real delta;
    offset = '{offset0, offset1, offset2, offset3};
    for (int n = 0; n < 4; n++) begin
      delta = phase_of(0) + offset[n] - phase_of(n);
      lane_stretch[n] = delta - LANE_PERIOD * $floor(delta / LANE_PERIOD);
    end
  endfunction

  // CANDIDATE MONITOR
  logic [71:0] received [$];
  longint      received_cycle [$];
  int          latency_max = 0;
  int          latency_sum = 0;
  int          latency_count = 0;

  function automatic void note_latency(input logic [71:0] word);
    int latency;
    longint key;
    latency = -1;
    for (int c = cur_crossing; c >= cur_crossing - 8 && c >= 0; c--) begin
      if (stamp_of(c) == int'(word[60:55])) begin
        key = edge_key(c, int'(word[70:61]));
        if (first_edge.exists(key)) begin
          latency = int'(core_cycle - first_edge[key]);
          latency_sum += latency;
          latency_count++;
          if (latency > latency_max) latency_max = latency;
        end
        break;
      end
    end
    if (verbose) $display("%0t crossing %0d: candidate %s, %0d cycles after its first lane edge",
                          $time, cur_crossing, describe(word), latency);
  endfunction

  always @(negedge core_clk) begin
    if (core_reset_quiet && cand_valid !== 1'b0) fail("cand_valid raised in core reset");
    if (monitor_on) begin
      if (cand_valid === 1'b1) begin
        received.push_back({1'b1, cand_data});
        received_cycle.push_back(core_cycle);
        if (!case_active) fail($sformatf("candidate %h outside a case", {1'b1, cand_data}));
        note_latency({1'b1, cand_data});
      end else if (cand_valid !== 1'b0) begin
        fail("cand_valid unknown");
      end else if (cand_data !== '0) begin
        fail($sformatf("cand_data %h without cand_valid", cand_data));
      end
    end
  end

  // RING MONITOR
  logic [95:0] ring_packets [$];
  longint      ring_packet_start [$];
  longint      ring_cycle = 0;
  logic [95:0] ring_partial = '0;
  int          ring_bytes = 0;
  longint      ring_first_cycle = 0;
  int          ring_cuts_allowed = 0;     // partial packets a test sends on purpose
  logic [95:0] ring_cuts [$];
  int          ring_cut_bytes [$];

  always @(negedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!rst_ring_n) begin
      ring_bytes <= 0;
    end else if (ring_out_valid === 1'b1) begin
      if (ring_bytes == 0) ring_first_cycle <= ring_cycle;
      ring_partial <= {ring_partial[87:0], ring_out_data};
      if (ring_bytes == 11) begin
        ring_packets.push_back({ring_partial[87:0], ring_out_data});
        ring_packet_start.push_back(ring_first_cycle);
        ring_bytes <= 0;
      end else begin
        ring_bytes <= ring_bytes + 1;
      end
    end else begin
      if (ring_bytes != 0 && ring_cuts_allowed > 0) begin
        ring_cuts.push_back(ring_partial);
        ring_cut_bytes.push_back(ring_bytes);
        ring_cuts_allowed--;
      end else if (ring_bytes != 0) begin
        fail($sformatf("ring_out packet cut after %0d bytes", ring_bytes));
      end
      if (ring_out_valid !== 1'b0 && monitor_on) fail("ring_out_valid unknown");
      ring_bytes <= 0;
    end
  end

  // RING ENGINE
  // Every packet goes out through this one process, so that the bench stays small.
  localparam int JOB_ACCESS = 0;          // one try, any status
  localparam int JOB_READY  = 1;          // retried while the core is not ready
  localparam int JOB_SEND   = 2;          // no response awaited

  logic [95:0] job_packet [$];
  int          job_kind [$];
  int          job_cut [$];
  int          job_expect [$];
  int          jobs_issued = 0;
  int          jobs_done = 0;
  int          job_status [int];
  logic [63:0] job_data [int];
  longint      job_start [int];           // ring cycle of the first byte

  function automatic logic [95:0] request(input logic [7:0] command, input logic [15:0] address,
                                         input logic [63:0] data, input int hops = 0);
    return {1'b0, 7'(hops), command, address, data};
  endfunction

  initial begin
    logic [95:0] packet;
    logic [95:0] response;
    int kind;
    int cut;
    int want;
    int status;
    int tries;
    int waited;
    forever begin
      while (job_packet.size() == 0) @(negedge ring_clk);
      packet = job_packet.pop_front();
      kind = job_kind.pop_front();
      cut = job_cut.pop_front();
      want = job_expect.pop_front();
      tries = 0;
      do begin
        tries++;
        if (kind != JOB_SEND) begin
          ring_packets.delete();
          ring_packet_start.delete();
        end
        for (int b = 0; b < cut; b++) begin
          @(negedge ring_clk);
          if (b == 0) job_start[jobs_done + 1] = ring_cycle;
          ring_in_valid = 1'b1;
          ring_in_data = packet[95 - 8 * b -: 8];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 8'($urandom);
        status = -1;
        response = '0;
        if (kind != JOB_SEND) begin
          waited = 0;
          while (ring_packets.size() == 0 && waited < RING_TIMEOUT && rst_ring_n) begin
            @(negedge ring_clk);
            waited++;
          end
          if (ring_packets.size() != 0) begin
            response = ring_packets.pop_front();
            void'(ring_packet_start.pop_front());
            status = int'(response[87:80]);
            check_response(packet, response);
          end
        end
      end while (kind == JOB_READY && status == 1 && tries < 100);
      if (kind != JOB_SEND && want >= -1 && status != want)
        fail($sformatf("ring command %02h address %03h status %0d, expected %0d", packet[87:80],
                       packet[79:64], status, want));
      job_status[jobs_done + 1] = status;
      job_data[jobs_done + 1] = response[63:0];
      jobs_done++;
    end
  end

  function automatic void check_response(input logic [95:0] packet, input logic [95:0] response);
    logic [7:0] command;
    logic [7:0] status;
    logic [63:0] data;
    command = packet[87:80];
    status = response[87:80];
    data = response[63:0];
    if (response[95:88] != 8'h80)
      fail($sformatf("ring response byte 0 %02h", response[95:88]));
    if (response[79:64] != packet[79:64])
      fail($sformatf("ring response address %04h for %04h", response[79:64], packet[79:64]));
    if (status > 2)
      fail($sformatf("ring response status %02h", status));
    if (status != 0 && data != '0)
      fail($sformatf("ring error response %0d carries data %h", status, data));
    if (status == 0 && (command == CMD_REG_WRITE || command == CMD_CONST_WRITE) && data != packet[63:0])
      fail($sformatf("ring write echo %h for %h", data, packet[63:0]));
    if (status == 0 && command == CMD_REG_READ && data[63:32] != '0)
      fail($sformatf("register %03h read upper bytes %h", packet[79:64], data[63:32]));
    if (ring_packets.size() != 0)
      fail("more than one ring response");
  endfunction

  // want: the status that must come back, -1 for none, -2 for any
  task automatic ring_job(input logic [95:0] packet, input int kind, input int want,
                          output int status, output logic [63:0] data, input int cut = 12);
    int id;
    jobs_issued++;
    id = jobs_issued;
    job_packet.push_back(packet);
    job_kind.push_back(kind);
    job_cut.push_back(cut);
    job_expect.push_back(want);
    while (jobs_done < id) @(negedge ring_clk);
    status = job_status[id];
    data = job_data[id];
  endtask

  // Drives the first bytes of a packet onto ring_in from the next falling edge on, while the
  // ring engine is idle.
  task automatic ring_drive(input logic [95:0] packet, input int count);
    for (int b = 0; b < count; b++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = packet[95 - 8 * b -: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'($urandom);
  endtask

  task automatic ring_ok(input logic [7:0] command, input logic [15:0] address,
                         input logic [63:0] wdata, output logic [63:0] rdata);
    int status;
    ring_job(request(command, address, wdata), JOB_READY, 0, status, rdata);
    if (command == CMD_REG_WRITE && address == A_CONTROL && status == 0)
      control_latency = int'(wdata[13:8]);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic [63:0] data;
    ring_ok(CMD_REG_READ, address, '0, data);
    value = data[31:0];
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value,
                            input string what);
    logic [63:0] data;
    ring_ok(CMD_REG_READ, address, '0, data);
    if (data[31:0] !== value)
      fail($sformatf("%s: register %03h reads %h, expected %h", what, address, data[31:0], value));
  endtask

  // COUNTERS
  int base_accepted = 0;
  int base_updates = 0;
  int base_sent = 0;
  int base_aged = 0;
  int base_discarded = 0;
  int base_dropped = 0;
  int base_stamp_drops [8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  function automatic void zero_baselines();
    base_accepted = 0;
    base_updates = 0;
    base_sent = 0;
    base_aged = 0;
    base_discarded = 0;
    base_dropped = 0;
    for (int p = 0; p < 8; p++) base_stamp_drops[p] = 0;
  endfunction

  // Every counter, reset value expected unless the baselines say otherwise.
  task automatic read_all_registers(input string what, input int control);
    logic [31:0] want;
    for (int a = 0; a <= 16'h026; a++) begin
      if (a > 3 && a < 16'h010) continue;
      case (a)
        0:       want = ID_VALUE;
        1:       want = 32'(control);
        2:       want = {30'h0, tim_enable, 1'b1};
        3:       want = {16'h0, 8'(age_ref), 2'b00, 6'(ref6)};
        16'h020: want = 32'(base_accepted);
        16'h021: want = 32'(base_updates);
        16'h023: want = 32'(base_sent);
        16'h024: want = 32'(base_discarded);
        16'h026: want = 32'(base_dropped);
        default: want = (a >= 16'h018 && a < 16'h020) ? 32'(base_stamp_drops[a - 16'h018]) : 32'h0;
      endcase
      reg_expect(16'(a), want, what);
    end
  endtask

  // CORE RESET
  task automatic core_reset_begin();
    rst_core_n = 1'b0;
    monitor_on = 1'b0;
    strobes_hold = 1'b1;
    repeat (4) @(negedge core_clk);
    core_reset_quiet = 1'b1;
  endtask

  function automatic void core_reset_end();
    core_reset_quiet = 1'b0;
    rst_core_n = 1'b1;
    core_release_cycle = core_cycle;
    ref6 = 0;
    age_ref = 0;
    bcr_count = -1;
    control_latency = 0;
    zero_baselines();
    written_constant.delete();
    monitor_on = 1'b1;
  endfunction

  // Strobes wait for the end of the memory clear, so that the crossing numbers are known.
  task automatic resume_strobes();
    reg_expect(A_STATUS, {30'h0, tim_enable, 1'b1}, "core ready");
    strobes_hold = 1'b0;
  endtask

  task automatic start_run();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    rst_rx_n = '0;
    #(27.3);
    rst_ring_n = 1'b1;
    #(3.1);
    rst_rx_n = 4'hF;
    #(4.4);
    rst_core_n = 1'b1;
    repeat (4) @(negedge core_clk);
    monitor_on = 1'b1;
    reg_expect(A_ID, ID_VALUE, "start");
    strobes_on = 1'b1;
  endtask

  // CASE FILES
  function automatic void load_constant(input string value);
    int road;
    logic [31:0] high;
    logic [31:0] low;
    road = value.substr(0, 2).atohex();
    high = value.substr(4, 11).atohex();
    low = value.substr(13, 20).atohex();
    case_constant[road] = {high, low};
  endfunction

  function automatic void read_cfg(input string path);
    int fd;
    int equals;
    string line;
    string key;
    cfg.delete();
    case_constant.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "/" || line[0] == "#") continue;
      equals = -1;
      for (int k = line.len() - 1; k > 0; k--)
        if (line[k] == "=") equals = k;
      if (equals < 1) continue;
      key = line.substr(0, equals - 1);
      if (key == "const") load_constant(line.substr(equals + 1, line.len() - 1));
      else cfg[key] = line.substr(equals + 1, line.len() - 1);
    end
    $fclose(fd);
  endfunction

  function automatic int cfg_int(input string key, input int default_value);
    if (!cfg.exists(key)) return default_value;
    return cfg[key].atoi();
  endfunction

  // one side of an "A:B" value
  function automatic int cfg_part(input string key, input int part);
    string value;
    if (!cfg.exists(key)) return -1;
    value = cfg[key];
    for (int k = 0; k < value.len(); k++) begin
      if (value[k] == ":")
        return (part == 0) ? value.substr(0, k - 1).atoi() : value.substr(k + 1, value.len() - 1).atoi();
    end
    return (part == 0) ? value.atoi() : 0;
  endfunction

  function automatic void load_case(input string name);
    int previous_send;
    int previous_plane;
    int run;
    int plane;
    int send;
    case_name = name;
    read_cfg({"tests/cases/", name, ".cfg"});
    for (int i = 0; i < HITS_MAX; i++) hits_mem[i] = '1;
    for (int i = 0; i < CANDS_MAX; i++) cands_mem[i] = '0;
    $readmemh({"tests/cases/", name, ".hits.mem"}, hits_mem);
    $readmemh({"tests/cases/", name, ".cands.mem"}, cands_mem);
    hit_count = 0;
    while (hit_count < HITS_MAX && hits_mem[hit_count] !== '1) hit_count++;
    expected.delete();
    for (int i = 0; i < CANDS_MAX && cands_mem[i][71]; i++) expected.push_back(cands_mem[i]);
    for (int p = 0; p < 8; p++) begin
      plane_queue[p].delete();
      plane_next[p] = 0;
      offered[p] = 0;
      offered_stale[p] = 0;
    end
    previous_send = -1;
    previous_plane = -1;
    run = 0;
    for (int i = 0; i < hit_count; i++) begin
      plane = int'(hits_mem[i][31:28]);
      send = int'(hits_mem[i][47:32]) + int'(hits_mem[i][0]);
      run = (send == previous_send && plane == previous_plane) ? run + 1 : 0;
      previous_send = send;
      previous_plane = plane;
      group_index[i] = run;
      plane_queue[plane].push_back(i);
    end
    case_window = cfg_int("window", 1);
    case_latency = cfg_int("latency", 0);
    case_bcr = cfg_int("bcr", -1);
    case_crossings = cfg_int("crossings", 0);
    case_fill = cfg_int("fill", 0) != 0;
    strobe_gap = (cfg.exists("strobe") && cfg["strobe"] != "mixed") ? cfg_int("strobe", 0) : 0;
    offered_bytes = 0;
    skipped = 0;
    if (hit_count == 0 || case_crossings == 0) fail($sformatf("case %s did not load", name));
  endfunction

  function automatic string describe(input logic [71:0] word);
    int slope;
    slope = int'(word[26:13]);
    if (slope >= 8192) slope -= 16384;
    return $sformatf("%h (road %0d crossing %0d mask %02h strength %0d position %0d slope %0d second %0d)",
                     word, word[70:61], word[60:55], word[54:47], word[46:43], word[42:27], slope,
                     word[12:0]);
  endfunction

  function automatic void compare_candidates(input logic [71:0] wanted [$]);
    logic [71:0] remaining [$];
    int found;
    int unexpected;
    remaining = wanted;
    unexpected = 0;
    foreach (received[i]) begin
      found = -1;
      foreach (remaining[j]) begin
        if (found < 0 && remaining[j] == received[i]) found = j;
      end
      if (found >= 0) begin
        remaining.delete(found);
      end else begin
        unexpected++;
        fail($sformatf("%s: unexpected candidate %s", case_name, describe(received[i])));
      end
    end
    foreach (remaining[j])
      fail($sformatf("%s: missing candidate %s", case_name, describe(remaining[j])));
    $display("case %s: %0d candidates seen, %0d expected, %0d missing, %0d unexpected",
             case_name, received.size(), wanted.size(), remaining.size(), unexpected);
  endfunction

  // Candidates released together leave oldest key first. A case names, in an orderN line,
  // roads whose candidates must leave in the order given, each road exactly once.
  function automatic void check_order(input string key, input string list);
    int roads [$];
    int start;
    int at;
    int previous;
    string seen;
    start = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ":") begin
        if (k > start) roads.push_back(list.substr(start, k - 1).atoi());
        start = k + 1;
      end
    end
    if (roads.size() < 2) begin
      fail($sformatf("%s: %s names %0d roads", case_name, key, roads.size()));
      return;
    end
    previous = -1;
    seen = "";
    foreach (roads[r]) begin
      at = -1;
      foreach (received[i]) begin
        if (int'(received[i][70:61]) == roads[r]) begin
          if (at >= 0) fail($sformatf("%s: %s: road %0d left twice", case_name, key, roads[r]));
          at = i;
        end
      end
      if (at < 0) begin
        fail($sformatf("%s: %s: no candidate of road %0d", case_name, key, roads[r]));
        continue;
      end
      seen = {seen, $sformatf(" %0d@%0d", roads[r], received_cycle[at])};
      if (at < previous)
        fail($sformatf("%s: %s: road %0d left before road %0d, against key order", case_name,
                       key, roads[r], roads[r - 1]));
      previous = at;
    end
    $display("case %s: %s roads at cycles%s", case_name, key, seen);
  endfunction

  // CASE ENGINE
  // Plays one case file: configuration, traffic, the actions its cfg names, candidate
  // compare and counter checks. Tests queue case names and wait.
  string case_queue [$];
  int    cases_issued = 0;
  int    cases_done = 0;

  // results for the tests' figures
  int  result_latency_max = 0;
  int  result_latency_count = 0;
  real result_hits_per_ns = 0.0;
  int  result_hits_lost = 0;
  real result_burst_rate = 0.0;

  task automatic play(input string name);
    int id;
    cases_issued++;
    id = cases_issued;
    case_queue.push_back(name);
    while (cases_done < id) @(negedge core_clk);
  endtask

  initial begin
    logic [71:0] wanted [$];
    logic [63:0] data;
    logic [31:0] value;
    logic [31:0] accepted;
    logic [31:0] updates;
    logic [31:0] sent;
    logic [31:0] aged;
    int origin;
    int end_crossing;
    int want_accepted;
    int stale;
    int discarded;
    int lost;
    int overflows;
    int drops;
    int lane_cycles;
    int words;
    bit lossy;
    longint first;
    longint last;
    int count;
    real rate;
    forever begin
      while (case_queue.size() == 0) @(negedge core_clk);
      load_case(case_queue.pop_front());

      // configuration
      ring_ok(CMD_REG_WRITE, A_CONTROL, 64'((case_window - 1) | (case_latency << 8)), data);
      foreach (expected[i]) begin
        if (!case_constant.exists(int'(expected[i][70:61])))
          case_constant[int'(expected[i][70:61])] = '0;
      end
      foreach (case_constant[road]) begin
        if (written_constant.exists(road) ? written_constant[road] !== case_constant[road]
                                          : case_constant[road] != '0) begin
          ring_ok(CMD_CONST_WRITE, 16'(road), case_constant[road], data);
          written_constant[road] = case_constant[road];
        end
      end
      if (cfg.exists("same_phase")) begin
        set_lane_phases(0.0, 0.0, 0.0, 0.0);
        repeat (8) @(negedge core_clk);
      end
      if (cfg_part("enable_low", 0) == 0) begin
        tim_enable = 1'b0;
        reg_expect(A_STATUS, 32'h1, "tim_enable low");
      end

      // the case's crossing 0 opens at a strobe that sets the stamp to 0
      while (strobe_count < last_traffic_strobe + 9) @(negedge core_clk);
      origin = strobe_count + case_latency + 2;
      bcr_at[origin - case_latency] = 1'b1;
      if (case_bcr >= 0) bcr_at[origin + case_bcr] = 1'b1;
      case_origin = origin;
      cur_crossing = strobe_count - case_origin;
      first_edge.delete();
      received.delete();
      received_cycle.delete();
      measure_times.delete();
      measure_start = -1.0;
      measure_end = -1.0;
      latency_max = 0;
      latency_sum = 0;
      latency_count = 0;
      for (int n = 0; n < 4; n++) begin
        lane_words_in_reset[n] = 0;
        lane_lossy[n] = 1'b0;
      end
      case_active = 1'b1;
      $display("case %s: %0d hits, %0d candidates expected, window %0d", case_name, hit_count,
               expected.size(), case_window);
      while (cur_crossing < 0) @(negedge core_clk);
      if (verbose) $display("case %s: crossing 0 opens at %0t", case_name, $time);

      // actions during the case
      fork
        begin
          if (cfg.exists("phase_step")) begin
            for (int k = 0; k * cfg_int("phase_step", 4) + 2 < case_crossings; k++) begin
              wait_crossing(k * cfg_int("phase_step", 4) + 2);
              set_lane_phases(((k * 3) % 8) * (LANE_PERIOD / 8.0),
                              ((k * 3 + 5) % 8) * (LANE_PERIOD / 8.0),
                              ((k * 3 + 10) % 8) * (LANE_PERIOD / 8.0),
                              ((k * 3 + 15) % 8) * (LANE_PERIOD / 8.0));
            end
          end
        end
        begin
          if (cfg.exists("measure")) begin
            wait_crossing(cfg_part("measure", 0));
            measure_start = strobe_time[case_origin + cfg_part("measure", 0)];
            wait_crossing(cfg_part("measure", 1));
            lane_cycles = int'($floor((strobe_time[case_origin + cfg_part("measure", 1)] -
                                       measure_start) / LANE_PERIOD));
            measure_end = measure_start + lane_cycles * LANE_PERIOD;
          end
        end
        begin
          if (cfg.exists("enable_low")) begin
            wait_crossing(cfg_part("enable_low", 0));
            tim_enable = 1'b0;
            wait_crossing(cfg_part("enable_low", 1));
            tim_enable = 1'b1;
          end
        end
        begin
          if (cfg.exists("frame_errors")) begin
            wait_crossing(cfg_part("frame_errors", 0));
            for (int n = 0; n < 4; n++) frame_errors_left[n] = cfg_part("frame_errors", 1);
          end
        end
        begin
          for (int n = 0; n < 4; n++) begin
            if (cfg.exists($sformatf("lane_reset%0d", n))) begin
              wait_crossing(cfg_int($sformatf("lane_reset%0d", n), 0));
              lane_lossy[n] = 1'b1;
              #(1.13);
              rst_rx_n[n] = 1'b0;
              #(6 * LANE_PERIOD + 0.37);
              rst_rx_n[n] = 1'b1;
              #(40.0);
              lane_lossy[n] = 1'b0;
            end
          end
        end
        begin
          if (cfg.exists("ring_reset")) begin
            wait_crossing(cfg_int("ring_reset", 0));
            ring_reset_in_packet();
          end
        end
      join

      // end of traffic, or a core reset in the middle of it
      end_crossing = cfg.exists("core_reset") ? cfg_int("core_reset", 0) : case_crossings;
      wait_crossing(end_crossing);
      if (cfg.exists("core_reset")) begin
        #(1.7);
        core_reset_begin();
      end
      case_active = 1'b0;
      last_traffic_strobe = strobe_count;
      for (int p = 0; p < 8; p++) begin
        if (plane_next[p] != plane_queue[p].size() && !case_fill)
          fail($sformatf("%s: plane %0d sent %0d of %0d hits", case_name, p, plane_next[p],
                         plane_queue[p].size()));
      end

      // candidates, less those that tim_enable low discards
      wanted.delete();
      discarded = 0;
      foreach (expected[i]) begin
        if (cfg.exists("enable_low") && int'(expected[i][60:55]) < cfg_part("enable_low", 1) - 1)
          discarded++;
        else
          wanted.push_back(expected[i]);
      end
      compare_candidates(wanted);
      for (int n = 0; n < 8; n++) begin
        if (cfg.exists($sformatf("order%0d", n)))
          check_order($sformatf("order%0d", n), cfg[$sformatf("order%0d", n)]);
      end
      if (cfg.exists("wait_bound") && latency_max > cfg_int("wait_bound", 0))
        fail($sformatf("%s: a candidate left %0d cycles after its first lane edge, bound %0d",
                       case_name, latency_max, cfg_int("wait_bound", 0)));
      result_latency_max = latency_max;
      result_latency_count = latency_count;
      $display("case %s: latency worst %0d mean %.2f cycles over %0d candidates", case_name,
               latency_max, real'(latency_sum) / (latency_count > 0 ? latency_count : 1),
               latency_count);

      // candidates leaving per cycle in a burst
      if (cfg.exists("burst")) begin
        result_burst_rate = 2.0;
        for (int b = 0; b < 2; b++) begin
          string key;
          key = (b == 0) ? "burst" : "burst2";
          if (!cfg.exists(key)) continue;
          count = 0;
          first = -1;
          last = -1;
          foreach (received[i]) begin
            if (int'(received[i][60:55]) >= cfg_part(key, 0) &&
                int'(received[i][60:55]) < cfg_part(key, 1)) begin
              if (first < 0) first = received_cycle[i];
              last = received_cycle[i];
              count++;
            end
          end
          rate = (count > 1) ? real'(count) / real'(last - first + 1) : 0.0;
          $display("case %s: %s of %0d candidates over %0d cycles", case_name, key, count,
                   last - first + 1);
          if (rate < result_burst_rate) result_burst_rate = rate;
        end
      end

      // counters
      if (!cfg.exists("core_reset") && !cfg.exists("lossy")) begin
        want_accepted = 0;
        stale = 0;
        for (int p = 0; p < 8; p++) begin
          want_accepted += offered[p] - offered_stale[p];
          stale += offered_stale[p];
        end
        reg_read(A_ACCEPTED, accepted);
        reg_read(A_UPDATES, updates);
        reg_read(A_SENT, sent);
        reg_read(A_AGED, aged);
        if (int'(sent) - base_sent != received.size())
          fail($sformatf("%s: CANDIDATES_SENT grew by %0d for %0d candidates", case_name,
                         int'(sent) - base_sent, received.size()));
        lost = want_accepted - (int'(accepted) - base_accepted) + (int'(aged) - base_aged);
        if (int'(accepted) - base_accepted != want_accepted)
          fail($sformatf("%s: HITS_ACCEPTED grew by %0d for %0d hits offered", case_name,
                         int'(accepted) - base_accepted, want_accepted));
        if (int'(updates) - base_updates != offered_bytes)
          fail($sformatf("%s: UPDATES_WRITTEN grew by %0d for %0d bytes", case_name,
                         int'(updates) - base_updates, offered_bytes));
        if (int'(aged) != base_aged)
          fail($sformatf("%s: AGED_DROPS grew by %0d", case_name, int'(aged) - base_aged));
        base_accepted = int'(accepted);
        base_updates = int'(updates);
        base_sent = int'(sent);
        base_aged = int'(aged);
        if (stale > 0) begin
          for (int p = 0; p < 8; p++) begin
            reg_read(A_STAMP_DROPS + 16'(p), value);
            if (int'(value) - base_stamp_drops[p] != offered_stale[p])
              fail($sformatf("%s: STAMP_DROPS plane %0d grew by %0d for %0d stale hits", case_name,
                             p, int'(value) - base_stamp_drops[p], offered_stale[p]));
            base_stamp_drops[p] = int'(value);
          end
        end
        reg_read(A_DROPPED, value);
        if (int'(value) - base_dropped < cfg_int("dropped_min", 0))
          fail($sformatf("%s: CANDIDATES_DROPPED grew by %0d, at least %0d expected", case_name,
                         int'(value) - base_dropped, cfg_int("dropped_min", 0)));
        base_dropped = int'(value);
        if (cfg.exists("enable_low")) begin
          reg_read(A_DISCARDED, value);
          if (int'(value) - base_discarded != discarded)
            fail($sformatf("%s: CANDIDATES_DISCARDED grew by %0d for %0d", case_name,
                           int'(value) - base_discarded, discarded));
          base_discarded = int'(value);
        end
        if (cfg.exists("measure")) begin
          for (int a = 16'h010; a < 16'h018; a++) reg_expect(16'(a), 32'h0, case_name);
          reg_expect(A_DRAIN, 32'h0, case_name);
          words = 0;
          foreach (measure_times[i]) if (measure_times[i] < measure_end) words++;
          if (words != 8 * lane_cycles)
            fail($sformatf("%s: %0d words in %0d lane cycles, lanes not full", case_name, words,
                           lane_cycles));
          result_hits_lost = lost;
          result_hits_per_ns = real'(words - lost) / (lane_cycles * LANE_PERIOD);
          $display("case %s: %0d words in a window of %0d lane cycles, %0d hits not sent",
                   case_name, words, lane_cycles, skipped);
        end
      end

      // conservation when the case overflows the FIFOs on purpose
      if (cfg.exists("lossy")) begin
        want_accepted = 0;
        for (int p = 0; p < 8; p++) want_accepted += offered[p];
        reg_read(A_ACCEPTED, accepted);
        overflows = 0;
        for (int n = 0; n < 4; n++) begin
          reg_read(A_OVERFLOW + 16'(n), value);
          overflows += int'(value);
          if (cfg.exists("frame_errors"))
            reg_expect(A_FRAME + 16'(n), 32'(cfg_part("frame_errors", 1)), case_name);
        end
        drops = 0;
        for (int p = 0; p < 8; p++) begin
          reg_read(A_STAMP_DROPS + 16'(p), value);
          drops += int'(value) - base_stamp_drops[p];
          base_stamp_drops[p] = int'(value);
        end
        $display("case %s: %0d offered, %0d accepted, %0d overflows, %0d stamp drops", case_name,
                 want_accepted, int'(accepted) - base_accepted, overflows, drops);
        if (overflows == 0) fail($sformatf("%s: no FIFO overflow counted", case_name));
        if (int'(accepted) - base_accepted + overflows + drops != want_accepted)
          fail($sformatf("%s: %0d accepted, %0d overflows and %0d stamp drops for %0d offered",
                         case_name, int'(accepted) - base_accepted, overflows, drops, want_accepted));
        base_accepted = int'(accepted);
        reg_read(A_UPDATES, value);
        base_updates = int'(value);
        reg_read(A_SENT, value);
        base_sent = int'(value);
        reg_read(A_AGED, value);
        base_aged = int'(value);
        reg_read(A_DROPPED, value);
        base_dropped = int'(value);
      end
      cases_done++;
    end
  end

  // A ring reset in the middle of a request packet: no answer, no write.
  task automatic ring_reset_in_packet();
    int status;
    logic [63:0] data;
    logic [31:0] control;
    control = 32'((case_window - 1) | (case_latency << 8));
    ring_job(request(CMD_REG_WRITE, A_CONTROL, 64'(control ^ 32'h1)), JOB_SEND, -2, status, data, 5);
    rst_ring_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    rst_ring_n = 1'b1;
    ring_ok(CMD_REG_READ, A_CONTROL, '0, data);
    if (data[31:0] != control)
      fail($sformatf("CONTROL reads %h after a ring reset in a packet, expected %h", data[31:0],
                     control));
  endtask

  // FIGURES
  function automatic void figure(input string name, input string value);
    $display("FIGURE %s %s", name, value);
  endfunction

  // TESTS
  // Each test runs in its own process, which keeps every compiled coroutine small.
  task automatic check_crossing_register(input string what);
    strobes_hold = 1'b1;
    repeat (8) @(negedge core_clk);
    reg_expect(A_CROSSING, {16'h0, 8'(age_ref), 2'b00, 6'(ref6)}, what);
    strobes_hold = 1'b0;
  endtask

  initial begin
    wait (test_ready);
    if (test_name == "workload") begin
      start_run();
      play("workload");
      figure("hits_per_ns", $sformatf("%.4f", result_hits_per_ns));
      figure("hits_lost", $sformatf("%0d", result_hits_lost));
      figure("loaded_latency_cycles", $sformatf("%0d", result_latency_max));
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "latency") begin
      start_run();
      play("latency");
      if (result_latency_count != expected.size())
        fail($sformatf("latency: %0d of %0d candidates timed", result_latency_count,
                       expected.size()));
      figure("latency_cycles", $sformatf("%0d", result_latency_max));
      if (result_latency_max > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles exceeds %0d", result_latency_max, LATENCY_LIMIT));
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "burst") begin
      start_run();
      play("burst");
      figure("cand_per_cycle", $sformatf("%.3f", result_burst_rate));
      if (result_burst_rate < 1.0)
        fail($sformatf("candidates leave at %.3f a cycle", result_burst_rate));
      play("burst_full_register");
      play("collect_order");
      finish_run();
    end
  end

  initial begin
    logic [63:0] data;
    wait (test_ready);
    if (test_name == "window") begin
      start_run();
      for (int w = 1; w <= 5; w++) begin
        play(w <= 4 ? $sformatf("window%0d", w) : "window_pairs");
        foreach (written_constant[road]) begin
          if (w != 1) break;
          ring_ok(CMD_CONST_READ, 16'(road), '0, data);
          if (data !== written_constant[road])
            fail($sformatf("constant %0d reads %h, written %h", road, data, written_constant[road]));
        end
      end
      play("window_bound");
      play("window_bound_backlog");
      play("window_bound_wait");
      play("window_bound_newer");
      play("window_old_plane");
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "wrap") begin
      start_run();
      for (int k = 0; k < 2; k++) begin
        check_crossing_register(k == 0 ? "before wrap" : "after wrap");
        if (k == 0) play("wrap");
      end
      finish_run();
    end
  end

  initial begin
    string names [11];
    wait (test_ready);
    if (test_name == "admission") begin
      names = '{"admit_full_bank", "admit_few_banks", "admit_neighbours", "admit_neighbours_redraw",
                "admit_neighbours_all", "admit_backlog", "admit_every_bank", "admit_row_bits",
                "admit_late_lane", "admit_coalesce", "admit_min15"};
      start_run();
      foreach (names[i]) play(names[i]);
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "scrub") begin
      start_run();
      play("scrub_lone");
      play("scrub_age5");
      play("scrub_chain");
      play("scrub_busy_bank");
      play("scrub_busy_long");
      finish_run();
    end
  end

  // RESETS
  initial begin
    logic [63:0] data;
    logic [63:0] previous;
    logic [63:0] value;
    int status;
    int road;
    wait (test_ready);
    if (test_name == "resets") begin
      start_run();

      // an odd number of accesses, then each reset alone with an access right after it
      for (int round = 0; round < 2; round++) begin
        ring_ok(CMD_REG_WRITE, A_CONTROL, round == 0 ? 64'h0003 : 64'h0301, data);
        ring_ok(CMD_REG_WRITE, A_CONTROL, round == 0 ? 64'h0102 : 64'h0302, data);
        ring_ok(CMD_REG_WRITE, A_CONTROL, round == 0 ? 64'h0003 : 64'h0301, data);
        if (round == 0) begin
          core_reset_begin();
          repeat (16) @(negedge core_clk);
          ring_job(request(CMD_REG_READ, A_CONTROL, '0), JOB_ACCESS, 1, status, data);
          #(0.3);
          core_reset_end();
          @(negedge ring_clk);
          ring_job(request(CMD_REG_READ, A_CONTROL, '0), JOB_ACCESS, 1, status, data);
          read_all_registers("after core reset", 0);
          resume_strobes();
        end else begin
          @(negedge ring_clk);
          rst_ring_n = 1'b0;
          repeat (3) @(negedge ring_clk);
          rst_ring_n = 1'b1;
          strobes_hold = 1'b1;
          read_all_registers("after ring reset", 16'h0301);
          strobes_hold = 1'b0;
        end
      end

      // a request while the ring node is in reset gets no answer
      rst_ring_n = 1'b0;
      ring_job(request(CMD_REG_WRITE, A_CONTROL, 64'h2), JOB_ACCESS, -1, status, data);
      repeat (3) @(negedge ring_clk);
      rst_ring_n = 1'b1;
      repeat (30) @(negedge ring_clk);
      if (ring_packets.size() != 0) fail("a request sent in ring reset was answered");
      reg_expect(A_CONTROL, 32'h0301, "after a request in ring reset");

      // a ring reset while a constant write waits for its answer
      for (int delay = 0; delay < 4; delay++) begin
        road = 1012 + delay;
        ring_ok(CMD_CONST_READ, 16'(road), '0, previous);
        value = {32'hC0DE_0000 | 32'(delay), $urandom};
        ring_job(request(CMD_CONST_WRITE, 16'(road), value), JOB_SEND, -2, status, data);
        repeat (delay) @(negedge ring_clk);
        rst_ring_n = 1'b0;
        repeat (3) @(negedge ring_clk);
        rst_ring_n = 1'b1;
        ring_ok(CMD_CONST_READ, 16'(road), '0, data);
        if (data !== previous && data !== value)
          fail($sformatf("constant %0d reads %h after a ring reset, neither %h nor %h",
                         road, data, previous, value));
        ring_ok(CMD_CONST_WRITE, 16'(road), ~value, data);
        repeat (60) @(negedge ring_clk);
        ring_ok(CMD_CONST_READ, 16'(road), '0, data);
        if (data !== ~value)
          fail($sformatf("constant %0d reads %h, the write after a ring reset was %h", road,
                         data, ~value));
      end
      reg_expect(A_CONTROL, 32'h0301, "after ring resets behind constant writes");

      // requests that start at the second and at the fourth ring_clk edge after a ring reset
      for (int edge_number = 2; edge_number <= 4; edge_number += 2) begin
        ring_packets.delete();
        ring_packet_start.delete();
        ring_cuts_allowed = 1;
        @(negedge ring_clk);
        rst_ring_n = 1'b0;
        repeat (4) @(negedge ring_clk);
        rst_ring_n = 1'b1;
        repeat (edge_number - 2) @(negedge ring_clk);
        ring_drive(request(CMD_REG_WRITE, A_CONTROL, 64'(32'h0304 - edge_number)), 12);
        repeat (60) @(negedge ring_clk);
        ring_cuts_allowed = 0;
        if (edge_number == 2 && ring_packets.size() != 0)
          fail("a request at the second edge after a ring reset was answered");
        if (edge_number == 4 && (ring_packets.size() != 1 || ring_packets[0][95:80] != 16'h8000))
          fail("a request at the fourth edge after a ring reset was not answered");
        reg_expect(A_CONTROL, edge_number == 2 ? 32'h0301 : 32'h0300,
                   $sformatf("after a request at edge %0d after a ring reset", edge_number));
      end
      ring_ok(CMD_REG_WRITE, A_CONTROL, 64'h0301, data);

      // traffic with each lane reset, a ring reset and a core reset in it
      play("reset_traffic");
      repeat (20) @(negedge core_clk);
      core_reset_end();

      // the first access after a core reset is a constant write, refused until the clear ends
      value = 64'h0123_4567_89AB_CDEF;
      @(negedge ring_clk);
      ring_job(request(CMD_CONST_WRITE, 16'd1011, value), JOB_ACCESS, 1, status, data);
      ring_ok(CMD_CONST_WRITE, 16'd1011, value, data);
      ring_ok(CMD_CONST_READ, 16'd1011, '0, data);
      if (data !== value) fail($sformatf("constant written after core reset reads %h", data));
      resume_strobes();

      core_reset_after_writes();
      play("reset_after");
      finish_run();
    end
  end

  // Core reset at full lane rate after thirteen writes into every FIFO: no entry read twice.
  task automatic core_reset_after_writes();
    logic [31:0] accepted;
    logic [31:0] drain;
    logic [31:0] value;
    int stamp_drops;
    int offered_after;
    int entries;

    // empty FIFOs, and strobes held so that the flood stamp stays wrong
    strobes_hold = 1'b1;
    rst_rx_n = '0;
    #(6 * LANE_PERIOD + 0.21);
    rst_rx_n = '1;
    #(80.0);

    flood_stamp = (ref6 + 32) & 63;
    for (int p = 0; p < 8; p++) flood_left[p] = 13;
    flood_offered = 0;
    flood_on = 1'b1;
    while (flood_offered < 8 * 13) @(negedge core_clk);
    for (int p = 0; p < 8; p++) flood_left[p] = 100000;
    #(0.2);
    core_reset_begin();
    repeat (26) @(negedge core_clk);
    flood_stamp = 40;
    core_reset_end();
    offered_after = flood_offered;
    #(420.0);
    for (int p = 0; p < 8; p++) flood_left[p] = 0;
    #(30.0);
    offered_after = flood_offered - offered_after;
    flood_on = 1'b0;
    reg_read(A_ACCEPTED, accepted);
    reg_read(A_DRAIN, drain);
    stamp_drops = 0;
    for (int p = 0; p < 8; p++) begin
      reg_read(A_STAMP_DROPS + 16'(p), value);
      stamp_drops += int'(value);
      base_stamp_drops[p] = int'(value);
    end
    entries = int'(drain) + stamp_drops + int'(accepted);
    $display("core reset: %0d words after release, %0d accepted, %0d drained, %0d stamp drops",
             offered_after, accepted, drain, stamp_drops);
    if (accepted != 0) fail($sformatf("core reset: %0d flood hits accepted with a wrong stamp", accepted));
    if (drain == 0) fail("core reset: nothing drained while the memories were cleared");
    if (entries > offered_after + 8 * 3)
      fail($sformatf("core reset: %0d entries read for %0d words offered, some read twice",
                     entries, offered_after));
    if (entries < offered_after - 8)
      fail($sformatf("core reset: only %0d entries read for %0d words offered", entries,
                     offered_after));
    resume_strobes();
  endtask

  // RING, REGISTERS AND COUNTERS
  initial begin
    logic [63:0] data;
    logic [63:0] word;
    logic [95:0] packet;
    logic [95:0] seen;
    logic [31:0] value;
    int status;
    int road;
    int responses;
    // refused accesses: command and address
    logic [7:0]  bad_command [9] = '{CMD_REG_WRITE, CMD_REG_WRITE, CMD_REG_READ, CMD_REG_READ,
                                     CMD_REG_READ, 8'h00, 8'h05, 8'h82, CMD_CONST_READ};
    logic [15:0] bad_address [9] = '{A_ID, A_ACCEPTED, 16'h004, 16'h027, 16'h3FF, A_ID, A_ID,
                                     A_ID, 16'h400};
    wait (test_ready);
    if (test_name == "ring") begin
      start_run();
      strobes_hold = 1'b1;
      repeat (4) @(negedge core_clk);
      read_all_registers("reset values", 0);
      strobes_hold = 1'b0;

      // register access rules
      ring_ok(CMD_REG_WRITE, A_CONTROL, 64'hFFFF_FFFF_FFFF_FFFF, data);
      reg_expect(A_CONTROL, 32'h0000_3F03, "control bits");
      ring_ok(CMD_REG_WRITE, A_CONTROL, 64'h0, data);
      foreach (bad_command[i])
        ring_job(request(bad_command[i], bad_address[i], 64'h5), JOB_READY, 2, status, data);
      reg_expect(A_ID, ID_VALUE, "after a write to ID");
      reg_expect(A_ACCEPTED, 32'h0, "after a write to a counter");

      // constants in every macro, the reserved byte included
      for (int k = 0; k < 8; k++) begin
        road = (k < 4) ? k : 1016 + k;
        word = {$urandom, $urandom};
        ring_ok(CMD_CONST_WRITE, 16'(road), word, data);
        written_constant[road] = word;
      end

      // one address bit set, after address 0, so that a stuck or shorted bit aliases
      for (int k = 0; k < 32; k++) begin
        road = (k % 4) + (4 << (k / 4));
        word = {$urandom, $urandom};
        ring_ok(CMD_CONST_WRITE, 16'(road), word, data);
        written_constant[road] = word;
      end
      foreach (written_constant[r]) begin
        ring_ok(CMD_CONST_READ, 16'(r), '0, data);
        if (data !== written_constant[r])
          fail($sformatf("constant %0d reads %h, written %h", r, data, written_constant[r]));
      end

      // a request for a node further on leaves with one hop less, two cycles later
      packet = request(CMD_REG_READ, 16'h0123, 64'h1122_3344_5566_7788, 3);
      ring_job(packet, JOB_SEND, -2, status, data);
      repeat (20) @(negedge ring_clk);
      if (ring_packets.size() != 1) begin
        fail($sformatf("forwarded request: %0d packets out", ring_packets.size()));
      end else begin
        seen = ring_packets[0];
        if (seen !== {1'b0, 7'd2, packet[87:0]})
          fail($sformatf("forwarded request %h for %h", seen, packet));
        // driven at a falling edge, so two cycles from the capturing edge to the launching one
        if (ring_packet_start[0] - job_start[jobs_done] != 2)
          fail($sformatf("forwarded byte seen %0d ring cycles after it was driven, expected 2",
                         ring_packet_start[0] - job_start[jobs_done]));
      end
      ring_packets.delete();
      ring_packet_start.delete();

      // a response of another node passes unchanged
      packet = {8'h85, 8'h00, 16'h0042, 64'hDEAD_BEEF_0BAD_F00D};
      ring_job(packet, JOB_SEND, -2, status, data);
      repeat (20) @(negedge ring_clk);
      if (ring_packets.size() != 1 || ring_packets[0] !== packet)
        fail("response of another node not forwarded unchanged");
      ring_packets.delete();
      ring_packet_start.delete();

      // a packet with a gap is dropped
      ring_job(request(CMD_REG_WRITE, A_CONTROL, 64'h2), JOB_SEND, -2, status, data, 6);
      repeat (30) @(negedge ring_clk);
      if (ring_packets.size() != 0) fail("a cut packet was answered or forwarded");
      reg_expect(A_CONTROL, 32'h0, "after a cut packet");

      // own request followed by passing traffic: the response goes between packets
      ring_job(request(CMD_REG_READ, A_ID, '0), JOB_SEND, -2, status, data);
      for (int k = 0; k < 3; k++)
        ring_job(request(CMD_REG_READ, 16'h0010, 64'(k), 9), JOB_SEND, -2, status, data);
      repeat (40) @(negedge ring_clk);
      responses = 0;
      foreach (ring_packets[i]) begin
        if (ring_packets[i][95:88] == 8'h80) begin
          responses++;
          if (ring_packets[i][31:0] != ID_VALUE) fail("ID read among passing traffic");
        end else if (ring_packets[i][95:88] != 8'h08) begin
          fail($sformatf("passing packet %h", ring_packets[i]));
        end
      end
      if (responses != 1 || ring_packets.size() != 4) begin
        fail($sformatf("%0d packets and %0d responses among passing traffic", ring_packets.size(),
                       responses));
        foreach (ring_packets[i])
          $display("  packet %h at ring cycle %0d", ring_packets[i], ring_packet_start[i]);
      end

      // a partial packet that arrives during the response keeps its idle cycle
      ring_packets.delete();
      ring_packet_start.delete();
      ring_cuts.delete();
      ring_cut_bytes.delete();
      ring_cuts_allowed = 1;
      ring_job(request(CMD_REG_READ, A_ID, '0), JOB_SEND, -2, status, data);
      while (!(ring_out_valid === 1'b1 && ring_out_data === 8'h80)) @(negedge ring_clk);
      packet = request(CMD_REG_READ, 16'h0155, 64'h0123_4567_89AB_CDEF, 5);
      ring_drive(packet, 5);
      seen = request(CMD_REG_WRITE, 16'h0042, 64'hFEDC_BA98_7654_3210, 6);
      ring_drive(seen, 12);
      repeat (40) @(negedge ring_clk);
      if (ring_packets.size() != 2 || ring_packets[0][95:80] != 16'h8000 ||
          ring_packets[0][31:0] != ID_VALUE)
        fail($sformatf("%0d packets around a queued partial packet", ring_packets.size()));
      else if (ring_packets[1] !== {1'b0, 7'd5, seen[87:0]})
        fail($sformatf("packet %h after a queued partial packet, sent %h", ring_packets[1], seen));
      if (ring_cut_bytes.size() != 1 || ring_cut_bytes[0] != 5 ||
          ring_cuts[0][39:0] !== {8'h04, packet[87:56]})
        fail("queued partial packet not sent alone");
      ring_cuts_allowed = 0;
      ring_packets.delete();
      ring_packet_start.delete();

      // stale stamps, tim_enable low, FIFO overflow and frame errors
      play("ring_counts");
      play("ring_disabled");
      reg_expect(A_STATUS, 32'h3, "tim_enable high");
      play("ring_overflow");
      check_crossing_register("ring run");
      finish_run();
    end
  end

  // STALLED BANK RELEASE
  initial begin
    wait (test_ready);
    if (test_name == "wrap_stalled_bank") begin
      start_run();
      check_crossing_register("before wrap");
      play("wrap_seed8");
      check_crossing_register("after wrap");
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "admit_stalled_bank") begin
      start_run();
      play("admit_row_square");
      play("stall_neighbours");
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "stall_neighbours") begin
      start_run();
      play("stall_neighbours");
      play("stall_late_plane");
      finish_run();
    end
  end

  // WATCHDOG
  initial begin
    real limit;
    limit = 200000.0;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    $display("BENCH FAIL watchdog after %.0f ns in test %s, case %s", limit, test_name, case_name);
    $error("watchdog");
    $finish;
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    $display("test %s, core period %.6f ns", test_name, core_period);
    case (test_name)
      "workload", "latency", "burst", "window", "wrap", "admission", "scrub", "resets", "ring": ;
      "wrap_stalled_bank", "admit_stalled_bank", "stall_neighbours": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    test_ready = 1'b1;
  end

endmodule
