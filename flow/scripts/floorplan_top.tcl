# txe_top floorplan: outline, partitions and SRAMs by query, rows, tracks and pins

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_libraries
read_db $::env(FLOW_SYNTH_ODB)
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Outline and rows
lassign $core_margin margin_x margin_y
set core [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

proc on_track {value} {
  return [expr {round($value / 0.048) * 0.048}]
}

proc fix_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# Macros by master and name
set partitions {}
set banks {}
set tables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $partition_master && [regexp {u_port(\d)} $name -> port]} {
    dict set partitions $port $inst
  } elseif {$master eq $bank_master && [regexp {u_acc(\d).*bank\D*(\d)} $name -> port bank]} {
    dict set banks $port.$bank $inst
  } elseif {$master in $table_masters} {
    dict set tables $master $inst
  }
}
if {[dict size $partitions] != 4 || [dict size $banks] != 16 || [dict size $tables] != 2} {
  fail "expected 4 partitions, 16 banks and 2 tables, found [dict size $partitions], [dict size $banks] and [dict size $tables]"
}

# Partitions, port 0 at the west end
foreach port {0 1 2 3} {
  fix_macro [dict get $partitions $port] [expr {$port * $partition_pitch}] $partition_y R0
}

# Channels between partitions
# Global placement strung the flag sequencer's output queue along the centre channel towards the slice, and
# every cell there takes tracks that the nets crossing the channel need. Soft blockages keep global placement
# out. Repair and clock buffers may still land in the channels, since legalization ignores soft blockages.
foreach port {0 1 2} {
  set west [[dict get $partitions $port] getBBox]
  set east [[dict get $partitions [expr {$port + 1}]] getBBox]
  set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  $blockage setSoft
}

# Banks north of their partition. Pins are on the west edge, so the west bank of a pair is mirrored.
set bank_width [microns [[$db findMaster $bank_master] getWidth]]
foreach port {0 1 2 3} {
  set base [expr {$port * $partition_pitch}]
  foreach pair {0 1} centre $bank_pair_centres {
    set west [on_track [expr {$base + $centre - $bank_channel / 2 - $bank_width}]]
    set east [on_track [expr {$base + $centre + $bank_channel / 2}]]
    fix_macro [dict get $banks $port.[expr {2 * $pair}]] $west $bank_y MY
    fix_macro [dict get $banks $port.[expr {2 * $pair + 1}]] $east $bank_y R0
  }
}

# Slot table west and order table east of the centre channel, pins facing it
set centre [expr {$die_width / 2}]
set slot [dict get $tables [lindex $table_masters 0]]
set order [dict get $tables [lindex $table_masters 1]]
set slot_width [microns [[$slot getMaster] getWidth]]
fix_macro $slot [on_track [expr {$centre - $table_channel / 2 - $slot_width}]] $table_y MY
fix_macro $order [on_track [expr {$centre + $table_channel / 2}]] $table_y R0

# South edge: each quarter under its partition, flag bus and core clock under the centre channel
set partition_width [microns [[$db findMaster $partition_master] getWidth]]
set channel_middle [expr {2 * $partition_pitch - ($partition_pitch - $partition_width) / 2}]
set channel_middle [expr {0.012 + [on_track [expr {$channel_middle - 0.012}]]}]
foreach row [read_south_edge] {
  lassign $row scope pin top_pin offset layer
  if {$top_pin eq ""} { continue }
  if {$scope eq "quarter"} {
    foreach port {0 1 2 3} {
      set x [expr {$port * $partition_pitch + $offset}]
      place_pin -pin_name [string map [list "{i}" $port] $top_pin] -layer $layer -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
    }
  } else {
    place_pin -pin_name $top_pin -layer $layer -location [list [expr {$channel_middle + $offset}] 0] -pin_size {0.024 0.192} -force_to_die_boundary
  }
}

# North edge: register port and scan
set cfg {}
set scan {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match cfg_* $name]} { lappend cfg $name }
  if {[string match scan_* $name]} { lappend scan $name }
}
set_io_pin_constraint -pin_names [lsort -dictionary $cfg] -region top:[join $north_cfg -]
set_io_pin_constraint -pin_names [lsort -dictionary $scan] -region top:[join $north_scan -]
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "  [$bterm getName] has no pin"
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced ports without a pin"
}

write_stage 2_floorplan
