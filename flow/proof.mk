# SHIFT EXCEPTION PROOF
# The false and multicycle paths of shift mode are proved on a layout. Every pin
# that one covers must be the D pin of a scan flop whose SE the mode's case
# analysis holds at 1. PROOF_LAYOUT takes another layout (.def, or a netlist as
# .v) and PROOF_SDC another constraint file.
PROOF_LAYOUT  ?= $(CI_OUT)/$(DESIGN).def
PROOF_SDC     ?= constraints/shift.sdc
PROOF_DIR     ?= $(BUILD)/shift_proof
PROOF_THREADS ?= 4

# The session passes only when its last line is the pass line.
.PHONY: shift-proof
shift-proof:
	@test -f $(PROOF_LAYOUT) || { echo "shift proof: no layout $(PROOF_LAYOUT)"; exit 1; }
	@mkdir -p $(PROOF_DIR)
	@status=0; \
	PROOF_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" PROOF_LEFS="$(LEF_FILES)" PROOF_LAYOUT=$(PROOF_LAYOUT) \
	  PROOF_SDC=$(PROOF_SDC) PROOF_REPORT=$(PROOF_DIR)/pins.tsv DESIGN_NAME=$(DESIGN) \
	  $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(PROOF_THREADS) flow/shift_proof.tcl \
	  > $(PROOF_DIR)/proof.log 2>&1 || status=$$?; \
	sed -n '/^reading \|^no false\|^  \|\.sdc:[0-9?]* \|^shift proof/p' $(PROOF_DIR)/proof.log; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(PROOF_DIR)/proof.log | grep -q '^shift proof: pass, '; then \
	  echo "shift proof failed (exit $$status), see $(PROOF_DIR)/proof.log"; exit 1; fi
