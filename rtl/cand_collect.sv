// Collects released candidates from the banks, oldest key first, one per cycle.
module cand_collect
  import eure_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   tim_enable_q,
  input  logic [BANKS-1:0]       held_valid,
  input  logic [BANKS-1:0]       held_released,
  // verilator lint_off UNUSEDSIGNAL
  input  cand_t [BANKS-1:0]      held,           // the stored stamp is not needed past the arbiter
  // verilator lint_on UNUSEDSIGNAL
  output logic [BANKS-1:0]       take,
  output logic                   out_valid,
  output logic [9:0]             out_road,
  output logic [5:0]             out_stamp,
  output logic [7:0]             out_mask,
  output logic [3:0]             out_strength,
  output logic [31:0]            out_offsets,
  output logic                   cand_discarded
);

  localparam int GROUPS = BANKS / 4;

  typedef struct packed {
    logic [9:0]  road;
    logic [5:0]  stamp;
    logic [7:0]  mask;
    logic [3:0]  strength;
    logic [31:0] offsets;
  } payload_t;

  typedef struct packed {
    payload_t payload;
    key_t     key;
  } slot_t;

  // a goes out no later than b: older accept cycle, then lower plane, equal keys to a. The key
  // is read as one 13-bit number modulo 2^13, so a single borrow decides the order. Only keys
  // exactly half the cycle range apart are ordered differently from a cycle-then-plane compare.
  function automatic logic goes_first(key_t a, key_t b);
    logic [CYCLE_W+2:0] gap;
    gap = a + ~b;
    return gap[CYCLE_W+2];
  endfunction

  // One-hot oldest ready entry of four from an order matrix, equal keys to the lower index.
  // Keys that span more than half the cycle range can form a loop in which no entry wins.
  function automatic logic [3:0] oldest_of(logic [3:0] ready, logic [3:0] first [4]);
    logic [3:0] win;
    for (int i = 0; i < 4; i++) begin
      win[i] = ready[i];
      for (int j = 0; j < 4; j++) begin
        if (i < j) begin
          win[i] = win[i] && (!ready[j] || first[i][j]);
        end else if (j < i) begin
          win[i] = win[i] && (!ready[j] || !first[j][i]);
        end
      end
    end
    return win;
  endfunction

  function automatic logic [3:0] oldest(logic [3:0] ready, key_t [3:0] keys);
    logic [3:0] first [4];
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        first[i][j] = goes_first(keys[i], keys[j]);
      end
    end
    return oldest_of(ready, first);
  endfunction

  // Without a winner the lowest ready index is taken, so that nothing waits for ever.
  function automatic logic [3:0] with_fallback(logic [3:0] win, logic [3:0] ready);
    logic [3:0] lowest;
    lowest = ready & ~(ready - 4'd1);
    return (win != '0) ? win : lowest;
  endfunction

  slot_t [BANKS-1:0]       bank_slot;
  logic [BANKS-1:0]        ready;
  slot_t [GROUPS-1:0]      group_q;        // oldest taken candidate of the group
  slot_t [GROUPS-1:0]      group_next;
  logic [GROUPS-1:0][1:0]  group_count;
  logic [GROUPS-1:0]       offer_valid;
  logic [GROUPS-1:0]       root_win;
  logic [GROUPS-1:0]       root_pick;
  payload_t                north_bus;
  payload_t                south_bus;
  payload_t                root_payload;

  assign ready = held_valid & held_released;

  for (genvar b = 0; b < BANKS; b++) begin : g_slot
    assign bank_slot[b].payload.road = held[b].road;
    assign bank_slot[b].payload.stamp = held[b].stamp;
    assign bank_slot[b].payload.mask = held[b].mask;
    assign bank_slot[b].payload.strength = held[b].strength;
    assign bank_slot[b].payload.offsets = held[b].offsets;
    assign bank_slot[b].key = held[b].key;
  end

  // GROUP STAGE
  // Four groups of four banks, two along each macro row. Each group keeps up to two taken
  // candidates, so a take depends on the group's own count and not on the root's choice,
  // and a steady stream leaves at one per cycle. The root reads only the group registers.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [3:0] pick;
    logic [3:0] group_ready;
    slot_t      picked;
    logic       push;
    logic [5:0] order;               // bit j*(j-1)/2+i: bank i goes before bank j (i < j)
    logic [3:0] first [4];

    // A bank's key stands still from the edge that loads it until its candidate leaves,
    // and it is released no earlier than one edge after the load. The order of two
    // released candidates is therefore compared a cycle ahead, off the take path.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        order <= '0;
      end
      else begin
        for (int j = 1; j < 4; j++) begin
          for (int i = 0; i < j; i++) begin
            order[j*(j-1)/2+i] <= goes_first(held[4*g+i].key, held[4*g+j].key);
          end
        end
      end
    end

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          first[i][j] = (i < j) ? order[j*(j-1)/2+i] : 1'b0;
        end
      end
    end

    assign group_ready = ready[4*g +: 4];
    assign pick = with_fallback(oldest_of(group_ready, first), group_ready);
    assign take[4*g +: 4] = (group_count[g] != 2'd2) ? pick : 4'b0000;
    assign push = (pick != 4'b0000) && (group_count[g] != 2'd2);

    one_take: assert property (@(posedge clk) disable iff (!rst_n) (pick & (pick - 4'd1)) == 4'b0000);

    always_comb begin
      picked = '0;
      for (int i = 0; i < 4; i++) begin
        if (pick[i]) begin
          picked = picked | bank_slot[4*g+i];
        end
      end
    end

    assign offer_valid[g] = group_count[g] != 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_count[g] <= 2'd0;
        group_q[g] <= '0;
        group_next[g] <= '0;
      end
      else begin
        case (group_count[g])
          2'd0: begin
            if (push) begin
              group_q[g] <= picked;
              group_count[g] <= 2'd1;
            end
          end
          2'd1: begin
            if (push && root_pick[g]) begin
              group_q[g] <= picked;
            end
            else if (push) begin
              group_next[g] <= picked;
              group_count[g] <= 2'd2;
            end
            else if (root_pick[g]) begin
              group_count[g] <= 2'd0;
            end
          end
          default: begin
            if (root_pick[g]) begin
              group_q[g] <= group_next[g];
              group_count[g] <= 2'd1;
            end
          end
        endcase
      end
    end
  end

  // ROOT
  // Groups 0 and 1 share the north bus and groups 2 and 3 the south bus before the last choice.
  key_t [3:0] group_keys;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_key
    assign group_keys[g] = group_q[g].key;
  end

  assign root_win = oldest(offer_valid, group_keys);
  assign root_pick = with_fallback(root_win, offer_valid);
  assign north_bus = root_pick[0] ? group_q[0].payload : group_q[1].payload;
  assign south_bus = root_pick[2] ? group_q[2].payload : group_q[3].payload;
  assign root_payload = (root_pick[0] || root_pick[1]) ? north_bus : south_bus;

  // Taken candidates are still drained while the trigger is disabled, but not sent.
  assign out_valid = (offer_valid != '0) && tim_enable_q;
  assign out_road = root_payload.road;
  assign out_stamp = root_payload.stamp;
  assign out_mask = root_payload.mask;
  assign out_strength = root_payload.strength;
  assign out_offsets = root_payload.offsets;

  // CHECKS
  take_released: assert property (@(posedge clk) disable iff (!rst_n) (take & ~ready) == '0);

  // DISCARD EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_discarded <= 1'b0;
    end else begin
      cand_discarded <= (offer_valid != '0) && !tim_enable_q;
    end
  end

endmodule
