// Cycle counter of clock gate enables, bound into the gated units for the workload run.
module duty_probe #(
  parameter int ENABLES = 1
) (
  input logic               clk,
  input logic               rst_n,
  input logic [ENABLES-1:0] enable
);

  longint cycles = 0;
  longint asserted [ENABLES];

  initial begin
    for (int i = 0; i < ENABLES; i++) begin
      asserted[i] = 0;
    end
  end

  // Reset cycles are left out; every gate is open in them.
  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      for (int i = 0; i < ENABLES; i++) begin
        if (enable[i]) begin
          asserted[i] <= asserted[i] + 1;
        end
      end
    end
  end

  final begin
    for (int i = 0; i < ENABLES; i++) begin
      $display("DUTY %m %0d %0d %0d", i, asserted[i], cycles);
    end
  end

endmodule

bind road_bank duty_probe #(.ENABLES(1)) u_duty_slot (.clk(clk), .rst_n(rst_n), .enable(slot_enable));
bind road_bank duty_probe #(.ENABLES(1)) u_duty_merge (.clk(clk), .rst_n(rst_n), .enable(merge_enable));
bind road_bank duty_probe #(.ENABLES(1)) u_duty_test (.clk(clk), .rst_n(rst_n), .enable(test_enable));
bind road_bank duty_probe #(.ENABLES(1)) u_duty_port (.clk(clk), .rst_n(rst_n), .enable(port_enable));
bind road_bank duty_probe #(.ENABLES(1)) u_duty_history (.clk(clk), .rst_n(rst_n), .enable(history_enable));
bind road_bank duty_probe #(.ENABLES(1)) u_duty_visit (.clk(clk), .rst_n(rst_n), .enable(visit_enable));
bind road_bank duty_probe #(.ENABLES(1)) u_duty_cand (.clk(clk), .rst_n(rst_n), .enable(cand_enable));
bind bank_queue duty_probe #(.ENABLES(8)) u_duty_entry (
  .clk    (clk),
  .rst_n  (rst_n),
  .enable ({g_slot[7].entry_enable, g_slot[6].entry_enable, g_slot[5].entry_enable, g_slot[4].entry_enable,
            g_slot[3].entry_enable, g_slot[2].entry_enable, g_slot[1].entry_enable, g_slot[0].entry_enable})
);
