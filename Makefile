include tools/tools.mk

DESIGN    := eure_mmt
PLATFORM  := asap7
BUILD     := build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON    ?= python3

.DEFAULT_GOAL := place
.PHONY: synth floorplan place check-floorplan ci-place equivalence FORCE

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

# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the scan swap
# and the wrappers. The platform also bars the small xp and x1p sizes to ease routing.
# They are used here: with them the flop input selects take the inverted output directly,
# which drops most of the inverters and brings the start utilization into its window
# (run size-07).
DONT_USE := SDF* ICG* DFFHQx4*

# The layout also bars the HB delay cells, which the small-size pattern used to bar.
# Sizing takes them for equal buffers and put HB1xp67 on 82 output ports in place of the
# port buffers, which then stayed far from their pins.
LAYOUT_DONT_USE := $(DONT_USE) HB*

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

define synthesize
	SYNTH_TOP=$(DESIGN) SYNTH_OUT_DIR=$(1) SYNTH_RTL="$(if $(3),$(3),$(RTL_FILES))" SYNTH_SDC=$(SDC) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_STAGES=$(2) $(if $(4),$(4),$(SYNTH_CMD)) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	@cat $(1)/cell_counts.rpt
endef

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR))

# SIZE REPORT
# Logic cells and flops by unit, by module and, inside the road banks, by pipeline
# structure, from a second synthesis that keeps the borders of the
# modules below. The flow's netlist is not touched. The crossing constraints name
# registers inside the hit FIFOs, the ring node and the control unit, and would match
# nothing behind a kept border, so these stay flat in the top level.
include tools/size.mk

SIZE_DIR     := $(BUILD)/size
SIZE_NETLIST := $(SIZE_DIR)/$(DESIGN).v
SIZE_MODULES := lane_rx hit_mapper road_xbar bank_queue road_bank issue_select window_test \
                road_scrubber road_arbiter cand_collect track_fitter

.PHONY: size-report
size-report: $(SIZE_DIR)/units.rpt

$(SIZE_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) $(SIZE_SCRIPT) tools/size.mk,\
	  $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE) $(SIZE_MODULES))

$(SIZE_NETLIST): export SYNTH_KEEP_MODULES = $(SIZE_MODULES)
$(SIZE_NETLIST): $(SIZE_DIR)/inputs.sha256
	$(call synthesize,$(SIZE_DIR),,,$(SIZE_CMD))

$(SIZE_DIR)/units.rpt: $(SIZE_NETLIST) $(NETLIST) flow/size_report.py
	$(PYTHON) flow/size_report.py --netlist $(SIZE_NETLIST) --flat $(NETLIST) \
	  --units $@ --modules $(SIZE_DIR)/modules.rpt --bank $(SIZE_DIR)/bank.rpt
	@cat $@ $(SIZE_DIR)/modules.rpt $(SIZE_DIR)/bank.rpt

SIZE_AREA_DIR := $(BUILD)/size_area

.PHONY: size-area
size-area: $(SIZE_AREA_DIR)/$(DESIGN).v

$(SIZE_AREA_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(SIZE_AREA_SCRIPT) tools/size.mk,$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE))

$(SIZE_AREA_DIR)/$(DESIGN).v: $(SIZE_AREA_DIR)/inputs.sha256
	$(call synthesize,$(SIZE_AREA_DIR),,,$(SIZE_AREA_CMD))

# LAYOUT
# The stock flow runs each stage from the database of the one before. Its own
# synthesis is held back with -o, and the netlist is copied in its place.
FLOW_DIR    := $(BUILD)/flow
RESULTS_DIR := $(CURDIR)/$(FLOW_DIR)/results/$(PLATFORM)/$(DESIGN)/base
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
	SDC_FILE=$(CURDIR)/$(SDC) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" SKIP_REPORT_METRICS=1 \
	-o $(RESULTS_DIR)/1_2_yosys.v -o $(RESULTS_DIR)/1_2_yosys.sdc

# FROZEN START
# Ports, pin shapes, pin order, die and core stay as release 1.2 has them. Its routed layout's
# die, rows, macros and pins are committed as the start that sign-off's frozen check
# compares with (make start-def writes it), and the floorplan puts every signal pin back
# where the start has it.
START_DEF  := flow/start_release12.def
START_FROM ?= $(BUILD)/route/$(DESIGN).def
FROZEN_PINS = $(abspath $(FLOW_DIR)/frozen_pins.tcl)
export FROZEN_PINS

