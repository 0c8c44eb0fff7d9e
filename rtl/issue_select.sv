// Head entry of a bank queue and the entries that coalesce with it.
module issue_select
  import eure_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  update_t [DEPTH-1:0]          entry,
  input  logic [DEPTH-1:0]             valid,
  input  logic [DEPTH-1:0][DEPTH-1:0]  older,       // [i][j]: entry j is older than entry i
  input  logic [DEPTH-1:0]             late,        // stored age 1 or more
  output logic                         head_valid,
  output update_t                      first,       // the oldest entry
  output update_t                      head,
  output logic [DEPTH-1:0]             member,      // head included
  output logic [7:0]                   plane_mask,
  output logic [31:0]                  offsets      // plane p at [4p+3:4p]
);

  logic [DEPTH-1:0]            is_head;
  logic [DEPTH-1:0]            is_first;
  logic [DEPTH-1:0]            eligible;
  logic [DEPTH-1:0][DEPTH-1:0] same_slot;    // [i][j]: same row and plane
  logic [DEPTH-1:0]            blocked;

  // HEAD
  // An entry of an earlier crossing (stored age 1 or 2) goes first, oldest first, unless an
  // older entry of its row and plane must go before it. Its plane is backed up or it is a
  // straggler, the hits behind it at admission are the next to go stale, and at age 2 it is
  // dropped unissued once the next strobe makes it 3. Otherwise the oldest entry leads,
  // which is never blocked.
  always_comb begin
    eligible = ((late & valid & ~blocked) != '0) ? (late & valid & ~blocked) : valid;
    for (int i = 0; i < DEPTH; i++) begin
      is_head[i] = eligible[i] && ((eligible & older[i]) == '0);
      is_first[i] = valid[i] && ((valid & older[i]) == '0);
    end
  end

  always_comb begin
    first = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (is_first[i]) begin
        first = first | entry[i];
      end
    end
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (is_head[i]) begin
        head = head | entry[i];
      end
    end
  end

  assign head_valid = |valid;

  // COALESCING
  // An entry joins when it has the head's row and stored stamp, and no older entry of the
  // same row has its plane. The head's own plane is covered by that rule.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        same_slot[i][j] = (entry[i].row == entry[j].row) && (entry[i].plane == entry[j].plane);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      blocked[i] = |(older[i] & valid & same_slot[i]);
      member[i] = valid[i] && (entry[i].row == head.row) && (entry[i].sstamp == head.sstamp) && !blocked[i];
    end
  end

  // GROUP BYTES
  always_comb begin
    plane_mask = '0;
    offsets = '0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int p = 0; p < 8; p++) begin
        if (member[i] && (entry[i].plane == 3'(p))) begin
          plane_mask[p] = 1'b1;
          offsets[4*p+:4] = offsets[4*p+:4] | entry[i].offset;
        end
      end
    end
  end

endmodule
