# Delay cells on the hold misses that repair_timing leaves behind
# repair_timing -hold stops with RSZ-0064 on some port-buffered inputs and makes no move there. A delay cell right
# at the capturing pin mends them, where the setup slack at the slow corner leaves room for it.

# margin in ps, the SDC's unit; setup_room in seconds, as the timer reports it
proc mend_hold {prefix {margin 0} {setup_room 40e-12} {cell HB1xp67_ASAP7_75t_R}} {
  set mended 0
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} { continue }
    if {[sta::vertex_worst_slack [lindex [$pin vertices] 0] max] < $setup_room} { continue }
    set name ${prefix}$mended
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name ${name}_net
    incr mended
  }
  puts "FLOW: $mended delay cells at hold misses"
  return $mended
}
