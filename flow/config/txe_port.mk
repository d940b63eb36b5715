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
