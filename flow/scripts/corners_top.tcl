# Slow and fast corners for the top's stages after placement

# The SRAMs have one typical view, which serves both corners. Until the partition has
# written its FF view, its SS view stands in at the fast corner too.
proc read_corner_libraries {} {
  define_corners slow fast
  source $::platform/liberty_suppressions.tcl
  foreach corner {slow fast} tag {SS FF} {
    foreach vt {LVT RVT SLVT} {
      foreach lib [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${tag}_nldm_2\[12\]*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib [env_list FLOW_MACRO_LIBS] {
      set fast_view [string map {_ss.lib _ff.lib} $lib]
      if {$corner eq "fast" && $fast_view ne $lib && [file exists $fast_view]} { set lib $fast_view }
      read_liberty -corner $corner $lib
    }
  }
}

# Clock tree path of a hardened block's clock pin, in ps, from its Liberty
proc block_insertion {lib pin} {
  set file [open $lib]
  set text [read $file]
  close $file
  set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { return 0.0 }
  set text [string range $text $start end]
  set end [string first "pin(" $text 4]
  if {$end > 0} { set text [string range $text 0 $end] }
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> value]} { return 0.0 }
  return [expr {$value * $scale}]
}

# Standard-cell area in um2, taps and fill apart
proc standard_cell_area {{pattern *}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} { continue }
    if {![string match $pattern [$inst getName]]} { continue }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}
