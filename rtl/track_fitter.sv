// Road constants lookup and track fit of each collected candidate.
module track_fitter
  import eure_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [9:0]  in_road,
  input  logic [5:0]  in_stamp,
  input  logic [7:0]  in_mask,
  input  logic [3:0]  in_strength,
  input  logic [31:0] in_offsets,
  input  logic        const_req,
  input  logic        const_we,
  input  logic [9:0]  const_road,
  input  logic [63:0] const_wdata,
  output logic        const_ack,
  output logic [63:0] const_rdata,
  output logic        const_clear_done,
  output logic        cand_valid,
  output logic [70:0] cand_data,
  output logic        cand_sent
);

  localparam int MACROS = 4;
  localparam logic [7:0] LAST_WORD = 8'(CONST_WORDS - 1);

  // candidate fields carried along the pipeline
  typedef struct packed {
    logic [9:0] road;
    logic [5:0] stamp;
    logic [7:0] mask;
    logic [3:0] strength;
  } head_t;

  // constant word fields used by the fit, with the inverse lever arm already chosen
  typedef struct packed {
    logic [7:0]  inv_lever;
    logic [12:0] base_second;
    logic [15:0] base_pos;
  } const_t;

  // mean of up to four offsets in 1/16 strip, using the reciprocal table 256, 128, 85, 64
  // Offsets are four bits, so a sum over n planes never exceeds 15n and every mean fits 8 bits.
  function automatic logic [7:0] mean16(logic [5:0] sum, logic [2:0] count);
    logic [7:0] third;
    logic [7:0] mean;
    third = 8'(({6'd0, sum} * 12'd85) >> 4);
    case (count)
      3'd1:    mean = {sum[3:0], 4'b0000};
      3'd2:    mean = {sum[4:0], 3'b000};
      3'd3:    mean = third;
      3'd4:    mean = {sum[5:0], 2'b00};
      default: mean = '0;
    endcase
    return mean;
  endfunction

  // CLEAR AFTER RESET
  logic       clearing;
  logic [7:0] clear_address;
  logic       clear_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      clear_last <= 1'b0;
      const_clear_done <= 1'b0;
    end else begin
      if (clear_address == LAST_WORD) begin
        clearing <= 1'b0;
      end
      if (clearing) begin
        clear_address <= clear_address + 8'd1;
      end
      clear_last <= clearing && (clear_address == LAST_WORD);
      if (clear_last) begin
        const_clear_done <= 1'b1;
      end
    end
  end

  // MACRO PORT SHARING
  // The fitter reads a macro in every cycle it has a candidate for it. A constant access waits
  // for a cycle in which its macro is free, and a new one starts only after the last is acknowledged.
  logic [MACROS-1:0] fit_read;
  logic [MACROS-1:0] const_hit;
  logic              const_busy;
  logic              const_start;
  logic [MACROS-1:0] const_grant;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      fit_read[m] = in_valid && (in_road[1:0] == 2'(m));
      const_hit[m] = const_road[1:0] == 2'(m);
    end
  end

  assign const_start = const_req && !const_busy && const_clear_done && ((fit_read & const_hit) == '0);
  assign const_grant = const_start ? const_hit : '0;

  // No candidate comes before the clear has ended, since no hit is taken before then.
  after_clear: assert property (@(posedge clk) disable iff (!rst_n) !in_valid || const_clear_done);

  // MACRO INPUT REGISTERS
  logic [MACROS-1:0] macro_ce;
  logic [MACROS-1:0] macro_we;
  logic [7:0]        macro_addr [MACROS];
  logic [63:0]       macro_wdata;              // one write at a time, shared by the four macros
  logic [63:0]       macro_rdata [MACROS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= '0;
      macro_we <= '0;
      macro_wdata <= '0;
      for (int m = 0; m < MACROS; m++) begin
        macro_addr[m] <= '0;
      end
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        macro_ce[m] <= clearing || fit_read[m] || const_grant[m];
        macro_we[m] <= clearing || (const_grant[m] && const_we);
        if (clearing) begin
          macro_addr[m] <= clear_address;
        end else if (fit_read[m]) begin
          macro_addr[m] <= in_road[9:2];
        end else if (const_grant[m]) begin
          macro_addr[m] <= const_road[9:2];
        end
      end
      // Loaded while a write waits, so the grant is not on this path. The macro has taken the
      // previous word by then, because a new request starts only after the acknowledge.
      if (const_req && const_we && !const_busy && const_clear_done) begin
        macro_wdata <= const_wdata;
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_const u_sram_const (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce[m]),
      .we      (macro_we[m]),
      .addr    (macro_addr[m]),
      .wdata   (macro_wdata),
      .rdata   (macro_rdata[m])
    );
  end

  // CONSTANT ACCESS RESULT
  // Issued at one edge, performed by the macro at the next, captured and acknowledged at the third.
  logic       access_valid;
  logic       access_read;
  logic [1:0] access_macro;
  logic       result_valid;
  logic       result_read;
  logic [1:0] result_macro;

  assign const_busy = access_valid || result_valid || const_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_read <= 1'b0;
      access_macro <= '0;
      result_valid <= 1'b0;
      result_read <= 1'b0;
      result_macro <= '0;
      const_ack <= 1'b0;
      const_rdata <= '0;
    end else begin
      access_valid <= const_start;
      access_read <= !const_we;
      access_macro <= const_road[1:0];
      result_valid <= access_valid;
      result_read <= access_read;
      result_macro <= access_macro;
      const_ack <= result_valid;
      if (result_valid && result_read) begin
        const_rdata <= macro_rdata[result_macro];
      end
    end
  end

  // STAGE A: CANDIDATE
  // Issued with the macro read, straight from the collector.
  head_t       a_head;
  logic        a_valid;
  logic [31:0] a_offsets;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_head <= '0;
      a_offsets <= '0;
    end else begin
      a_valid <= in_valid;
      if (in_valid) begin
        a_head.road <= in_road;
        a_head.stamp <= in_stamp;
        a_head.mask <= in_mask;
        a_head.strength <= in_strength;
        a_offsets <= in_offsets;
      end
    end
  end

  // STAGE B: SUMS OF OFFSETS
  // Offsets outside the mask are zero, so plain sums serve.
  head_t      b_head;
  logic       b_valid;
  logic [5:0] b_sum_prec;
  logic [4:0] b_sum_inner;
  logic [4:0] b_sum_outer;
  logic [4:0] b_sum_u;
  logic [4:0] b_sum_v;

  function automatic logic [4:0] pair_sum(logic [31:0] offsets, int plane);
    return {1'b0, offsets[4*plane +: 4]} + {1'b0, offsets[4*plane+4 +: 4]};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_head <= '0;
      b_sum_prec <= '0;
      b_sum_inner <= '0;
      b_sum_outer <= '0;
      b_sum_u <= '0;
      b_sum_v <= '0;
    end else begin
      b_valid <= a_valid;
      if (a_valid) begin
        b_head <= a_head;
        b_sum_prec <= {1'b0, pair_sum(a_offsets, 0)} + {1'b0, pair_sum(a_offsets, 6)};
        b_sum_inner <= pair_sum(a_offsets, 0);
        b_sum_outer <= pair_sum(a_offsets, 6);
        b_sum_u <= pair_sum(a_offsets, 2);
        b_sum_v <= pair_sum(a_offsets, 4);
      end
    end
  end

  // STAGE C: MEANS AND CONSTANTS CAPTURE
  // The lever arm is chosen on the way in, so the product starts straight from a register.
  head_t       c_head;
  logic        c_valid;
  const_t      c_const;
  logic [7:0]  c_mean_prec;
  logic signed [8:0] c_slope_diff;  // outer mean less inner mean
  logic [8:0]  c_second_diff;    // U mean less V mean, signed
  logic [1:0]  count_inner;
  logic [1:0]  count_outer;
  logic [1:0]  count_u;
  logic [1:0]  count_v;
  logic [2:0]  count_prec;
  logic [7:0]  b_inv_lever;

  function automatic logic [1:0] pair_count(logic [7:0] mask, int plane);
    return {1'b0, mask[plane]} + {1'b0, mask[plane+1]};
  endfunction

  assign count_inner = pair_count(b_head.mask, 0);
  assign count_outer = pair_count(b_head.mask, 6);
  assign count_u = pair_count(b_head.mask, 2);
  assign count_v = pair_count(b_head.mask, 4);
  assign count_prec = {1'b0, count_inner} + {1'b0, count_outer};

  // all four precision planes, plane 0 or 1 missing, else plane 6 or 7 missing
  always_comb begin
    if (count_inner != 2'd2) begin
      b_inv_lever = macro_rdata[b_head.road[1:0]][47:40];
    end else if (count_outer != 2'd2) begin
      b_inv_lever = macro_rdata[b_head.road[1:0]][55:48];
    end else begin
      b_inv_lever = macro_rdata[b_head.road[1:0]][39:32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_head <= '0;
      c_const <= '0;
      c_mean_prec <= '0;
      c_slope_diff <= '0;
      c_second_diff <= '0;
    end else begin
      c_valid <= b_valid;
      if (b_valid) begin
        c_head <= b_head;
        c_const.inv_lever <= b_inv_lever;
        c_const.base_second <= macro_rdata[b_head.road[1:0]][28:16];
        c_const.base_pos <= macro_rdata[b_head.road[1:0]][15:0];
        c_mean_prec <= mean16(b_sum_prec, count_prec);
        c_slope_diff <= {1'b0, mean16({1'b0, b_sum_outer}, {1'b0, count_outer})} - {1'b0, mean16({1'b0, b_sum_inner}, {1'b0, count_inner})};
        c_second_diff <= {1'b0, mean16({1'b0, b_sum_u}, {1'b0, count_u})} - {1'b0, mean16({1'b0, b_sum_v}, {1'b0, count_v})};
      end
    end
  end

  // OUTPUT REGISTER
  logic signed [8:0]  lever_signed;
  logic signed [17:0] product;
  logic [15:0] position;
  logic [13:0] slope;
  logic [12:0] second;

  assign lever_signed = {1'b0, c_const.inv_lever};
  assign product = c_slope_diff * lever_signed;
  assign slope = 14'(product >>> 4);
  assign position = c_const.base_pos + {8'd0, c_mean_prec};
  assign second = c_const.base_second + {{4{c_second_diff[8]}}, c_second_diff};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_data <= '0;
    end else begin
      cand_valid <= c_valid;
      if (c_valid) begin
        cand_data <= {c_head.road, c_head.stamp, c_head.mask, c_head.strength, position, slope, second};
      end else begin
        cand_data <= '0;
      end
    end
  end

  assign cand_sent = cand_valid;

endmodule
