module front_ring_tb;
  import eure_pkg::*;

  // CLOCKS AND RESETS
  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic ring_rst_n;
  logic ring_core_rst_n;
  logic core_rst_n;

  always #5 ring_clk = ~ring_clk;

  initial begin
    #0.2;
    forever #0.470588 core_clk = ~core_clk;
  end

  reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_in_n (rst_ring_n),
    .rst_n    (ring_rst_n)
  );

  reset_sync u_ring_core_reset (
    .clk      (core_clk),
    .rst_in_n (rst_ring_n),
    .rst_n    (ring_core_rst_n)
  );

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (rst_core_n),
    .rst_n    (core_rst_n)
  );

  // DEVICE
  logic [7:0]       ring_in_data = '0;
  logic             ring_in_valid = 1'b0;
  logic [7:0]       ring_out_data;
  logic             ring_out_valid;
  logic             req_toggle;
  logic [7:0]       req_command;
  logic [15:0]      req_address;
  logic [63:0]      req_wdata;
  logic             ack_toggle;
  logic [7:0]       ack_status;
  logic [63:0]      ack_rdata;
  logic             core_ready;

  logic             tim_strobe = 1'b0;
  logic             tim_bcr = 1'b0;
  logic             tim_enable = 1'b0;
  logic [5:0]       ref6;
  logic [5:0]       ref6_prev;
  logic [7:0]       age_ref;
  cycle_t           cycle_now;
  logic [1:0]       window_m1;
  logic             tim_enable_q;

  logic [7:0]       stamp_drop = '0;
  logic [7:0]       hit_accepted = '0;
  logic [7:0]       drain_drop = '0;
  logic [15:0][3:0] updates_written = '0;
  logic [15:0][3:0] aged_drops = '0;
  logic             cand_sent = 1'b0;
  logic             cand_discarded = 1'b0;
  logic [47:0]      cand_dropped = '0;
  logic             banks_clear_done;
  logic             const_clear_done;
  logic [3:0][7:0]  frame_errors_gray = '0;
  logic [3:0][7:0]  fifo_overflows_gray = '0;

  logic             const_req;
  logic             const_we;
  logic [9:0]       const_road;
  logic [63:0]      const_wdata;
  logic             const_ack;
  logic [63:0]      const_rdata;

  // RESPONSE PATHS
  // The ring node sees the held response and the ready level late by delays inside the
  // 941 ps crossing bound, and the two halves of the data unequally.
  logic [7:0]  ack_status_late;
  logic [63:0] ack_rdata_late;
  logic        core_ready_late;

  always @(ack_rdata[31:0]) begin
    ack_rdata_late[31:0] <= #0.1 ack_rdata[31:0];
  end

  always @(ack_status or ack_rdata[63:32]) begin
    ack_status_late <= #0.7 ack_status;
    ack_rdata_late[63:32] <= #0.7 ack_rdata[63:32];
  end

  always @(core_ready) begin
    core_ready_late <= #0.9 core_ready;
  end

  ring_node u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .req_toggle     (req_toggle),
    .req_command    (req_command),
    .req_address    (req_address),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .ack_status     (ack_status_late),
    .ack_rdata      (ack_rdata_late),
    .core_ready     (core_ready_late)
  );

  csr_core u_csr (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .ring_rst_n          (ring_core_rst_n),
    .tim_strobe          (tim_strobe),
    .tim_bcr             (tim_bcr),
    .tim_enable          (tim_enable),
    .core_ready          (core_ready),
    .ref6                (ref6),
    .ref6_prev           (ref6_prev),
    .age_ref             (age_ref),
    .cycle_now           (cycle_now),
    .window_m1           (window_m1),
    .tim_enable_q        (tim_enable_q),
    .stamp_drop          (stamp_drop),
    .hit_accepted        (hit_accepted),
    .drain_drop          (drain_drop),
    .updates_written     (updates_written),
    .aged_drops          (aged_drops),
    .cand_sent           (cand_sent),
    .cand_discarded      (cand_discarded),
    .cand_dropped        (cand_dropped),
    .banks_clear_done    (banks_clear_done),
    .const_clear_done    (const_clear_done),
    .frame_errors_gray   (frame_errors_gray),
    .fifo_overflows_gray (fifo_overflows_gray),
    .const_req           (const_req),
    .const_we            (const_we),
    .const_road          (const_road),
    .const_wdata         (const_wdata),
    .const_ack           (const_ack),
    .const_rdata         (const_rdata),
    .req_toggle          (req_toggle),
    .req_command         (req_command),
    .req_address         (req_address),
    .req_wdata           (req_wdata),
    .ack_toggle          (ack_toggle),
    .ack_status          (ack_status),
    .ack_rdata           (ack_rdata)
  );

  int errors = 0;

  task automatic fail(string what);
    $display("FAIL at %0t: %s", $realtime, what);
    errors++;
  endtask

  // CLEAR AND CONSTANT PORT STAND-INS
  // The memory clear ends 256 cycles after the core reset, and the constant port
  // answers after a programmable number of cycles.
  int          clear_count;
  int          const_delay = 3;
  int          const_wait;
  logic [63:0] const_store [1024];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_count <= 256;
      banks_clear_done <= 1'b0;
      const_clear_done <= 1'b0;
    end
    else if (clear_count != 0) begin
      clear_count <= clear_count - 1;
    end
    else begin
      banks_clear_done <= 1'b1;
      const_clear_done <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    const_ack <= 1'b0;
    if (!core_rst_n) begin
      const_wait <= 0;
      for (int i = 0; i < 1024; i++) begin
        const_store[i] <= '0;
      end
    end
    else if (const_req && !const_ack) begin
      if (const_wait < const_delay) begin
        const_wait <= const_wait + 1;
      end
      else begin
        const_wait <= 0;
        const_ack <= 1'b1;
        if (const_we) begin
          const_store[const_road] <= const_wdata;
        end
        else begin
          const_rdata <= const_store[const_road];
        end
      end
    end
  end

  // core accesses, counted where the register block leaves its idle state
  int   accesses = 0;
  logic was_idle = 1'b1;

  always @(posedge core_clk) begin
    if (was_idle && 3'(u_csr.access_state) != 3'd0) begin
      accesses++;
    end
    was_idle = (3'(u_csr.access_state) == 3'd0);
  end

  // RING DRIVER
  // Bytes are driven on the falling edge, so they are stable at the rising edge.
  typedef logic [7:0] packet_t [12];

  int input_cycle [12];
  int ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
  end

  task automatic send(packet_t packet, int cut_after = 12);
    for (int i = 0; i < 12; i++) begin
      @(negedge ring_clk);
      if (i < cut_after) begin
        ring_in_valid = 1'b1;
        ring_in_data = packet[i];
        input_cycle[i] = ring_cycle + 1;
      end
      else begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // packet train with a fixed gap, one packet optionally cut short
  int train_cycle [$];

  task automatic send_train(packet_t packets [$], int gap, int cut_packet = -1, int cut_after = 12);
    train_cycle.delete();
    foreach (packets[p]) begin
      if (p != 0) begin
        repeat (gap) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b0;
          ring_in_data = '0;
        end
      end
      for (int i = 0; i < ((p == cut_packet) ? cut_after : 12); i++) begin
        @(negedge ring_clk);
        if (i == 0) begin
          train_cycle.push_back(ring_cycle + 1);
        end
        ring_in_valid = 1'b1;
        ring_in_data = packets[p][i];
      end
      if (p == cut_packet) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  function automatic packet_t request(logic [6:0] hop, logic [7:0] command, logic [15:0] address, logic [63:0] data);
    packet_t packet;
    packet[0] = {1'b0, hop};
    packet[1] = command;
    packet[2] = address[15:8];
    packet[3] = address[7:0];
    for (int i = 0; i < 8; i++) begin
      packet[4 + i] = data[63 - 8*i -: 8];
    end
    return packet;
  endfunction

  // RING MONITOR
  packet_t out_packets [$];
  int      out_first_cycle [$];
  packet_t collecting;
  int      collected = 0;
  int      first_cycle;
  logic    allow_gaps = 1'b0;

  int      out_bytes = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      out_bytes++;
      if (collected == 0) begin
        first_cycle = ring_cycle;
      end
      collecting[collected] = ring_out_data;
      collected++;
      if (collected == 12) begin
        out_packets.push_back(collecting);
        out_first_cycle.push_back(first_cycle);
        collected = 0;
      end
    end
    else begin
      if (collected != 0 && !allow_gaps) begin
        fail($sformatf("ring output gap after %0d bytes", collected));
      end
      collected = 0;
    end
  end

  task automatic expect_packet(packet_t expected, string what, int timeout_cycles = 300);
    int waited;
    waited = 0;
    while (out_packets.size() == 0 && waited < timeout_cycles) begin
      @(posedge ring_clk);
      waited++;
    end
    if (out_packets.size() == 0) begin
      fail($sformatf("%s: no packet", what));
      return;
    end
    begin
      packet_t seen;
      seen = out_packets[0];
      out_packets.delete(0);
      out_first_cycle.delete(0);
      for (int i = 0; i < 12; i++) begin
        if (seen[i] !== expected[i]) begin
          fail($sformatf("%s: byte %0d is %h, expected %h", what, i, seen[i], expected[i]));
        end
      end
    end
  endtask

  task automatic expect_silence(string what, int cycles = 100);
    repeat (cycles) @(posedge ring_clk);
    if (out_packets.size() != 0 || collected != 0) begin
      fail($sformatf("%s: unexpected packet", what));
      out_packets.delete();
      out_first_cycle.delete();
    end
  endtask

  task automatic check_transit(string what);
    int waited;
    waited = 0;
    while (out_packets.size() == 0 && waited < 20) begin
      @(posedge ring_clk);
      waited++;
    end
    if (out_packets.size() == 0) begin
      fail($sformatf("%s: not forwarded", what));
    end
    else if (out_first_cycle[0] != input_cycle[0] + 2) begin
      fail($sformatf("%s: %0d cycles in transit", what, out_first_cycle[0] - input_cycle[0]));
    end
  endtask

  function automatic packet_t response(logic [7:0] status, logic [15:0] address, logic [63:0] data);
    packet_t packet;
    packet = request(7'd0, status, address, data);
    packet[0] = 8'h80;
    return packet;
  endfunction

  // one register access with its answer
  task automatic access(logic [7:0] command, logic [15:0] address, logic [63:0] data, logic [7:0] status, logic [63:0] answer, string what);
    send(request(7'd0, command, address, data));
    expect_packet(response(status, address, answer), what);
  endtask

  // PASSING TRAFFIC AROUND THE RESPONSE
  // An own request, then three requests for a node further on. The response goes out
  // at the first packet boundary, and the passing packets that meet it queue behind it.
  task automatic check_passing(int gap);
    packet_t train [$];
    packet_t passing [$];
    int      found;
    int      response_at;
    int      behind;
    int      accesses_before;
    accesses_before = accesses;
    train.push_back(request(7'd0, 8'h02, 16'h000, 64'd0));
    for (int k = 0; k < 3; k++) begin
      packet_t packet;
      packet = request(7'd9, 8'h02, 16'h010, 64'(k + 16 * gap));
      train.push_back(packet);
      packet[0] = 8'h08;
      passing.push_back(packet);
    end
    send_train(train, gap);
    repeat (60) @(posedge ring_clk);

    found = 0;
    response_at = -1;
    behind = 0;
    foreach (out_packets[i]) begin
      if (out_packets[i][0] == 8'h80) begin
        if (response_at >= 0) begin
          fail($sformatf("gap %0d: second response", gap));
        end
        response_at = i;
        if (out_packets[i] != response(8'h00, 16'h000, 64'h4555_4d31)) begin
          fail($sformatf("gap %0d: response among passing packets is wrong", gap));
        end
      end
      else if (found < 3 && out_packets[i] == passing[found]) begin
        if (response_at < 0 && out_first_cycle[i] != train_cycle[found + 1] + 2) begin
          fail($sformatf("gap %0d: passing packet %0d took %0d cycles", gap, found,
                         out_first_cycle[i] - train_cycle[found + 1]));
        end
        if (response_at >= 0) begin
          behind++;
          if (out_first_cycle[i] - train_cycle[found + 1] > 14) begin
            fail($sformatf("gap %0d: queued packet %0d took %0d cycles", gap, found,
                           out_first_cycle[i] - train_cycle[found + 1]));
          end
        end
        found++;
      end
      else begin
        fail($sformatf("gap %0d: packet %0d at ring cycle %0d is out of order or corrupt", gap, i,
                       out_first_cycle[i]));
      end
    end

    if (found != 3 || response_at < 0 || out_packets.size() != 4) begin
      fail($sformatf("gap %0d: %0d of 3 passing packets and %0d packets in all", gap, found,
                     out_packets.size()));
    end
    else if (behind == 0) begin
      fail($sformatf("gap %0d: no passing packet met the response", gap));
    end
    if (accesses != accesses_before + 1) begin
      fail($sformatf("gap %0d: %0d core accesses", gap, accesses - accesses_before));
    end
    out_packets.delete();
    out_first_cycle.delete();
  endtask

  // A partial passing packet that is queued behind the response still leaves a gap after
  // its last byte, so the next node drops it and the packet after it stays whole.
  task automatic check_partial_passing();
    packet_t train [$];
    packet_t expected [$];
    allow_gaps = 1'b1;
    train.push_back(request(7'd0, 8'h02, 16'h000, 64'd0));
    train.push_back(request(7'd2, 8'h02, 16'h011, 64'h11));
    train.push_back(request(7'd2, 8'h02, 16'h012, 64'h12));
    train.push_back(request(7'd2, 8'h02, 16'h013, 64'h13));
    expected.push_back(request(7'd1, 8'h02, 16'h011, 64'h11));
    expected.push_back(response(8'h00, 16'h000, 64'h4555_4d31));
    expected.push_back(request(7'd1, 8'h02, 16'h013, 64'h13));
    send_train(train, 1, 2, 5);
    repeat (60) @(posedge ring_clk);
    allow_gaps = 1'b0;

    if (out_packets.size() != expected.size()) begin
      fail($sformatf("partial passing packet: %0d whole packets out, expected 3", out_packets.size()));
    end
    foreach (expected[i]) begin
      if (i < out_packets.size() && out_packets[i] != expected[i]) begin
        fail($sformatf("partial passing packet: packet %0d is wrong", i));
      end
    end
    out_packets.delete();
    out_first_cycle.delete();
  endtask

  // These checks run as a process of their own, because Verilator splits the long test
  // sequence below into C++ functions that lose the state of its forks.
  logic passing_start = 1'b0;
  logic passing_done = 1'b0;

  initial begin
    wait (passing_start);
    check_passing(1);
    check_passing(0);
    check_passing(2);
    check_partial_passing();
    passing_done = 1'b1;
  end

  task automatic read_expect(logic [15:0] address, logic [31:0] value, string what);
    access(8'h02, address, 64'd0, 8'h00, {32'd0, value}, what);
  endtask

  function automatic logic [7:0] to_gray(logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Strobes come every 26 core cycles, the bunch spacing.
  task automatic strobe(logic bcr);
    @(negedge core_clk);
    tim_strobe = 1'b1;
    tim_bcr = bcr;
    @(negedge core_clk);
    tim_strobe = 1'b0;
    tim_bcr = 1'b0;
    core_cycles(25);
  endtask

  // PACKETS IN ANY ORDER
  // Waits for the output to settle, then looks for each expected packet once.
  task automatic expect_packets(packet_t expected [$], string what, int cycles = 80);
    repeat (cycles) @(posedge ring_clk);
    foreach (expected[e]) begin
      int found;
      found = -1;
      foreach (out_packets[i]) begin
        if (found < 0 && out_packets[i] == expected[e]) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("%s: packet %0d missing", what, e));
        foreach (out_packets[i]) begin
          $display("  seen %p", out_packets[i]);
        end
      end
      else begin
        out_packets.delete(found);
        out_first_cycle.delete(found);
      end
    end
    if (out_packets.size() != 0) begin
      fail($sformatf("%s: %0d packets more than expected", what, out_packets.size()));
    end
    out_packets.delete();
    out_first_cycle.delete();
  endtask

  // BACK-TO-BACK PACKETS
  // A write for this node followed at once by a request for a node further on.
  task automatic check_back_to_back(logic [7:0] command, logic [15:0] address, logic [63:0] data,
                                    logic [6:0] next_hop, string what);
    packet_t train [$];
    packet_t expected [$];
    packet_t passing;
    passing = request(next_hop, 8'h02, 16'h010, 64'h0102_0304_0506_0708);
    train.push_back(request(7'd0, command, address, data));
    train.push_back(passing);
    send_train(train, 0);
    passing[0] = {1'b0, next_hop - 7'd1};
    expected.push_back(passing);
    expected.push_back(response(8'h00, address, data));
    expect_packets(expected, what);
  endtask

  // RING RESET RELEASE
  // The ring reset is held for five cycles and released between two edges. The first
  // byte of the train is sampled at edge start_edge after the release, where edge 1 is
  // the first and 0 or less lies in the reset.
  //
  // Under Verilator the kit's flop model releases the synchronizer one edge early, so the
  // cases are placed against the node's last reset edge as measured (the second edge in
  // silicon).
  task automatic measure_ring_release(output int last_reset_edge);
    @(negedge ring_clk);
    rst_ring_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    rst_ring_n = 1'b1;
    last_reset_edge = 0;
    while (!ring_rst_n) begin
      last_reset_edge++;
      @(negedge ring_clk);
    end
    repeat (4) @(negedge ring_clk);
  endtask

  task automatic ring_reset_train(int start_edge, packet_t packets [$]);
    int low_cycles;
    int first;
    int last;
    low_cycles = 5;
    first = low_cycles + start_edge - 1;
    last = first + 12 * packets.size();
    for (int c = 0; c <= ((last > low_cycles) ? last : low_cycles); c++) begin
      @(negedge ring_clk);
      rst_ring_n = (c >= low_cycles);
      if (c >= first && c < last) begin
        ring_in_valid = 1'b1;
        ring_in_data = packets[(c - first) / 12][(c - first) % 12];
      end
      else begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
    end
  endtask

  task automatic check_ring_release(int start_edge, packet_t packets [$], packet_t expected [$],
                                    int expected_accesses, string what);
    int bytes_before;
    int accesses_before;
    @(negedge ring_clk);
    allow_gaps = 1'b1;
    out_packets.delete();
    out_first_cycle.delete();
    bytes_before = out_bytes;
    accesses_before = accesses;
    ring_reset_train(start_edge, packets);
    expect_packets(expected, what);
    if (out_bytes - bytes_before != 12 * expected.size()) begin
      fail($sformatf("%s: %0d bytes on ring_out, expected %0d", what, out_bytes - bytes_before,
                     12 * expected.size()));
    end
    if (accesses - accesses_before != expected_accesses) begin
      fail($sformatf("%s: %0d core accesses, expected %0d", what, accesses - accesses_before,
                     expected_accesses));
    end
    collected = 0;
    allow_gaps = 1'b0;
  endtask

  // ACCESS CUT BY A RING RESET
  // A constant read waits for the memory port while the ring is reset for four edges, and
  // an ID read starts at edge start_edge after the release. The phases put the reset in the
  // read's decode or early in its wait, so that the ID read reaches the core first, or let
  // the read end in the reset, between the core's release and the ring node's first edge,
  // or in the reply. The ID read must be answered with the ID, and no response may carry
  // the word of the read that the reset cut off. In the last phase the core is reset while
  // the ID read waits behind the cut read, and the ID read must get status 0x01.
  localparam int CUT_DECODE = 0;
  localparam int CUT_WAIT = 1;
  localparam int CUT_END_IN_RESET = 2;
  localparam int CUT_END_AT_RELEASE = 3;
  localparam int CUT_REPLY = 4;
  localparam int CUT_CORE_RESET = 5;
  localparam int CUT_EDGES [4] = '{4, 5, 6, 9};

  // state at each core reply
  logic reply_node_waiting [$];
  logic reply_in_reset [$];
  logic reply_node_started [$];

  always @(posedge core_clk) begin
    if (3'(u_csr.access_state) == 3'd4) begin
      reply_node_waiting.push_back(2'(u_ring.state) == 2'd1);
      reply_in_reset.push_back(!ring_core_rst_n);
      reply_node_started.push_back(u_ring.started);
    end
  end

  task automatic check_cut_access(int phase, int start_edge, string what);
    logic [9:0]  road;
    logic [63:0] word;
    int          accesses_before;
    int          waited;
    packet_t     seen;
    packet_t     expected;
    logic        core_reset_in_wait;

    wait (core_ready_late);
    road = 10'(700 + 8 * phase + start_edge);
    word = {32'hc0de_0000, 16'(phase), 16'(start_edge)};
    const_delay = 3;
    access(8'h03, 16'(road), word, 8'h00, word, {what, ": constant write"});

    // constant read, held at the port
    const_delay = (phase == CUT_REPLY) ? 10 : 255 + 11 * (start_edge - 4);
    accesses_before = accesses;
    reply_node_waiting.delete();
    reply_in_reset.delete();
    reply_node_started.delete();
    send(request(7'd0, 8'h04, 16'(road), 64'd0));

    case (phase)
      CUT_DECODE: wait (3'(u_csr.access_state) == 3'd1);
      CUT_REPLY: wait (3'(u_csr.access_state) == 3'd4);
      default: begin
        wait (const_req);
        core_cycles(10);
      end
    endcase
    #0.05;
    rst_ring_n = 1'b0;
    if (phase == CUT_END_IN_RESET) begin
      core_cycles(5);
      const_delay = 0;
    end
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    rst_ring_n = 1'b1;
    if (phase == CUT_END_AT_RELEASE) begin
      wait (ring_core_rst_n);
      core_cycles(3);
      const_delay = 0;
    end

    // ID read at edge start_edge after the release
    repeat (start_edge - 2) @(negedge ring_clk);
    send(request(7'd0, 8'h02, 16'h000, 64'd0));
    expected = response(8'h00, 16'h000, 64'h4555_4d31);
    core_reset_in_wait = 1'b0;
    if (phase == CUT_CORE_RESET) begin
      wait (2'(u_ring.state) == 2'd1);
      core_cycles(4);
      core_reset_in_wait = (3'(u_csr.access_state) == 3'd3);
      rst_core_n = 1'b0;
      core_cycles(10);
      rst_core_n = 1'b1;
      expected = response(8'h01, 16'h000, 64'd0);
    end

    waited = 0;
    while (out_packets.size() == 0 && waited < 600) begin
      @(posedge ring_clk);
      waited++;
    end
    repeat (50) @(posedge ring_clk);
    foreach (out_packets[i]) begin
      if ({out_packets[i][4], out_packets[i][5], out_packets[i][6], out_packets[i][7],
           out_packets[i][8], out_packets[i][9], out_packets[i][10], out_packets[i][11]} == word) begin
        fail($sformatf("%s: response %0d carries the word of the cut read", what, i));
      end
    end
    if (out_packets.size() == 0) begin
      fail($sformatf("%s: ID read not answered", what));
    end
    else begin
      seen = out_packets[0];
      if (seen != expected) begin
        fail($sformatf("%s: ID read answered with status %h address %h%h data %h, expected status %h data %h",
                       what, seen[1], seen[2], seen[3],
                       {seen[4], seen[5], seen[6], seen[7], seen[8], seen[9], seen[10], seen[11]},
                       expected[1], {expected[4], expected[5], expected[6], expected[7], expected[8],
                       expected[9], expected[10], expected[11]}));
      end
    end
    if (out_packets.size() > 1 || collected != 0) begin
      fail($sformatf("%s: %0d packets after the ID read", what, out_packets.size()));
    end
    out_packets.delete();
    out_first_cycle.delete();

    // Each phase must have met the point that it is meant for, or the case shows nothing.
    if (phase == CUT_CORE_RESET) begin
      if (!core_reset_in_wait || reply_node_waiting.size() != 0) begin
        fail($sformatf("%s: the core reset did not meet the cut read in its wait", what));
      end
    end
    else if (reply_node_waiting.size() == 0) begin
      fail($sformatf("%s: no reply in the core", what));
    end
    else if ((phase == CUT_DECODE || phase == CUT_WAIT) && !reply_node_waiting[0]) begin
      fail($sformatf("%s: the cut read ended before the ID read was sent", what));
    end
    else if ((phase == CUT_END_IN_RESET || phase == CUT_REPLY) && !reply_in_reset[0]) begin
      fail($sformatf("%s: the cut read did not end in the ring reset", what));
    end
    else if (phase == CUT_END_AT_RELEASE && (reply_in_reset[0] || reply_node_started[0])) begin
      fail($sformatf("%s: the cut read did not end between the core's release and the ring node's", what));
    end
    if (accesses - accesses_before != ((phase == CUT_CORE_RESET) ? 1 : 2)) begin
      fail($sformatf("%s: %0d core accesses, expected %0d", what, accesses - accesses_before,
                     (phase == CUT_CORE_RESET) ? 1 : 2));
    end
    const_delay = 3;
  endtask

  // STROBES ACROSS A CORE RESET
  // Strobes 26 to 36 core cycles apart run through a core reset held 10 cycles and through
  // the clear after it. The model counts the strobes that the core registers while ready.
  logic strobe_seen = 1'b0;
  int   strobes_ready = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      strobe_seen <= 1'b0;
      strobes_ready <= 0;
    end
    else begin
      strobe_seen <= tim_strobe;
      if (strobe_seen && core_ready) begin
        strobes_ready <= strobes_ready + 1;
      end
    end
  end

  task automatic check_strobes_in_clear(logic bcr_in_clear, string what);
    int gap;
    int strobes_after;
    int count;
    gap = 5;
    strobes_after = 0;
    for (int cycle = 0; cycle < 700; cycle++) begin
      @(negedge core_clk);
      rst_core_n = !(cycle >= 40 && cycle < 50);
      tim_strobe = 1'b0;
      tim_bcr = 1'b0;
      if (gap == 0) begin
        tim_strobe = 1'b1;
        if (cycle >= 50) begin
          strobes_after++;
        end
        tim_bcr = bcr_in_clear && (strobes_after == 1 || strobes_after == 3);
        gap = $urandom_range(36, 26) - 1;
      end
      else begin
        gap--;
      end
    end
    @(negedge core_clk);
    tim_strobe = 1'b0;
    tim_bcr = 1'b0;
    core_cycles(4);
    count = strobes_ready;
    if (count < 8) begin
      fail($sformatf("%s: only %0d strobes after ready", what, count));
    end
    if (int'(ref6_prev) != (count - 1) % 64) begin
      fail($sformatf("%s: ref6_prev %0d after %0d strobes while ready", what, ref6_prev, count));
    end
    read_expect(16'h003, {16'd0, 8'(count), 2'd0, 6'(count)}, $sformatf("%s: CROSSING", what));
  endtask

  // RESPONSE AGAINST A CORE RESET
  // The core ends a read of ID, and the ring node takes the response at the third ring edge
  // after the acknowledge toggle has moved. The core reset is set so that the next core edge
  // comes 400 to 1,200 ps before that ring edge, with the ring edges walked through every
  // phase of core_clk. The response must be whole in every case.
  localparam realtime CORE_PERIOD = 0.941176;

  task automatic check_reset_at_take(string what);
    int torn;
    int refused;
    torn = 0;
    refused = 0;
    for (int attempt = 0; attempt < 16; attempt++) begin
      realtime take;
      realtime offset;
      logic    reset_set;
      packet_t seen;
      wait (core_ready_late);
      repeat (attempt + 2) @(negedge ring_clk);
      send(request(7'd0, 8'h02, 16'h000, 64'd0));
      @(ack_toggle);
      @(posedge ring_clk);
      take = $realtime + 20.0;
      reset_set = 1'b0;
      offset = 0.0;
      while (!reset_set && $realtime + CORE_PERIOD < take - 0.4) begin
        @(posedge core_clk);
        offset = take - ($realtime + CORE_PERIOD);
        if (offset >= 0.4 && offset <= 1.2) begin
          #0.05;
          rst_core_n = 1'b0;
          reset_set = 1'b1;
        end
      end
      @(posedge ring_clk);
      if ($realtime < take - 0.01 || $realtime > take + 0.01 || 2'(u_ring.state) != 2'd1) begin
        fail($sformatf("%s: the ring node waits at %0.3f ns in state %0d, not at %0.3f ns", what,
                       $realtime, u_ring.state, take));
      end
      @(posedge ring_clk);
      if (2'(u_ring.state) != 2'd2) begin
        fail($sformatf("%s: the ring node did not take the response at %0.3f ns", what, take));
      end
      if (reset_set) begin
        core_cycles(10);
        rst_core_n = 1'b1;
        if (offset < 0.7) begin
          torn++;
        end
        else begin
          refused++;
        end
      end
      while (out_packets.size() == 0) begin
        @(posedge ring_clk);
      end
      seen = out_packets[0];
      out_packets.delete(0);
      out_first_cycle.delete(0);
      if (seen != response(8'h00, 16'h000, 64'h4555_4d31) && seen != response(8'h01, 16'h000, 64'd0)) begin
        fail($sformatf("%s: reset %0.3f ns before the take gives status %h data %h", what,
                       reset_set ? offset : 0.0, seen[1],
                       {seen[4], seen[5], seen[6], seen[7], seen[8], seen[9], seen[10], seen[11]}));
      end
      wait (core_rst_n);
      core_cycles(4);
      if ($isunknown({ack_toggle, ack_status, ack_rdata, ack_status_late, ack_rdata_late})) begin
        fail($sformatf("%s: response unknown after the core reset", what));
      end
    end
    $display("%s: %0d resets 400 to 700 ps and %0d resets 700 to 1,200 ps before the take", what,
             torn, refused);
    if (torn == 0 || refused == 0) begin
      fail($sformatf("%s: %0d resets 400 to 700 ps and %0d resets 700 to 1,200 ps before the take",
                     what, torn, refused));
    end
    wait (core_ready_late);
    read_expect(16'h000, 32'h4555_4d31, {what, ": ID afterwards"});
  endtask

  // A request still pending in the core when the core resets. The reset is set so that the
  // acknowledge reaches the ring node one edge ahead of the ready level, so the node takes
  // the response that the core loaded in reset.
  task automatic check_reset_pending(string what);
    realtime next_ring;
    logic    reset_set;
    logic    ready_before;
    const_delay = 200;
    reset_set = 1'b0;
    send(request(7'd0, 8'h04, 16'd9, 64'd0));
    wait (const_req);
    core_cycles(4);
    while (!reset_set) begin
      @(posedge core_clk);
      next_ring = 5.0 + 10.0 * $ceil(($realtime + CORE_PERIOD - 5.0) / 10.0);
      if (next_ring - ($realtime + CORE_PERIOD) > 0.1 && next_ring - ($realtime + CORE_PERIOD) < 0.8) begin
        #0.05;
        rst_core_n = 1'b0;
        reset_set = 1'b1;
      end
    end
    ready_before = u_ring.ready_sync;
    while (2'(u_ring.state) == 2'd1) begin
      @(negedge ring_clk);
      if (2'(u_ring.state) == 2'd1) begin
        ready_before = u_ring.ready_sync;
      end
    end
    if (!ready_before) begin
      fail($sformatf("%s: the ring node answered on the ready level", what));
    end
    core_cycles(10);
    rst_core_n = 1'b1;
    expect_packet(response(8'h01, 16'd9, 64'd0), what);
    const_delay = 3;
    wait (core_ready_late);
    core_cycles(4);
    if ($isunknown({ack_toggle, ack_status, ack_rdata})) begin
      fail($sformatf("%s: response unknown after the core reset", what));
    end
  endtask

  // TEST SEQUENCE
  initial begin
    int expected_ref6;
    int count;
    int hits_total;
    int updates_total;
    int aged_total;
    int dropped_total;
    int drains_total;
    int stamp_total [8];
    int accesses_before;

    repeat (4) @(posedge ring_clk);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;

    // no control output is unknown once the resets have acted
    wait (ring_rst_n && core_rst_n);
    repeat (4) @(posedge ring_clk);
    if ($isunknown({ring_out_valid, req_toggle, ack_toggle, core_ready, const_req, ack_status, ref6, age_ref, cycle_now, window_m1})) begin
      fail("control output unknown after reset");
    end

    // a request while the core clears its memories is answered as not ready
    @(negedge ring_clk);
    access(8'h02, 16'h000, 64'd0, 8'h01, 64'd0, "read during clear");
    wait (core_ready);
    repeat (4) @(posedge ring_clk);

    // forwarding: requests lose one hop, responses pass unchanged, two cycles in transit
    begin
      packet_t packet;
      packet = request(7'd3, 8'h02, 16'h0123, 64'h1122_3344_5566_7788);
      send(packet);
      packet[0] = 8'h02;
      check_transit("request");
      expect_packet(packet, "forward request");
      packet = response(8'h00, 16'h0456, 64'h0102_0304_0506_0708);
      packet[0] = 8'h85;
      send(packet);
      check_transit("response");
      expect_packet(packet, "forward response");
      if (accesses != 0) begin
        fail("a forwarded packet reached the core");
      end
    end

    // registers
    read_expect(16'h000, 32'h4555_4d31, "ID");
    access(8'h01, 16'h001, 64'hffff_ffff_ffff_2a03, 8'h00, 64'hffff_ffff_ffff_2a03, "CONTROL write");
    read_expect(16'h001, 32'h0000_2a03, "CONTROL read");
    if (window_m1 != 2'd3) begin
      fail("window_m1 does not follow CONTROL");
    end
    access(8'h01, 16'h000, 64'd5, 8'h02, 64'd0, "write to ID");
    access(8'h02, 16'h004, 64'd0, 8'h02, 64'd0, "read of a hole");
    access(8'h02, 16'h100, 64'd0, 8'h02, 64'd0, "read above the map");
    access(8'h07, 16'h001, 64'd0, 8'h02, 64'd0, "unknown command");
    tim_enable = 1'b1;
    core_cycles(4);
    read_expect(16'h002, 32'h3, "STATUS");

    // constants, with a slow port
    const_delay = 40;
    access(8'h03, 16'd517, 64'hfeed_0123_4567_89ab, 8'h00, 64'hfeed_0123_4567_89ab, "constant write");
    access(8'h04, 16'd517, 64'd0, 8'h00, 64'hfeed_0123_4567_89ab, "constant read");
    access(8'h04, 16'd1024, 64'd0, 8'h02, 64'd0, "constant read above the roads");
    const_delay = 3;

    // a second request while the first is pending gets no answer
    begin
      packet_t first;
      packet_t second;
      first = request(7'd0, 8'h02, 16'h000, 64'd0);
      second = request(7'd0, 8'h01, 16'h001, 64'h0000_0000_0000_0101);
      fork
        begin
          send(first);
          send(second);
        end
      join
      expect_packet(response(8'h00, 16'h000, 64'h4555_4d31), "first of two");
      expect_silence("second of two");
      read_expect(16'h001, 32'h0000_2a03, "CONTROL after the dropped request");
    end

    // passing traffic around the response
    passing_start = 1'b1;
    wait (passing_done);

    // counters
    for (int p = 0; p < 8; p++) begin
      stamp_total[p] = 0;
    end
    hits_total = 0;
    updates_total = 0;
    aged_total = 0;
    dropped_total = 0;
    drains_total = 0;
    count = 0;
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(negedge core_clk);
      stamp_drop = 8'($urandom);
      hit_accepted = 8'($urandom);
      drain_drop = 8'($urandom);
      cand_dropped = {16'($urandom), 32'($urandom)};
      cand_sent = 1'($urandom);
      for (int b = 0; b < 16; b++) begin
        updates_written[b] = 4'($urandom_range(8));
        aged_drops[b] = 4'($urandom_range(2));
        updates_total += int'(updates_written[b]);
        aged_total += int'(aged_drops[b]);
      end
      for (int p = 0; p < 8; p++) begin
        stamp_total[p] += int'(stamp_drop[p]);
        hits_total += int'(hit_accepted[p]);
        drains_total += int'(drain_drop[p]);
      end
      for (int b = 0; b < 48; b++) begin
        dropped_total += int'(cand_dropped[b]);
      end
      count += int'(cand_sent);
    end
    @(negedge core_clk);
    stamp_drop = '0;
    hit_accepted = '0;
    drain_drop = '0;
    cand_dropped = '0;
    cand_sent = 1'b0;
    updates_written = '0;
    aged_drops = '0;
    frame_errors_gray[2] = to_gray(8'd37);
    fifo_overflows_gray[1] = to_gray(8'd200);
    core_cycles(8);
    read_expect(16'h020, 32'(hits_total), "HITS_ACCEPTED");
    read_expect(16'h021, 32'(updates_total), "UPDATES_WRITTEN");
    read_expect(16'h022, 32'(aged_total), "AGED_DROPS");
    read_expect(16'h025, 32'(drains_total), "DRAIN_DROPS");
    read_expect(16'h026, 32'(dropped_total), "CANDIDATES_DROPPED");
    read_expect(16'h01b, 32'(stamp_total[3]), "STAMP_DROPS plane 3");
    read_expect(16'h012, 32'd37, "FRAME_ERRORS lane 2");
    read_expect(16'h015, 32'd200, "FIFO_OVERFLOWS lane 1");
    read_expect(16'h023, 32'(count), "CANDIDATES_SENT");
    read_expect(16'h024, 32'd0, "CANDIDATES_DISCARDED");

    // crossing numbers: bcr latency 2 clears ref6 on the second strobe after tim_bcr
    access(8'h01, 16'h001, 64'h0000_0000_0000_0200, 8'h00, 64'h0000_0000_0000_0200, "bcr latency 2");
    for (int i = 0; i < 5; i++) begin
      strobe(1'b0);
    end
    expected_ref6 = int'(ref6);
    if (age_ref != 8'd5) begin
      fail($sformatf("age_ref %0d after five strobes", age_ref));
    end
    strobe(1'b1);
    if (int'(ref6) != expected_ref6 + 1) begin
      fail("ref6 did not advance on the tim_bcr strobe");
    end
    strobe(1'b0);
    if (int'(ref6) != expected_ref6 + 2 || int'(ref6_prev) != expected_ref6 + 1) begin
      fail("ref6 did not advance on the first strobe after tim_bcr");
    end
    strobe(1'b0);
    if (ref6 != 6'd0 || int'(ref6_prev) != expected_ref6 + 2) begin
      fail($sformatf("ref6 %0d, ref6_prev %0d after the latency", ref6, ref6_prev));
    end
    strobe(1'b0);
    if (ref6 != 6'd1 || age_ref != 8'd9) begin
      fail("crossing numbers after the clear");
    end
    read_expect(16'h003, {16'd0, 8'd9, 8'd1}, "CROSSING");
    access(8'h01, 16'h001, 64'h0000_0000_0000_0000, 8'h00, 64'h0, "bcr latency 0");
    strobe(1'b1);
    if (ref6 != 6'd0 || ref6_prev != 6'd1) begin
      fail("latency 0 did not clear ref6 on the tim_bcr strobe");
    end

    // CORE RESET ALONE
    // After an odd number of accesses both toggles are set. The core reset must
    // neither replay the last write nor answer from a core that is not ready.
    access(8'h01, 16'h001, 64'h0000_0000_0000_0003, 8'h00, 64'h3, "CONTROL before the core reset");
    if (req_toggle != 1'b1 && ack_toggle != req_toggle) begin
      fail("toggles do not match after the write");
    end
    accesses_before = accesses;
    @(negedge core_clk);
    rst_core_n = 1'b0;
    core_cycles(5);
    rst_core_n = 1'b1;
    wait (core_rst_n);
    @(negedge ring_clk);
    access(8'h02, 16'h001, 64'd0, 8'h01, 64'd0, "first ring cycle after the core reset");
    wait (core_ready);
    if (accesses != accesses_before) begin
      fail("the core reset started an access");
    end
    read_expect(16'h001, 32'd0, "CONTROL after the core reset");
    for (int a = 32'h020; a <= 32'h026; a++) begin
      read_expect(16'(a), 32'd0, $sformatf("counter %h after the core reset", a));
    end
    read_expect(16'h000, 32'h4555_4d31, "ID after the core reset");

    // CORE RESET DURING AN ACCESS
    const_delay = 200;
    fork
      send(request(7'd0, 8'h03, 16'd9, 64'h99));
      begin
        wait (const_req);
        core_cycles(20);
        rst_core_n = 1'b0;
        core_cycles(3);
        rst_core_n = 1'b1;
      end
    join
    expect_packet(response(8'h01, 16'd9, 64'd0), "access cut by the core reset");
    const_delay = 3;
    wait (core_ready);
    access(8'h04, 16'd9, 64'd0, 8'h00, 64'd0, "constant after the cut access");

    // RING RESET ALONE
    // An odd number of accesses, then a ring reset in the middle of a request: the
    // request is lost, nothing is replayed and the first request after it works.
    access(8'h01, 16'h001, 64'h0000_0000_0000_0001, 8'h00, 64'h1, "CONTROL before the ring reset");
    accesses_before = accesses;
    fork
      send(request(7'd0, 8'h01, 16'h001, 64'h0000_0000_0000_0002), 7);
      begin
        repeat (4) @(negedge ring_clk);
        rst_ring_n = 1'b0;
        repeat (3) @(negedge ring_clk);
        rst_ring_n = 1'b1;
      end
    join
    wait (ring_rst_n);
    @(negedge ring_clk);
    read_expect(16'h001, 32'd1, "first ring cycle after the ring reset");
    if (accesses != accesses_before + 1) begin
      fail($sformatf("%0d core accesses across the ring reset, expected 1", accesses - accesses_before));
    end

    // ring reset while the core is in a long access
    access(8'h01, 16'h001, 64'h0000_0000_0000_0002, 8'h00, 64'h2, "CONTROL before the long access");
    const_delay = 300;
    accesses_before = accesses;
    fork
      send(request(7'd0, 8'h03, 16'd44, 64'h4444));
      begin
        wait (const_req);
        repeat (2) @(negedge ring_clk);
        rst_ring_n = 1'b0;
        repeat (3) @(negedge ring_clk);
        rst_ring_n = 1'b1;
      end
    join
    expect_silence("long access cut by the ring reset", 100);
    const_delay = 3;
    read_expect(16'h001, 32'd2, "CONTROL after the ring reset during an access");
    access(8'h04, 16'd44, 64'd0, 8'h00, 64'h4444, "constant written across the ring reset");
    if (accesses != accesses_before + 3) begin
      fail($sformatf("%0d core accesses for 3 requests across the ring reset", accesses - accesses_before));
    end

    // ring reset while a response is being sent
    allow_gaps = 1'b1;
    fork
      send(request(7'd0, 8'h02, 16'h000, 64'd0));
      begin
        wait (ring_out_valid);
        repeat (3) @(negedge ring_clk);
        rst_ring_n = 1'b0;
        @(negedge ring_clk);
        rst_ring_n = 1'b1;
      end
    join
    repeat (4) @(posedge ring_clk);
    collected = 0;
    out_packets.delete();
    out_first_cycle.delete();
    allow_gaps = 1'b0;
    wait (ring_rst_n);
    @(negedge ring_clk);
    read_expect(16'h000, 32'h4555_4d31, "read after a cut response");

    // BACK-TO-BACK PACKETS
    wait (core_ready);
    check_back_to_back(8'h01, 16'h001, 64'h0000_0000_0000_2002, 7'd3, "CONTROL write back to back");
    read_expect(16'h001, 32'h0000_2002, "CONTROL after the back-to-back write");
    check_back_to_back(8'h03, 16'd300, 64'h176a_e9fc_52d5_05aa, 7'd127, "constant write back to back");
    access(8'h04, 16'd300, 64'd0, 8'h00, 64'h176a_e9fc_52d5_05aa, "constant after the back-to-back write");

    // PACKETS AROUND THE RING RESET RELEASE
    begin
      packet_t packets [$];
      packet_t expected [$];
      int      last;
      measure_ring_release(last);
      $display("ring node leaves reset after edge %0d", last);
      packets = '{request(7'd0, 8'h02, 16'h000, 64'd0)};
      check_ring_release(last - 1, packets, expected, 0, "read one edge before the last reset edge");
      check_ring_release(last, packets, expected, 0, "read at the last reset edge");
      packets = '{request(7'd3, 8'h02, 16'h010, 64'h0102_0304_0506_0708)};
      check_ring_release(last, packets, expected, 0, "passing request at the last reset edge");
      packets = '{request(7'd0, 8'h02, 16'h000, 64'd0)};
      expected = '{response(8'h00, 16'h000, 64'h4555_4d31)};
      check_ring_release(last + 2, packets, expected, 1, "read two edges after the last reset edge");
      packets = '{request(7'd0, 8'h01, 16'h001, 64'h0101), request(7'd0, 8'h01, 16'h001, 64'h0202)};
      expected = '{response(8'h00, 16'h001, 64'h0202)};
      check_ring_release(last, packets, expected, 1, "write behind a write dropped at the ring reset release");
      packets = '{request(7'd3, 8'h02, 16'h010, 64'h0102_0304_0506_0708), request(7'd0, 8'h02, 16'h001, 64'd0),
                  request(7'd3, 8'h02, 16'h011, 64'h1112_1314_1516_1718)};
      expected = '{response(8'h00, 16'h001, 64'h0202), request(7'd2, 8'h02, 16'h011, 64'h1112_1314_1516_1718)};
      check_ring_release(last - 4, packets, expected, 1, "read behind a packet under way at the ring reset release");
    end

    // ACCESS CUT BY A RING RESET
    for (int e = 0; e < 4; e++) begin
      check_cut_access(CUT_DECODE, CUT_EDGES[e], $sformatf("ring reset in the decode, ID read at edge %0d", CUT_EDGES[e]));
      check_cut_access(CUT_WAIT, CUT_EDGES[e], $sformatf("ring reset in the constant wait, ID read at edge %0d", CUT_EDGES[e]));
      check_cut_access(CUT_END_IN_RESET, CUT_EDGES[e], $sformatf("constant read ending in the ring reset, ID read at edge %0d", CUT_EDGES[e]));
      check_cut_access(CUT_END_AT_RELEASE, CUT_EDGES[e], $sformatf("constant read ending at the ring reset release, ID read at edge %0d", CUT_EDGES[e]));
      check_cut_access(CUT_REPLY, CUT_EDGES[e], $sformatf("ring reset in the reply, ID read at edge %0d", CUT_EDGES[e]));
      check_cut_access(CUT_CORE_RESET, CUT_EDGES[e], $sformatf("core reset behind the cut read, ID read at edge %0d", CUT_EDGES[e]));
    end

    // STROBES ACROSS A CORE RESET
    check_strobes_in_clear(1'b0, "strobes through a core reset");
    check_strobes_in_clear(1'b1, "strobes and tim_bcr through a core reset");

    // RESPONSE AGAINST A CORE RESET
    check_reset_at_take("core reset at the response hand-over");
    check_reset_pending("request pending at the core reset");

    if (errors == 0) begin
      $display("PASS front_ring_tb");
    end
    else begin
      $fatal(1, "FAIL front_ring_tb: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #400000;
    $fatal(1, "FAIL front_ring_tb: watchdog");
  end

endmodule
