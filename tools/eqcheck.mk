# EQUIVALENCE
# The netlist of the CI placement is proved against the copy of the RTL that its
# synthesis read. The checker refuses a path through a symbolic link and inputs
# in its own folder, so it runs in the real folder behind build/ with its inputs
# in in/ below it.
EQUIV_DIR      = $(BUILD)/eqcheck
EQUIV_JOB      = tools/equiv_job.tmpl
EQUIV_CLOCKS   = core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk
EQUIV_THREADS ?= 8
EQUIV_WALL_S  ?= 1800

# The chains are stitched in layout, so their outputs are compared on neither side.
EQUIV_SCAN_OUT = scan_out

comma := ,
space := $(eval) $(eval)
EQUIV_LIBS = $(realpath $(SLOW_LIBS) $(MACRO_LIBS))

equivalence: ci-place
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in

	$(SYNTH_EXE) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUT)) --ignore-assertions --threads $(EQUIV_THREADS) \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $$(cat $(CI_SYNTH_DIR)/rtl_files.txt) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -5 $(EQUIV_DIR)/ref.log; exit 1; }

	$(PYTHON) tools/drop_outputs.py $(CI_DIR)/$(DESIGN).v $(EQUIV_DIR)/in/net.v \
	  $(addprefix --port ,$(EQUIV_SCAN_OUT))
	cp -r $(CI_SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages

	sed -e 's|@TOP@|$(DESIGN)|' \
	    -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
	    -e 's|@CLOCKS@|$(subst $(space),$(comma)$(space),$(EQUIV_CLOCKS))|' \
	    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	    $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml

	cd "$$(cd $(EQUIV_DIR) && pwd -P)" || exit 1; start=$$(date +%s); \
	$(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s" >> run.log; \
	tail -4 run.log; exit $$status
