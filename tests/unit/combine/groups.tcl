# Worst setup slack per register, bits merged
set worst [dict create]
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set slack [get_property $pin slack_max]
  set name [regsub {(\[[0-9]+\])*_reg$} [get_full_name [get_cells -of_objects $pin]] ""]
  if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
    dict set worst $name $slack
  }
}
set rows {}
dict for {name slack} $worst {
  lappend rows [list $name $slack]
}
foreach row [lrange [lsort -real -index 1 $rows] 0 39] {
  puts [format "group %-40s %8.1f" {*}$row]
}
