// Shared sizes and record types of the Eure-MMT core.
package eure_pkg;

  // SIZES
  localparam int PLANES       = 8;
  localparam int BANKS        = 16;
  localparam int ROWS         = 64;
  localparam int CYCLE_W      = 10;    // accept-cycle clock, compared modulo 1024
  localparam int STRAGGLE     = 4;     // straggler wait in core cycles
  localparam int CONST_WORDS  = 256;

  typedef logic [CYCLE_W-1:0] cycle_t;

  // entry order inside and across banks
  typedef struct packed {
    cycle_t     cycle;
    logic [2:0] plane;
  } key_t;

  // hit FIFO word
  typedef struct packed {
    logic [12:0] strip;
    logic [5:0]  stamp;
  } hit_t;

  // mapper result for one plane
  typedef struct packed {
    logic        two;        // strip >= 8, so the lower road exists
    logic [9:0]  road_hi;    // strip >> 3
    logic [3:0]  offset_hi;  // strip & 7
    logic [3:0]  offset_lo;  // (strip & 7) + 8, in road_hi - 1
    logic [3:0]  sstamp;     // stored stamp, age_ref based
    logic [5:0]  stamp;      // the hit's own crossing stamp
  } mapped_t;

  // bank queue entry
  typedef struct packed {
    logic [5:0] row;
    logic [2:0] plane;
    logic [3:0] offset;
    logic [3:0] sstamp;
    logic [5:0] stamp;
    cycle_t     cycle;
  } update_t;

  // candidate held in a bank
  typedef struct packed {
    logic [9:0]  road;
    logic [5:0]  stamp;
    logic [3:0]  sstamp;
    logic [7:0]  mask;
    logic [3:0]  strength;
    logic [31:0] offsets;    // plane p at [4p+3:4p], zero outside the mask
    key_t        key;
  } cand_t;

  // Stored stamps less than W = window_m1 + 1 apart, modulo 16, in either direction
  function automatic logic stamps_near(logic [3:0] a, logic [3:0] b, logic [1:0] window_m1);
    logic [3:0] gap;
    gap = a - b;
    return ((gap[3:2] == 2'b00) && (gap[1:0] <= window_m1))
        || ((gap[3:2] == 2'b11) && ({1'b0, gap[1:0]} + {1'b0, window_m1} >= 3'd4));
  endfunction

  // Bank of a hit's upper road, one-hot.
  function automatic logic [BANKS-1:0] upper_bank(logic [12:0] strip);
    logic [BANKS-1:0] banks;
    banks = '0;
    banks[strip[6:3]] = 1'b1;
    return banks;
  endfunction

  // A hit in bank 0 has its lower road in bank 15, except on strips 0 to 7, which have none.
  function automatic logic lower_wraps(logic [12:0] strip);
    return (strip[6:3] == 4'd0) && (strip[12:7] != '0);
  endfunction

  // Banks of the lower roads, one below each upper road's bank. The wrap into bank 15 is
  // given apart, so the banks of several hits can be ORed first and shifted once.
  function automatic logic [BANKS-1:0] lower_banks(logic [BANKS-1:0] upper, logic wraps);
    return {wraps, upper[BANKS-1:1]};
  endfunction

  // Banks written by a hit's road updates.
  function automatic logic [BANKS-1:0] hit_banks(logic [12:0] strip);
    return upper_bank(strip) | lower_banks(upper_bank(strip), lower_wraps(strip));
  endfunction

  // modular order of accept cycles
  function automatic logic cycle_after(cycle_t a, cycle_t b);
    cycle_t diff;
    diff = a - b;
    return (diff != '0) && !diff[CYCLE_W-1];
  endfunction

endpackage
