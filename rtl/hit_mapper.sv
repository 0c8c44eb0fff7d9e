// Stamp check and road pair of one plane's hits.
module hit_mapper
  import eure_pkg::*;
#(
  parameter int PLANE = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_ready,
  input  logic [5:0] ref6,
  input  logic [5:0] ref6_prev,
  input  logic [3:0] age_ref,       // low bits of the free-running crossing count
  input  logic       fifo_valid,
  input  hit_t       fifo_hit,
  input  logic [BANKS-1:0] fifo_banks,  // banks of the hits behind the FIFO output register
  output logic       fifo_pop,
  output logic       map_valid,
  output mapped_t    map_out,
  input  logic       map_accept,
  output logic       front_waiting,  // the plane's oldest hit has been held up at admission
  output logic [3:0] front_sstamp,   // its stored stamp, a bound for every hit behind it
  output logic [BANKS-1:0] front_banks,  // banks that the plane's pending hits update
  output logic       stamp_drop
);

  typedef struct packed {
    logic [12:0] strip;
    logic [5:0]  stamp;
    logic [3:0]  sstamp;
  } accepted_t;

  accepted_t fresh;
  accepted_t out;
  accepted_t spare;
  logic      spare_valid;
  logic      stamp_now;
  logic      stamp_prev;
  logic      fresh_valid;
  logic      out_free;

  // STAMP CHECK
  // A stamp equal to both references is taken as the current crossing.
  assign stamp_now = fifo_hit.stamp == ref6;
  assign stamp_prev = fifo_hit.stamp == ref6_prev;

  assign fresh.strip = fifo_hit.strip;
  assign fresh.stamp = fifo_hit.stamp;
  assign fresh.sstamp = stamp_now ? age_ref : age_ref - 4'd1;

  // The pop depends on registers only, so the crossbar's late accept never reaches the FIFO.
  // A hit popped while the output waits is parked in the spare register.
  assign fifo_pop = core_ready && fifo_valid && !spare_valid;
  assign fresh_valid = fifo_pop && (stamp_now || stamp_prev);
  assign out_free = !map_valid || map_accept;

  // OUTPUT AND SPARE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
      out <= '0;
    end
    else if (out_free) begin
      if (spare_valid) begin
        map_valid <= 1'b1;
        out <= spare;
      end
      else begin
        map_valid <= fresh_valid;
        out <= fresh;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare <= '0;
    end
    else if (out_free) begin
      spare_valid <= 1'b0;
    end
    else if (fresh_valid) begin
      spare_valid <= 1'b1;
      spare <= fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_drop <= 1'b0;
    end
    else begin
      stamp_drop <= fifo_pop && !stamp_now && !stamp_prev;
    end
  end

  // ADMISSION BACKLOG
  // A refused hit and every hit behind it lose their place against the lanes' timing. The
  // plane therefore reports its oldest hit from the first refusal until nothing is left
  // behind the head. Hits leave the lanes in crossing order, so the oldest hit's stored
  // stamp bounds all the others. A hit still in the FIFO output register is taken at its
  // own stamp, or one crossing back when the stamp is stale, which bounds what follows it.
  logic backlog;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= 1'b0;
    end
    else begin
      backlog <= (map_valid && !map_accept) || (backlog && (spare_valid || fifo_valid));
    end
  end

  assign front_waiting = (backlog || (map_valid && !map_accept)) && (map_valid || fifo_valid);
  assign front_sstamp = map_valid ? out.sstamp : fresh.sstamp;

  // The banks cover the output and spare registers, the FIFO output register and the
  // written FIFO entries. A hit still on its way through the lane and the pointer
  // synchronizer is not yet counted.
  logic [BANKS-1:0] upper_banks;
  logic             lower_wrap;

  assign upper_banks = (map_valid ? upper_bank(out.strip) : '0)
                     | (spare_valid ? upper_bank(spare.strip) : '0)
                     | (fifo_valid ? upper_bank(fifo_hit.strip) : '0);
  assign lower_wrap = (map_valid && lower_wraps(out.strip))
                   || (spare_valid && lower_wraps(spare.strip))
                   || (fifo_valid && lower_wraps(fifo_hit.strip));
  assign front_banks = upper_banks | lower_banks(upper_banks, lower_wrap) | fifo_banks;

  // ROAD PAIR
  assign map_out.two = out.strip[12:3] != '0;
  assign map_out.road_hi = out.strip[12:3];
  assign map_out.offset_hi = {1'b0, out.strip[2:0]};
  assign map_out.offset_lo = {1'b1, out.strip[2:0]};
  assign map_out.sstamp = out.sstamp;
  assign map_out.stamp = out.stamp;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(spare_valid && fifo_pop));
      assert (PLANE < PLANES);
    end
  end

endmodule
