// Update queue of one road bank, a slot or more per plane, kept in key order by an age matrix.
module bank_queue
  import eure_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  cycle_t                            cycle_now,
  input  logic [PLANES-1:0]                 write_request,  // plane's head needs this bank
  input  logic [PLANES-1:0]                 write_enable,   // plane enters this cycle
  input  logic [PLANES-1:0][5:0]            write_row,
  input  logic [PLANES-1:0][3:0]            write_offset,
  input  logic [PLANES-1:0][3:0]            write_sstamp,
  input  logic [PLANES-1:0][5:0]            write_stamp,
  input  logic [DEPTH-1:0]                  remove,
  input  logic [3:0]                        age_ref,
  output update_t [DEPTH-1:0]               entry,
  output logic [DEPTH-1:0]                  valid,
  output logic [DEPTH-1:0][DEPTH-1:0]       older,          // [i][j]: entry j is older than entry i
  output logic [DEPTH-1:0]                  late,           // stored age 1 or more, one cycle old
  output logic [PLANES-1:0]                 room            // plane has a slot free at the coming edge
);

  localparam int SLOTS = DEPTH / PLANES;   // slots of each plane
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // Slot i belongs to plane i % PLANES, so a plane's write never needs a multiplexer.
  logic [DEPTH-1:0] written;
  logic [DEPTH-1:0] vacant;                // free, or freed at the coming edge
  logic [DEPTH-1:0] first_free;            // the lowest vacant slot of its plane

  // A slot is written again at the edge that removes its entry, so a plane whose update
  // issues can send its next one to the bank in the same cycle.
  assign vacant = ~valid | remove;

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      logic taken;
      taken = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        first_free[k*PLANES+p] = vacant[k*PLANES+p] && !taken;
        taken = taken || vacant[k*PLANES+p];
      end
      room[p] = taken;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    localparam int PLANE = i % PLANES;

    assign written[i] = first_free[i] && write_enable[PLANE];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end
      else if (written[i]) begin
        valid[i] <= 1'b1;
      end
      else if (remove[i]) begin
        valid[i] <= 1'b0;
      end
    end

    // A vacant slot is loaded while its plane requests the bank, whether or not the plane
    // enters, so admission stays off the data path. Only the issue logic reads a slot that
    // is being freed, before the edge, so the entry has no reset, and its clock runs only
    // while it is vacant and requested.
    logic       entry_enable;
    logic       entry_clk;
    logic [5:0] row;
    logic [3:0] offset;
    logic [3:0] sstamp;
    logic [5:0] stamp;
    cycle_t     cycle;

    assign entry_enable = first_free[i] && write_request[PLANE];

    clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_enable),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row <= write_row[PLANE];
      offset <= write_offset[PLANE];
      sstamp <= write_sstamp[PLANE];
      stamp <= write_stamp[PLANE];
      cycle <= cycle_now;
    end

    assign entry[i] = '{row: row, plane: 3'(PLANE), offset: offset, sstamp: sstamp, stamp: stamp, cycle: cycle};

    // The flag lags a write or a strobe by a cycle, which only delays the entry's turn. An
    // entry written into a slot that is being freed starts with the flag clear.
    logic [3:0] age;

    assign age = age_ref - sstamp;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        late[i] <= 1'b0;
      end
      else begin
        late[i] <= !vacant[i] && (age != 4'd0) && !age[3];
      end
    end
  end

  // AGE MATRIX
  // Entries written together share the accept cycle and are ordered by plane, and a new
  // entry is younger than every entry that stays. Only the lower triangle is stored, bit
  // i*(i-1)/2+j telling that entry j is older than entry i (j < i). A bit is set as if
  // every vacant slot were written, since a bit of a free slot is never read and is set
  // again when the slot is written. Admission is then off this path.
  logic [PAIRS-1:0] pair_older;

  for (genvar i = 1; i < DEPTH; i++) begin : g_row
    for (genvar j = 0; j < i; j++) begin : g_column
      logic next_older;

      always_comb begin
        if (vacant[i] && vacant[j]) begin
          next_older = (j % PLANES) < (i % PLANES);
        end
        else if (vacant[i] || vacant[j]) begin
          next_older = vacant[i];
        end
        else begin
          next_older = pair_older[i*(i-1)/2+j];
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pair_older[i*(i-1)/2+j] <= 1'b0;
        end
        else begin
          pair_older[i*(i-1)/2+j] <= next_older;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          older[i][j] = pair_older[i*(i-1)/2+j];
        end
        else if (j > i) begin
          older[i][j] = !pair_older[j*(j-1)/2+i];
        end
        else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // CHECKS
  initial begin
    assert (DEPTH % PLANES == 0 && DEPTH >= PLANES);
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        assert (!(remove[i] && !valid[i]));
      end
      for (int p = 0; p < PLANES; p++) begin
        assert (!write_enable[p] || (write_request[p] && room[p]));
      end
    end
  end

endmodule
