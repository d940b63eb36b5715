# Hold at TT of one level in one mode, in sta: the partition alone, the top flat with its partitions

source [file dirname [info script]]/common.tcl
set level $::env(SIGNOFF_DESIGN)
set mode $::env(SIGNOFF_MODE)
read_level $level $mode TT
check_annotation

if {[spoil] eq "hold"} {
  set_clock_uncertainty -hold 2000 [all_clocks]
  puts "test mode: hold uncertainty raised to 2 ns"
}

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set slack [worst_slack $clock min]
  if {$slack eq ""} {
    fault tt_hold "no hold path in clock group $clock ($level $mode)"
    continue
  }
  figure hold_${clock}_${mode}_TT_ps [format %.1f $slack] "0 at least"
  if {$slack < 0} {
    fault tt_hold [format "%s %s hold slack %.1f ps at TT (%s)" $level $clock $slack $mode]
  }
}
finish tt_hold
