set corner $::env(HANDOFF_CORNER)

# LIBRARIES, LAYOUT AND PARASITICS
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The mode's own constraints, drivers and derates included, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

# PORT SLACK
# Worst setup and hold slack of each port group against its budget.
foreach {group direction patterns} {
  tim  in  {tim_*}
  cand out {cand_*}
  ring_in  in  {ring_in_*}
  ring_out out {ring_out_*}
  lane0 in {lane0_*}
  lane1 in {lane1_*}
  lane2 in {lane2_*}
  lane3 in {lane3_*}
} {
  set ports [get_ports $patterns]
  foreach check {max min} {
    if {$direction eq "in"} {
      set path [find_timing_paths -from $ports -path_delay $check -group_path_count 1]
    } else {
      set path [find_timing_paths -to $ports -path_delay $check -group_path_count 1]
    }
    if {![llength $path]} {
      utl::error FLW 930 "No $check path for $group at $corner."
    }
    set slack [sta::time_sta_ui [[lindex $path 0] slack]]
    puts [format "port %s %s %s %.1f %s" $corner $group $check $slack [get_full_name [[lindex $path 0] pin]]]
  }
}