.PHONY: start-def
start-def:
	@test -f $(START_FROM) || { echo "start-def: no routed DEF $(START_FROM)"; exit 1; }
	$(PYTHON) flow/start_def.py $(START_FROM) $(START_DEF) \
	  --source "$(or $(START_SOURCE),the routed layout $(START_FROM))"

$(FROZEN_PINS): $(START_DEF) flow/frozen_pins.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/frozen_pins.py $< $@

FLOORPLAN_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(FROZEN_PINS)
PLACE_SCRIPTS     := flow/config.mk flow/scan_stitch.tcl flow/port_buffers.tcl flow/place_report.tcl flow/save_image.tcl

floorplan: $(RESULTS_DIR)/2_floorplan.odb

$(FLOW_DIR)/floorplan.sha256: $(NETLIST) $(FROZEN_PINS) FORCE
	$(call stamp,$(NETLIST) $(SDC) $(FLOORPLAN_SCRIPTS),$(LAYOUT_DONT_USE) $(NUM_CORES))

$(RESULTS_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	mkdir -p $(RESULTS_DIR)
	rm -f $(RESULTS_DIR)/1_synth.* $(RESULTS_DIR)/2_* $(RESULTS_DIR)/3_* $(RESULTS_DIR)/4_*
	rm -f $(FLOW_DIR)/place.sha256 $(FLOW_DIR)/cts.sha256
	cp $(NETLIST) $(RESULTS_DIR)/1_2_yosys.v
	cp $(SDC) $(RESULTS_DIR)/1_2_yosys.sdc
	$(FLOW) floorplan

PLACE_DIR := $(BUILD)/place

place: $(PLACE_DIR)/$(DESIGN).def

$(FLOW_DIR)/place.sha256: $(RESULTS_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(RESULTS_DIR)/2_floorplan.odb $(PLACE_SCRIPTS),$(NUM_CORES))

$(PLACE_DIR)/$(DESIGN).def: $(FLOW_DIR)/place.sha256
	mkdir -p $(PLACE_DIR)
	rm -f $(RESULTS_DIR)/3_* $(RESULTS_DIR)/4_*
	rm -f $(FLOW_DIR)/cts.sha256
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
	  --lef $(LEF_FILES) --counts $(SYNTH_DIR)/cell_counts.rpt --pending signoff/pending

# CI PLACEMENT
# Synthesis, floorplan, global and detailed placement in a folder of their own, then the
# checks on the placed design. CI_LAYOUT and CI_SDC take another layout (.odb or
# .def) or constraint file for the checks alone.
CI_DIR         := $(BUILD)/ci_place
CI_SYNTH_DIR   := $(CI_DIR)/synth
CI_NETLIST     := $(CI_SYNTH_DIR)/$(DESIGN).v
CI_FLOW_DIR    := $(CI_DIR)/flow
CI_RESULTS_DIR := $(CURDIR)/$(CI_FLOW_DIR)/results/$(PLATFORM)/$(DESIGN)/base
CI_PLACED      := $(CI_RESULTS_DIR)/3_5_place_dp.odb
CI_LAYOUT      ?= $(CI_PLACED)
CI_SDC         ?= $(SDC)
CI_OUT         ?= $(CI_DIR)
CI_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(CI_FLOW_DIR) \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES) \
	SDC_FILE=$(CURDIR)/$(SDC) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" SKIP_REPORT_METRICS=1 \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(CI_NETLIST) \
	-o $(CI_RESULTS_DIR)/1_2_yosys.v -o $(CI_RESULTS_DIR)/1_2_yosys.sdc

ci-place: $(CI_PLACED)
	mkdir -p $(CI_OUT)
	$(CI_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place \
	  CHECK_LAYOUT=$(abspath $(CI_LAYOUT)) CHECK_SDC=$(abspath $(CI_SDC)) CHECK_OUT=$(abspath $(CI_OUT)) \
	  > $(CI_OUT)/check.log 2>&1 \
	  || { grep -h 'FLW-0940\|^Error' $(CI_OUT)/check.log | head -1; exit 1; }
	@grep -h 'FLW-0941' $(CI_OUT)/check.log

$(CI_SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE))

# The RTL is synthesized from a copy, because it can change while CI runs, and
# the equivalence check reads the same copy. The inner stages of this run guide
# that check.
CI_RTL_DIR := $(CI_SYNTH_DIR)/rtl
CI_RTL      = $(addprefix $(CI_RTL_DIR)/,$(RTL_FILES))

