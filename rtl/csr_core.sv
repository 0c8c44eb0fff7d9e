// Configuration, status counters, crossing numbers and ring access in the core clock.
module csr_core
  import eure_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_rst_n,           // ring reset in clk

  // timing block
  input  logic             tim_strobe,
  input  logic             tim_bcr,
  input  logic             tim_enable,

  // core state
  output logic             core_ready,
  output logic [5:0]       ref6,
  output logic [5:0]       ref6_prev,
  output logic [7:0]       age_ref,
  output cycle_t           cycle_now,
  output logic [1:0]       window_m1,
  output logic             tim_enable_q,

  // counter events
  input  logic [7:0]       stamp_drop,
  input  logic [7:0]       hit_accepted,
  input  logic [7:0]       drain_drop,
  input  logic [15:0][3:0] updates_written,
  input  logic [15:0][3:0] aged_drops,
  input  logic             cand_sent,
  input  logic             cand_discarded,
  input  logic [47:0]      cand_dropped,       // held, next and waiting drops
  input  logic             banks_clear_done,
  input  logic             const_clear_done,

  // lane counters, Gray coded in the lane clocks
  input  logic [3:0][7:0]  frame_errors_gray,
  input  logic [3:0][7:0]  fifo_overflows_gray,

  // constant access
  output logic             const_req,
  output logic             const_we,
  output logic [9:0]       const_road,
  output logic [63:0]      const_wdata,
  input  logic             const_ack,
  input  logic [63:0]      const_rdata,

  // ring handshake
  input  logic             req_toggle,
  input  logic [7:0]       req_command,
  input  logic [15:0]      req_address,
  input  logic [63:0]      req_wdata,
  output logic             ack_toggle,
  output logic [7:0]       ack_status,
  output logic [63:0]      ack_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4555_4d31;

  localparam logic [7:0] CMD_REG_WRITE   = 8'h01;
  localparam logic [7:0] CMD_REG_READ    = 8'h02;
  localparam logic [7:0] CMD_CONST_WRITE = 8'h03;
  localparam logic [7:0] CMD_CONST_READ  = 8'h04;

  localparam logic [7:0] STATUS_OK        = 8'h00;
  localparam logic [7:0] STATUS_NOT_READY = 8'h01;
  localparam logic [7:0] STATUS_BAD       = 8'h02;

  function automatic logic [15:0] add_saturate16(logic [15:0] count, logic [7:0] amount);
    logic [16:0] sum;
    sum = {1'b0, count} + {9'd0, amount};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  function automatic logic [4:0] count_ones16(logic [15:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) begin
      total = total + {4'd0, bits[i]};
    end
    return total;
  endfunction

  function automatic logic [7:0] gray_to_binary(logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // TIMING INPUTS
  logic tim_strobe_q;
  logic tim_bcr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tim_strobe_q <= 1'b0;
      tim_bcr_q <= 1'b0;
      tim_enable_q <= 1'b0;
    end
    else begin
      tim_strobe_q <= tim_strobe;
      tim_bcr_q <= tim_bcr;
      tim_enable_q <= tim_enable;
    end
  end

  // CROSSING NUMBERS
  logic [5:0] bcr_latency;
  logic       bcr_armed;
  logic [5:0] bcr_count;

  // Strobes are ignored until the post-reset clear has ended. The cleared bytes hold
  // age 6, and strobes during the clear would bring them back into reach.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref6 <= '0;
      ref6_prev <= '0;
      age_ref <= '0;
      bcr_armed <= 1'b0;
      bcr_count <= '0;
    end
    else if (tim_strobe_q && core_ready) begin
      ref6_prev <= ref6;
      age_ref <= age_ref + 8'd1;

      if (tim_bcr_q) begin
        bcr_count <= bcr_latency;
        bcr_armed <= (bcr_latency != 6'd0);
        ref6 <= (bcr_latency == 6'd0) ? 6'd0 : ref6 + 6'd1;
      end
      else if (bcr_armed && bcr_count == 6'd1) begin
        bcr_armed <= 1'b0;
        ref6 <= 6'd0;
      end
      else begin
        bcr_count <= bcr_count - 6'd1;
        ref6 <= ref6 + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_now <= '0;
    end
    else begin
      cycle_now <= cycle_now + 1'b1;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end
    else if (banks_clear_done && const_clear_done) begin
      core_ready <= 1'b1;
    end
  end

  // EVENT INPUT REGISTERS
  logic [7:0]       stamp_drop_q;
  logic [7:0]       hit_accepted_q;
  logic [7:0]       drain_drop_q;
  logic [15:0][3:0] updates_written_q;
  logic [15:0][3:0] aged_drops_q;
  logic             cand_sent_q;
  logic             cand_discarded_q;
  logic [47:0]      cand_dropped_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_drop_q <= '0;
      hit_accepted_q <= '0;
      drain_drop_q <= '0;
      updates_written_q <= '0;
      aged_drops_q <= '0;
      cand_sent_q <= 1'b0;
      cand_discarded_q <= 1'b0;
      cand_dropped_q <= '0;
    end
    else begin
      stamp_drop_q <= stamp_drop;
      hit_accepted_q <= hit_accepted;
      drain_drop_q <= drain_drop;
      updates_written_q <= updates_written;
      aged_drops_q <= aged_drops;
      cand_sent_q <= cand_sent;
      cand_discarded_q <= cand_discarded;
      cand_dropped_q <= cand_dropped;
    end
  end

  // EVENT SUMS
  // The per-bank byte counts are added in two registered steps of four banks each.
  logic [3:0][5:0] updates_part;
  logic [3:0][5:0] aged_part;
  logic [7:0]      updates_total;
  logic [7:0]      aged_total;
  logic [3:0]      hits_count;
  logic [3:0]      drains_count;
  logic [5:0]      dropped_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      updates_part <= '0;
      aged_part <= '0;
      hits_count <= '0;
      drains_count <= '0;
      dropped_count <= '0;
    end
    else begin
      for (int g = 0; g < 4; g++) begin
        updates_part[g] <= 6'(updates_written_q[4*g]) + 6'(updates_written_q[4*g+1]) + 6'(updates_written_q[4*g+2]) + 6'(updates_written_q[4*g+3]);
        aged_part[g] <= 6'(aged_drops_q[4*g]) + 6'(aged_drops_q[4*g+1]) + 6'(aged_drops_q[4*g+2]) + 6'(aged_drops_q[4*g+3]);
      end
      hits_count <= 4'(count_ones16({8'd0, hit_accepted_q}));
      drains_count <= 4'(count_ones16({8'd0, drain_drop_q}));
      dropped_count <= 6'(count_ones16(cand_dropped_q[15:0])) + 6'(count_ones16(cand_dropped_q[31:16]))
                       + 6'(count_ones16(cand_dropped_q[47:32]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      updates_total <= '0;
      aged_total <= '0;
    end
    else begin
      updates_total <= 8'(updates_part[0]) + 8'(updates_part[1]) + 8'(updates_part[2]) + 8'(updates_part[3]);
      aged_total <= 8'(aged_part[0]) + 8'(aged_part[1]) + 8'(aged_part[2]) + 8'(aged_part[3]);
    end
  end

  // COUNTERS
  logic [7:0][15:0] stamp_drops;
  logic [31:0]      hits_accepted;
  logic [31:0]      updates_count;
  logic [15:0]      aged_count;
  logic [31:0]      cands_sent;
  logic [15:0]      cands_discarded;
  logic [15:0]      drain_count;
  logic [15:0]      cands_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_drops <= '0;
      hits_accepted <= '0;
      updates_count <= '0;
      aged_count <= '0;
      cands_sent <= '0;
      cands_discarded <= '0;
      drain_count <= '0;
      cands_dropped <= '0;
    end
    else begin
      for (int p = 0; p < PLANES; p++) begin
        stamp_drops[p] <= add_saturate16(stamp_drops[p], {7'd0, stamp_drop_q[p]});
      end
      hits_accepted <= hits_accepted + {28'd0, hits_count};
      updates_count <= updates_count + {24'd0, updates_total};
      aged_count <= add_saturate16(aged_count, aged_total);
      cands_sent <= cands_sent + {31'd0, cand_sent_q};
      cands_discarded <= add_saturate16(cands_discarded, {7'd0, cand_discarded_q});
      drain_count <= add_saturate16(drain_count, {4'd0, drains_count});
      cands_dropped <= add_saturate16(cands_dropped, {2'd0, dropped_count});
    end
  end

  // LANE COUNTERS
  logic [3:0][7:0] frame_errors_sync;
  logic [3:0][7:0] fifo_overflows_sync;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    sync_cell #(.WIDTH(8)) u_frame_sync (
      .clk (clk),
      .d   (frame_errors_gray[n]),
      .q   (frame_errors_sync[n])
    );

    sync_cell #(.WIDTH(8)) u_overflow_sync (
      .clk (clk),
      .d   (fifo_overflows_gray[n]),
      .q   (fifo_overflows_sync[n])
    );
  end

  // RING ACCESS
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_REGISTER,
    ACCESS_CONST,
    ACCESS_REPLY
  } access_t;

  access_t     access_state;
  logic        req_sync;
  logic        access_toggle;
  logic        ring_reset_seen;
  logic        access_cut;                 // the ring reset has met this access
  logic [7:0]  command;
  logic [15:0] address;
  logic [63:0] wdata;
  logic        reg_read;
  logic        reg_write;
  logic        reg_mapped;
  logic [31:0] reg_value;
  logic        may_start;
  logic        is_reg_read;
  logic        is_reg_write;
  logic        is_mapped;
  logic        is_const;

  sync_cell #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  assign may_start = core_ready && ring_rst_n;
  assign access_cut = ring_reset_seen || !ring_rst_n;
  assign is_reg_read = (command == CMD_REG_READ);
  assign is_reg_write = (command == CMD_REG_WRITE);
  assign is_mapped = (address[15:6] == 10'd0) && ((address[5:0] <= 6'h03) || (address[5:0] >= 6'h10 && address[5:0] <= 6'h26));
  assign is_const = (command == CMD_CONST_WRITE || command == CMD_CONST_READ) && (address[15:10] == 6'd0);

  // REGISTER READ
  // The register is chosen by a one-hot select decoded from the request address as it is
  // captured, so the read is a flat AND-OR of the sources and not an address decoder.
  localparam int SOURCES = 27;

  logic [SOURCES-1:0] read_select;
  logic [SOURCES-1:0] read_select_next;
  logic [31:0]        read_source [SOURCES];

  always_comb begin
    read_select_next = '0;
    case (req_address[5:0])
      6'h00: read_select_next[0] = 1'b1;
      6'h01: read_select_next[1] = 1'b1;
      6'h02: read_select_next[2] = 1'b1;
      6'h03: read_select_next[3] = 1'b1;
      6'h10, 6'h11, 6'h12, 6'h13: read_select_next[4 + 32'(req_address[1:0])] = 1'b1;
      6'h14, 6'h15, 6'h16, 6'h17: read_select_next[8 + 32'(req_address[1:0])] = 1'b1;
      6'h18, 6'h19, 6'h1a, 6'h1b, 6'h1c, 6'h1d, 6'h1e, 6'h1f: read_select_next[12 + 32'(req_address[2:0])] = 1'b1;
      6'h20, 6'h21, 6'h22, 6'h23, 6'h24, 6'h25, 6'h26: read_select_next[20 + 32'(req_address[2:0])] = 1'b1;
      default: read_select_next = '0;
    endcase
  end

  always_comb begin
    read_source[0] = ID_VALUE;
    read_source[1] = {18'd0, bcr_latency, 6'd0, window_m1};
    read_source[2] = {30'd0, tim_enable_q, core_ready};
    read_source[3] = {16'd0, age_ref, 2'd0, ref6};
    for (int n = 0; n < 4; n++) begin
      read_source[4+n] = {24'd0, gray_to_binary(frame_errors_sync[n])};
      read_source[8+n] = {24'd0, gray_to_binary(fifo_overflows_sync[n])};
    end
    for (int n = 0; n < 8; n++) begin
      read_source[12+n] = {16'd0, stamp_drops[n]};
    end
    read_source[20] = hits_accepted;
    read_source[21] = updates_count;
    read_source[22] = {16'd0, aged_count};
    read_source[23] = cands_sent;
    read_source[24] = {16'd0, cands_discarded};
    read_source[25] = {16'd0, drain_count};
    read_source[26] = {16'd0, cands_dropped};
  end

  always_comb begin
    reg_value = '0;
    for (int k = 0; k < SOURCES; k++) begin
      reg_value = reg_value | (read_source[k] & {32{read_select[k]}});
    end
  end

  // The acknowledge toggle is loaded from the synchronized request toggle while the
  // core is in reset or not ready, or the ring is in reset, so that neither one-sided
  // reset leaves a request pending that would be replayed later.
  //
  // An access that the ring reset has met ends with the toggle as it was. The ring node
  // copies that value into its request toggle on release, and a request it sends after
  // that is then seen as new and started with its own access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      ack_toggle <= req_sync;
      access_toggle <= 1'b0;
    end
    else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (!may_start) begin
            ack_toggle <= req_sync;
          end
          else if (req_sync != ack_toggle) begin
            access_toggle <= req_sync;
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          access_state <= is_const ? ACCESS_CONST : ACCESS_REGISTER;
        end
        ACCESS_REGISTER: begin
          access_state <= ACCESS_REPLY;
        end
        ACCESS_CONST: begin
          if (const_ack) begin
            access_state <= ACCESS_REPLY;
          end
        end
        default: begin
          if (!access_cut) begin
            ack_toggle <= access_toggle;
          end
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || access_state == ACCESS_IDLE) begin
      ring_reset_seen <= 1'b0;
    end
    else if (!ring_rst_n) begin
      ring_reset_seen <= 1'b1;
    end
  end

  // request capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command <= '0;
      address <= '0;
      wdata <= '0;
      read_select <= '0;
    end
    else if (access_state == ACCESS_IDLE && may_start && req_sync != ack_toggle) begin
      command <= req_command;
      address <= req_address;
      wdata <= req_wdata;
      read_select <= read_select_next;
    end
  end

  // decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_read <= 1'b0;
      reg_write <= 1'b0;
      reg_mapped <= 1'b0;
    end
    else if (access_state == ACCESS_DECODE) begin
      reg_read <= is_reg_read;
      reg_write <= is_reg_write;
      reg_mapped <= is_mapped;
    end
  end

  // execute
  logic decode_ok;
  logic write_ok;

  assign decode_ok = (reg_read || reg_write) && reg_mapped;
  assign write_ok = reg_write && address[5:0] == 6'h01;

  // The response must stay still from the acknowledge toggle until the ring node has
  // taken it, and a core reset can fall in between. It is therefore changed only with a
  // toggle that answers a request, or while the ring is in reset and takes nothing. An
  // access that the ring reset has met answers no request and leaves it as it is.
  logic refuse;
  logic load;

  assign refuse = (!rst_n || (access_state == ACCESS_IDLE && !may_start))
                  && (!ring_rst_n || req_sync != ack_toggle);
  assign load = rst_n && !access_cut;

  always_ff @(posedge clk) begin
    if (refuse) begin
      ack_status <= STATUS_NOT_READY;
      ack_rdata <= '0;
    end
    else if (load && access_state == ACCESS_REGISTER) begin
      if (decode_ok && reg_read) begin
        ack_status <= STATUS_OK;
        ack_rdata <= {32'd0, reg_value};
      end
      else if (decode_ok && write_ok) begin
        ack_status <= STATUS_OK;
        ack_rdata <= wdata;
      end
      else begin
        ack_status <= STATUS_BAD;
        ack_rdata <= '0;
      end
    end
    else if (load && access_state == ACCESS_CONST && const_ack) begin
      ack_status <= STATUS_OK;
      ack_rdata <= const_we ? wdata : const_rdata;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_m1 <= '0;
      bcr_latency <= '0;
    end
    else if (access_state == ACCESS_REGISTER && decode_ok && write_ok) begin
      window_m1 <= wdata[1:0];
      bcr_latency <= wdata[13:8];
    end
  end

  // CONSTANT REQUEST
  // Road, data and direction come straight from the request registers, which hold
  // still until the reply.
  assign const_we = (command == CMD_CONST_WRITE);
  assign const_road = address[9:0];
  assign const_wdata = wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      const_req <= 1'b0;
    end
    else if (access_state == ACCESS_DECODE) begin
      const_req <= is_const;
    end
    else if (const_ack) begin
      const_req <= 1'b0;
    end
  end

endmodule
