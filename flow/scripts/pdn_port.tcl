# txe_port power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_stage $::env(FLOW_PREVIOUS)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at 4.32 um: at 5.4 um the rails between straps took the drop over 0.5% under the north-edge clock leaves
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# pdngen also makes pin shapes where rails and straps meet the die edge. Only the full M6 straps stay pins.
foreach net {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $net]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq $supply_pin_layer && [$box getDX] > [dbu 1.0]} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach strap $straps {
    odb::dbBox_create $bpin {*}$strap
  }
  $bpin setPlacementStatus FIRM
  puts "FLOW: $net has [llength $straps] pin straps on $supply_pin_layer"
}

# Checks
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

write_stage 4_pdn