$(CI_NETLIST): $(CI_SYNTH_DIR)/inputs.sha256
	rm -rf $(CI_SYNTH_DIR)/stages $(CI_RTL_DIR)
	mkdir -p $(CI_RTL_DIR)
	cp --parents $(RTL_FILES) $(CI_RTL_DIR)
	echo $(CI_RTL) > $(CI_SYNTH_DIR)/rtl_files.txt
	$(call synthesize,$(CI_SYNTH_DIR),$(CI_SYNTH_DIR)/stages,$(CI_RTL))

$(CI_FLOW_DIR)/place.sha256: $(CI_NETLIST) $(FROZEN_PINS) FORCE
	$(call stamp,$(CI_NETLIST) $(SDC) $(FLOORPLAN_SCRIPTS) $(PLACE_SCRIPTS),$(LAYOUT_DONT_USE) $(NUM_CORES))

$(CI_PLACED): $(CI_FLOW_DIR)/place.sha256
	mkdir -p $(CI_RESULTS_DIR)
	rm -f $(CI_RESULTS_DIR)/1_* $(CI_RESULTS_DIR)/2_* $(CI_RESULTS_DIR)/3_*
	cp $(CI_NETLIST) $(CI_RESULTS_DIR)/1_2_yosys.v
	cp $(SDC) $(CI_RESULTS_DIR)/1_2_yosys.sdc
	$(CI_FLOW) 3_5_place_dp > $(CI_DIR)/flow.log 2>&1 || { tail -20 $(CI_DIR)/flow.log; exit 1; }

# CI: EARLY SIGN-OFF AND FLOORPLAN TARGETS ON THE GLOBAL PLACEMENT
ci-early: ci-place
	signoff run signoff/eure_mmt.toml --early $(CI_OUT)/$(DESIGN).def --out $(BUILD)/signoff_ci_early

ci-check-floorplan: ci-place
	$(PYTHON) flow/check_floorplan.py --def $(CI_OUT)/$(DESIGN).def --config flow/config.mk \
	  --lef $(LEF_FILES) --counts $(CI_SYNTH_DIR)/cell_counts.rpt --pending signoff/pending

# CLOCK GATE DUTY
# Share of the workload run's cycles in which each clock gate enable is asserted.
.PHONY: duty
duty:
	DUTY_BUILD=$(BUILD)/duty sh tb/unit/run_duty.sh

# TEST
# The landing checks, as CI runs them.
.PHONY: test ci-early ci-check-floorplan
test:
	bash tests/ci.sh

include tools/sim.mk
.PHONY: scan-sim reset-x reset-x-netlist

# SCAN SHIFT SIMULATION
# The placed layout is taken as it stands, so the layout is not rebuilt from here.
# SCAN_NETLIST can name another netlist, which is then simulated in place of the
# one written from SCAN_LAYOUT.
SCAN_SIM_DIR   := $(BUILD)/scan_sim
SCAN_LAYOUT    ?= $(PLACE_DIR)/$(DESIGN).def
SCAN_CHAINS    ?= $(PLACE_DIR)/scan_chains.txt
SCAN_NETLIST   ?= $(SCAN_SIM_DIR)/$(DESIGN).v
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)/verilog/stdcell
CELL_MODELS    := $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
                  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
MACRO_MODELS   := rtl/macro_models/fakeregfile_64x64.sv rtl/macro_models/fakeram_256x64.sv

scan-sim:
	@mkdir -p $(SCAN_SIM_DIR)
	$(if $(filter $(SCAN_SIM_DIR)/$(DESIGN).v,$(SCAN_NETLIST)),$(call write_netlist,$(SCAN_LAYOUT),$(SCAN_NETLIST)))
	@$(PYTHON) tests/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(SCAN_SIM_DIR)/run --models $(CELL_MODELS) $(MACRO_MODELS)
	$(call simulate,$(SCAN_SIM_DIR)/run/files.f,scan_tb,$(SCAN_SIM_DIR)/run/sim.log)
	@$(PYTHON) tests/scan_shift.py check --log $(SCAN_SIM_DIR)/run/sim.log \
	  --findings $(SCAN_SIM_DIR)/run/findings.txt

# FOUR-STATE RESET CHECK
# The RTL comes from RESET_X_COMMIT, so that edits in the working tree stay out.
# RESET_X_REPLACE can name files that take the place of RTL files of the same name.
RESET_X_DIR     := $(BUILD)/reset_x
RESET_X_COMMIT  ?= HEAD
RESET_X_REPLACE ?=

