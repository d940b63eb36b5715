# Physical flow of txe_port to GDS and hand-off views, and of txe_top through placement

FLOW_ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
OPENROAD ?= openroad
PYTHON ?= python3

PORT_BUILD ?= $(FLOW_ROOT)/build/port
TOP_BUILD ?= $(FLOW_ROOT)/build/top

COMMON_RTL := $(FLOW_ROOT)/rtl/common/txe_pkg.sv $(filter-out %/txe_pkg.sv,$(wildcard $(FLOW_ROOT)/rtl/common/*.sv))
PORT_RTL ?= $(COMMON_RTL) $(wildcard $(FLOW_ROOT)/rtl/port/*.sv)
TOP_RTL ?= $(COMMON_RTL) $(wildcard $(FLOW_ROOT)/rtl/top/*.sv)
PORT_SDC ?= $(FLOW_ROOT)/flow/sdc/txe_port_func.sdc
PORT_SHIFT_SDC ?= $(FLOW_ROOT)/flow/sdc/txe_port_shift.sdc
TOP_SDC ?= $(FLOW_ROOT)/flow/sdc/txe_top_func.sdc

# The platform overwrites DONT_USE_CELLS, so it goes on make's command line. DFFHQx4 has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# The top's stages here read the placement-stage abstract, so that CI never waits for the partition's route.
TOP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PORT_BUILD)/abstract/txe_port.lef
TOP_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PORT_BUILD)/abstract/txe_port_ss.lib

SCRIPTS := $(FLOW_ROOT)/flow/scripts
FLOW_COMMON := $(SCRIPTS)/common.tcl $(FLOW_ROOT)/flow/pins/south_edge.csv

.PHONY: FORCE port-synth port-floorplan port-gpl port-place port-abstract port-cts port-route port-eco port-final port-views \
  port-picture top-synth top-floorplan top-place port-global-place check-floorplan port-check top-check pins-check \
  flow-clean-port flow-clean-top

# A stamp is rewritten only when the hash of its inputs changes, so every stage follows content, not dates.
# Inputs that the flow itself writes, such as the partition's views, are built before the stamp that hashes them.
# $(1) stamp, $(2) files, $(3) settings text, $(4) stamps to bring up to date first
define stamp
$(1): FORCE $(4)
	@mkdir -p $$(@D)
	@{ sha1sum $(2) | cut -d' ' -f1; echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp $$(notdir $$@) changed"; fi
endef

# ORFS synthesis, run afresh whenever the stamp changes. Its own steps run one at a time (-j1), because under a
# parallel make two of them raced on 1_synth.sdc.
# $(1) build folder, $(2) design, $(3) config, $(4) RTL, $(5) SDC, $(6) extra make variables, $(7) extra inputs
define synthesis
$(call stamp,$(1)/1_synth.hash,$(3) $(4) $(5) $(7),$(SYNTH_DONT_USE) $(6),$(7))
$(1)/1_synth.odb: $(1)/1_synth.hash
	rm -rf $(1)/orfs
	mkdir -p $(1)/logs
	$$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(3) WORK_HOME=$(1)/orfs FLOW_ROOT=$(FLOW_ROOT) \
	  RTL_FILES="$(abspath $(4))" FLOW_SDC="$(abspath $(5))" NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(6) \
	  synth > $(1)/logs/1_synth.log 2>&1 || { tail -40 $(1)/logs/1_synth.log; exit 1; }
	cp $(1)/orfs/results/asap7/$(2)/base/1_synth.odb $(1)/1_synth.odb
	cp $(1)/orfs/reports/asap7/$(2)/base/synth_stat.txt $(1)/synth_stat.txt
	@grep -E "Chip area| cells *$$$$" $(1)/synth_stat.txt | head -4
endef

# One OpenROAD stage: reads the previous stage, writes $(2).odb
# $(1) build folder, $(2) stage, $(3) script, $(4) previous stage, $(5) design, $(6) SDC, $(7) macro libraries,
# $(8) scripts that the stage sources beyond the common one
define stage
$(call stamp,$(1)/$(2).hash,$(3) $(FLOW_COMMON) $(FLOW_ROOT)/flow/floorplan/$(5).tcl $(1)/$(4).hash $(6) $(7) $(8),$(FLOW_THREADS),$(1)/$(4).hash $(7))
$(1)/$(2).odb: $(1)/$(2).hash $(1)/$(4).odb
	@mkdir -p $(1)/logs $(1)/reports
	cd $(FLOW_ROOT) && FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_DESIGN=$(5) FLOW_BUILD=$(1) \
	  FLOW_SDC=$(6) FLOW_MACRO_LIBS="$(7)" FLOW_PREVIOUS=$(4) FLOW_SYNTH_ODB=$(1)/1_synth.odb \
	  $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit $(3) > $(1)/logs/$(2).log 2>&1 \
	  || { grep -E "FLOW-ERROR|ERROR" $(1)/logs/$(2).log | head -20; tail -20 $(1)/logs/$(2).log; exit 1; }
	@grep -h "^FLOW:" $(1)/logs/$(2).log || true
endef

# Layout picture of a placed level
# $(1) build folder, $(2) LEFs beyond the kit's
define picture
$(1)/reports/placed.png: $(1)/10_report.odb $(SCRIPTS)/image.py
	IMAGE_DEF=$(1)/reports/placed.def IMAGE_PNG=$$@ IMAGE_LEFS="$(KIT_LEFS) $(2)" klayout -zz -r $(SCRIPTS)/image.py
endef
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# One hand-off Liberty view, written in a session with only its corner loaded
# $(1) corner as in the kit's file names, $(2) the same in lower case
define view
$(PORT_BUILD)/txe_port_$(2).lib: $(PORT_BUILD)/19_final.odb $(SCRIPTS)/views.tcl $(FLOW_COMMON) $(PORT_SDC)
	cd $(FLOW_ROOT) && FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_DESIGN=txe_port FLOW_BUILD=$(PORT_BUILD) \
	  FLOW_SDC=$(PORT_SDC) FLOW_VIEW_CORNER=$(1) \
	  $(OPENROAD) -threads $(FLOW_THREADS) -no_init -no_splash -exit $(SCRIPTS)/views.tcl > $(PORT_BUILD)/logs/18_views_$(2).log 2>&1 \
	  || { grep -E "FLOW-ERROR|ERROR" $(PORT_BUILD)/logs/18_views_$(2).log | head -20; exit 1; }
	@grep -h "^FLOW:" $(PORT_BUILD)/logs/18_views_$(2).log || true
endef

# txe_port
$(eval $(call synthesis,$(PORT_BUILD),txe_port,$(FLOW_ROOT)/flow/config/txe_port.mk,$(PORT_RTL),$(PORT_SDC),,$(SCRIPTS)/synth_memories.tcl))
$(eval $(call stage,$(PORT_BUILD),2_floorplan,$(SCRIPTS)/floorplan_port.tcl,1_synth,txe_port,$(PORT_SDC),))
$(eval $(call stage,$(PORT_BUILD),3_tap,$(SCRIPTS)/tap.tcl,2_floorplan,txe_port,$(PORT_SDC),))
$(eval $(call stage,$(PORT_BUILD),4_pdn,$(SCRIPTS)/pdn_port.tcl,3_tap,txe_port,$(PORT_SDC),))
$(eval $(call stage,$(PORT_BUILD),5_scan,$(SCRIPTS)/scan_swap.tcl,4_pdn,txe_port,$(PORT_SDC),))
$(eval $(call stage,$(PORT_BUILD),6_gpl,$(SCRIPTS)/global_place.tcl,5_scan,txe_port,$(PORT_SDC),))
$(eval $(call stage,$(PORT_BUILD),7_stitch,$(SCRIPTS)/scan_stitch.tcl,6_gpl,txe_port,$(PORT_SDC),))
$(eval $(call stage,$(PORT_BUILD),8_repair,$(SCRIPTS)/repair.tcl,7_stitch,txe_port,$(PORT_SDC),))
$(eval $(call stage,$(PORT_BUILD),9_dpl,$(SCRIPTS)/detail_place.tcl,8_repair,txe_port,$(PORT_SDC),))
$(eval $(call stage,$(PORT_BUILD),10_report,$(SCRIPTS)/report_timing.tcl,9_dpl,txe_port,$(PORT_SDC),))
$(eval $(call stage,$(PORT_BUILD),11_abstract,$(SCRIPTS)/abstract.tcl,9_dpl,txe_port,$(PORT_SDC),))
$(eval $(call stage,$(PORT_BUILD),12_cts,$(SCRIPTS)/cts.tcl,9_dpl,txe_port,$(PORT_SDC),))
$(eval $(call stage,$(PORT_BUILD),13_shift,$(SCRIPTS)/shift_hold.tcl,12_cts,txe_port,$(PORT_SHIFT_SDC),))
$(eval $(call stage,$(PORT_BUILD),14_hold,$(SCRIPTS)/hold.tcl,13_shift,txe_port,$(PORT_SDC),,$(SCRIPTS)/mend_hold.tcl))
# Global route and one repair round, twice, each in a session of its own
$(eval $(call stage,$(PORT_BUILD),15_grt1,$(SCRIPTS)/global_route.tcl,14_hold,txe_port,$(PORT_SDC),,$(SCRIPTS)/mend_hold.tcl))
$(eval $(call stage,$(PORT_BUILD),15_grt,$(SCRIPTS)/global_route.tcl,15_grt1,txe_port,$(PORT_SDC),,$(SCRIPTS)/mend_hold.tcl))
$(eval $(call stage,$(PORT_BUILD),16_drt,$(SCRIPTS)/detail_route.tcl,15_grt,txe_port,$(PORT_SDC),))
$(eval $(call stage,$(PORT_BUILD),17_final,$(SCRIPTS)/final.tcl,16_drt,txe_port,$(PORT_SDC),))
$(eval $(call stage,$(PORT_BUILD),18_eco_shift,$(SCRIPTS)/eco_shift.tcl,17_final,txe_port,$(PORT_SHIFT_SDC),))
$(eval $(call stage,$(PORT_BUILD),18_eco_edit,$(SCRIPTS)/eco.tcl,18_eco_shift,txe_port,$(PORT_SDC),,$(SCRIPTS)/mend_hold.tcl $(SCRIPTS)/wide_nets.tcl))
$(eval $(call stage,$(PORT_BUILD),18_eco,$(SCRIPTS)/eco_route.tcl,18_eco_edit,txe_port,$(PORT_SDC),))
# Vt ECO on the routed layout: shift hold by cell first, then the swaps, judged in func
$(eval $(call stage,$(PORT_BUILD),18_vt_shift,$(SCRIPTS)/eco_vt_shift.tcl,18_eco,txe_port,$(PORT_SHIFT_SDC),))
$(eval $(call stage,$(PORT_BUILD),18_vt,$(SCRIPTS)/eco_vt.tcl,18_vt_shift,txe_port,$(PORT_SDC),))
$(eval $(call stage,$(PORT_BUILD),19_final,$(SCRIPTS)/final.tcl,18_vt,txe_port,$(PORT_SDC),))
$(eval $(call view,SS,ss))
$(eval $(call view,TT,tt))
$(eval $(call view,FF,ff))

$(eval $(call picture,$(PORT_BUILD),))

# GDS from the final DEF, with the kit's cell layouts kept as instances. The .lyt's LEF paths count from the
# DEF's folder, so it is written there; from elsewhere the vias are lost with only a warning.
$(PORT_BUILD)/final.gds: $(PORT_BUILD)/19_final.odb
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(PORT_BUILD)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(PORT_BUILD)
	klayout -zz -rd design_name=txe_port -rd in_def=$(PORT_BUILD)/final.def -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(PORT_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PORT_BUILD)/logs/17_gds.log 2>&1 || { tail -20 $(PORT_BUILD)/logs/17_gds.log; exit 1; }
	@grep -E "ERROR|WARN" $(PORT_BUILD)/logs/17_gds.log | head -5 || true

# Routed picture for the documents, power grid hidden
doc/images/txe_port_routed.png: $(PORT_BUILD)/19_final.odb $(SCRIPTS)/image.py
	@mkdir -p $(@D)
	IMAGE_DEF=$(PORT_BUILD)/reports/routed_picture.def IMAGE_PNG=$@ IMAGE_WIDTH=900 IMAGE_HEIGHT=742 \
	  IMAGE_LEFS="$(KIT_LEFS)" klayout -zz -r $(SCRIPTS)/image.py

port-synth: $(PORT_BUILD)/1_synth.odb
port-floorplan: $(PORT_BUILD)/4_pdn.odb
port-gpl: $(PORT_BUILD)/7_stitch.odb
port-global-place: port-gpl
port-place: $(PORT_BUILD)/10_report.odb $(PORT_BUILD)/reports/placed.png
port-abstract: $(PORT_BUILD)/11_abstract.odb
port-cts: $(PORT_BUILD)/14_hold.odb
port-route: $(PORT_BUILD)/16_drt.odb
port-eco: $(PORT_BUILD)/18_eco.odb
port-final: $(PORT_BUILD)/19_final.odb $(PORT_BUILD)/final.gds
port-views: $(PORT_BUILD)/txe_port_ss.lib $(PORT_BUILD)/txe_port_tt.lib $(PORT_BUILD)/txe_port_ff.lib
port-picture: doc/images/txe_port_routed.png

$(PORT_BUILD)/abstract/txe_port.lef $(PORT_BUILD)/abstract/txe_port_ss.lib: $(PORT_BUILD)/11_abstract.odb
$(PORT_BUILD)/txe_port.lef: $(PORT_BUILD)/txe_port_ss.lib

# txe_top, with the partition as a black box from its abstract
TOP_SYNTH_VARS := TOP_MACRO_LEFS="$(TOP_MACRO_LEFS)" TOP_MACRO_LIBS="$(TOP_MACRO_LIBS)"
$(eval $(call synthesis,$(TOP_BUILD),txe_top,$(FLOW_ROOT)/flow/config/txe_top.mk,$(TOP_RTL),$(TOP_SDC),$(TOP_SYNTH_VARS),$(PORT_BUILD)/11_abstract.hash $(SCRIPTS)/synth_memories.tcl))
$(TOP_BUILD)/1_synth.odb: $(PORT_BUILD)/11_abstract.odb
$(eval $(call stage,$(TOP_BUILD),2_floorplan,$(SCRIPTS)/floorplan_top.tcl,1_synth,txe_top,$(TOP_SDC),$(TOP_MACRO_LIBS)))
$(eval $(call stage,$(TOP_BUILD),3_tap,$(SCRIPTS)/tap.tcl,2_floorplan,txe_top,$(TOP_SDC),$(TOP_MACRO_LIBS)))
$(eval $(call stage,$(TOP_BUILD),4_pdn,$(SCRIPTS)/pdn_top.tcl,3_tap,txe_top,$(TOP_SDC),$(TOP_MACRO_LIBS)))
$(eval $(call stage,$(TOP_BUILD),5_scan,$(SCRIPTS)/scan_swap.tcl,4_pdn,txe_top,$(TOP_SDC),$(TOP_MACRO_LIBS)))
$(eval $(call stage,$(TOP_BUILD),6_gpl,$(SCRIPTS)/global_place_top.tcl,5_scan,txe_top,$(TOP_SDC),$(TOP_MACRO_LIBS)))
$(eval $(call stage,$(TOP_BUILD),7_stitch,$(SCRIPTS)/scan_stitch_top.tcl,6_gpl,txe_top,$(TOP_SDC),$(TOP_MACRO_LIBS)))
$(eval $(call stage,$(TOP_BUILD),8_repair,$(SCRIPTS)/repair.tcl,7_stitch,txe_top,$(TOP_SDC),$(TOP_MACRO_LIBS)))
$(eval $(call stage,$(TOP_BUILD),9_dpl,$(SCRIPTS)/detail_place.tcl,8_repair,txe_top,$(TOP_SDC),$(TOP_MACRO_LIBS)))
$(eval $(call stage,$(TOP_BUILD),10_report,$(SCRIPTS)/report_timing.tcl,9_dpl,txe_top,$(TOP_SDC),$(TOP_MACRO_LIBS)))

$(eval $(call picture,$(TOP_BUILD),$(TOP_MACRO_LEFS)))

top-synth: $(TOP_BUILD)/1_synth.odb
top-floorplan: $(TOP_BUILD)/4_pdn.odb
top-place: $(TOP_BUILD)/10_report.odb $(TOP_BUILD)/reports/placed.png

# Floorplan and scan targets; the test run spoils a copy in memory and must see every check fail
check-floorplan: port-check

port-check: $(PORT_BUILD)/7_stitch.odb
	$(FLOW_ROOT)/scripts/check_floorplan.sh txe_port $<
	$(FLOW_ROOT)/scripts/check_floorplan.sh --test txe_port $<

top-check: $(TOP_BUILD)/9_dpl.odb
	$(FLOW_ROOT)/scripts/check_floorplan.sh txe_top $<
	$(FLOW_ROOT)/scripts/check_floorplan.sh --test txe_top $<

# The committed pin table must match its generator
pins-check:
	$(PYTHON) $(FLOW_ROOT)/flow/pins/make_south_edge.py $(PORT_BUILD)/south_edge.csv
	cmp $(PORT_BUILD)/south_edge.csv $(FLOW_ROOT)/flow/pins/south_edge.csv

flow-clean-port:
	rm -rf $(PORT_BUILD)

flow-clean-top:
	rm -rf $(TOP_BUILD)
