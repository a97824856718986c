# Islay-WFC build: reference model, bench, flow and sign-off
SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/islay_wfc.toml

.PHONY: all check bench

all: model bench

include model/Makefile.fragment
-include flow/Makefile.flow
-include flow/Makefile.backend
-include signoff/Makefile.own

# Sign-off groups that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

check:
	bash signoff/check.sh

# Own SRAM model against the kit's, cycle by cycle
SRAM_CHECK_OUT ?= build/sram_model_check
.PHONY: sram-model-check
sram-model-check:
	python3 tb/models/check_sram_model.py --out $(SRAM_CHECK_OUT)

# Routed database with the lockup nets named apart, as sign-off reads it
FINAL_ODB := build/be/final/islay_wfc.odb
$(FINAL_ODB): $(ECO_RESULTS)/6_final.odb flow/scripts/final_names.tcl
	mkdir -p $(@D)
	FINAL_IN=$< FINAL_OUT=$@ openroad -no_init -no_splash -exit flow/scripts/final_names.tcl

# IR and current-density reports of the peak workload, beside the hand-off views
HANDOFF_REPORTS := $(BE_VIEWS)/reports
.PHONY: handoff-reports
handoff-reports:
	rm -rf $(HANDOFF_REPORTS)
	mkdir -p $(HANDOFF_REPORTS)
	for net in VDD VSS; do \
	  sed -n '/IR report/,/^#*$$/p; /EM analysis/,/^#*$$/p' $(OWN_IR_DIR)/$$net.log > $(HANDOFF_REPORTS)/ir_$$net.txt; \
	  grep -q "Percentage drop" $(HANDOFF_REPORTS)/ir_$$net.txt || exit 1; \
	done
	cp $(OWN_BUILD)/current/report.txt $(HANDOFF_REPORTS)/current_density.txt

# Every level from a clean checkout to GDS, then the sign-off and the own scripts
# The views land in views/, the sign-off figures in runs/signoff.csv, to be committed
# together as the record of the run.
.PHONY: signoff
signoff:
	$(MAKE) -f flow/Makefile.flow flow-place
	$(MAKE) flow-final flow-views flow-records
	$(MAKE) $(FINAL_ODB)
	signoff run $(SIGNOFF_CONFIG) --record; status=$$?; \
	  $(MAKE) own-checks OWN_FINAL_ODB=$(FINAL_ODB) OWN_LAYOUT=$(FINAL_ODB) \
	    OWN_IR_DIR=build/signoff/islay_wfc/ir || status=1; \
	  $(MAKE) handoff-reports || status=1; \
	  exit $$status
