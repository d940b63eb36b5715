# Hand-off views of the routed partition, one corner per session

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
set corner $::env(FLOW_VIEW_CORNER)
read_libraries $corner
read_db $build/final.odb
read_spef $build/final.spef

# write_timing_model counts an input's driving cell into every arc, the clock pins included, so the
# views are written from the SDC without set_driving_cell.
set file [open $::env(FLOW_SDC)]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
# The SDC leaves scan_en untimed in this mode, but the view keeps its setup and hold arcs. In shift at the top it
# drives the clock gates' test enables, which are checked against their clock pins.
if {![regsub -all -line {^\s*set_false_path -from \[get_ports scan_en\]\s*$} $text {} text]} {
  fail "no false path on scan_en in $::env(FLOW_SDC)"
}
set sdc $build/views_[string tolower $corner].sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_constraints $sdc
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_input_delay 0 -clock port_clk -add_delay [get_ports scan_en]
# Shift holds the scan flops' SE pins, as the shift SDC does, so the arcs of scan_en carry only the clock gates.
set_false_path -from [get_ports scan_en] -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]

set name txe_port_[string tolower $corner]
write_timing_model -library_name $name -cell_name txe_port $build/$name.lib
foreach line [report_clock_tree] { puts "FLOW: $corner $line" }

# Early output arcs in the FF view
# write_timing_model keeps one arc per output, from the late path without derates, and the late path takes the
# high end of every pin's capacitance range. The FF view serves hold at the top, which then read 7 to 12 ps more
# slack on the acc_* outputs than flat timing. So each clocked output table of this view is moved down by its
# distance from the early arrival at the port, both underated at the SDC's load, and the top derates it once.
proc table_at {index values load} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc early_arrival {clock port edge} {
  set paths [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay min]
  if {![llength $paths]} { fail "no early path from $clock to $port" }
  return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
}

if {$corner eq "FF"} {
  # The SDC's loads are timed only once the SPEF is read after them.
  read_spef $build/final.spef
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set view_load 4.0
  # Each search also meets the port_clk and core_clk crossings, whose periods have no common multiple in reach.
  suppress_message STA 1010

  set file [open $build/$name.lib]
  set lines [split [read $file] \n]
  close $file
  set moved {}
  set pin ""
  set clock ""
  set type ""
  set edge ""
  foreach number [lsearch -all -regexp $lines {^\s*(pin\(|related_pin|timing_type|cell_(rise|fall)\(|(rise|fall)_transition|index_1|values)}] {
    set line [lindex $lines $number]
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set clock ""
      set type ""
    }
    regexp {related_pin : "([^"]+)"} $line -> clock
    regexp {timing_type : (\w+)} $line -> type
    if {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} { continue }
    if {[regexp {^\s*(rise|fall)_transition} $line]} { set edge "" }
    if {$edge eq "" || $type ne "rising_edge"} { continue }
    if {[regexp {index_1\("([^"]+)"\)} $line -> text]} {
      set index [lmap value [split $text ,] {string trim $value}]
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head text tail]} {
      set values [lmap value [split $text ,] {string trim $value}]
      set shift [expr {[table_at $index $values $view_load] - [early_arrival $clock $pin $edge]}]
      lappend moved $shift
      lset lines $number "$head[join [lmap value $values {format %.5f [expr {$value - $shift}]}] ,]$tail"
      set edge ""
    }
  }
  set file [open $build/$name.lib w]
  puts -nonewline $file [join $lines \n]
  close $file
  unsuppress_message STA 1010
  puts [format "FLOW: FF output arcs moved to the early path: %d tables, %.1f to %.1f ps" [llength $moved] \
    [tcl::mathfunc::min {*}$moved] [tcl::mathfunc::max {*}$moved]]
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/txe_port.lef
}
