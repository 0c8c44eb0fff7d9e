`timescale 1ps/1fs
module reset_x_tb;

  // CLOCKS
  localparam realtime CORE_HALF = 470.588;
  localparam realtime LANE_HALF = 1250.0;
  localparam realtime RING_HALF = 5000.0;
  localparam int      SETTLE    = 8;        // cycles of a clock between reset assertion and checking

  logic       core_clk = 1'b0;
  logic [3:0] rx_clk   = '0;
  logic       ring_clk = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // The lanes start at unrelated phases, as they do at the pins.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(311.0 * lane + 97.0);
      forever #(LANE_HALF) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // IDLE INPUTS
  // Every lane word is invalid with a correct frame bit, which is 1 around the rising
  // edge and 0 around the falling edge, changing a quarter period after each edge.
  logic [3:0] lane_frame = '0;
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_frame
    always @(posedge rx_clk[lane]) lane_frame[lane] <= #(LANE_HALF / 2) 1'b0;
    always @(negedge rx_clk[lane]) lane_frame[lane] <= #(LANE_HALF / 2) 1'b1;
  end

  logic tim_strobe = 1'b0;
  int   core_cycle = 0;
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    tim_strobe <= #100 (core_cycle % 28 == 27);
  end

  // DESIGN
  // Every reset is asserted from the start, as at power-up.
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [3:0]  rst_rx_n   = '0;
  logic        cand_valid;
  logic [70:0] cand_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  wire  [15:0] scan_out;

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
    .lane0_data     (20'b0),
    .lane1_data     (20'b0),
    .lane2_data     (20'b0),
    .lane3_data     (20'b0),
    .lane0_frame    (lane_frame[0]),
    .lane1_frame    (lane_frame[1]),
    .lane2_frame    (lane_frame[2]),
    .lane3_frame    (lane_frame[3]),
    .ring_clk       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (8'b0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .tim_strobe     (tim_strobe),
    .tim_bcr        (1'b0),
    .tim_enable     (1'b1),
    .cand_valid     (cand_valid),
    .cand_data      (cand_data),
    .scan_en        (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out)
  );

  // CHECKS
  // Outputs are registered, so they are sampled on the falling edge of their clock.
  // Checking of a domain starts SETTLE cycles into its first reset.
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int ring_data_unknown = 0;
  int errors = 0;

  always @(negedge core_clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(cand_valid) || (cand_valid === 1'b0 && cand_data !== '0)) begin
        errors++;
        if (errors <= 10)
          $error("RESETX core cycle %0d: cand_valid %b cand_data %h", core_cycle, cand_valid, cand_data);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown(ring_out_data))
        ring_data_unknown++;
      if ($isunknown(ring_out_valid)) begin
        errors++;
        if (errors <= 10)
          $error("RESETX ring at %0.1f ns: ring_out_valid %b", $realtime / 1000.0, ring_out_valid);
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic lane_cycles(int lane, int count);
    repeat (count) @(posedge rx_clk[lane]);
  endtask

  // SEQUENCE
  initial begin
    // All resets together, released one domain at a time.
    fork
      begin core_cycles(SETTLE); core_checked = 1'b1; end
      begin ring_cycles(SETTLE); ring_checked = 1'b1; end
    join
    ring_cycles(10);
    for (int lane = 0; lane < 4; lane++) begin
      rst_rx_n[lane] = 1'b1;
      #(730.0);
    end
    ring_cycles(2);
    rst_ring_n = 1'b1;
    #(3333.0);
    rst_core_n = 1'b1;
    core_cycles(900);

    // Core reset alone.
    rst_core_n = 1'b0;
    core_cycles(12);
    rst_core_n = 1'b1;
    core_cycles(700);

    // Ring reset alone.
    rst_ring_n = 1'b0;
    ring_cycles(6);
    rst_ring_n = 1'b1;
    ring_cycles(20);

    // Each lane reset alone.
    for (int lane = 0; lane < 4; lane++) begin
      rst_rx_n[lane] = 1'b0;
      lane_cycles(lane, 6);
      rst_rx_n[lane] = 1'b1;
      core_cycles(60);
    end
    core_cycles(200);

    if (core_samples < 1000 || ring_samples < 50)
      $error("RESETX too few samples: core %0d ring %0d", core_samples, ring_samples);
    if (errors == 0 && core_samples >= 1000 && ring_samples >= 50)
      $display("RESETX PASS core samples %0d ring samples %0d ring_out_data unknown %0d",
               core_samples, ring_samples, ring_data_unknown);
    else
      $display("RESETX FAIL errors %0d core samples %0d ring samples %0d", errors, core_samples, ring_samples);
    $finish;
  end

endmodule
