# Port buffers, boundary registers at their pins, electrical and setup repair

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_libraries
read_stage $::env(FLOW_PREVIOUS)
read_constraints
set_flow_layers
set_flow_dont_use
set block [ord::get_db_block]

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Buffers and inverters between a port and its register, listed from the pin inward
proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
  }
  return [expr {$inputs == 1 && ![[$inst getMaster] isSequential]}]
}

proc output_chain {bterm {other_loads 0}} {
  set cells {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      if {$other_loads} { return [concat $cells [list $inst]] }
      # The register may also feed the scan chain, but nothing else.
      foreach iterm [$net getITerms] {
        set load [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $load ne "SI" && [$iterm getInst] ne [lindex $cells end]} { return {} }
      }
      return [concat $cells [list $inst]]
    }
    if {![single_input $inst] || [llength [$net getITerms]] > 2} { return {} }
    lappend cells $inst
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return {}
}

proc input_chain {bterm} {
  set cells {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return {} }
    set inst [[lindex $loads 0] getInst]
    if {[[$inst getMaster] isSequential]} {
      if {[[[lindex $loads 0] getMTerm] getName] ne "D"} { return {} }
      return [concat $cells [list $inst]]
    }
    if {![single_input $inst]} { return {} }
    lappend cells $inst
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
  }
  return {}
}

# Boundary registers at their pins
# Timing-driven placement leaves many of them tens of microns inside, which costs the 25% budget inside the
# partition on every registered port. Each register and its buffers go right inside the pin; legalization spreads them.
if {[info exists pin_registers] && $pin_registers} {
  set core [$block getCoreArea]
  set row [dbu 0.27]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} { continue }
    set chain [expr {[$bterm getIoType] eq "OUTPUT" ? [output_chain $bterm] : [input_chain $bterm]}]
    if {![llength $chain]} { continue }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [dbu 1.5])}]
    set step [expr {$y > [$core yMax] - $row ? -$row : $row}]
    set y [expr {$y > [$core yMax] - $row ? [$core yMax] - $row : [$core yMin]}]
    foreach inst $chain {
      $inst setLocation $x $y
      set y [expr {$y + $step}]
    }
    incr moved
  }
  puts "FLOW: $moved boundary registers placed at their pins"

  # Scan links of the output registers
  # The chains were stitched before the move, so an output register can still feed the SI pin of a flop tens of
  # microns away, and that wire loads the port path (12.9 fF of 14.0 fF on acc_wdata[152] in run P7). A buffer
  # beside the register takes over every link longer than 10 um, so the register drives only its port path.
  # Registers that also feed their own enable logic stay where placement put them, but their links are
  # buffered too (a 62 um link left x_disp_data[33] at -136 ps after global route in a trial of the clock mux).
  set isolated 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} { continue }
    set register [lindex [output_chain $bterm 1] end]
    if {$register eq ""} { continue }
    lassign [$register getLocation] x y
    set net "NULL"
    foreach iterm [$register getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "SI"} { continue }
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) <= [dbu 10]} { continue }
      set name scan_link$isolated
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [string map {\\ {}} [$iterm getName]]] \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
      incr isolated
    }
  }
  puts "FLOW: $isolated scan links of output registers buffered"
}

repair_design
global_connect
check_supplies

estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 8_repair
