# SIMULATION
# Four-state runs with the kit's cell models; their timing checks are left out,
# since the checks here are functional and zero-delay.
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 1200

# $(call simulate,FILE_LIST,TOP,LOG): the exit status goes to the last line of the
# log, where the checking script reads it.
define simulate
	@status=0; timeout $(SIM_TIMEOUT) $(SIM_EXE) sim -f $(1) --top $(2) --threads $(SIM_THREADS) \
	  -nospecify > $(3) 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(2): simulation timed out after $(SIM_TIMEOUT) s"; exit 1; fi; \
	echo "SIMULATOR EXIT $$status" >> $(3)
endef

# $(call write_netlist,LAYOUT,NETLIST): Verilog of a placed DEF, without fill and tap cells.
define write_netlist
	@test -f $(1) || { echo "netlist: missing layout $(1) (run make place)"; exit 1; }
	@NETLIST_LEFS="$(LEF_FILES)" NETLIST_LAYOUT=$(1) NETLIST_OUT=$(2) \
	  $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(SIM_THREADS) tests/scan_netlist.tcl \
	  > $(2:.v=.log) 2>&1 || { tail -3 $(2:.v=.log); echo "netlist: writing $(2) failed"; exit 1; }
endef
