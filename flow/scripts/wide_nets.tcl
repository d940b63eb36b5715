# Split of wide nets whose routed slew is over, at either level

# Loads {x y pin} halved along the longer side of their box until each group holds at most size loads
proc load_groups {loads size} {
  if {[llength $loads] <= $size} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [load_groups [lrange $sorted $half end] $size]]
}

# repair_design buffers a net from its Steiner estimate, so a wide net whose routed tree is longer than that estimate
# keeps its slew miss. Each signal net that is over share of the limit on the parasitics now loaded has its loads
# split by location into groups of at most size, and each group gets a buffer of its own at its centre. The caller
# then sizes them with repair_design. Only nets with at least min_loads loads are taken. Returns the number of
# buffers added.
proc split_wide_nets {prefix share size {min_loads 2}} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew
  set worst [sta::redirect_string_end]
  if {![regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+} $worst -> slew_limit]} {
    fail "no slew limit in report_check_types"
  }
  set_max_transition [expr {$share * $slew_limit}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set violators [sta::redirect_string_end]
  set_max_transition $slew_limit [current_design]
  set wide {}
  foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators] {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
    if {$iterm eq "NULL"} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
    dict set wide [$net getName] $net
  }
  set split 0
  dict for {name net} $wide {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [$iterm getName]]
    }
    if {[llength $loads] < max(2, $min_loads)} { continue }
    foreach group [load_groups $loads $size] {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [lmap load $group { sta::find_pin [lindex $load 2] }] \
        -location [list [microns $x] [microns $y]] -buffer_name ${prefix}_buffer_ -net_name ${prefix}_net_
      incr split
    }
  }
  puts "FLOW: [dict size $wide] nets over [expr {$share * $slew_limit}] ps on their wiring, $split split buffers"
  return $split
}
