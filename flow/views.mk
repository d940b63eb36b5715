# Hand-off views of txe_port and txe_top, one folder per level under $(VIEWS_DIR)

VIEWS_DIR ?= $(FLOW_ROOT)/build/views
VIEWS_THREADS ?= $(FLOW_THREADS)
PORT_VIEWS := $(VIEWS_DIR)/txe_port
TOP_VIEWS := $(VIEWS_DIR)/txe_top
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift

view_files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) \
  $(VIEW_MODES:%=_%.sdc) $(VIEW_MODES:%=_%_clocks.txt))
PORT_VIEW_FILES := $(call view_files,txe_port)
TOP_VIEW_FILES := $(call view_files,txe_top)

.PHONY: port-handoff top-handoff

port-handoff: $(PORT_VIEW_FILES)
top-handoff: $(TOP_VIEW_FILES)

# The final stages write these beside their database
$(PORT_BUILD)/final.odb $(PORT_BUILD)/final.v $(PORT_BUILD)/final.spef: $(PORT_BUILD)/19_final.odb
$(TOP_BUILD)/final.spef: $(TOP_BUILD)/16_final.odb

# Copies of what the flow already wrote. The kit has one set of RC rules, so the SPEF of every corner is
# the same extraction.
$(PORT_VIEWS)/txe_port.gds: $(PORT_BUILD)/final.gds
$(PORT_VIEWS)/txe_port.lef: $(PORT_BUILD)/txe_port.lef
$(PORT_VIEWS)/txe_port.v: $(PORT_BUILD)/final.v
$(TOP_VIEWS)/txe_top.gds: $(TOP_BUILD)/final.gds
$(TOP_VIEWS)/txe_top.v: $(TOP_BUILD)/final.v

$(PORT_VIEWS)/txe_port.gds $(PORT_VIEWS)/txe_port.lef $(PORT_VIEWS)/txe_port.v $(TOP_VIEWS)/txe_top.gds $(TOP_VIEWS)/txe_top.v:
	@mkdir -p $(@D)
	cp $< $@

$(PORT_VIEWS)/txe_port_%.lib: $(PORT_BUILD)/txe_port_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(PORT_VIEWS)/txe_port_%.spef: $(PORT_BUILD)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/txe_top_%.spef: $(TOP_BUILD)/final.spef
	@mkdir -p $(@D)
	cp $< $@

# Constraints of one mode as read on the final database, and the clock insertion that they give
# $(1) views folder, $(2) design, $(3) mode, $(4) build folder, $(5) SDC, $(6) macro libraries
define mode_view
$(1)/$(2)_$(3).sdc $(1)/$(2)_$(3)_clocks.txt &: $(4)/final.odb $(4)/final.spef $(5) $(6) $(patsubst %_ss.lib,%_tt.lib,$(6)) \
  $(patsubst %_ss.lib,%_ff.lib,$(6)) $(SCRIPTS)/handoff_mode.tcl $(SCRIPTS)/corners_top.tcl $(FLOW_COMMON)
	@mkdir -p $(1)/logs
	cd $(FLOW_ROOT) && FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_DESIGN=$(2) FLOW_BUILD=$(4) FLOW_SDC=$(5) \
	  FLOW_MACRO_LIBS="$(6)" FLOW_VIEW_MODE=$(3) FLOW_VIEWS=$(1) $(if $(filter func,$(3)),SCAN_HELD=1) \
	  $(OPENROAD) -threads $(VIEWS_THREADS) -no_init -no_splash -exit $(SCRIPTS)/handoff_mode.tcl > $(1)/logs/$(2)_$(3).log 2>&1 \
	  || { rm -f $(1)/$(2)_$(3).sdc $(1)/$(2)_$(3)_clocks.txt; grep -E "FLOW-ERROR|ERROR" $(1)/logs/$(2)_$(3).log | head -20; exit 1; }
	@grep -h "^FLOW:" $(1)/logs/$(2)_$(3).log || true
endef

# The functional SDC is written with the scan controls held at 0, as sign-off reads it.
$(eval $(call mode_view,$(PORT_VIEWS),txe_port,func,$(PORT_BUILD),$(PORT_SDC),))
$(eval $(call mode_view,$(PORT_VIEWS),txe_port,shift,$(PORT_BUILD),$(PORT_SHIFT_SDC),))
$(eval $(call mode_view,$(TOP_VIEWS),txe_top,func,$(TOP_BUILD),$(TOP_SDC),$(TOP_ROUTED_LIBS)))
$(eval $(call mode_view,$(TOP_VIEWS),txe_top,shift,$(TOP_BUILD),$(TOP_SHIFT_SDC),$(TOP_ROUTED_LIBS)))

# Timing model of txe_top at one corner, in a session with only that corner and the partition's view of it
# loaded. The SS session also writes the abstract.
# $(1) corner, $(2) files written
define top_model
$(2) &: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_SDC) $(TOP_ROUTED_LIBS) $(PORT_BUILD)/txe_port_$(1).lib \
  $(SCRIPTS)/handoff_top.tcl $(TOP_STAGE_COMMON) $(FLOW_COMMON)
	@mkdir -p $(TOP_VIEWS)/logs
	cd $(FLOW_ROOT) && FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_DESIGN=txe_top FLOW_BUILD=$(TOP_BUILD) FLOW_SDC=$(TOP_SDC) \
	  FLOW_MACRO_LIBS="$(TOP_ROUTED_LIBS)" FLOW_VIEW_CORNER=$(1) FLOW_VIEWS=$(TOP_VIEWS) \
	  $(OPENROAD) -threads $(VIEWS_THREADS) -no_init -no_splash -exit $(SCRIPTS)/handoff_top.tcl > $(TOP_VIEWS)/logs/txe_top_$(1).log 2>&1 \
	  || { rm -f $(2); grep -E "FLOW-ERROR|ERROR" $(TOP_VIEWS)/logs/txe_top_$(1).log | head -20; exit 1; }
	@grep -h "^FLOW:" $(TOP_VIEWS)/logs/txe_top_$(1).log || true
endef

$(eval $(call top_model,ss,$(TOP_VIEWS)/txe_top_ss.lib $(TOP_VIEWS)/txe_top.lef))
$(eval $(call top_model,tt,$(TOP_VIEWS)/txe_top_tt.lib))
$(eval $(call top_model,ff,$(TOP_VIEWS)/txe_top_ff.lib))
