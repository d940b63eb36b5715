# Dezful-TXE build and sign-off
SHELL := /bin/bash
BUILD := build
JOBS ?= 8

.PHONY: all ci bench-top bench-port early-port early-top signoff signoff-port signoff-top clean

all: ci

include flow/flow.mk
include model/model.mk

# Checks that run on every landing
ci: bench-top bench-port port-global-place check-floorplan pins-check early-port early-top

bench-top:
	signoff run signoff/txe_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci-top -j $(JOBS)

bench-port:
	signoff run signoff/txe_port.toml --only lock,design,bench --out $(BUILD)/signoff/ci-port -j $(JOBS)

# Constraints and taps before routing
early-port: port-global-place
	signoff run signoff/txe_port.toml --early $(PORT_BUILD)/7_stitch.odb --out $(BUILD)/signoff/early-port -j $(JOBS)

early-top: top-synth
	signoff run signoff/txe_top.toml --early $(TOP_BUILD)/orfs/results/asap7/txe_top/base/1_2_yosys.v --out $(BUILD)/signoff/early-top -j $(JOBS)

# Whole sign-off of every level, from a clean checkout to GDS
signoff: signoff-port signoff-top

signoff-port: port-final port-views
	signoff run signoff/txe_port.toml --out $(BUILD)/signoff/txe_port -j $(JOBS)

signoff-top: signoff-port top-final
	signoff run signoff/txe_top.toml --out $(BUILD)/signoff/txe_top -j $(JOBS)

clean:
	rm -rf $(BUILD)/*
