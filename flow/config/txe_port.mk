# txe_port synthesis settings for ORFS
export PLATFORM = asap7
export DESIGN_NAME = txe_port
export DESIGN_NICKNAME = txe_port

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(FLOW_SDC)
export SYNTH_HDL_FRONTEND = slang

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Plain adders and no ABC pass inside synth; the stock adder map and RVT-first mapping miss 888 ps.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Register arrays are mapped to flops as written, before synth's memory passes. Those passes
# drop constant bit lanes and merge the words of small arrays, which leaves flops named after
# other RTL elements, and sign-off pairs each flop with its RTL register by name.
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/flow/scripts/synth_memories.tcl
