# Unit benches of the top-level units
ROOT  ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_top
JOBS  ?= 3
SEED  ?= 1

VERILATOR = verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -j $(JOBS)
COMMON = $(ROOT)/rtl/common/txe_pkg.sv $(ROOT)/rtl/common/txe_sync.sv $(ROOT)/rtl/common/txe_reset_sync.sv
MACROS = $(ROOT)/rtl/macros/fakeregfile_128x64.sv $(ROOT)/rtl/macros/fakeregfile_64x64.sv $(ROOT)/rtl/macros/fakeram_256x64.sv

SLOT_RTL = $(ROOT)/rtl/top/txe_rf_128x64.sv $(ROOT)/rtl/top/txe_slot_alloc.sv
FLAG_RTL = $(ROOT)/rtl/top/txe_rf_64x64.sv $(ROOT)/rtl/top/txe_flag_seq.sv
REGS_RTL = $(ROOT)/rtl/top/txe_cfg_front.sv $(ROOT)/rtl/top/txe_regs.sv
ACC_RTL  = $(ROOT)/rtl/top/txe_ram_sp256x64.sv $(ROOT)/rtl/top/txe_acc.sv

BENCHES = slot_alloc flag_seq regs acc

.PHONY: all $(BENCHES)
all: $(BENCHES)

slot_alloc: RTL = $(SLOT_RTL)
flag_seq: RTL = $(FLAG_RTL)
regs: RTL = $(REGS_RTL)
acc: RTL = $(ACC_RTL)

$(BENCHES):
	mkdir -p $(BUILD)/$@
	$(VERILATOR) $(COMMON) $(MACROS) $(RTL) tb_$@.sv --top-module tb_$@ -Mdir $(BUILD)/$@ -o sim
	$(BUILD)/$@/sim +verilator+seed+$(SEED) | tee $(BUILD)/$@/sim.log
	grep -q "^PASS tb_$@" $(BUILD)/$@/sim.log
