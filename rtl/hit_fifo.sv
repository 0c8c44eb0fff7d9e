// Asynchronous hit FIFO between a lane clock and the core clock.
module hit_fifo
  import eure_pkg::*;
(
  // write side, lane clock
  input  logic wr_clk,
  input  logic wr_rst_n,        // lane reset in wr_clk
  input  logic wr_en,
  input  hit_t wr_data,
  output logic wr_full,
  output logic wr_ready,        // read side is out of lane reset

  // read side, core clock
  input  logic clk,
  input  logic rst_n,           // core reset
  input  logic lane_rst_n,      // lane reset in clk
  input  logic core_ready,
  output logic fifo_valid,
  output hit_t fifo_hit,
  input  logic fifo_pop,
  output logic drain_drop,
  output logic [BANKS-1:0] pending_banks  // banks of the written entries not yet read, a cycle old
);

  localparam int DEPTH = 8;

  // STORAGE
  hit_t       slot [DEPTH];
  logic [3:0] wr_bin;
  logic [3:0] wr_gray;
  logic [3:0] rd_bin;
  logic [3:0] rd_gray;
  logic [3:0] rd_gray_wr;        // read pointer seen in wr_clk
  logic [3:0] wr_gray_rd;        // write pointer seen in clk
  logic       rd_ready;
  logic       rd_ready_wr;

  // WRITE SIDE
  logic [3:0] wr_bin_next;

  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      slot[wr_bin[2:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end
    else if (wr_en) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  sync_cell #(.WIDTH(4)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_wr)
  );

  sync_cell #(.WIDTH(1)) u_ready_sync (
    .clk (wr_clk),
    .d   (rd_ready),
    .q   (rd_ready_wr)
  );

  assign wr_full = (wr_gray == {~rd_gray_wr[3:2], rd_gray_wr[1:0]});
  assign wr_ready = rd_ready_wr;

  // READ SIDE
  logic       empty;
  logic       draining;
  logic       load;
  logic       advance;
  logic [3:0] rd_bin_next;

  sync_cell #(.WIDTH(4)) u_wr_gray_sync (
    .clk (clk),
    .d   (wr_gray),
    .q   (wr_gray_rd)
  );

  assign empty = (rd_gray == wr_gray_rd);
  assign draining = !core_ready || !rst_n;
  assign load = !fifo_valid || fifo_pop;
  assign advance = !empty && (draining || load);
  assign rd_bin_next = rd_bin + 4'd1;

  // The read pointer follows the lane reset alone. A core reset leaves it running,
  // and the read side discards entries until the core is ready again.
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      rd_ready <= 1'b0;
    end
    else begin
      rd_ready <= 1'b1;
      if (advance) begin
        rd_bin <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!lane_rst_n || draining) begin
      fifo_valid <= 1'b0;
    end
    else if (load) begin
      fifo_valid <= !empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!lane_rst_n || draining) begin
      fifo_hit <= '0;
    end
    else if (load && !empty) begin
      fifo_hit <= slot[rd_bin[2:0]];
    end
  end

  // PENDING BANKS
  // Only entries that the synchronized write pointer shows written take part, and the
  // others are masked before the OR, so a slot being written never reaches the register.
  // The slot to register path is bounded in the constraints like the output word.
  logic [3:0]       wr_bin_rd;
  logic [3:0]       written_count;
  logic [DEPTH-1:0] written;
  logic [BANKS-1:0] upper_now;
  logic             wraps_now;
  logic [BANKS-1:0] banks_now;

  assign wr_bin_rd = {wr_gray_rd[3],
                      ^wr_gray_rd[3:2],
                      ^wr_gray_rd[3:1],
                      ^wr_gray_rd[3:0]};
  assign written_count = wr_bin_rd - rd_bin;

  always_comb begin
    upper_now = '0;
    wraps_now = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      written[i] = {1'b0, 3'(i) - rd_bin[2:0]} < written_count;
      if (written[i]) begin
        upper_now = upper_now | upper_bank(slot[i].strip);
        wraps_now = wraps_now || lower_wraps(slot[i].strip);
      end
    end
  end

  assign banks_now = upper_now | lower_banks(upper_now, wraps_now);

  always_ff @(posedge clk) begin
    if (!lane_rst_n || draining) begin
      pending_banks <= '0;
    end
    else begin
      pending_banks <= banks_now;
    end
  end

  // discards after the core reset has ended
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      drain_drop <= 1'b0;
    end
    else begin
      drain_drop <= !empty && !core_ready && rst_n;
    end
  end

  // CHECKS
  always_ff @(posedge wr_clk) begin
    if (wr_rst_n) begin
      assert (!wr_en || (!wr_full && wr_ready));
    end
  end

endmodule
