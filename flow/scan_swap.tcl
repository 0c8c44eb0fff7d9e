set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# The kit's scan flops have extra pins, so each flop is made anew under its own
# name rather than swapped in place. DFFHQN becomes SDFH and the falling-edge
# DFFLQN becomes SDFL, of the same drive and flavour. The reset synchronizers'
# DFFASRHQN have no scan twin and stay.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "No scan_en net."
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[123]_ASAP7_75t_(?:L|R|SL))$} $master -> edge tail]} {
    continue
  }
  set scan_master [$db findMaster SDF$edge$tail]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "No scan flop SDF$edge$tail for [$inst getName]."
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 913 "Replaced $swapped flops by scan flops."

# The new flops drop out of the timing exceptions that named the old ones, so the
# constraints are read again to take them in.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
