source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set out $::env(PLACE_DIR)

estimate_parasitics -placement

# TIMING
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 200 -sort_by_slack -format end \
    -digits 1 > $out/endpoints_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 20 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $out/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > $out/hold_$corner.rpt
  report_check_types -scenes $corner -violators -max_slew -max_capacitance -max_fanout \
    > $out/limits_$corner.rpt
}
report_worst_slack -max -digits 1 > $out/summary.rpt
report_tns -max -digits 1 >> $out/summary.rpt
report_worst_slack -min -digits 1 >> $out/summary.rpt
report_tns -min -digits 1 >> $out/summary.rpt
report_design_area >> $out/summary.rpt

# LAYOUT
write_def $out/$::env(DESIGN_NAME).def
file copy -force $::env(REPORTS_DIR)/scan_chains.txt $out/scan_chains.txt
