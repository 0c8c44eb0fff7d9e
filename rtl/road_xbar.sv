// Admission of the planes' road updates into the sixteen bank queues.
module road_xbar
  import eure_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  cycle_t                                   cycle_now,
  input  logic [PLANES-1:0]                        map_valid,
  input  mapped_t [PLANES-1:0]                     map_out,
  output logic [PLANES-1:0]                        map_accept,
  output logic [PLANES-1:0]                        hit_accepted,
  input  logic [PLANES-1:0]                        front_waiting,
  input  logic [PLANES-1:0][3:0]                   front_sstamp,
  input  logic [PLANES-1:0][BANKS-1:0]             front_banks,
  input  logic [BANKS-1:0]                         stalled,
  output logic [BANKS-1:0][PLANES-1:0]             admit_near,    // planes held up with a pending hit near the bank, one cycle old
  output logic [PLANES-1:0][15:0]                  admit_holds,   // per plane, the stored stamps that its report holds
  output logic [15:0]                              admit_waits,   // stored stamps held up anywhere, one cycle old
  output update_t [BANKS-1:0][DEPTH-1:0]           queue_entry,
  output logic [BANKS-1:0][DEPTH-1:0]              queue_valid,
  output logic [BANKS-1:0][DEPTH-1:0][DEPTH-1:0]   queue_older,
  input  logic [BANKS-1:0][DEPTH-1:0]              queue_remove
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int PLANE_PAIRS = PLANES * (PLANES - 1) / 2;

  // ROAD PAIR OF EACH PLANE
  logic [PLANES-1:0][3:0] bank_hi;
  logic [PLANES-1:0][3:0] bank_lo;
  logic [PLANES-1:0][5:0] row_hi;
  logic [PLANES-1:0][5:0] row_lo;

  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    logic [9:0] road_lo;

    assign road_lo = map_out[p].road_hi - 10'd1;
    assign bank_hi[p] = map_out[p].road_hi[3:0];
    assign bank_lo[p] = road_lo[3:0];
    assign row_hi[p] = map_out[p].road_hi[9:4];
    assign row_lo[p] = road_lo[9:4];
  end

  // REQUESTS
  logic [BANKS-1:0][PLANES-1:0] request;
  logic [BANKS-1:0]             reserved;
  logic [BANKS-1:0][2:0]        owner;
  logic [PLANES-1:0]            blocked;
  logic [BANKS-1:0][PLANES-1:0] ranked;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PLANES; p++) begin
        request[b][p] = map_valid[p] && ((bank_hi[p] == 4'(b)) || (map_out[p].two && (bank_lo[p] == 4'(b))));
      end
    end
  end

  // A plane is kept out of every bank while one of its banks is reserved for another plane.
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      blocked[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        blocked[p] = blocked[p] || (request[b][p] && reserved[b] && (owner[b] != 3'(p)));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ranked[b] = request[b] & ~blocked;
    end
  end

  // ROOM
  // Ranks count the ranked planes ahead in waiting order. A plane that then fails in its
  // other bank leaves its slot unused for this cycle.
  logic [BANKS-1:0][PLANES-1:0][2:0] rank;
  logic [BANKS-1:0][COUNT_W-1:0]     free_count;
  logic [BANKS-1:0][PLANES-1:0]      fits;
  logic [PLANES-1:0]                 admit;
  logic [PLANES-1:0][PLANES-1:0]     ahead;       // [p][q]: plane q takes a free entry before plane p

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PLANES; p++) begin
        rank[b][p] = '0;
        for (int q = 0; q < PLANES; q++) begin
          rank[b][p] = rank[b][p] + 3'(ranked[b][q] && ahead[p][q]);
        end
        fits[b][p] = COUNT_W'(rank[b][p]) < free_count[b];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      admit[p] = map_valid[p] && !blocked[p];
      for (int b = 0; b < BANKS; b++) begin
        admit[p] = admit[p] && (!request[b][p] || fits[b][p]);
      end
    end
  end

  assign map_accept = admit;

  // ACCEPT EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_accepted <= '0;
    end
    else begin
      hit_accepted <= admit;
    end
  end

  // WAITING ORDER
  // wait_state: 0 not waiting, 1 first cycle refused, 2 refused for longer.
  // pair_first bit p*(p-1)/2+q (q < p) tells that plane q started waiting before plane p.
  logic [PLANES-1:0][1:0]  wait_state;
  logic [PLANES-1:0]       newcomer;
  logic [PLANE_PAIRS-1:0]  pair_first;
  logic [2:0]              rotation;

  assign newcomer = {wait_state[7][0], wait_state[6][0], wait_state[5][0], wait_state[4][0],
                     wait_state[3][0], wait_state[2][0], wait_state[1][0], wait_state[0][0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_state <= '0;
    end
    else begin
      for (int p = 0; p < PLANES; p++) begin
        if (admit[p] || !map_valid[p]) begin
          wait_state[p] <= 2'd0;
        end
        else if (wait_state[p] == 2'd0) begin
          wait_state[p] <= 2'd1;
        end
        else begin
          wait_state[p] <= 2'd2;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= '0;
    end
    else begin
      rotation <= rotation + 3'd1;
    end
  end

  // Planes that start waiting together are ordered from the rotating index up.
  for (genvar p = 1; p < PLANES; p++) begin : g_first_row
    for (genvar q = 0; q < p; q++) begin : g_first_column
      logic tie_q_first;

      assign tie_q_first = (3'(q) - rotation) < (3'(p) - rotation);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pair_first[p*(p-1)/2+q] <= 1'b0;
        end
        else if (newcomer[q] && newcomer[p]) begin
          pair_first[p*(p-1)/2+q] <= tie_q_first;
        end
        else if (newcomer[p]) begin
          pair_first[p*(p-1)/2+q] <= 1'b1;
        end
        else if (newcomer[q]) begin
          pair_first[p*(p-1)/2+q] <= 1'b0;
        end
      end
    end
  end

  // Planes refused for longer go first in the order they started waiting, then the planes
  // refused once from the rotating index up, then the rest by plane. Without this the high
  // planes of a track enter many cycles after its low planes under a backlog, and a weaker
  // candidate of the track can be released before they are tested.
  logic [PLANES-1:0] waiting_long;

  for (genvar p = 0; p < PLANES; p++) begin : g_waiting
    assign waiting_long[p] = wait_state[p] == 2'd2;
  end

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      for (int q = 0; q < PLANES; q++) begin
        if (q == p) begin
          ahead[p][q] = 1'b0;
        end
        else if (waiting_long[q] != waiting_long[p]) begin
          ahead[p][q] = waiting_long[q];
        end
        else if (newcomer[q] != newcomer[p]) begin
          ahead[p][q] = newcomer[q];
        end
        else if (waiting_long[q] && (q < p)) begin
          ahead[p][q] = pair_first[p*(p-1)/2+q];
        end
        else if (waiting_long[q]) begin
          ahead[p][q] = !pair_first[q*(q-1)/2+p];
        end
        else if (newcomer[q]) begin
          ahead[p][q] = (3'(q) - rotation) < (3'(p) - rotation);
        end
        else begin
          ahead[p][q] = q < p;
        end
      end
    end
  end

  // RESERVATIONS
  // One reservation per bank. The longest waiter whose banks are both free reserves them,
  // one grant a cycle, and frees them when it enters.
  logic [PLANES-1:0] has_reservation;
  logic [PLANES-1:0] eligible;
  logic [PLANES-1:0] grant;
  logic [2:0]        grant_plane;
  logic              grant_valid;

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      eligible[p] = (wait_state[p] == 2'd2) && !has_reservation[p];
      for (int b = 0; b < BANKS; b++) begin
        eligible[p] = eligible[p] && !(request[b][p] && reserved[b]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      grant[p] = eligible[p];
      for (int q = 0; q < PLANES; q++) begin
        if (q < p) begin
          grant[p] = grant[p] && !(eligible[q] && pair_first[p*(p-1)/2+q]);
        end
        else if (q > p) begin
          grant[p] = grant[p] && !(eligible[q] && !pair_first[q*(q-1)/2+p]);
        end
      end
    end
  end

  always_comb begin
    grant_plane = '0;
    for (int p = 0; p < PLANES; p++) begin
      if (grant[p]) begin
        grant_plane = grant_plane | 3'(p);
      end
    end
  end

  // A plane that enters in the grant cycle needs no reservation.
  assign grant_valid = |(grant & ~admit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_reservation <= '0;
    end
    else begin
      for (int p = 0; p < PLANES; p++) begin
        if (admit[p]) begin
          has_reservation[p] <= 1'b0;
        end
        else if (grant[p]) begin
          has_reservation[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      owner <= '0;
    end
    else begin
      for (int b = 0; b < BANKS; b++) begin
        if (reserved[b] && admit[owner[b]]) begin
          reserved[b] <= 1'b0;
        end
        else if (grant_valid && request[b][grant_plane]) begin
          reserved[b] <= 1'b1;
          owner[b] <= grant_plane;
        end
      end
    end
  end

  // ADMISSION WAITS
  // Stored stamps of the planes' held-up hits, for the banks' release hold, one cycle old. A
  // plane whose head needs a stalled bank, or a bank reserved for a plane that needs one, is
  // left out, because it cannot enter until that bank's held candidate has left. Each bank
  // sees only the planes with a pending hit for it or a bank beside it, since no other hit
  // can change its candidate or make a rival for it. The set of all planes is kept as well,
  // for the stamp after the candidate's, whose planes can still be on the lanes. The waiver
  // meets one register per plane and bank, so it reaches few loads late in the cycle.
  logic [PLANES-1:0] needs_stalled;
  logic [BANKS-1:0]  bank_stuck;
  logic [PLANES-1:0] waived;

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      needs_stalled[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        needs_stalled[p] = needs_stalled[p] || (request[b][p] && stalled[b]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_stuck[b] = stalled[b] || (reserved[b] && needs_stalled[owner[b]]);
    end
  end

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      waived[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        waived[p] = waived[p] || (request[b][p] && bank_stuck[b]);
      end
    end
  end

  logic [PLANES-1:0]            reports;
  logic [PLANES-1:0][BANKS-1:0] reach;      // [p][b]: a pending hit of plane p updates bank b-1, b or b+1
  logic [BANKS-1:0][PLANES-1:0] near_now;
  logic [PLANES-1:0][15:0]      holds_now;
  logic [15:0]                  waits_now;

  assign reports = front_waiting & ~waived;

  // A reported stamp holds candidates of that stamp and of the three after it.
  always_comb begin
    waits_now = '0;
    for (int p = 0; p < PLANES; p++) begin
      reach[p] = front_banks[p]
               | {front_banks[p][BANKS-2:0], front_banks[p][BANKS-1]}
               | {front_banks[p][0], front_banks[p][BANKS-1:1]};
      holds_now[p] = '0;
      for (int k = 0; k < 4; k++) begin
        holds_now[p][front_sstamp[p] + 4'(k)] = 1'b1;
      end
      if (reports[p]) begin
        waits_now[front_sstamp[p]] = 1'b1;
      end
      for (int b = 0; b < BANKS; b++) begin
        near_now[b][p] = reports[p] && reach[p][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_near <= '0;
      admit_holds <= '0;
      admit_waits <= '0;
    end
    else begin
      admit_near <= near_now;
      admit_holds <= holds_now;
      admit_waits <= waits_now;
    end
  end

  // QUEUES
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [PLANES-1:0][5:0] write_row;
    logic [PLANES-1:0][3:0] write_offset;
    logic [PLANES-1:0][3:0] write_sstamp;
    logic [PLANES-1:0][5:0] write_stamp;

    // Only bank 15 can hold a lower road on the row below its upper road.
    for (genvar p = 0; p < PLANES; p++) begin : g_plane
      logic upper;

      assign upper = bank_hi[p] == 4'(b);
      assign write_row[p] = (b == BANKS - 1 && !upper) ? row_lo[p] : row_hi[p];
      assign write_offset[p] = upper ? map_out[p].offset_hi : map_out[p].offset_lo;
      assign write_sstamp[p] = map_out[p].sstamp;
      assign write_stamp[p] = map_out[p].stamp;
    end

    bank_queue #(
      .DEPTH (DEPTH)
    ) u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .cycle_now     (cycle_now),
      .requested     (|request[b]),
      .write_request (ranked[b]),
      .write_enable  (request[b] & admit),
      .write_rank    (rank[b]),
      .write_row     (write_row),
      .write_offset  (write_offset),
      .write_sstamp  (write_sstamp),
      .write_stamp   (write_stamp),
      .remove        (queue_remove[b]),
      .entry         (queue_entry[b]),
      .valid         (queue_valid[b]),
      .older         (queue_older[b]),
      .free_count    (free_count[b])
    );
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((grant & (grant - 1'b1)) == '0);
      for (int b = 0; b < BANKS; b++) begin
        assert (!reserved[b] || (has_reservation[owner[b]] && request[b][owner[b]]));
      end
    end
  end

endmodule
