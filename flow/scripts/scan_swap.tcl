# Scan flops in place of the plain ones

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_stage $::env(FLOW_PREVIOUS)
set block [ord::get_db_block]
set db [ord::get_db]

# ASAP7's scan_replace does not work, so each DFFHQN is rebuilt as the SDFH of the same drive and Vt.
# Both have QN = !D in capture, so D, CLK and QN carry over unchanged.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} { continue }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# No other register type may remain
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} $master]} {
    if {$left < 10} { puts "  [$inst getName] is $master" }
    incr left
  }
}
if {$left > 0} {
  fail "$left registers have no scan equivalent"
}
check_supplies

puts "FLOW: $swapped flops swapped to SDFH"
write_stage 5_scan
