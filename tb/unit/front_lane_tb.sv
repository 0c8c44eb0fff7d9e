module front_lane_tb;
  import eure_pkg::*;

  // CLOCKS AND RESETS
  // The core clock runs at 1.0625 GHz with a phase unrelated to the lane clock.
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst_rx_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rx_rst_n;
  logic lane_core_rst_n;
  logic core_rst_n;

  always #1.25 rx_clk = ~rx_clk;

  initial begin
    #0.3;
    forever #0.470588 core_clk = ~core_clk;
  end

  reset_sync u_rx_reset (
    .clk      (rx_clk),
    .rst_in_n (rst_rx_n),
    .rst_n    (rx_rst_n)
  );

  reset_sync u_lane_core_reset (
    .clk      (core_clk),
    .rst_in_n (rst_rx_n),
    .rst_n    (lane_core_rst_n)
  );

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (rst_core_n),
    .rst_n    (core_rst_n)
  );

  // core_ready rises a fixed time after the core reset, as after the memory clear
  logic core_ready;
  int   clear_cycles;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      clear_cycles <= 300;
    end
    else if (clear_cycles != 0) begin
      clear_cycles <= clear_cycles - 1;
    end
    else begin
      core_ready <= 1'b1;
    end
  end

  // DEVICE
  logic [19:0] lane_data = '0;
  logic        lane_frame = 1'b0;
  logic [1:0]  fifo_write;
  hit_t [1:0]  fifo_data;
  logic [1:0]  fifo_full;
  logic [1:0]  fifo_ready;
  logic [7:0]  frame_errors_gray;
  logic [7:0]  fifo_overflows_gray;
  logic [1:0]  fifo_valid;
  hit_t [1:0]  fifo_hit;
  logic [1:0]  fifo_pop = '0;
  logic [1:0]  drain_drop;
  logic [1:0][BANKS-1:0] pending_banks;

  lane_rx u_lane (
    .rx_clk              (rx_clk),
    .rst_n               (rx_rst_n),
    .lane_data           (lane_data),
    .lane_frame          (lane_frame),
    .fifo_write          (fifo_write),
    .fifo_data           (fifo_data),
    .fifo_full           (fifo_full),
    .fifo_ready          (fifo_ready),
    .frame_errors_gray   (frame_errors_gray),
    .fifo_overflows_gray (fifo_overflows_gray)
  );

  hit_fifo u_fifo0 (
    .wr_clk     (rx_clk),
    .wr_rst_n   (rx_rst_n),
    .wr_en      (fifo_write[0]),
    .wr_data    (fifo_data[0]),
    .wr_full    (fifo_full[0]),
    .wr_ready   (fifo_ready[0]),
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .lane_rst_n (lane_core_rst_n),
    .core_ready (core_ready),
    .fifo_valid (fifo_valid[0]),
    .fifo_hit   (fifo_hit[0]),
    .fifo_pop   (fifo_pop[0]),
    .drain_drop (drain_drop[0]),
    .pending_banks (pending_banks[0])
  );

  hit_fifo u_fifo1 (
    .wr_clk     (rx_clk),
    .wr_rst_n   (rx_rst_n),
    .wr_en      (fifo_write[1]),
    .wr_data    (fifo_data[1]),
    .wr_full    (fifo_full[1]),
    .wr_ready   (fifo_ready[1]),
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .lane_rst_n (lane_core_rst_n),
    .core_ready (core_ready),
    .fifo_valid (fifo_valid[1]),
    .fifo_hit   (fifo_hit[1]),
    .fifo_pop   (fifo_pop[1]),
    .drain_drop (drain_drop[1]),
    .pending_banks (pending_banks[1])
  );

  int errors = 0;

  task automatic fail(string what);
    $display("FAIL at %0t: %s", $realtime, what);
    errors++;
  endtask

  function automatic logic [7:0] gray_to_binary(logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [3:0] gray4_to_binary(logic [3:0] gray);
    return {gray[3], gray[3] ^ gray[2], gray[3] ^ gray[2] ^ gray[1], gray[3] ^ gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // LANE DRIVER
  // Every word carries a sequence number (strip and stamp together), so that loss,
  // reordering and repeated reads are seen at the read side. Words change in the
  // middle between clock edges.
  int          valid_percent = 100;
  bit          bank_words = 1'b0;        // random strips in place of sequence numbers
  int          bad_pairs_to_send = 0;
  int          seq [2] = '{0, 0};
  int          sent_good [2] = '{0, 0};
  int          bad_pairs_sent = 0;
  logic [19:0] pair_word [2];
  logic [1:0]  pair_frame;

  task automatic make_pair();
    logic bad;
    bad = (bad_pairs_to_send > 0);
    if (bad) begin
      bad_pairs_to_send--;
      bad_pairs_sent++;
    end
    for (int p = 0; p < 2; p++) begin
      logic valid;
      valid = ($urandom_range(99) < valid_percent);
      pair_word[p] = bank_words ? {valid, 13'($urandom), 6'(seq[p])} : {valid, 19'(seq[p])};
      if (valid) begin
        seq[p]++;
        if (!bad) begin
          sent_good[p]++;
        end
      end
    end
    pair_frame = 2'b01;
    if (bad) begin
      pair_frame = ($urandom_range(1) == 0) ? 2'b00 : 2'b11;
    end
  endtask

  always @(negedge rx_clk) begin
    #0.625;
    make_pair();
    lane_data = pair_word[0];
    lane_frame = pair_frame[0];
  end

  always @(posedge rx_clk) begin
    #0.625;
    lane_data = pair_word[1];
    lane_frame = pair_frame[1];
  end

  // CONSUMER
  int pop_percent = 100;
  int popped [2] = '{0, 0};
  int last_seq [2] = '{-1, -1};
  int drained [2] = '{0, 0};
  int drain_pulses [2] = '{0, 0};

  always @(negedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      logic pop;
      pop = fifo_valid[p] && ($urandom_range(99) < pop_percent);
      fifo_pop[p] = pop;
      if (pop) begin
        int value;
        value = int'({fifo_hit[p].strip, fifo_hit[p].stamp}) & 32'h7ffff;
        if (!bank_words) begin
          if (value <= last_seq[p] && last_seq[p] - value < 32'h40000) begin
            fail($sformatf("plane %0d read %0d after %0d", p, value, last_seq[p]));
          end
          last_seq[p] = value;
        end
        popped[p]++;
      end
      if (drain_drop[p]) begin
        drain_pulses[p]++;
      end
    end
  end

  // entries passed over while the core is in reset or clearing
  always @(posedge core_clk) begin
    if (lane_core_rst_n) begin
      if (u_fifo0.advance && u_fifo0.draining) begin
        drained[0]++;
      end
      if (u_fifo1.advance && u_fifo1.draining) begin
        drained[1]++;
      end
    end
  end

  // PENDING BANKS
  // Every write and every read pointer step is counted here. The register may name only
  // banks of entries written and not yet read, and must name those of entries written at
  // least four core cycles before the edge at which it loads.
  bit          check_banks = 1'b0;
  logic [12:0] written_strip [2][$];
  realtime     written_time [2][$];
  int          read_count [2] = '{0, 0};
  logic [1:0][BANKS-1:0] may_banks;
  logic [1:0][BANKS-1:0] must_banks;
  bit          banks_taken = 1'b0;

  function automatic logic [BANKS-1:0] strip_banks(logic [12:0] strip);
    logic [BANKS-1:0] banks;
    banks = '0;
    banks[strip[6:3]] = 1'b1;
    if (strip[12:3] != 0) begin
      banks[4'(strip[6:3] - 1)] = 1'b1;
    end
    return banks;
  endfunction

  always @(posedge rx_clk) begin
    if (u_fifo0.wr_en) begin
      written_strip[0].push_back(u_fifo0.wr_data.strip);
      written_time[0].push_back($realtime);
    end
    if (u_fifo1.wr_en) begin
      written_strip[1].push_back(u_fifo1.wr_data.strip);
      written_time[1].push_back($realtime);
    end
  end

  always @(posedge core_clk) begin
    logic [1:0] advance;
    advance = {u_fifo1.advance, u_fifo0.advance};
    for (int p = 0; p < 2; p++) begin
      may_banks[p] = '0;
      must_banks[p] = '0;
      for (int k = read_count[p]; k < written_strip[p].size(); k++) begin
        may_banks[p] |= strip_banks(written_strip[p][k]);
        if ($realtime - written_time[p][k] >= 4 * 0.941176) begin
          must_banks[p] |= strip_banks(written_strip[p][k]);
        end
      end
      if (advance[p]) begin
        read_count[p]++;
      end
    end
    banks_taken = check_banks && lane_core_rst_n && core_ready && !u_fifo0.draining;
  end

  always @(negedge core_clk) begin
    if (banks_taken) begin
      for (int p = 0; p < 2; p++) begin
        if ((pending_banks[p] & ~may_banks[p]) != '0) begin
          fail($sformatf("plane %0d pending banks %h name no unread entry (%h)", p, pending_banks[p], may_banks[p]));
        end
        if ((must_banks[p] & ~pending_banks[p]) != '0) begin
          fail($sformatf("plane %0d pending banks %h miss written entries (%h)", p, pending_banks[p], must_banks[p]));
        end
      end
    end
  end

  // OCCUPANCY CHECKS
  always @(posedge rx_clk) begin
    if (rx_rst_n) begin
      if (4'(u_fifo0.wr_bin - gray4_to_binary(u_fifo0.rd_gray_wr)) > 4'd8) begin
        fail("write side occupancy of plane 0 above 8");
      end
      if (4'(u_fifo1.wr_bin - gray4_to_binary(u_fifo1.rd_gray_wr)) > 4'd8) begin
        fail("write side occupancy of plane 1 above 8");
      end
      if ((fifo_write & ~fifo_ready) != 2'b00) begin
        fail("write before the ready flag");
      end
    end
  end

  always @(posedge core_clk) begin
    if (lane_core_rst_n) begin
      if (4'(gray4_to_binary(u_fifo0.wr_gray_rd) - u_fifo0.rd_bin) > 4'd8) begin
        fail("read side occupancy of plane 0 above 8");
      end
      if (4'(gray4_to_binary(u_fifo1.wr_gray_rd) - u_fifo1.rd_bin) > 4'd8) begin
        fail("read side occupancy of plane 1 above 8");
      end
    end
  end

  // HELPERS
  task automatic rx_cycles(int count);
    repeat (count) @(posedge rx_clk);
  endtask

  task automatic settle();
    int saved;
    saved = valid_percent;
    valid_percent = 0;
    rx_cycles(40);
    valid_percent = saved;
  endtask

  function automatic int overflows();
    return int'(gray_to_binary(fifo_overflows_gray));
  endfunction

  function automatic int frame_errors();
    return int'(gray_to_binary(frame_errors_gray));
  endfunction

  task automatic clear_tallies();
    for (int p = 0; p < 2; p++) begin
      sent_good[p] = 0;
      popped[p] = 0;
      drained[p] = 0;
      drain_pulses[p] = 0;
    end
  endtask

  // TEST SEQUENCE
  initial begin
    int overflow_base;
    int lost_total;

    valid_percent = 0;
    rx_cycles(8);
    rst_rx_n = 1'b1;
    rst_core_n = 1'b1;
    wait (core_ready && fifo_ready == 2'b11);
    rx_cycles(4);
    if ($isunknown({fifo_valid, fifo_write, fifo_full, drain_drop, frame_errors_gray, fifo_overflows_gray})) begin
      fail("control output unknown after reset");
    end
    clear_tallies();

    // full rate, every word valid, reader always ready
    valid_percent = 100;
    rx_cycles(2000);
    settle();
    if (sent_good[0] != popped[0] || sent_good[1] != popped[1]) begin
      fail($sformatf("full rate: sent %0d/%0d, read %0d/%0d", sent_good[0], sent_good[1], popped[0], popped[1]));
    end
    if (overflows() != 0 || frame_errors() != 0) begin
      fail("counters moved at full rate");
    end
    $display("full rate: %0d and %0d hits read in order", popped[0], popped[1]);

    // pending banks with random strips and a reader slower than the lane
    clear_tallies();
    overflow_base = overflows();
    bank_words = 1'b1;
    check_banks = 1'b1;
    pop_percent = 45;
    rx_cycles(600);
    pop_percent = 100;
    settle();
    check_banks = 1'b0;
    bank_words = 1'b0;
    if (sent_good[0] + sent_good[1] != popped[0] + popped[1] + overflows() - overflow_base) begin
      fail($sformatf("pending banks: sent %0d, read %0d", sent_good[0] + sent_good[1], popped[0] + popped[1]));
    end
    $display("pending banks: %0d and %0d hits read", popped[0], popped[1]);

    // pair frame errors
    clear_tallies();
    valid_percent = 70;
    bad_pairs_to_send = 5;
    rx_cycles(300);
    settle();
    if (frame_errors() != 5) begin
      fail($sformatf("frame errors %0d, expected 5", frame_errors()));
    end
    if (sent_good[0] != popped[0] || sent_good[1] != popped[1]) begin
      fail($sformatf("frame errors: sent %0d/%0d, read %0d/%0d", sent_good[0], sent_good[1], popped[0], popped[1]));
    end
    $display("frame errors: %0d counted", frame_errors());

    // overflow with a slow reader, then the balance of written, read and dropped words
    clear_tallies();
    overflow_base = overflows();
    valid_percent = 100;
    pop_percent = 10;
    rx_cycles(40);
    pop_percent = 100;
    settle();
    lost_total = overflows() - overflow_base;
    if (lost_total == 0) begin
      fail("no overflow with a slow reader");
    end
    if (sent_good[0] + sent_good[1] != popped[0] + popped[1] + lost_total) begin
      fail($sformatf("overflow: sent %0d, read %0d, counted %0d", sent_good[0] + sent_good[1], popped[0] + popped[1], lost_total));
    end
    $display("overflow: %0d sent, %0d read, %0d counted", sent_good[0] + sent_good[1], popped[0] + popped[1], lost_total);

    // core reset alone at full rate: the read side discards, no pointer is reset
    clear_tallies();
    overflow_base = overflows();
    rx_cycles(13);
    rst_core_n = 1'b0;
    rx_cycles(6);
    rst_core_n = 1'b1;
    wait (core_ready);
    if (drain_pulses[0] == 0 || drain_pulses[0] >= drained[0]) begin
      fail($sformatf("drain pulses %0d for %0d discards", drain_pulses[0], drained[0]));
    end
    rx_cycles(200);
    settle();
    if (sent_good[0] + sent_good[1] != popped[0] + popped[1] + drained[0] + drained[1] + overflows() - overflow_base) begin
      fail($sformatf("core reset: sent %0d, read %0d, discarded %0d", sent_good[0] + sent_good[1], popped[0] + popped[1], drained[0] + drained[1]));
    end
    $display("core reset: %0d discarded, %0d counted after the reset, %0d read", drained[0] + drained[1], drain_pulses[0] + drain_pulses[1], popped[0] + popped[1]);

    // lane reset alone in mid-traffic: order and occupancy hold, the counters clear
    rx_cycles(100);
    rst_rx_n = 1'b0;
    rx_cycles(5);
    if (fifo_ready != 2'b00) begin
      fail("ready flag still set during the lane reset");
    end
    rst_rx_n = 1'b1;
    for (int p = 0; p < 2; p++) begin
      last_seq[p] = -1;
    end
    wait (fifo_ready == 2'b11);
    settle();
    clear_tallies();
    valid_percent = 100;
    rx_cycles(500);
    settle();
    if (sent_good[0] != popped[0] || sent_good[1] != popped[1]) begin
      fail($sformatf("after lane reset: sent %0d/%0d, read %0d/%0d", sent_good[0], sent_good[1], popped[0], popped[1]));
    end
    if (overflows() != 0 || frame_errors() != 0) begin
      fail("lane counters not cleared by the lane reset");
    end
    $display("lane reset: %0d and %0d hits read after the ready flag", popped[0], popped[1]);

    // counter saturation
    pop_percent = 0;
    rx_cycles(200);
    bad_pairs_to_send = 300;
    rx_cycles(400);
    pop_percent = 100;
    settle();
    rx_cycles(300);
    if (overflows() != 255 || frame_errors() != 255) begin
      fail($sformatf("saturation: overflows %0d, frame errors %0d", overflows(), frame_errors()));
    end
    $display("saturation: overflows %0d, frame errors %0d", overflows(), frame_errors());

    if (errors == 0) begin
      $display("PASS front_lane_tb");
    end
    else begin
      $fatal(1, "FAIL front_lane_tb: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $fatal(1, "FAIL front_lane_tb: watchdog");
  end

endmodule
