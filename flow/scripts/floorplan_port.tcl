# txe_port floorplan: outline, rows, tracks and pins

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_libraries
read_db $::env(FLOW_SYNTH_ODB)
read_constraints

# Outline and rows
lassign $core_margin margin_x margin_y
set core [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# South edge in shim order
foreach row [read_south_edge] {
  lassign $row scope pin top_pin offset layer
  if {$scope ne "quarter"} { continue }
  place_pin -pin_name $pin -layer $layer -location [list $offset 0] -pin_size {0.024 0.192} -force_to_die_boundary
}

# North edge, accumulator buses under their bank pair
proc bank_pins {banks} {
  set pins {}
  foreach bank $banks {
    lappend pins "acc_ce\[$bank\]" "acc_we\[$bank\]"
    for {set bit 0} {$bit < 8} {incr bit} { lappend pins "acc_addr\[[expr {8 * $bank + $bit}]\]" }
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend pins "acc_wdata\[[expr {64 * $bank + $bit}]\]" "acc_rdata\[[expr {64 * $bank + $bit}]\]"
    }
  }
  return $pins
}
set_io_pin_constraint -pin_names [bank_pins {0 1}] -region top:[join $north_acc_low -] -group -order
set_io_pin_constraint -pin_names [bank_pins {2 3}] -region top:[join $north_acc_high -] -group -order

# North edge centre, slot, flag, control, event and scan ports
set control {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^(slot|flag|ctl|evt|scan)_} [$bterm getName]]} {
    lappend control [$bterm getName]
  }
}
set_io_pin_constraint -pin_names [lsort -dictionary $control] -region top:[join $north_control -]

place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# Every port must have been placed by now
set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "  [$bterm getName] has no pin"
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced ports without a pin"
}

write_stage 2_floorplan
