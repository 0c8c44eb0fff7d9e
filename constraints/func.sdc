# CLOCKS
create_clock -name core_clk -period 941.176 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name rx_clk$lane -period 2500 [get_ports rx_clk$lane]
}
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -setup 50 [get_clocks rx_clk*]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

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
# The chains do not shift in this mode, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# LANES
# Each bit is stable 300 ps either side of every edge of its own clock pin, with a
# 1250 ps unit interval, so it may change from 300 ps to 950 ps after either edge.
foreach lane {0 1 2 3} {
  set bits [get_ports "lane${lane}_data* lane${lane}_frame"]
  set_input_delay -clock rx_clk$lane -max 950 $bits
  set_input_delay -clock rx_clk$lane -min 300 $bits
  set_input_delay -clock rx_clk$lane -clock_fall -max 950 -add_delay $bits
  set_input_delay -clock rx_clk$lane -clock_fall -min 300 -add_delay $bits
}

# TIMING BLOCK AND CANDIDATES
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 [get_ports tim_*]
set_input_delay {*}$core_outside -min 0 [get_ports tim_*]
set_output_delay {*}$core_outside -max 425 [get_ports cand_*]
set_output_delay {*}$core_outside -min 0 [get_ports cand_*]

# RING
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# SCAN PORTS
# Chains 0 to 10 shift in core_clk, 11 to 14 in rx_clk0 to rx_clk3 and 15 in ring_clk.
# Each scan port is timed against its own chain's clock with 40% of that period outside,
# as in shift mode, although it carries no data while scan_en is low. The scan inputs
# are timed here rather than held, so that layout buffers them and repairs their hold.
foreach {clock chains budget} {
  core_clk {0 1 2 3 4 5 6 7 8 9 10} 376
  rx_clk0  {11}                     1000
  rx_clk1  {12}                     1000
  rx_clk2  {13}                     1000
  rx_clk3  {14}                     1000
  ring_clk {15}                     4000
} {
  set chain_in [get_ports [lmap chain $chains { format {scan_in[%d]} $chain }]]
  set chain_out [get_ports [lmap chain $chains { format {scan_out[%d]} $chain }]]
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $budget $chain_in
  set_input_delay {*}$outside -min 0 $chain_in
  set_output_delay {*}$outside -max $budget $chain_out
  set_output_delay {*}$outside -min 0 $chain_out
}

# RESETS
# Every reset is asserted asynchronously and released through a reset synchronizer in each
# domain that uses it, so the pin is bounded at the core period and has no hold check.
set reset_pins [get_ports {rst_core_n rst_ring_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n}]
set_max_delay 941.176 -ignore_clock_latency -from $reset_pins ;# release bounded at the core period
set_false_path -hold -from $reset_pins ;# asynchronous assertion, no hold

# HIT FIFOS
# Write pointers cross to core_clk and read pointers to the lane clocks, Gray coded into
# two-flop synchronizers. Every crossing is bounded at the core period, the faster clock of
# each pair, with no hold check between unrelated clocks. A synchronizer is named by the
# D pin of its first stage, so that its scan input stays timed.
set pointer_sync [get_pins {*u_wr_gray_sync.meta*/D *u_rd_gray_sync.meta*/D}]
set_max_delay 941.176 -ignore_clock_latency -to $pointer_sync ;# Gray pointers, one core period
set_false_path -hold -to $pointer_sync ;# unrelated clocks, no hold

# A FIFO word is read only once its write pointer has passed the synchronizer, two core
# cycles after it was written, so one core period bounds the word as well.
set lane_clocks [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set fifo_words [get_cells *.fifo_hit*]
set_max_delay 941.176 -ignore_clock_latency -from $lane_clocks -to $fifo_words ;# word read two cycles later
set_false_path -hold -from $lane_clocks -to $fifo_words ;# unrelated clocks, no hold

# The banks of the written entries take only the slots that the synchronized write pointer
# shows written, and mask the others, so each slot they read was also written two core cycles
# before, and one core period bounds the slots' path into the bank register as well.
set fifo_banks [get_cells *u_fifo.pending_banks*]
set_max_delay 941.176 -ignore_clock_latency -from $lane_clocks -to $fifo_banks ;# written slots only
set_false_path -hold -from $lane_clocks -to $fifo_banks ;# unrelated clocks, no hold

# The ready flag of each read side is a level that rises once it has left the lane reset.
set ready_flags [get_cells *.rd_ready*]
set ready_sync [get_pins *u_ready_sync.meta*/D]
set_max_delay 941.176 -ignore_clock_latency -from $ready_flags -to $ready_sync ;# level into a synchronizer
set_false_path -hold -from $ready_flags -to $ready_sync ;# unrelated clocks, no hold

# LANE COUNTERS
# Frame error and overflow counts cross to core_clk Gray coded, one count at a time.
set counter_sync [get_pins {*u_frame_sync.meta*/D *u_overflow_sync.meta*/D}]
set_max_delay 941.176 -ignore_clock_latency -to $counter_sync ;# Gray counts, one core period
set_false_path -hold -to $counter_sync ;# unrelated clocks, no hold

# RING ACCESS
# Request and acknowledge toggles cross between ring_clk and core_clk through two-flop synchronizers.
set toggle_sync [get_pins {*u_req_sync.meta*/D *u_ack_sync.meta*/D}]
set_max_delay 941.176 -ignore_clock_latency -to $toggle_sync ;# toggles into two-flop synchronizers
set_false_path -hold -to $toggle_sync ;# unrelated clocks, no hold

# The core ready level tells the ring node to answer at once while the core is in reset or clearing.
set core_ready [get_cells *.core_ready*]
set_max_delay 941.176 -ignore_clock_latency -from $core_ready -to $ready_sync ;# level into a synchronizer
set_false_path -hold -from $core_ready -to $ready_sync ;# unrelated clocks, no hold

# Each side holds its request or response until the other has seen the toggle, two
# cycles of the receiving clock later, so one core period bounds the held data.
set request_data [get_cells {*.req_command* *.req_address* *.req_wdata*}]
set_max_delay 941.176 -ignore_clock_latency -from $request_data -to [get_clocks core_clk] ;# request held past the toggle
set_false_path -hold -from $request_data -to [get_clocks core_clk] ;# unrelated clocks, no hold

# The response held in the core is read by the ring node in the same way.
set response_data [get_cells {*.ack_status* *.ack_rdata*}]
set_max_delay 941.176 -ignore_clock_latency -from $response_data -to [get_clocks ring_clk] ;# response held past the toggle
set_false_path -hold -from $response_data -to [get_clocks ring_clk] ;# unrelated clocks, no hold
