# Flat setup and hold across the hierarchy, one mode at one corner, in sta

source [file dirname [info script]]/common.tcl
set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)
read_level txe_top $mode $corner
check_annotation

# Test spoil: a hold requirement larger than any path
if {[spoil] eq "hold"} {
  set_clock_uncertainty -hold 2000 [all_clocks]
  puts "test mode: hold uncertainty raised to 2 ns"
}

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach delay {max min} check {setup hold} {
    set slack [worst_slack $clock $delay]
    if {$slack eq ""} {
      fault flat_timing "no $check path in clock group $clock ($mode $corner)"
      continue
    }
    figure ${check}_${clock}_${mode}_${corner}_ps [format %.1f $slack] "0 at least"
    if {$slack < 0} {
      fault flat_timing [format "%s %s slack %.1f ps (%s %s)" $clock $check $slack $mode $corner]
    }
  }
}
finish flat_timing
