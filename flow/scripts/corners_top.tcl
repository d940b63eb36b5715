# Slow and fast corners for the top's stages after placement, and the typical one for the final report

# The SRAMs have one typical view, which serves every corner. The partition's view of each corner
# is found beside its SS view, which stands in where that view is missing.
proc read_corner_libraries {{corners {slow fast}}} {
  define_corners {*}$corners
  source $::platform/liberty_suppressions.tcl
  set tags {slow SS typical TT fast FF}
  foreach corner $corners {
    set tag [dict get $tags $corner]
    foreach vt {LVT RVT SLVT} {
      foreach lib [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${tag}_nldm_2\[12\]*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib [env_list FLOW_MACRO_LIBS] {
      set view [string map [list _ss.lib _[string tolower $tag].lib] $lib]
      if {[file exists $view]} { set lib $view }
      read_liberty -corner $corner $lib
    }
  }
}

# Clock tree path of a hardened block's clock pin, in ps, from its Liberty (max or min path, rising edge)
proc block_insertion {lib pin {bound max}} {
  set file [open $lib]
  set text [read $file]
  close $file
  set scale [expr {[regexp {time_unit\s*:\s*"1ns"} $text] ? 1000.0 : 1.0}]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { return 0.0 }
  set text [string range $text $start end]
  set end [string first "pin(" $text 4]
  if {$end > 0} { set text [string range $text 0 $end] }
  set pattern [string map [list BOUND $bound] {BOUND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}]
  if {![regexp $pattern $text -> value]} { return 0.0 }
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
