include tools/tools.mk

DESIGN    := eure_mmt
PLATFORM  := asap7
BUILD     := build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON    ?= python3

.DEFAULT_GOAL := place
.PHONY: synth floorplan place check-floorplan FORCE

# SOURCES
# design.json lists the RTL, package first; macro models are simulation views only.
RTL_FILES ?= $(filter-out %/models/% %_models/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/eure_pkg.sv $(filter-out rtl/eure_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

SDC ?= constraints/func.sdc

# LIBRARIES
# Slow corner of the three flavours, macros last, as the flow's slow corner reads them.
LIB_DIR    := $(FLOW_HOME)/platforms/$(PLATFORM)/lib/NLDM
VT_TAGS    := L R SL
LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
              SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
SLOW_LIBS  := $(foreach vt,$(VT_TAGS),$(foreach group,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)VT,$(group))))
MACRO_LIBS := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeram_256x64.lib

# DFFHQx4 has no scan twin, and the platform bars the rest.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
NETLIST   := $(SYNTH_DIR)/$(DESIGN).v

synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	SYNTH_TOP=$(DESIGN) SYNTH_OUT_DIR=$(SYNTH_DIR) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cell_counts.rpt

# LAYOUT
# The stock flow runs each stage from the database of the one before. Its own
# synthesis is held back with -o, and the netlist is copied in its place.
FLOW_DIR    := $(BUILD)/flow
RESULTS_DIR := $(CURDIR)/$(FLOW_DIR)/results/$(PLATFORM)/$(DESIGN)/base
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
	SDC_FILE=$(CURDIR)/$(SDC) DONT_USE_CELLS="$(DONT_USE)" SKIP_REPORT_METRICS=1 \
	-o $(RESULTS_DIR)/1_2_yosys.v -o $(RESULTS_DIR)/1_2_yosys.sdc

FLOORPLAN_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS     := flow/config.mk flow/scan_stitch.tcl flow/place_report.tcl flow/save_image.tcl

floorplan: $(RESULTS_DIR)/2_floorplan.odb

$(FLOW_DIR)/floorplan.sha256: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SDC) $(FLOORPLAN_SCRIPTS),$(DONT_USE) $(NUM_CORES))

$(RESULTS_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	mkdir -p $(RESULTS_DIR)
	rm -f $(RESULTS_DIR)/1_synth.* $(RESULTS_DIR)/2_* $(RESULTS_DIR)/3_*
	cp $(NETLIST) $(RESULTS_DIR)/1_2_yosys.v
	cp $(SDC) $(RESULTS_DIR)/1_2_yosys.sdc
	$(FLOW) floorplan

PLACE_DIR := $(BUILD)/place

place: $(PLACE_DIR)/$(DESIGN).def

$(FLOW_DIR)/place.sha256: $(RESULTS_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(RESULTS_DIR)/2_floorplan.odb $(PLACE_SCRIPTS),$(NUM_CORES))

$(PLACE_DIR)/$(DESIGN).def: $(FLOW_DIR)/place.sha256
	mkdir -p $(PLACE_DIR)
	rm -f $(RESULTS_DIR)/3_*
	$(FLOW) place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl PLACE_DIR=$(CURDIR)/$(PLACE_DIR)
	QT_QPA_PLATFORM=offscreen PLACE_DIR=$(CURDIR)/$(PLACE_DIR) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -no_splash flow/save_image.tcl > $(PLACE_DIR)/image.log 2>&1
	@cat $(PLACE_DIR)/summary.rpt

LEF_DIR  := $(FLOW_HOME)/platforms/$(PLATFORM)/lef
LEF_FILES = $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(LEF_DIR)/fakeregfile_64x64.lef $(LEF_DIR)/fakeram_256x64.lef

check-floorplan: $(PLACE_DIR)/$(DESIGN).def
	$(PYTHON) flow/check_floorplan.py --def $(PLACE_DIR)/$(DESIGN).def --config flow/config.mk \
	  --lef $(LEF_FILES) --counts $(SYNTH_DIR)/cell_counts.rpt
