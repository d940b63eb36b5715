# Unit synthesis of txe_combine, run from the build folder by timing.sh

read_slang txe_pkg.sv rtl/port/txe_bf16_mul.sv rtl/port/txe_fp32_add.sv rtl/port/txe_comb_out.sv rtl/port/txe_combine.sv --top txe_combine
hierarchy -top txe_combine

# Assertions are for simulation only
chformal -remove
synth -top txe_combine -flatten -extra-map +/choices/kogge-stone.v

# Single-bit flops named after their registers
dfflegalize -cell $_DFF_P_ 01
splitnets
rename -wire -suffix _reg t:$_DFF_P_

# Every flop becomes the scan flop that the partition will use
read_liberty -lib lib/SEQ_RVT_SS.lib
techmap -map sdfh_map.v
simplemap
opt_clean

abc -D 600 -script abc_speed.script -liberty lib/SIMPLE_RVT_SS.lib -liberty lib/AO_RVT_SS.lib -liberty lib/OA_RVT_SS.lib -liberty lib/INVBUF_RVT_SS.lib
opt_clean -purge
setundef -zero
splitnets -ports

tee -q -o synth_stat.txt stat -liberty lib/SIMPLE_RVT_SS.lib -liberty lib/AO_RVT_SS.lib -liberty lib/OA_RVT_SS.lib -liberty lib/INVBUF_RVT_SS.lib -liberty lib/SEQ_RVT_SS.lib
write_verilog -noattr txe_combine.v
