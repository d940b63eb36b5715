# Set-up and checks shared by the implementation stages

set root $::env(FLOW_ROOT)
set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
source $root/flow/floorplan/$design.tcl

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

# One corner, SS unless named: placement is timed at SS, and each view is written at its own corner
proc read_libraries {{corner SS}} {
  source $::platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${corner}_nldm_2\[12\]*.lib*]] {
      read_liberty $lib
    }
  }
  foreach lib [env_list FLOW_MACRO_LIBS] {
    read_liberty $lib
  }
}

# Slow and fast corners for the stages from the clock tree on, where hold is repaired
proc read_corners {} {
  source $::platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner library_corner} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      foreach lib [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${library_corner}_nldm_2\[12\]*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
  }
}

proc read_stage {name} {
  read_db $::build/$name.odb
}

proc write_stage {name} {
  write_db $::build/$name.odb
}

# The SDC must read without a single STA warning, so a name that matches nothing stops the flow.
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} { set sdc $::env(FLOW_SDC) }
  sta::redirect_string_begin
  set code [catch {read_sdc $sdc} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$code} {
    fail "SDC $sdc did not read: $result"
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} $messages]
  if {$warnings > 0} {
    fail "SDC $sdc gave $warnings warnings"
  }
}

proc set_flow_layers {} {
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  source $::platform/setRC.tcl
  # Clock wires are estimated on M5 (19 ohm/um) rather than the platform's 51 ohm/um average.
  set_wire_rc -clock -layer M5

  # Layer capacitance in fF/um, fitted to the extraction of run P7 over the signal nets longer than 10 um. The fit is
  # 9 to 17% above the platform's values, which left global-route timing 24 ps optimistic. Resistance stays at the
  # platform's values, which matched the routed delays better. The clock estimate above is taken first and keeps them.
  set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 0.206
  set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 0.180
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.207
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 0.199
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.206
}

# Only synthesis bars the scan flops. From placement on, repair may size SDFHx1 up to x4.
proc set_flow_dont_use {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}]
}

# Instances and area of the standard cells, taps and fill apart
proc cell_area {{pattern *}} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
    if {![string match $pattern [$inst getName]]} { continue }
    incr count
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [list $count $area]
}

# Latency of every register clock pin at SS, mean and spread per clock
proc report_clock_tree {} {
  set lines {}
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    lassign [::clock_arrival::measure $name] name pins means
    set times {}
    dict for {pin corners} $pins {
      set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    if {![llength $times]} { continue }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "clock %-10s sinks %5d  insertion mean %6.1f min %6.1f max %6.1f ps  spread %5.1f ps" \
      $name [llength $times] $mean $low $high [expr {$high - $low}]]
  }
  return $lines
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} { continue }
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        incr open
        if {$open <= 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] not on $want" }
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are not connected"
  }
}

proc check_constrained {} {
  if {![check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]} {
    fail "check_setup found unclocked registers, loops or clock faults"
  }

  # The functional SDC false-paths scan_en on purpose, so the SE pins on that net are not counted.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set listing [sta::redirect_string_end]
  set enable_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [trace_to_port [$iterm getNet]] eq "scan_en"} {
      dict set enable_pins [string map {\\ {}} [$inst getName]]/SE 1
    }
  }
  set open 0
  set skipped 0
  foreach line [split $listing \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} { continue }
    if {[dict exists $enable_pins [string map {\\ {}} $pin]]} {
      incr skipped
      continue
    }
    if {$open < 20} { puts "  unconstrained $pin" }
    incr open
  }
  puts "FLOW: $skipped scan-enable pins left out of the unconstrained count"
  if {$open > 0} {
    fail "$open unconstrained endpoints"
  }
}

# Port that drives a net, traced back through buffers, inverters and clock gates.
# Repair strings up to 35 buffers on scan_en across the top, so the walk allows far more stages than that.
proc trace_to_port {net} {
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set next "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next [$input getNet] }
    }
    # The port tree's clock mux is mapped to plain gates. Its path is the clock input that the case analysis
    # leaves live, so the SDC must be read before a trace through it.
    if {$next eq "NULL"} {
      foreach input [[$driver getInst] getITerms] {
        if {![$input isInputSignal]} { continue }
        set pin [get_pins "[[$input getInst] getName]/[[$input getMTerm] getName]"]
        if {[sta::is_clock $pin] && [sta::pin_sim_logic_value $pin] eq "X"} { set next [$input getNet] }
      }
    }
    set net $next
  }
  return ""
}

# Placed, on the manufacturing grid, inside the core and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set bad 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      puts "  $name is [$inst getPlacementStatus]"
      incr bad
    }
    set x [$box xMin]
    set y [$box yMin]
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      puts "  $name is off the manufacturing grid"
      incr bad
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "  $name lies outside the core"
      incr bad
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
        puts "  $name overlaps $other_name"
        incr bad
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$bad > 0} {
    fail "$bad macro placement errors"
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Bus map of the port shim
proc read_south_edge {} {
  set file [open $::root/flow/pins/south_edge.csv]
  gets $file header
  set rows {}
  while {[gets $file line] >= 0} {
    lappend rows [split $line ,]
  }
  close $file
  return $rows
}
