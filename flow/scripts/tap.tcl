# Well taps and end caps

source $::env(FLOW_ROOT)/flow/scripts/common.tcl
read_stage $::env(FLOW_PREVIOUS)

# Rows are cut around macros by the halo first, so the short rows in the channels still get end caps.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $row_halo 0] \
  -halo_width_y [lindex $row_halo 1]

write_stage 3_tap
