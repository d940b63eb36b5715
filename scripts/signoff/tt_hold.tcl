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

# Worst slack by clock group
set worst ""
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set slack [worst_slack $clock min]
  if {$slack eq ""} {
    fault tt_hold "no hold path in clock group $clock ($level $mode)"
    continue
  }
  figure hold_${clock}_${mode}_TT_ps [format %.1f $slack] "0 at least"
  if {$worst eq "" || $slack < $worst} { set worst $slack }
  if {$slack < 0} {
    fault tt_hold [format "%s %s hold slack %.1f ps at TT (%s)" $level $clock $slack $mode]
  }
}
if {$worst ne ""} {
  figure hold_worst_${mode}_TT_ps [format %.1f $worst] "0 at least"
}

# Ten worst hold paths over every group
set paths [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set listed 0
foreach path [lrange $paths 0 9] {
  puts [format "path %8.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  incr listed
}
if {$listed < 10} {
  fault tt_hold "only $listed hold paths found ($level $mode)"
}
finish tt_hold
