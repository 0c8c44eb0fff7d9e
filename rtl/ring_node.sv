// Register ring node: forwards packets, takes requests for this node to the core and answers them.
module ring_node (
  input  logic        clk,                   // ring_clk
  input  logic        rst_n,                 // ring reset in clk

  // ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // request to the core
  output logic        req_toggle,
  output logic [7:0]  req_command,
  output logic [15:0] req_address,
  output logic [63:0] req_wdata,

  // answer from the core
  input  logic        ack_toggle,
  input  logic [7:0]  ack_status,
  input  logic [63:0] ack_rdata,
  input  logic        core_ready
);

  localparam int LAST_BYTE = 11;

  localparam logic [7:0] STATUS_NOT_READY = 8'h01;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_WAIT,
    NODE_RESPOND
  } node_t;

  // SYNCHRONIZERS
  logic ack_sync;
  logic ready_sync;

  sync_cell #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  sync_cell #(.WIDTH(1)) u_ready_sync (
    .clk (clk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  // INPUT REGISTER
  // Framing runs through reset, so that the rest of a packet under way at the last reset
  // edge is dropped and a packet right behind it still starts at byte 0.
  logic [7:0] in_data;
  logic       in_valid;
  logic [3:0] in_index;                      // byte number of in_data within its packet

  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    in_valid <= ring_in_valid;
    in_index <= (in_valid && in_index != 4'(LAST_BYTE)) ? in_index + 4'd1 : 4'd0;
  end

  // PACKET CLASS
  node_t      state;
  logic       started;                     // first edge out of reset has passed
  logic       tx_active;
  logic       tx_send;
  logic       head;
  logic       head_local;
  logic       forward;
  logic       forward_packet;
  logic       forward_cut;
  logic       local_packet;
  logic       request_byte;
  logic       request_done;
  logic [7:0] forward_byte;

  // A byte taken at a reset edge starts no packet.
  assign head = started && in_valid && in_index == 4'd0;
  assign head_local = !in_data[7] && in_data[6:0] == 7'd0;
  assign forward = in_valid && (head ? !head_local : forward_packet);
  assign forward_byte = (head && !in_data[7]) ? {1'b0, in_data[6:0] - 7'd1} : in_data;

  // The last byte of a partial packet is marked, so that the output can leave the
  // gap after it even when it comes out of the buffer.
  assign forward_cut = in_index != 4'(LAST_BYTE) && !ring_in_valid;

  // A request for this node is taken only while no other is pending.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_packet <= 1'b0;
      local_packet <= 1'b0;
    end
    else if (!in_valid) begin
      forward_packet <= 1'b0;
      local_packet <= 1'b0;
    end
    else if (head) begin
      forward_packet <= !head_local;
      local_packet <= head_local && state == NODE_IDLE;
    end
  end

  // HELD REQUEST
  // At the head of a packet that follows a request at once, local_packet and state still
  // belong to that request, so byte 0 is left out.
  assign request_byte = in_valid && local_packet && state == NODE_IDLE && in_index != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_command <= '0;
      req_address <= '0;
      req_wdata <= '0;
    end
    else if (request_byte) begin
      case (in_index)
        4'd1: req_command <= in_data;
        4'd2: req_address[15:8] <= in_data;
        4'd3: req_address[7:0] <= in_data;
        default: req_wdata <= {req_wdata[55:0], in_data};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_done <= 1'b0;
    end
    else begin
      request_done <= request_byte && in_index == 4'(LAST_BYTE);
    end
  end

  // HANDSHAKE
  // The toggle is cleared in reset and then copies the synchronized acknowledge, which
  // follows it while this node is in reset, so that no false request is seen by the core.
  logic [7:0]  resp_status;
  logic [63:0] resp_data;
  logic        tx_start;
  logic [3:0]  tx_index;
  logic        buffer_empty;
  logic        out_open;

  // The response starts only with the buffer empty and between packets on the output,
  // so that no passing packet is cut. Bytes arriving while it is sent are queued.
  assign tx_start = state == NODE_RESPOND && !tx_active && buffer_empty && !out_open;
  assign tx_send = tx_start || tx_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      req_toggle <= 1'b0;
      state <= NODE_IDLE;
      resp_status <= '0;
      resp_data <= '0;
    end
    else begin
      started <= 1'b1;
      if (!started) begin
        req_toggle <= ack_sync;
      end
      case (state)
        NODE_IDLE: begin
          if (request_done && started) begin
            if (ready_sync) begin
              req_toggle <= !req_toggle;
              state <= NODE_WAIT;
            end
            else begin
              resp_status <= STATUS_NOT_READY;
              resp_data <= '0;
              state <= NODE_RESPOND;
            end
          end
        end
        NODE_WAIT: begin
          if (!ready_sync) begin
            resp_status <= STATUS_NOT_READY;
            resp_data <= '0;
            state <= NODE_RESPOND;
          end
          else if (ack_sync == req_toggle) begin
            resp_status <= ack_status;
            resp_data <= ack_rdata;
            state <= NODE_RESPOND;
          end
        end
        default: begin
          if (tx_send && tx_index == 4'(LAST_BYTE)) begin
            state <= NODE_IDLE;
          end
        end
      endcase
    end
  end

  // RESPONSE
  logic [7:0] tx_byte;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_active <= 1'b0;
      tx_index <= '0;
    end
    else if (tx_send) begin
      tx_active <= tx_index != 4'(LAST_BYTE);
      tx_index <= (tx_index == 4'(LAST_BYTE)) ? 4'd0 : tx_index + 4'd1;
    end
  end

  always_comb begin
    case (tx_index)
      4'd0: tx_byte = 8'h80;
      4'd1: tx_byte = resp_status;
      4'd2: tx_byte = req_address[15:8];
      4'd3: tx_byte = req_address[7:0];
      4'd4: tx_byte = resp_data[63:56];
      4'd5: tx_byte = resp_data[55:48];
      4'd6: tx_byte = resp_data[47:40];
      4'd7: tx_byte = resp_data[39:32];
      4'd8: tx_byte = resp_data[31:24];
      4'd9: tx_byte = resp_data[23:16];
      4'd10: tx_byte = resp_data[15:8];
      default: tx_byte = resp_data[7:0];
    endcase
  end

  // FORWARD BUFFER
  // A response starts with the buffer empty, and at most 12 bytes arrive while it is
  // sent. Afterwards the buffer loses a byte every cycle except the one after a partial
  // packet, which the input also left idle, so it never holds more than 12 bytes.
  localparam int BUFFER_DEPTH = 16;

  logic [8:0] buffer [BUFFER_DEPTH];       // {cut, byte}
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic [8:0] buffer_head;
  logic       buffer_full;
  logic       out_cut;                     // ring_out holds the last byte of a partial packet
  logic       bypass;
  logic       push;
  logic       pop;

  assign buffer_empty = write_pointer == read_pointer;
  assign buffer_full = write_pointer == {!read_pointer[4], read_pointer[3:0]};
  assign buffer_head = buffer[read_pointer[3:0]];

  assign bypass = forward && buffer_empty && !tx_send && !out_cut;
  assign push = forward && !bypass;
  assign pop = !buffer_empty && !tx_send && !out_cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        buffer[i] <= '0;
      end
    end
    else if (push) begin
      buffer[write_pointer[3:0]] <= {forward_cut, forward_byte};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  // OUTPUT REGISTER
  logic       out_forward;
  logic       out_forward_cut;
  logic [7:0] out_forward_byte;
  logic [3:0] out_index;                   // next forwarded byte within its packet

  assign out_forward = pop || bypass;
  assign out_forward_cut = pop ? buffer_head[8] : forward_cut;
  assign out_forward_byte = pop ? buffer_head[7:0] : forward_byte;
  assign out_open = out_cut || out_index != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_data <= '0;
      ring_out_valid <= 1'b0;
      out_cut <= 1'b0;
      out_index <= '0;
    end
    else if (tx_send) begin
      ring_out_data <= tx_byte;
      ring_out_valid <= 1'b1;
      out_cut <= 1'b0;
      out_index <= '0;
    end
    else if (out_forward) begin
      ring_out_data <= out_forward_byte;
      ring_out_valid <= 1'b1;
      out_cut <= out_forward_cut;
      out_index <= (out_forward_cut || out_index == 4'(LAST_BYTE)) ? 4'd0 : out_index + 4'd1;
    end
    else begin
      ring_out_data <= '0;
      ring_out_valid <= 1'b0;
      out_cut <= 1'b0;
      out_index <= '0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && buffer_full));
    end
  end

endmodule
