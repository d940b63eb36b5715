# txe_top synthesis settings for ORFS
export PLATFORM = asap7
export DESIGN_NAME = txe_top
export DESIGN_NICKNAME = txe_top

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(FLOW_SDC)
export SYNTH_HDL_FRONTEND = slang

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Plain adders and no ABC pass inside synth; the stock adder map and RVT-first mapping miss 888 ps.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The partition comes in as a black box from its abstract, beside the SRAMs.
export ADDITIONAL_LEFS = $(TOP_MACRO_LEFS)
export ADDITIONAL_LIBS = $(TOP_MACRO_LIBS)

# The fakeregfiles have no GDS, which stops the merge unless they are allowed empty.
export GDS_ALLOW_EMPTY = fake.*

# Register arrays are mapped to flops as written, as in the partition, so that every flop keeps
# the name of its RTL register.
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/flow/scripts/synth_memories.tcl
