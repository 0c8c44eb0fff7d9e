// Lane receiver: double-edge capture, pair frame check and hit FIFO writes.
module lane_rx
  import eure_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rst_n,                 // lane reset in rx_clk
  input  logic [19:0] lane_data,
  input  logic        lane_frame,

  // hit FIFO write ports: 0 = rising-edge plane, 1 = falling-edge plane
  output logic [1:0]  fifo_write,
  output hit_t [1:0]  fifo_data,
  input  logic [1:0]  fifo_full,
  input  logic [1:0]  fifo_ready,

  // error counters, Gray coded
  output logic [7:0]  frame_errors_gray,
  output logic [7:0]  fifo_overflows_gray
);

  // CAPTURE
  // The capture flops carry no reset, so that every one of the 42 has the same
  // single-flop path from its pin. Nothing is written while the lane is in reset.
  logic [19:0] rise_data;
  logic        rise_frame;
  logic [19:0] fall_data;
  logic        fall_frame;

  always_ff @(posedge rx_clk) begin
    rise_data <= lane_data;
    rise_frame <= lane_frame;
  end

  always_ff @(negedge rx_clk) begin
    fall_data <= lane_data;
    fall_frame <= lane_frame;
  end

  // PAIR CHECK AND WRITE
  logic       pair_ok;
  logic [1:0] word_valid;
  logic [1:0] wanted;
  logic [1:0] overflow;

  assign pair_ok = rise_frame && !fall_frame;
  assign word_valid = {fall_data[19], rise_data[19]};
  assign wanted = (rst_n && pair_ok) ? word_valid : 2'b00;
  assign fifo_write = wanted & fifo_ready & ~fifo_full;
  assign overflow = wanted & fifo_ready & fifo_full;
  assign fifo_data[0] = rise_data[18:0];
  assign fifo_data[1] = fall_data[18:0];

  // EVENT REGISTERS
  logic       frame_error_q;
  logic [1:0] overflow_q;

  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      frame_error_q <= 1'b0;
      overflow_q <= 2'b00;
    end
    else begin
      frame_error_q <= !pair_ok;
      overflow_q <= overflow;
    end
  end

  // COUNTERS
  logic [7:0] frame_errors;
  logic [7:0] frame_errors_next;
  logic [7:0] fifo_overflows;
  logic [7:0] fifo_overflows_next;
  logic [8:0] overflow_sum;

  assign frame_errors_next = (frame_errors == 8'hff) ? frame_errors : frame_errors + 8'd1;
  assign overflow_sum = {1'b0, fifo_overflows} + {8'd0, overflow_q[0]} + {8'd0, overflow_q[1]};
  assign fifo_overflows_next = overflow_sum[8] ? 8'hff : overflow_sum[7:0];

  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      frame_errors <= '0;
      frame_errors_gray <= '0;
    end
    else if (frame_error_q) begin
      frame_errors <= frame_errors_next;
      frame_errors_gray <= frame_errors_next ^ (frame_errors_next >> 1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      fifo_overflows <= '0;
    end
    else begin
      fifo_overflows <= fifo_overflows_next;
    end
  end

  // Two words of one pair can overflow together. The Gray copy steps by one count
  // per cycle behind the binary count, so that the core never samples two changing bits.
  logic [7:0] overflows_shown;
  logic [7:0] overflows_shown_next;

  assign overflows_shown_next = overflows_shown + 8'd1;

  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      overflows_shown <= '0;
      fifo_overflows_gray <= '0;
    end
    else if (overflows_shown != fifo_overflows) begin
      overflows_shown <= overflows_shown_next;
      fifo_overflows_gray <= overflows_shown_next ^ (overflows_shown_next >> 1);
    end
  end

endmodule