reset-x:
	@mkdir -p $(RESET_X_DIR)/rtl
	@$(PYTHON) tests/reset_x.py prepare --out $(RESET_X_DIR)/rtl --bench tb/reset_x_tb.sv \
	  --commit $(RESET_X_COMMIT) --models $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(if $(RESET_X_REPLACE),--replace $(RESET_X_REPLACE))
	$(call simulate,$(RESET_X_DIR)/rtl/files.f,reset_x_tb,$(RESET_X_DIR)/rtl/sim.log)
	@$(PYTHON) tests/reset_x.py check --log $(RESET_X_DIR)/rtl/sim.log

# The same check on the placed netlist that scan-sim writes, with scan_en low.
reset-x-netlist:
	@mkdir -p $(RESET_X_DIR)/netlist
	@$(PYTHON) tests/reset_x.py prepare --out $(RESET_X_DIR)/netlist --bench tb/reset_x_tb.sv \
	  --netlist $(SCAN_NETLIST) --models $(CELL_MODELS) --macro-models $(MACRO_MODELS)
	$(call simulate,$(RESET_X_DIR)/netlist/files.f,reset_x_tb,$(RESET_X_DIR)/netlist/sim.log)
	@$(PYTHON) tests/reset_x.py check --log $(RESET_X_DIR)/netlist/sim.log

include flow/reports.mk
include flow/proof.mk

# CLOCK TREE
# CTS_DIR takes the reports of the tree, the lanes and core_clk. The report scripts
# stay out of the stage's stamp, so that a change to them does not rebuild the tree.
CTS_DIR       ?= $(BUILD)/cts
CTS_SCRIPTS   := flow/config.mk flow/cts_pre.tcl flow/cts_post.tcl tools/tools.mk
CLOCK_REPORTS := flow/clock_report.tcl flow/lane_capture.py flow/core_clock.py

.PHONY: cts
cts: $(CTS_DIR)/clocks.done

# The placed database comes out of the place stage, so a clean build reaches it from here.
$(RESULTS_DIR)/3_place.odb: $(PLACE_DIR)/$(DESIGN).def
	@test -f $@

$(FLOW_DIR)/cts.sha256: $(RESULTS_DIR)/3_place.odb FORCE
	$(call stamp,$(RESULTS_DIR)/3_place.odb $(SDC) $(CTS_SCRIPTS),$(NUM_CORES) $(CTS_ARGS) $(MACRO_CTS_ARGS))

$(RESULTS_DIR)/4_cts.odb: $(FLOW_DIR)/cts.sha256
	mkdir -p $(CTS_DIR)
	rm -f $(RESULTS_DIR)/4_*
	$(FLOW) do-cts CTS_ARGS="$(CTS_ARGS)" MACRO_CTS_ARGS="$(MACRO_CTS_ARGS)" FUNCTIONAL_SDC=$(CURDIR)/$(SDC)

$(CTS_DIR)/clocks.done: $(RESULTS_DIR)/4_cts.odb $(CLOCK_REPORTS)
	rm -f $@
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
	  REPORT_ODB=$(RESULTS_DIR)/4_cts.odb REPORT_SDC=$(RESULTS_DIR)/4_cts.sdc REPORT_SPEF= \
	  REPORT_DIR=$(abspath $(CTS_DIR))
	$(PYTHON) flow/lane_capture.py $(CTS_DIR)/lanes_slow.rpt $(CTS_DIR)/lanes_fast.rpt
	$(PYTHON) flow/core_clock.py $(CTS_DIR)/core_clk_slow.rpt $(CTS_DIR)/core_clk_fast.rpt
	touch $@

# ROUTING
# Global route with repair, detailed route with antenna repair, filler cells, then
# metal fill, the final report and the merged GDS. Each database is kept, and a stage
# reruns only when the database before it or its settings change.
ROUTE_DIR     := $(BUILD)/route
ROUTE_SCRIPTS := flow/config.mk flow/layer_rc.tcl tools/tools.mk

.PHONY: grt route finish
grt: $(RESULTS_DIR)/5_1_grt.odb
route: $(RESULTS_DIR)/5_route.odb
finish: $(ROUTE_DIR)/$(DESIGN).gds

$(FLOW_DIR)/grt.sha256: $(RESULTS_DIR)/4_cts.odb FORCE
	$(call stamp,$(RESULTS_DIR)/4_cts.odb $(SDC) $(ROUTE_SCRIPTS),$(NUM_CORES))

$(RESULTS_DIR)/5_1_grt.odb: $(FLOW_DIR)/grt.sha256
	rm -f $(RESULTS_DIR)/5_* $(RESULTS_DIR)/6_*
	$(FLOW) do-5_1_grt

