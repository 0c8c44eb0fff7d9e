# FUNCTIONAL ECO
# The frozen design's RTL, testbench and scripts stay as they are in the tree. Each
# ECO_PATCHES patch holds an RTL or test change. It is applied, in name order, to a copy of
# the committed files in ECO_SRC, where the copy's own make builds, tests and signs off
# the changed block under signoff/eure_mmt_eco.toml. The ECO's hand-off views are kept
# in eco/handoff/, apart from the frozen block's.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     ?= $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG  := signoff/eure_mmt_eco.toml
ECO_JOBS    ?= $(SIGNOFF_JOBS)
ECO_ARGS    ?=

# The copy's build folder and the frozen block's results are named in it by relative
# links, build and frozen, so that sign-off copies and reads them as part of the copy.
# The copy may stand elsewhere (ECO_SRC): a release run puts it beside the clean clone,
# where sign-off compares it with the locked limits as it does the clone. Its make is
# always given the frozen block's pins, by the physical path that the copy's own default
# gives in build/eco/src, since the path is part of the floorplan stage's inputs.
ECO_PINS_FILE := $(ECO_DIR)/frozen_pins.tcl
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) ECO_PINS=$(shell realpath -m $(ECO_PINS_FILE))

.PHONY: eco-src eco-test eco-reset-x eco-signoff eco-handoff-update eco-picture

$(ECO_DIR)/inputs.sha256: FORCE
	@mkdir -p $(ECO_DIR)
	@git ls-files -z | xargs -0 sha256sum > $@.files
	$(call stamp,$@.files $(ECO_PATCHES),)

$(ECO_SRC)/.patched: $(ECO_DIR)/inputs.sha256
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(ECO_DIR)/build
	git ls-files -z | xargs -0 cp --parents -t $(ECO_SRC)
	ln -s $$(realpath -m --relative-to=$(ECO_SRC) $(ECO_DIR)/build) $(ECO_SRC)/build
	ln -s $$(realpath -m --relative-to=$(ECO_SRC) $(RESULTS_DIR)) $(ECO_SRC)/frozen
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep . && { echo "eco: stray patch files"; exit 1; } || true
	touch $@

eco-src: $(ECO_SRC)/.patched

# The four-state reset check of the changed RTL: the RTL files that the patches change
# take the place of the committed ones (the reset bench is not patched).
ECO_RTL_FILES = $(sort $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO_PATCHES)))
eco-reset-x: eco-src
	@test -n "$(ECO_RTL_FILES)" || { echo "eco: the patches change no RTL file"; exit 1; }
	$(MAKE) --no-print-directory reset-x RESET_X_REPLACE="$(addprefix $(ECO_SRC)/,$(ECO_RTL_FILES))"

# The function checks of the changed block, as CI runs them for the frozen one.
eco-test: eco-src eco-reset-x
	cd $(ECO_SRC) && python3 -m pytest -q model
	cd $(ECO_SRC) && bash tb/unit/run_core.sh
	cd $(ECO_SRC) && bash tb/unit/run_back.sh
	cd $(ECO_SRC) && signoff run $(ECO_CONFIG) --only design,bench,coverage,mutants -j 8 --out build/signoff_ci

# The frozen block's routed database is the start that [frozen] compares with, so it
# is built here first, and its pins are taken from it. The copy's make then builds the
# changed block on the same floorplan scripts with those pins, and runs its own checks
# and sign-off.
$(ECO_PINS_FILE): $(RESULTS_DIR)/6_final.def eco/frozen_pins.py
	$(PYTHON) eco/frozen_pins.py $< $@

.PHONY: eco-layout
eco-layout: eco-src $(ECO_PINS_FILE)
	$(ECO_MAKE) finish NUM_CORES=$(NUM_CORES)

eco-signoff: eco-src $(ECO_PINS_FILE)
	$(ECO_MAKE) signoff NUM_CORES=$(NUM_CORES) SIGNOFF_JOBS=$(ECO_JOBS) SIGNOFF_CONFIG=$(ECO_CONFIG) \
	  SIGNOFF_ARGS="$(ECO_ARGS)"

eco-handoff-update:
	@test -d $(ECO_DIR)/build/handoff || { echo "eco: no views in $(ECO_DIR)/build/handoff"; exit 1; }
	mkdir -p eco/handoff
	cp $(addprefix $(ECO_DIR)/build/handoff/,$(HANDOFF_KEPT)) eco/handoff/
	@git status --short -- eco/handoff 2>/dev/null | sed 's/^/changed: /'

# The committed pictures of the ECO's layout, reduced from the ones that its place and
# finish stages draw, as `picture` does for the frozen block.
eco-picture:
	convert $(ECO_DIR)/build/place/$(DESIGN).png -resize 800x -colors 64 eco/placement.png
	convert $(ECO_DIR)/build/route/$(DESIGN).png -resize 800x -colors 64 eco/layout.png
