# txe_top after placement: clock tree, routing, final views and GDS

TOP_THREADS := $(FLOW_THREADS)
TOP_STAGE_COMMON := $(SCRIPTS)/corners_top.tcl

# From the clock tree on, the top reads the routed partition's hand-off views. Its FF view is found beside the SS one.
TOP_ROUTED_LIBS ?= $(filter-out %/txe_port_ss.lib,$(TOP_MACRO_LIBS)) $(PORT_BUILD)/txe_port_ss.lib
TOP_ROUTED_FAST := $(patsubst %_ss.lib,%_ff.lib,$(filter %/txe_port_ss.lib,$(TOP_ROUTED_LIBS)))
TOP_ROUTED_LEFS ?= $(filter-out %/txe_port.lef,$(TOP_MACRO_LEFS)) $(PORT_BUILD)/txe_port.lef

.PHONY: top-timing top-cts top-grt top-route top-final top-picture

# One stage of the top, as flow.mk's stage but with the shared corner set-up in its stamp
# $(1) stage, $(2) script, $(3) previous stage, $(4) SDC, $(5) scripts that the stage sources beyond the common ones
define top_stage
$(call stamp,$(TOP_BUILD)/$(1).hash,$(2) $(5) $(TOP_STAGE_COMMON) $(FLOW_COMMON) $(FLOW_ROOT)/flow/floorplan/txe_top.tcl $(TOP_BUILD)/$(3).hash $(4) $(TOP_ROUTED_LIBS) $(TOP_ROUTED_FAST),$(TOP_THREADS),$(TOP_BUILD)/$(3).hash $(TOP_ROUTED_LIBS) $(TOP_ROUTED_FAST))
$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).hash $(TOP_BUILD)/$(3).odb $(TOP_ROUTED_LIBS) $(TOP_ROUTED_FAST)
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	cd $(FLOW_ROOT) && FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_DESIGN=txe_top FLOW_BUILD=$(TOP_BUILD) \
	  FLOW_SDC=$(4) FLOW_MACRO_LIBS="$(TOP_ROUTED_LIBS)" FLOW_PREVIOUS=$(3) \
	  $(OPENROAD) -threads $(TOP_THREADS) -no_init -no_splash -exit $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	  || { grep -E "FLOW-ERROR|ERROR" $(TOP_BUILD)/logs/$(1).log | head -20; tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@grep -h "^FLOW:" $(TOP_BUILD)/logs/$(1).log || true
endef

TOP_SHIFT_SDC := $(FLOW_ROOT)/flow/sdc/txe_top_shift.sdc
$(eval $(call top_stage,11_timing,$(SCRIPTS)/timing_top.tcl,10_report,$(TOP_SDC)))
$(eval $(call top_stage,12_cts,$(SCRIPTS)/cts_top.tcl,11_timing,$(TOP_SDC)))
$(eval $(call top_stage,13_shift,$(SCRIPTS)/shift_top.tcl,12_cts,$(TOP_SHIFT_SDC)))
$(eval $(call top_stage,14_grt,$(SCRIPTS)/grt_top.tcl,13_shift,$(TOP_SDC)))
$(eval $(call top_stage,15_drt,$(SCRIPTS)/drt_top.tcl,14_grt,$(TOP_SDC),$(SCRIPTS)/wide_nets.tcl))
$(eval $(call top_stage,16_final,$(SCRIPTS)/final_top.tcl,15_drt,$(TOP_SDC)))

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/16_final.odb

# GDS from the final DEF, with the kit's cells and the partition's own GDS.
# The lyt's LEF paths count from the DEF's folder, so it is written there.
TOP_PORT_GDS := $(PORT_BUILD)/final.gds
TOP_GDS_EMPTY := fake.*
TOP_KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/16_final.odb $(TOP_PORT_GDS)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/final.lyt --lef-files $(KIT_LEFS) $(TOP_ROUTED_LEFS) --reference-dir $(TOP_BUILD)
	cd $(TOP_BUILD) && GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=txe_top -rd in_def=final.def \
	  -rd in_files="$(TOP_KIT_GDS) $(TOP_PORT_GDS)" -rd seal_file="" -rd out_file=final.gds \
	  -rd tech_file=final.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 \
	  || { tail -20 logs/gds.log; exit 1; }
	@grep -E "ERROR|WARNING.*ALLOW" $(TOP_BUILD)/logs/gds.log | head -5 || true

# Routed picture without fill and power grid, partitions and SRAMs outlined, for the README
doc/images/txe_top_routed.png: $(TOP_BUILD)/16_final.odb $(SCRIPTS)/image_top.py
	@mkdir -p $(@D)
	IMAGE_DEF=$(TOP_BUILD)/reports/routed_picture.def IMAGE_PNG=$@ IMAGE_LEFS="$(KIT_LEFS) $(TOP_ROUTED_LEFS)" \
	  klayout -zz -r $(SCRIPTS)/image_top.py

top-timing: $(TOP_BUILD)/11_timing.odb
top-cts: $(TOP_BUILD)/13_shift.odb
top-grt: $(TOP_BUILD)/14_grt.odb
top-route: $(TOP_BUILD)/15_drt.odb
top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds
top-picture: doc/images/txe_top_routed.png
