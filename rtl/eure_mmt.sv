// Eure-MMT road-coincidence trigger for one Micromegas sector.
module eure_mmt
  import eure_pkg::*;
#(
  parameter int BANK_QUEUE_DEPTH = 8
) (
  input  logic        core_clk,
  input  logic        rst_core_n,

  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rst_rx0_n,
  input  logic        rst_rx1_n,
  input  logic        rst_rx2_n,
  input  logic        rst_rx3_n,
  input  logic [19:0] lane0_data,
  input  logic [19:0] lane1_data,
  input  logic [19:0] lane2_data,
  input  logic [19:0] lane3_data,
  input  logic        lane0_frame,
  input  logic        lane1_frame,
  input  logic        lane2_frame,
  input  logic        lane3_frame,

  input  logic        ring_clk,
  input  logic        rst_ring_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        tim_strobe,
  input  logic        tim_bcr,
  input  logic        tim_enable,

  output logic        cand_valid,
  output logic [70:0] cand_data,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // LANE PORTS AS ARRAYS
  logic [3:0]        rx_clk;
  logic [3:0]        rst_rx_n;
  logic [3:0][19:0]  lane_data;
  logic [3:0]        lane_frame;

  assign rx_clk     = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rst_rx_n   = {rst_rx3_n, rst_rx2_n, rst_rx1_n, rst_rx0_n};
  assign lane_data  = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_frame = {lane3_frame, lane2_frame, lane1_frame, lane0_frame};

  // RESET SYNCHRONIZERS
  logic       core_rst_n;         // core reset in core_clk
  logic       ring_rst_n;         // ring reset in ring_clk
  logic       ring_rst_core_n;    // ring reset in core_clk
  logic [3:0] lane_rst_n;         // lane reset in its rx_clk
  logic [3:0] lane_rst_core_n;    // lane reset in core_clk

  reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (rst_core_n),
    .rst_n    (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk      (ring_clk),
    .rst_in_n (rst_ring_n),
    .rst_n    (ring_rst_n)
  );

  reset_sync u_ring_reset_core (
    .clk      (core_clk),
    .rst_in_n (rst_ring_n),
    .rst_n    (ring_rst_core_n)
  );

  // CONTROL AND STATUS
  logic                   core_ready;
  logic [5:0]             ref6;
  logic [5:0]             ref6_prev;
  logic [7:0]             age_ref;
  cycle_t                 cycle_now;
  logic [1:0]             window_m1;
  logic                   tim_enable_q;

  logic [7:0]             stamp_drop;
  logic [7:0]             hit_accepted;
  logic [7:0]             drain_drop;
  logic [15:0][3:0]       updates_written;
  logic [15:0][3:0]       aged_drops;
  logic                   cand_sent;
  logic                   cand_discarded;
  logic [47:0]            cand_dropped;
  logic                   banks_clear_done;
  logic                   const_clear_done;
  logic [3:0][7:0]        frame_errors_gray;
  logic [3:0][7:0]        fifo_overflows_gray;

  logic                   const_req;
  logic                   const_we;
  logic [9:0]             const_road;
  logic [63:0]            const_wdata;
  logic                   const_ack;
  logic [63:0]            const_rdata;

  logic                   req_toggle;
  logic [7:0]             req_command;
  logic [15:0]            req_address;
  logic [63:0]            req_wdata;
  logic                   ack_toggle;
  logic [7:0]             ack_status;
  logic [63:0]            ack_rdata;

  csr_core u_csr (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .ring_rst_n          (ring_rst_core_n),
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

  // RING NODE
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
    .ack_status     (ack_status),
    .ack_rdata      (ack_rdata),
    .core_ready     (core_ready)
  );

  // LANE RECEIVERS AND HIT FIFOS
  logic [7:0] fifo_valid;
  hit_t [7:0] fifo_hit;
  logic [7:0] fifo_pop;
  logic [7:0][BANKS-1:0] fifo_banks;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0] fifo_write;
    hit_t [1:0] fifo_data;
    logic [1:0] fifo_full;
    logic [1:0] fifo_ready;

    reset_sync u_lane_reset (
      .clk      (rx_clk[lane]),
      .rst_in_n (rst_rx_n[lane]),
      .rst_n    (lane_rst_n[lane])
    );

    reset_sync u_lane_reset_core (
      .clk      (core_clk),
      .rst_in_n (rst_rx_n[lane]),
      .rst_n    (lane_rst_core_n[lane])
    );

    lane_rx u_rx (
      .rx_clk              (rx_clk[lane]),
      .rst_n               (lane_rst_n[lane]),
      .lane_data           (lane_data[lane]),
      .lane_frame          (lane_frame[lane]),
      .fifo_write          (fifo_write),
      .fifo_data           (fifo_data),
      .fifo_full           (fifo_full),
      .fifo_ready          (fifo_ready),
      .frame_errors_gray   (frame_errors_gray[lane]),
      .fifo_overflows_gray (fifo_overflows_gray[lane])
    );

    for (genvar half = 0; half < 2; half++) begin : g_plane
      hit_fifo u_fifo (
        .wr_clk     (rx_clk[lane]),
        .wr_rst_n   (lane_rst_n[lane]),
        .wr_en      (fifo_write[half]),
        .wr_data    (fifo_data[half]),
        .wr_full    (fifo_full[half]),
        .wr_ready   (fifo_ready[half]),
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .lane_rst_n (lane_rst_core_n[lane]),
        .core_ready (core_ready),
        .fifo_valid (fifo_valid[2*lane+half]),
        .fifo_hit   (fifo_hit[2*lane+half]),
        .fifo_pop   (fifo_pop[2*lane+half]),
        .drain_drop (drain_drop[2*lane+half]),
        .pending_banks (fifo_banks[2*lane+half])
      );
    end
  end

  // MAPPERS
  logic [PLANES-1:0]      map_valid;
  mapped_t [PLANES-1:0]   map_out;
  logic [PLANES-1:0]      map_accept;
  logic [PLANES-1:0]      front_waiting;
  logic [PLANES-1:0][3:0] front_sstamp;
  logic [PLANES-1:0][BANKS-1:0] front_banks;
  logic [BANKS-1:0][PLANES-1:0] admit_near;
  logic [PLANES-1:0][3:0]  admit_sstamp;
  logic [15:0]            admit_waits;
  logic [BANKS-1:0]       stalled;

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_mapper
    hit_mapper #(
      .PLANE (plane)
    ) u_mapper (
      .clk           (core_clk),
      .rst_n         (core_rst_n),
      .core_ready    (core_ready),
      .ref6          (ref6),
      .ref6_prev     (ref6_prev),
      .age_ref       (age_ref[3:0]),
      .fifo_valid    (fifo_valid[plane]),
      .fifo_hit      (fifo_hit[plane]),
      .fifo_banks    (fifo_banks[plane]),
      .fifo_pop      (fifo_pop[plane]),
      .map_valid     (map_valid[plane]),
      .map_out       (map_out[plane]),
      .map_accept    (map_accept[plane]),
      .front_waiting (front_waiting[plane]),
      .front_sstamp  (front_sstamp[plane]),
      .front_banks   (front_banks[plane]),
      .stamp_drop    (stamp_drop[plane])
    );
  end

  // CROSSBAR AND BANK QUEUES
  update_t [BANKS-1:0][BANK_QUEUE_DEPTH-1:0]                   queue_entry;
  logic [BANKS-1:0][BANK_QUEUE_DEPTH-1:0]                      queue_valid;
  logic [BANKS-1:0][BANK_QUEUE_DEPTH-1:0][BANK_QUEUE_DEPTH-1:0] queue_older;
  logic [BANKS-1:0][BANK_QUEUE_DEPTH-1:0]                      queue_remove;
  logic [BANKS-1:0][BANK_QUEUE_DEPTH-1:0]                      queue_late;

  road_xbar #(
    .DEPTH (BANK_QUEUE_DEPTH)
  ) u_xbar (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cycle_now     (cycle_now),
    .age_ref       (age_ref[3:0]),
    .map_valid     (map_valid),
    .map_out       (map_out),
    .map_accept    (map_accept),
    .hit_accepted  (hit_accepted),
    .front_waiting (front_waiting),
    .front_sstamp  (front_sstamp),
    .front_banks   (front_banks),
    .admit_near    (admit_near),
    .admit_sstamp  (admit_sstamp),
    .admit_waits   (admit_waits),
    .queue_entry   (queue_entry),
    .queue_valid   (queue_valid),
    .queue_older   (queue_older),
    .queue_late    (queue_late),
    .queue_remove  (queue_remove)
  );

  // ROAD BANKS
  logic [BANKS-1:0]  held_valid;
  logic [BANKS-1:0]  held_released;
  cand_t [BANKS-1:0] held;
  cycle_t [BANKS-1:0] held_settle;
  logic [BANKS-1:0]  held_settled;
  logic [BANKS-1:0]  held_waits;
  logic [BANKS-1:0]  next_valid;
  cand_t [BANKS-1:0] next;
  logic [BANKS-1:0]  clear_own;
  logic [BANKS-1:0]  clear_lower;
  logic [BANKS-1:0]  clear_upper;
  key_t [BANKS-1:0]  watermark;
  logic [BANKS-1:0]  arb_drop;
  logic [BANKS-1:0]  arb_drop_next;
  logic [BANKS-1:0]  arb_drop_wait;
  cand_t [BANKS-1:0] waiting;
  logic [BANKS-1:0]  arb_release;
  logic [BANKS-1:0]  take;
  logic [BANKS-1:0]  bank_clear_done;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    road_bank #(
      .BANK  (bank),
      .DEPTH (BANK_QUEUE_DEPTH)
    ) u_bank (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .age_ref         (age_ref[3:0]),
      .cycle_now       (cycle_now),
      .window_m1       (window_m1),
      .queue_entry     (queue_entry[bank]),
      .queue_valid     (queue_valid[bank]),
      .queue_older     (queue_older[bank]),
      .queue_late      (queue_late[bank]),
      .queue_remove    (queue_remove[bank]),
      .held_valid      (held_valid[bank]),
      .held_released   (held_released[bank]),
      .held            (held[bank]),
      .held_settle     (held_settle[bank]),
      .held_settled    (held_settled[bank]),
      .next_valid      (next_valid[bank]),
      .next            (next[bank]),
      .admit_near      (admit_near[bank]),
      .admit_sstamp    (admit_sstamp),
      .admit_waits     (admit_waits),
      .held_waits      (held_waits[bank]),
      .lower_row       (held[(bank + BANKS - 1) % BANKS].road[9:4]),
      .upper_row       (held[(bank + 1) % BANKS].road[9:4]),
      .clear_own       (clear_own[bank]),
      .clear_lower     (clear_lower[bank]),
      .clear_upper     (clear_upper[bank]),
      .wm              (watermark[bank]),
      .stalled         (stalled[bank]),
      .waiting         (waiting[bank]),
      .arb_drop        (arb_drop[bank]),
      .arb_drop_next   (arb_drop_next[bank]),
      .arb_drop_wait   (arb_drop_wait[bank]),
      .arb_release     (arb_release[bank]),
      .take            (take[bank]),
      .updates_written (updates_written[bank]),
      .aged_drops      (aged_drops[bank]),
      .clear_done      (bank_clear_done[bank])
    );
  end

  assign banks_clear_done = &bank_clear_done;

  // ARBITER
  road_arbiter u_arbiter (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .window_m1     (window_m1),
    .held_valid    (held_valid),
    .held_released (held_released),
    .held          (held),
    .next          (next),
    .waiting       (waiting),
    .next_valid    (next_valid),
    .settle        (held_settle),
    .wm            (watermark),
    .stalled       (stalled),
    .settled       (held_settled),
    .waits         (held_waits),
    .clear_own     (clear_own),
    .clear_lower   (clear_lower),
    .clear_upper   (clear_upper),
    .arb_drop      (arb_drop),
    .arb_drop_next (arb_drop_next),
    .arb_drop_wait (arb_drop_wait),
    .arb_release   (arb_release),
    .cand_dropped  (cand_dropped)
  );

  // COLLECTOR
  logic        collect_valid;
  logic [9:0]  collect_road;
  logic [5:0]  collect_stamp;
  logic [7:0]  collect_mask;
  logic [3:0]  collect_strength;
  logic [31:0] collect_offsets;

  cand_collect u_collect (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .tim_enable_q   (tim_enable_q),
    .held_valid     (held_valid),
    .held_released  (held_released),
    .held           (held),
    .take           (take),
    .out_valid      (collect_valid),
    .out_road       (collect_road),
    .out_stamp      (collect_stamp),
    .out_mask       (collect_mask),
    .out_strength   (collect_strength),
    .out_offsets    (collect_offsets),
    .cand_discarded (cand_discarded)
  );

  // FITTER
  track_fitter u_fitter (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (collect_valid),
    .in_road          (collect_road),
    .in_stamp         (collect_stamp),
    .in_mask          (collect_mask),
    .in_strength      (collect_strength),
    .in_offsets       (collect_offsets),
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

  // SCAN OUTPUTS
  // The chains are stitched in the layout, which drives these ports.
  assign scan_out = '0;

endmodule
