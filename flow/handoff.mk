# HAND-OFF VIEWS
# The routed block's views for the top, written into HANDOFF_DIR. HANDOFF_ODB can
# name another routed database, whose GDS is taken from the same folder.
HANDOFF_DIR      := $(BUILD)/handoff
HANDOFF_LOG_DIR  := $(HANDOFF_DIR)/logs
HANDOFF_ODB      ?= $(RESULTS_DIR)/6_final.odb
HANDOFF_GDS      ?= $(dir $(HANDOFF_ODB))6_final.gds
HANDOFF_THREADS  ?= 4
HANDOFF_CORNERS  := ss ff tt
HANDOFF_MODES    := func shift
HANDOFF_SCRIPTS  := flow/handoff_timing.tcl flow/handoff_abstract.tcl
HANDOFF_RCX      := $(FLOW_HOME)/platforms/$(PLATFORM)/rcx_patterns.rules

# The macros have a typical view only, so every corner reads the same one.
HANDOFF_LIBS_ss := $(SLOW_LIBS) $(MACRO_LIBS)
HANDOFF_LIBS_ff := $(subst _SS_,_FF_,$(SLOW_LIBS)) $(MACRO_LIBS)
HANDOFF_LIBS_tt := $(subst _SS_,_TT_,$(SLOW_LIBS)) $(MACRO_LIBS)

# The finish stage writes the final database and GDS on its way to its own GDS copy.
$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.gds: $(ROUTE_DIR)/$(DESIGN).gds ;

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

HANDOFF_SESSION = DESIGN_NAME=$(DESIGN) HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_DIR=$(HANDOFF_DIR) \
	$(OPENROAD_EXE) -exit -no_init -no_splash -threads $(HANDOFF_THREADS)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	$(PYTHON) flow/check_handoff.py --dir $(HANDOFF_DIR) --design $(DESIGN) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --constraints constraints \
	  --config flow/config.mk --logs $(HANDOFF_LOG_DIR)

$(HANDOFF_DIR)/inputs.sha256: $(HANDOFF_ODB) FORCE
	$(call stamp,$(HANDOFF_ODB) $(HANDOFF_SCRIPTS) constraints/func.sdc,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(corner))))

# LAYOUT
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_GDS) $(HANDOFF_DIR)/inputs.sha256
	cp $(HANDOFF_GDS) $@

# ABSTRACT AND NETLIST
$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v &: $(HANDOFF_DIR)/inputs.sha256
	@mkdir -p $(HANDOFF_LOG_DIR)
	rm -f $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v
	$(HANDOFF_SESSION) flow/handoff_abstract.tcl > $(HANDOFF_LOG_DIR)/abstract.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOG_DIR)/abstract.log; exit 1; }

# TIMING VIEWS
# The timing model counts a port's driving cell into every arc, and the top adds its
# own driver again, so the views are written from a copy of the functional
# constraints without set_driving_cell.
HANDOFF_SDC := $(HANDOFF_DIR)/work/func_views.sdc

$(HANDOFF_SDC): constraints/func.sdc
	@mkdir -p $(dir $@)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -n 'set_driving_cell' $@ || { echo "$@: set_driving_cell is still there"; rm $@; exit 1; }

$(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_DIR)/inputs.sha256 $(HANDOFF_SDC)
	@mkdir -p $(HANDOFF_LOG_DIR)
	rm -f $(HANDOFF_DIR)/$(DESIGN)_$*.lib $(HANDOFF_DIR)/$(DESIGN)_$*.spef
	@echo "timing views at $*: $(words $(HANDOFF_LIBS_$*)) libraries, log in $(HANDOFF_LOG_DIR)/timing_$*.log"
	@HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SDC=$(HANDOFF_SDC) \
	  HANDOFF_RCX_RULES=$(HANDOFF_RCX) $(HANDOFF_SESSION) flow/handoff_timing.tcl \
	  > $(HANDOFF_LOG_DIR)/timing_$*.log 2>&1 || { tail -5 $(HANDOFF_LOG_DIR)/timing_$*.log; exit 1; }

# CONSTRAINTS
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@
