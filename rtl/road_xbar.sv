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
  input  logic [3:0]                               age_ref,
  input  logic [PLANES-1:0]                        map_valid,
  input  mapped_t [PLANES-1:0]                     map_out,
  output logic [PLANES-1:0]                        map_accept,
  output logic [PLANES-1:0]                        hit_accepted,
  input  logic [PLANES-1:0]                        front_waiting,
  input  logic [PLANES-1:0][3:0]                   front_sstamp,
  input  logic [PLANES-1:0][BANKS-1:0]             front_banks,
  output logic [BANKS-1:0][PLANES-1:0]             admit_near,    // planes held up with a pending hit near the bank, one cycle old
  output logic [PLANES-1:0][3:0]                   admit_sstamp,  // per plane, the stored stamp of its report, one cycle old
  output logic [15:0]                              admit_waits,   // stored stamps held up anywhere, one cycle old
  output update_t [BANKS-1:0][DEPTH-1:0]           queue_entry,
  output logic [BANKS-1:0][DEPTH-1:0]              queue_valid,
  output logic [BANKS-1:0][DEPTH-1:0][DEPTH-1:0]   queue_older,
  output logic [BANKS-1:0][DEPTH-1:0]              queue_late,
  input  logic [BANKS-1:0][DEPTH-1:0]              queue_remove
);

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
  // Every plane has its own slots in each queue, so a plane waits only for its own earlier
  // updates to issue, and no plane can starve another.
  logic [BANKS-1:0][PLANES-1:0] request;
  logic [BANKS-1:0][PLANES-1:0] room;
  logic [PLANES-1:0]            admit;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PLANES; p++) begin
        request[b][p] = map_valid[p] && ((bank_hi[p] == 4'(b)) || (map_out[p].two && (bank_lo[p] == 4'(b))));
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      admit[p] = map_valid[p];
      for (int b = 0; b < BANKS; b++) begin
        admit[p] = admit[p] && (!request[b][p] || room[b][p]);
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

  // ADMISSION WAITS
  // Stored stamps of the planes' held-up hits, for the banks' release hold, one cycle old.
  // Each bank sees only the planes with a pending hit for it or a bank beside it, since no
  // other hit can change its candidate or make a rival for it. The set of all planes is
  // kept as well, for the stamp after the candidate's, whose planes can still be on the
  // lanes. A plane whose head waits on a stalled bank reports too: that bank's stall ends
  // with its own held candidate, which waits on no hold.
  logic [PLANES-1:0][BANKS-1:0] reach;      // [p][b]: a pending hit of plane p updates bank b-1, b or b+1
  logic [BANKS-1:0][PLANES-1:0] near_now;
  logic [15:0]                  waits_now;


  always_comb begin
    waits_now = '0;
    for (int p = 0; p < PLANES; p++) begin
      reach[p] = front_banks[p]
               | {front_banks[p][BANKS-2:0], front_banks[p][BANKS-1]}
               | {front_banks[p][0], front_banks[p][BANKS-1:1]};
      if (front_waiting[p]) begin
        waits_now[front_sstamp[p]] = 1'b1;
      end
      for (int b = 0; b < BANKS; b++) begin
        near_now[b][p] = front_waiting[p] && reach[p][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_near <= '0;
      admit_sstamp <= '0;
      admit_waits <= '0;
    end
    else begin
      admit_near <= near_now;
      admit_sstamp <= front_sstamp;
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
      .write_request (request[b]),
      .write_enable  (request[b] & admit),
      .write_row     (write_row),
      .write_offset  (write_offset),
      .write_sstamp  (write_sstamp),
      .write_stamp   (write_stamp),
      .remove        (queue_remove[b]),
      .age_ref       (age_ref),
      .entry         (queue_entry[b]),
      .valid         (queue_valid[b]),
      .older         (queue_older[b]),
      .late          (queue_late[b]),
      .room          (room[b])
    );
  end

endmodule
