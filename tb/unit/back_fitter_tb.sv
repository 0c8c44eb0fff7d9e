// Unit testbench of the track fitter and its constant port.
`timescale 1ns / 1ps

module back_fitter_tb;
  import eure_pkg::*;

  localparam int LATENCY = 4;    // input cycle to cand_valid

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [9:0]  in_road = '0;
  logic [5:0]  in_stamp = '0;
  logic [7:0]  in_mask = '0;
  logic [3:0]  in_strength = '0;
  logic [31:0] in_offsets = '0;
  logic        const_req = 1'b0;
  logic        const_we = 1'b0;
  logic [9:0]  const_road = '0;
  logic [63:0] const_wdata = '0;
  logic        const_ack;
  logic [63:0] const_rdata;
  logic        const_clear_done;
  logic        cand_valid;
  logic [70:0] cand_data;
  logic        cand_sent;

  track_fitter dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_road          (in_road),
    .in_stamp         (in_stamp),
    .in_mask          (in_mask),
    .in_strength      (in_strength),
    .in_offsets       (in_offsets),
    .const_req        (const_req),
    .const_we         (const_we),
    .const_road       (const_road),
    .const_wdata      (const_wdata),
    .const_ack        (const_ack),
    .const_rdata      (const_rdata),
    .const_clear_done (const_clear_done),
    .cand_valid       (cand_valid),
    .cand_data        (cand_data),
    .cand_sent        (cand_sent)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  int checked = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string what);
    errors++;
    $display("FAIL %0t: %s", $time, what);
  endtask

  // REFERENCE ARITHMETIC
  logic [63:0] const_mirror [1024];

  function automatic int mean16(logic [7:0] mask, logic [31:0] offsets, int first, int last);
    int recip [5] = '{0, 256, 128, 85, 64};
    int sum = 0;
    int count = 0;
    for (int p = first; p <= last; p++) begin
      if ((first == 0 && last == 7) && (p >= 2 && p <= 5)) continue;
      if (mask[p]) begin
        sum += int'(offsets[4*p +: 4]);
        count++;
      end
    end
    return (sum * recip[count]) >> 4;
  endfunction

  function automatic logic [70:0] expected(logic [9:0] road, logic [5:0] stamp, logic [7:0] mask,
                                           logic [3:0] strength, logic [31:0] offsets);
    logic [63:0] word;
    int lever;
    int position;
    int slope;
    int second;
    word = const_mirror[road];
    if (!(mask[0] && mask[1])) lever = int'(word[47:40]);
    else if (!(mask[6] && mask[7])) lever = int'(word[55:48]);
    else lever = int'(word[39:32]);
    position = (int'(word[15:0]) + mean16(mask, offsets, 0, 7)) % 65536;
    slope = ((mean16(mask, offsets, 6, 7) - mean16(mask, offsets, 0, 1)) * lever) >>> 4;
    second = int'(word[28:16]) + mean16(mask, offsets, 2, 3) - mean16(mask, offsets, 4, 5);
    return {road, stamp, mask, strength, 16'(position), 14'(slope), 13'(second)};
  endfunction

  // OUTPUT MONITOR
  typedef struct {
    int          due;
    logic [70:0] data;
  } expect_t;

  expect_t pending [$];

  always @(negedge clk) begin
    if (rst_n) begin
      if (cand_sent !== cand_valid) fail("cand_sent differs from cand_valid");
      if (!cand_valid && cand_data !== '0) fail($sformatf("cand_data %h while not valid", cand_data));
      if (pending.size() > 0 && pending[0].due < cycle) begin
        fail($sformatf("candidate due in cycle %0d missing", pending[0].due));
        void'(pending.pop_front());
      end
      if (cand_valid) begin
        if (pending.size() == 0) begin
          fail("unexpected candidate");
        end else if (pending[0].due != cycle) begin
          fail($sformatf("candidate in cycle %0d, due in %0d", cycle, pending[0].due));
          void'(pending.pop_front());
        end else begin
          if (cand_data !== pending[0].data) begin
            fail($sformatf("cand_data %h, expected %h", cand_data, pending[0].data));
          end
          checked++;
          void'(pending.pop_front());
        end
      end
    end
  end

  // DRIVERS
  task automatic send(logic [9:0] road, logic [7:0] mask, logic [31:0] offsets);
    logic [31:0] masked;
    for (int p = 0; p < 8; p++) masked[4*p +: 4] = mask[p] ? offsets[4*p +: 4] : 4'h0;
    in_valid = 1'b1;
    in_road = road;
    in_stamp = 6'(road * 7);
    in_mask = mask;
    in_strength = 4'($countones(mask));
    in_offsets = masked;
    pending.push_back('{cycle + LATENCY, expected(road, in_stamp, mask, in_strength, masked)});
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // Ring-side access as the register block makes it: request held until the acknowledge.
  int ack_cycle;
  bit access_open = 1'b0;

  // The request stays up through the acknowledge cycle and is seen low from the next edge on.
  task automatic const_access(logic write, logic [9:0] road, logic [63:0] data, output logic [63:0] rdata,
                              output int cycles);
    int start = cycle;
    const_req = 1'b1;
    const_we = write;
    const_road = road;
    const_wdata = data;
    access_open = 1'b1;
    do @(negedge clk); while (!const_ack);
    rdata = const_rdata;
    cycles = cycle - start;
    ack_cycle = cycle;
    if (write) const_mirror[road] = data;
    @(negedge clk);
    const_req = 1'b0;
    access_open = 1'b0;
    // a repeated access would be acknowledged within these cycles
    repeat (4) @(negedge clk);
  endtask

  always @(negedge clk) begin
    if (const_ack && !access_open) fail("acknowledge without a request");
  end

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [7:0] random_mask();
    logic [7:0] mask;
    int drop_precision = $urandom_range(0, 4);
    mask = 8'hff;
    if (drop_precision < 4) mask[drop_precision < 2 ? drop_precision : drop_precision + 4] = 1'b0;
    for (int p = 2; p < 6; p++) if ($urandom_range(0, 3) == 0) mask[p] = 1'b0;
    return mask;
  endfunction

  logic [63:0] word;
  int          wait_cycles;
  int          stream_end;

  initial begin
    for (int r = 0; r < 1024; r++) const_mirror[r] = '0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // CLEAR AFTER RESET
    // A request during the clear must wait for it.
    const_req = 1'b1;
    const_we = 1'b1;
    const_road = 10'd5;
    const_wdata = 64'hdead_beef_dead_beef;
    access_open = 1'b1;
    repeat (300) begin
      @(negedge clk);
      if (const_ack && !const_clear_done) fail("constant access served during the clear");
      if (const_ack) break;
    end
    @(negedge clk);
    const_req = 1'b0;
    access_open = 1'b0;
    if (!const_clear_done) fail("clear not done after 300 cycles");
    const_mirror[5] = 64'hdead_beef_dead_beef;
    $display("clear done by cycle %0d", cycle);
    for (int r = 0; r < 1024; r += 37) begin
      const_access(1'b0, 10'(r), '0, word, wait_cycles);
      if (word !== const_mirror[r]) fail($sformatf("road %0d reads %h after clear, expected %h", r, word, const_mirror[r]));
    end

    // KNOWN SLOPES
    // Road 100: base position 1600, second base 400, inverse levers 64 (all), 96 (inner3), 80 (outer3).
    const_access(1'b1, 10'd100, {8'h00, 8'd80, 8'd96, 8'd64, 16'd400, 16'd1600}, word, wait_cycles);
    repeat (2) @(negedge clk);
    send(10'd100, 8'hff, 32'hba87_5532);
    // offsets 2, 3, 10, 11 in the precision planes: means 40 and 168, slope 128 * 64 / 16
    pending[0].data[42:27] = 16'd1704;
    pending[0].data[26:13] = 14'd512;
    pending[0].data[12:0] = 13'd360;
    repeat (LATENCY + 1) @(negedge clk);
    send(10'd100, 8'hfd, 32'hba87_5502);
    // plane 1 missing: means 32 and 168, slope 136 * 96 / 16, position 1600 + (23 * 85) >> 4
    pending[0].data[42:27] = 16'd1722;
    pending[0].data[26:13] = 14'd816;
    repeat (LATENCY + 1) @(negedge clk);
    send(10'd100, 8'hbf, 32'hb087_5532);
    // plane 6 missing: means 40 and 176, slope 136 * 80 / 16
    pending[0].data[42:27] = 16'd1685;
    pending[0].data[26:13] = 14'd680;
    repeat (LATENCY + 1) @(negedge clk);
    send(10'd100, 8'hff, 32'h2355_55bc);
    // falling track 12, 11, 3, 2: slope -144 * 64 / 16 = -576
    pending[0].data[26:13] = 14'(-576);
    repeat (LATENCY + 1) @(negedge clk);
    send(10'd100, 8'hff, 32'hdc55_5510);
    // two equal plane pairs 0, 1 and 12, 13: the slope must not cancel, 192 * 64 / 16
    pending[0].data[26:13] = 14'd768;
    repeat (LATENCY + 1) @(negedge clk);
    if (checked != 5) fail($sformatf("%0d known-slope candidates checked, expected 5", checked));

    // RANDOM CONSTANTS AND CANDIDATES
    for (int i = 0; i < 64; i++) begin
      const_access(1'b1, 10'($urandom_range(0, 1023)), random_word(), word, wait_cycles);
    end
    for (int i = 0; i < 400; i++) begin
      send(10'($urandom_range(0, 1023)), random_mask(), $urandom());
      if ($urandom_range(0, 3) == 0) @(negedge clk);
    end
    repeat (LATENCY + 1) @(negedge clk);

    // CONSTANT WRITE AGAINST FITTER READS
    // A stream on macro 2 holds off a write to macro 2, while a write to macro 1 goes at once.
    // The write is granted in the cycle after the last read and acknowledged three cycles later.
    const_access(1'b1, 10'd6, 64'h1111_2222_3333_4444, word, wait_cycles);
    fork
      begin
        for (int i = 0; i < 20; i++) send(10'd6, 8'hff, 32'h1234_5678);
        stream_end = cycle;
      end
      begin
        repeat (2) @(negedge clk);
        const_access(1'b1, 10'd9, 64'h0a0a_0b0b_0c0c_0d0d, word, wait_cycles);
        if (wait_cycles != 3) fail($sformatf("write to an idle macro took %0d cycles", wait_cycles));
        const_access(1'b1, 10'd10, 64'h0101_0202_0303_0404, word, wait_cycles);
      end
    join
    if (ack_cycle != stream_end + 3) fail($sformatf("write to the busy macro acknowledged in cycle %0d, stream ended in %0d", ack_cycle, stream_end));
    // The road being read is rewritten between two reads of it: the first read sees the old word.
    fork
      send(10'd6, 8'hff, 32'h1234_5678);
      begin
        const_access(1'b1, 10'd6, 64'h00ff_00ff_00ff_00ff, word, wait_cycles);
      end
    join
    send(10'd6, 8'hff, 32'h1234_5678);
    repeat (LATENCY + 1) @(negedge clk);
    for (int r = 0; r < 16; r++) begin
      const_access(1'b0, 10'(r), '0, word, wait_cycles);
      if (word !== const_mirror[r]) fail($sformatf("road %0d reads %h, expected %h", r, word, const_mirror[r]));
    end

    if (pending.size() != 0) fail($sformatf("%0d candidates never left", pending.size()));
    $display("back_fitter_tb: %0d candidates checked, %0d errors", checked, errors);
    if (errors != 0) $fatal(1, "back_fitter_tb FAILED");
    $display("back_fitter_tb PASSED");
    $finish;
  end

endmodule
