# txe_top power grid: rails, M5 and M6 straps over the logic, M7 to M9 over everything, joined to the partitions' M6 pins

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_stage $::env(FLOW_PREVIOUS)

# Supply nets, for cells, SRAMs and partitions alike
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the top's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Each partition draws about 25 mW through its M6 straps, and with M7 at a pitch of 10.8 um the VSS straps of u_port2
# sat 18.1 mV (2.59%) from the bumps in sign-off. At 5.4 um M7 joins every M6 strap twice as often.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 5.4 -offset 2.0
# M8 carries the current east and west from the M9 straps. At a pitch of 21.6 um the logic around the two tables
# in the middle of the north strip, 16 to 22 um from the nearest VSS strap, dropped 20.7 mV (2.95%) in sign-off.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0

# M9 runs only under the bump columns (VDD at x = 25 + 50m, VSS 25 um east of it), three straps to each 16 um pad.
# The sign-off feed points in signoff/txe_top.toml sit on these straps, so both must change together.
foreach offset {19.0 25.0 31.0} {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset $offset -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules (V6 at 45 nm, V8), so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: M7 straps land on their M6 pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells txe_port -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps land on their M4 pins. The 1 um offset keeps the outer strap of a mirrored bank inside its rails.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} \
  -orient {R0 MY MX R180} -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
pdngen

# Checks
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

write_stage 4_pdn
