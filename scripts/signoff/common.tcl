# Shared set-up for the project's own sign-off scripts, in openroad or sta

set root [file normalize [file dirname [info script]]/../..]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fault {target message} {
  puts "FAIL $target: $message"
  incr ::failures
}

proc figure {name value limit} {
  puts [format "figure %-32s %10s   limit %s" $name $value $limit]
}

proc finish {script} {
  if {$::failures > 0} {
    puts "$script: $::failures failures"
    exit 1
  }
  puts "$script: pass"
  exit 0
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc spoil {} {
  return [env_or SIGNOFF_SPOIL ""]
}

proc need_file {path} {
  if {![file readable $path]} {
    fault input "cannot read $path"
    finish [file rootname [file tail [info script]]]
  }
  return $path
}

# Standard cells of one corner (SS, TT or FF) in every Vt, and the macros' single typical view
proc read_corner_libraries {corner} {
  # The kit's Liberty gives one warning a cell for timing groups on outputs
  if {[llength [info commands suppress_message]]} {
    source $::platform/liberty_suppressions.tcl
  } else {
    suppress_msg 1212
  }
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${corner}_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $::platform/lib/NLDM/$macro.lib
  }
}

# Taps, fill and decap sit in the rows but carry no logic
proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|FILLERxp|DECAP)} [$master getName]]
}

proc square_microns {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
}

# One level alone or the whole hierarchy flat, in one mode at one corner.
# The SDC is read as sign-off reads it, with SCAN_HELD set in func and the clocks propagated once the tree is built.
proc read_level {level mode corner} {
  read_corner_libraries $corner
  set ::clock_tree_built [env_or SIGNOFF_TREE 1]
  if {$mode eq "func"} { set ::env(SCAN_HELD) 1 }

  read_verilog [need_file $::env(SIGNOFF_PORT_NETLIST)]
  if {$level eq "txe_port"} {
    link_design txe_port
    read_spef [need_file [spef_path SIGNOFF_PORT_SPEF $corner]]
  } else {
    read_verilog [need_file $::env(SIGNOFF_TOP_NETLIST)]
    link_design txe_top
    read_spef [need_file [spef_path SIGNOFF_TOP_SPEF $corner]]
    foreach port {0 1 2 3} {
      read_spef -path u_port$port [need_file [spef_path SIGNOFF_PORT_SPEF $corner]]
    }
  }

  if {$level eq "txe_top"} {
    read_sdc [flat_top_sdc $mode]
    read_sdc $::root/scripts/signoff/flat_$mode.sdc
  } else {
    read_sdc $::root/flow/sdc/${level}_$mode.sdc
  }
  if {!$::clock_tree_built} {
    puts "note: ideal clocks, the layout has no clock tree"
  }
}

# The top's SDC for the flat netlist, with the boundary budgets counted from the registers that the top's own
# sign-off counts them from. at_mean_arrival skips hardened blocks, so with the partitions as timing views the
# core_clk budgets count from the top's flops nearest their mean, and the port_clk budgets from the pin. Flat, the
# partitions' flops would join the means, and the crossbar budgets would move about 30 ps later (run T9).
proc flat_top_sdc {mode} {
  set file [open [need_file $::root/flow/sdc/txe_top_$mode.sdc]]
  set text [read $file]
  close $file

  # The clock pin's driver as the SDC sets it, since the choice of register depends on the tree's slews
  create_clock -name core_clk -period 888 [get_ports core_clk]
  set_propagated_clock [get_clocks core_clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match u_port* $name] || [string match *u_macro/* $name]} { continue }
    lappend pins [list [get_property $pin arrival_max_rise] $name]
  }
  delete_clock [get_clocks core_clk]
  if {[llength $pins] == 0} {
    fault flat_timing "no core_clk register of the top found for the budgets' reference"
    return $::root/flow/sdc/txe_top_$mode.sdc
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
  set nearest [lindex [lsort -real -index 0 [lmap pin $pins {list [expr {abs([lindex $pin 0] - $mean)}] [lindex $pin 1]}]] 0 1]
  puts [format "flat budgets: core_clk from %s, %.1f ps against the top flops' mean of %.1f ps" $nearest \
    [get_property [get_pins $nearest] arrival_max_rise] $mean]

  set call {[at_mean_arrival core_clk]}
  set core [regexp -all -- [string map {[ \\[ ] \\]} $call] $text]
  set text [string map [list $call "\[list -clock core_clk -reference_pin \[get_pins {$nearest}\]\]"] $text]
  set port [regsub -all {\[at_mean_arrival (port_clk\$i)\]} $text {[list -clock \1]} text]
  if {$core == 0 || ($mode eq "func" && $port == 0)} {
    fault flat_timing "the top's $mode SDC no longer sets its budgets by at_mean_arrival as expected"
  }
  set file [file tempfile path flat_$mode.sdc]
  puts -nonewline $file $text
  close $file
  return $path
}

# SPEF of a corner, from a pattern such as build/signoff/txe_port/parasitics/CORNER.spef
proc spef_path {variable corner} {
  return [string map [list CORNER $corner] $::env($variable)]
}

# Every loaded net must carry parasitics. Drivers of nets with no load (unused macro outputs) do not count.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    fault parasitics "report_parasitic_annotation gave no count"
    return
  }
  set open 0
  foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} { continue }
    # A driver is a cell pin or an input port. A pin with no net (a CTS dummy load) gives NULL, not an empty list.
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      fault parasitics "unannotated driver $name is not found in the netlist"
      continue
    }
    if {$net eq "" || $net eq "NULL"} { continue }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $ports] == 0} { continue }
    incr open
    if {$open <= 5} { puts "  no parasitics on the net of $name" }
  }
  puts "parasitics: $listed drivers unannotated, $open of them with loads"
  if {$open > 0} {
    fault parasitics "$open loaded nets without parasitics"
  }
}

# Worst slack of one clock's path group, or "" when the group has no path
proc worst_slack {clock delay} {
  set paths [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} { return "" }
  return [get_property [lindex $paths 0] slack]
}