$(FLOW_DIR)/drt.sha256: $(RESULTS_DIR)/5_1_grt.odb FORCE
	$(call stamp,$(RESULTS_DIR)/5_1_grt.odb $(ROUTE_SCRIPTS),$(NUM_CORES))

$(RESULTS_DIR)/5_2_route.odb: $(FLOW_DIR)/drt.sha256
	rm -f $(RESULTS_DIR)/5_2_* $(RESULTS_DIR)/5_3_* $(RESULTS_DIR)/5_route.* $(RESULTS_DIR)/6_*
	$(FLOW) do-5_2_route

# The filler step first runs the ECO on the routed database (flow/eco.tcl).
$(FLOW_DIR)/eco.sha256: $(RESULTS_DIR)/5_2_route.odb FORCE
	$(call stamp,$(RESULTS_DIR)/5_2_route.odb flow/eco.tcl flow/port_buffers.tcl constraints/shift.sdc $(ROUTE_SCRIPTS),$(NUM_CORES))

$(RESULTS_DIR)/5_route.odb: $(FLOW_DIR)/eco.sha256
	rm -f $(RESULTS_DIR)/5_2_eco.* $(RESULTS_DIR)/5_3_* $(RESULTS_DIR)/5_route.* $(RESULTS_DIR)/6_*
	$(FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

$(ROUTE_DIR)/$(DESIGN).gds: $(RESULTS_DIR)/5_route.odb
	mkdir -p $(ROUTE_DIR)
	rm -f $(RESULTS_DIR)/6_*
	$(FLOW) do-finish
	$(FLOW) do-gds
	cp $(RESULTS_DIR)/6_final.def $(ROUTE_DIR)/$(DESIGN).def
	cp $(RESULTS_DIR)/6_final.v $(ROUTE_DIR)/$(DESIGN).v
	cp $(RESULTS_DIR)/6_final.gds $@
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(ROUTE_DIR)/$(DESIGN).def \
	  IMAGE_OUT=$(ROUTE_DIR)/$(DESIGN).png openroad -exit -no_init -no_splash flow/route_image.tcl \
	  > $(ROUTE_DIR)/image.log 2>&1

# SIGN-OFF
# The routed block through the project's own checks, the hand-off views that sign-off
# holds the committed ones to, and then the sign-off command (SIGNOFF_ARGS=--record to
# renew runs/signoff.csv).
# Every step runs even when one before it fails, and the target fails if any did.
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT  ?= $(BUILD)/signoff/$(DESIGN)
SIGNOFF_ARGS ?=
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
ROUTED_CHAINS = $(CURDIR)/$(FLOW_DIR)/reports/$(PLATFORM)/$(DESIGN)/base/scan_chains.txt

.PHONY: signoff
signoff: finish
	@failed=""; \
	$(MAKE) --no-print-directory scan-sim SCAN_LAYOUT=$(ROUTE_DIR)/$(DESIGN).def SCAN_CHAINS=$(ROUTED_CHAINS) \
	  || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory reset-x-netlist || failed="$$failed reset-x-netlist"; \
	$(MAKE) --no-print-directory shift-proof PROOF_LAYOUT=$(ROUTE_DIR)/$(DESIGN).def PROOF_DIR=$(BUILD)/shift_proof_routed \
	  || failed="$$failed shift-proof"; \
	$(MAKE) --no-print-directory routed-reports || failed="$$failed routed-reports"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# PICTURE
# The committed placement and layout pictures, reduced from the ones that the place
# and finish stages draw.
.PHONY: picture
picture: $(PLACE_DIR)/$(DESIGN).def $(ROUTE_DIR)/$(DESIGN).gds
	convert $(PLACE_DIR)/$(DESIGN).png -resize 800x -colors 64 doc/placement.png
	convert $(ROUTE_DIR)/$(DESIGN).png -resize 800x -colors 64 doc/layout.png

include flow/handoff.mk

# EXTRA RUNS
# Sustained track streams and latency beside a flooded bank, longer than the locked runs,
# played through the bench that tb/run_bench.sh builds (EXTRA_RUNS names a few of them,
# QUEUE_DEPTH picks the bench built with that bank queue depth).
EXTRA_RUNS ?=
QUEUE_DEPTH ?=

.PHONY: extra-runs
extra-runs:
	QUEUE_DEPTH=$(QUEUE_DEPTH) sh tb/run_extra.sh $(EXTRA_RUNS)
