# CLOCKS
# One scan clock enters on every clock port, so that each domain's own tree is timed.
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# OCV DERATES
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The macros have a typical view only, so they take twice the derate of the cells.
foreach macro {fakeregfile_64x64 fakeram_256x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# MODE
# Every scan flop takes its scan input and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]

# The resets are held inactive, so that the chains shift through synchronously reset flops.
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n}]

source /opt/signoff/sdc.tcl

# PORTS
# Scan budget: 40% of the 10 ns shift period goes to the tester on each side (4 ns),
# leaving 6 ns inside the block for the path to the first and from the last flop of a chain.
# The functional ports take the same budget, because no flop captures them while shifting.
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {scan_in* lane* tim_* ring_in_*}]
set data_outputs [get_ports {scan_out* cand_* ring_out_*}]
set_input_delay {*}$scan_outside -max 4000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 4000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# CROSSINGS
# While shifting, every scan flop takes its scan input, so the data pins behind a crossing
# capture nothing. The trees of the six clock ports are not balanced against each other,
# so those data pins are not checked for hold. The scan inputs of the same flops stay timed.
set sync_inputs [get_pins *_sync.meta*/D]
set_false_path -hold -to $sync_inputs

# FIFO words, the banks of the written FIFO entries and the held ring request and response
# reach data pins behind another tree in the same way.
set_false_path -hold -from [get_cells *u_fifo.slot*] -to [get_pins {*.fifo_hit*/D *u_fifo.pending_banks*/D}]
set_false_path -hold -from [get_cells {*.req_command* *.req_address* *.req_wdata*}] -to [get_pins *u_csr.*/D]
set_false_path -hold -from [get_cells {*.ack_status* *.ack_rdata*}] -to [get_pins *u_ring.*/D]
# make shift-proof checks on the layout that every pin these four exceptions cover is the
# D pin of a scan flop whose SE the case analysis holds at 1.
