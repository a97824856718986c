# Command limit ECO on release 1.1's routed block, run from the project's root
# It runs at commit 94cef8a. Release 1.2 is built from rtl/, which holds the command limit,
# so the top-level Makefile no longer includes this file.
# The frozen RTL, scripts and database stay as they are. The patches in eco/cmd_limit/ are
# applied to a copy of the sources, which is synthesized with the frozen scripts, and the
# changed registers' cones are copied into a copy of the release database.

CMD_LIMIT_BUILD := build/eco/cmd_limit
CMD_LIMIT_PATCHES ?= eco/cmd_limit
CMD_LIMIT_SRC = $(CMD_LIMIT_BUILD)/src
CMD_LIMIT_SYNTH = $(CMD_LIMIT_BUILD)/synth
CMD_LIMIT_NETLIST = $(CMD_LIMIT_SYNTH)/islay_wfc.v
CMD_LIMIT_SCAN = $(CMD_LIMIT_SYNTH)/scan/islay_wfc.v
CMD_LIMIT_PATCH_FILES = $(foreach part,rtl model tb,$(CMD_LIMIT_PATCHES)/$(part).patch)
CMD_LIMIT_CPUS ?= 0-7
CMD_LIMIT_THREADS ?= 8
CMD_LIMIT_SCRIPT ?= flow/eco/cmd_limit.tcl

# Release 1.1's final database as sign-off read it, its parasitics and its scan netlist
CMD_LIMIT_START ?= $(FINAL_ODB)
CMD_LIMIT_START_SPEF ?= $(ECO_RESULTS)/6_final.spef
CMD_LIMIT_FROZEN_SCAN ?= $(FLOW_SCAN)

.PHONY: eco-cmd-limit-src eco-cmd-limit-synth eco-cmd-limit eco-cmd-limit-views eco-cmd-limit-picture eco-cmd-limit-release-views

# Patched copy of the sources
# The patches are applied in order, and a missing one stops the target.
$(CMD_LIMIT_SRC)/.patched: $(CMD_LIMIT_PATCH_FILES) $(wildcard rtl/* model/* tests/*/* tb/*)
	for patch in $(CMD_LIMIT_PATCH_FILES); do \
	  test -f $$patch || { echo "missing patch $$patch"; exit 1; }; \
	done
	rm -rf $(CMD_LIMIT_SRC)
	mkdir -p $(CMD_LIMIT_SRC)
	cp -r rtl model tests tb $(CMD_LIMIT_SRC)/
	for patch in $(CMD_LIMIT_PATCH_FILES); do \
	  echo "applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(CMD_LIMIT_SRC) < $$patch || exit 1; \
	done
	touch $@

eco-cmd-limit-src: $(CMD_LIMIT_SRC)/.patched

# Synthesis and scan flops of the patched copy, with the frozen scripts
$(CMD_LIMIT_NETLIST): $(CMD_LIMIT_SRC)/.patched $(FLOW_DIR)/synth.tcl
	mkdir -p $(@D)
	SYNTH_DIR=$(@D)/ SYNTH_FILES="$$(ls $(CMD_LIMIT_SRC)/rtl/*.sv | sort)" SYNTH_LANES= TMPDIR=/tmp \
	  yosys -c $(FLOW_DIR)/synth.tcl > $(@D)/yosys.log 2>&1 || (tail -20 $(@D)/yosys.log; exit 1)
	$(FLOW_DIR)/checks/cell_count.py $(@D)/stat.txt | tee $(@D)/cells.txt

$(CMD_LIMIT_SCAN): $(CMD_LIMIT_NETLIST) $(FLOW_DIR)/scripts/scan_replace.tcl
	mkdir -p $(@D)
	SCAN_INPUT=$< SCAN_OUTPUT=$@ SCAN_CHAINS=8 openroad -no_init -no_splash -exit \
	  $(FLOW_DIR)/scripts/scan_replace.tcl > $(@D)/scan_replace.log 2>&1 || (tail $(@D)/scan_replace.log; exit 1)

eco-cmd-limit-synth: $(CMD_LIMIT_SCAN)

# ECO on a copy of the start database, in an ORFS work folder of its own whose flow variant is
# named eco, so that the release's view targets can be pointed at it (BE_WORK)
CMD_LIMIT_WORK = $(CMD_LIMIT_BUILD)/orfs
CMD_LIMIT_RESULTS = $(CMD_LIMIT_WORK)/results/ihp-sg13g2/islay_wfc/eco
CMD_LIMIT_LOGS = $(CMD_LIMIT_WORK)/logs/ihp-sg13g2/islay_wfc/eco
CMD_LIMIT_REPORTS = $(CMD_LIMIT_WORK)/reports/ihp-sg13g2/islay_wfc/eco
CMD_LIMIT_PLAN = $(CMD_LIMIT_BUILD)/plan
CMD_LIMIT_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_BUILD)/lib/$(FLOW_SRAM)_slow_1p08V_125C.lib
CMD_LIMIT_ORFS = taskset -c $(CMD_LIMIT_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(BE_DIR)/backend.mk) WORK_HOME=$(abspath $(CMD_LIMIT_WORK)) \
  NUM_CORES=$(CMD_LIMIT_THREADS) YOSYS_FLAGS= TMPDIR=/tmp FLOW_VARIANT=eco \
  ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.05

# Registers whose cones changed, and the cells that copy them into the start database
# The frozen netlist, the start database and its parasitics are the release's own and are
# never remade here: make flow-final and $(FINAL_ODB) build them.
CMD_LIMIT_INPUTS = $(CMD_LIMIT_FROZEN_SCAN) $(CMD_LIMIT_START) $(CMD_LIMIT_START_SPEF)

$(CMD_LIMIT_PLAN)/plan.txt: $(CMD_LIMIT_SCAN) flow/eco/cone_patch.py flow/eco/dump_netlist.tcl
	for input in $(CMD_LIMIT_INPUTS); do \
	  test -f $$input || { echo "missing $$input of release 1.1"; exit 1; }; \
	done
	mkdir -p $(@D)
	DUMP_ODB=$(CMD_LIMIT_START) DUMP_OUT=$(@D)/start.txt taskset -c $(CMD_LIMIT_CPUS) openroad -no_init -no_splash \
	  -exit flow/eco/dump_netlist.tcl > $(@D)/dump.log 2>&1 || (tail $(@D)/dump.log; exit 1)
	python3 flow/eco/cone_patch.py --liberty $(CMD_LIMIT_LIBERTY) --frozen $(CMD_LIMIT_FROZEN_SCAN) \
	  --patched $(CMD_LIMIT_SCAN) --database $(@D)/start.txt --plan $@.part --report $(@D)/report.txt \
	  --prefix eco_cmd_limit
	mv $@.part $@

# Cones copied, placed, stitched, clocked, repaired and routed
$(CMD_LIMIT_RESULTS)/6_1_fill.odb: $(CMD_LIMIT_PLAN)/plan.txt $(CMD_LIMIT_SCRIPT) $(BE_DIR)/constraints/flow.sdc
	rm -rf $(CMD_LIMIT_WORK)
	mkdir -p $(CMD_LIMIT_RESULTS) $(CMD_LIMIT_LOGS) $(CMD_LIMIT_REPORTS)
	ECO_START=$(abspath $(CMD_LIMIT_START)) ECO_START_SPEF=$(abspath $(CMD_LIMIT_START_SPEF)) \
	  ECO_PLAN=$(abspath $<) ECO_PREFIX=eco_cmd_limit ECO_REPORTS=$(abspath $(CMD_LIMIT_REPORTS)) \
	  ECO_WORK=$(abspath $(CMD_LIMIT_RESULTS)) \
	  $(CMD_LIMIT_ORFS) run RUN_SCRIPT=$(abspath $(CMD_LIMIT_SCRIPT)) RUN_LOG_NAME_STEM=6_0_cmd_limit > /dev/null \
	  || { grep -E '^\[ERROR|^Error' $(CMD_LIMIT_LOGS)/6_0_cmd_limit.log; exit 1; }
	grep -E '^\[INFO FLW-(0994|0997|1001|1003|1005|1006|1007|1017|1021|1023|1024|1025|1026|1029|1030)\]' $(CMD_LIMIT_LOGS)/6_0_cmd_limit.log
	test -f $@

# Final report and extraction, the verdict on it, and the GDS
# The stage stops if a port register is more than 0.4 ns from the mean clock arrival.
$(CMD_LIMIT_RESULTS)/6_final.gds: $(CMD_LIMIT_RESULTS)/6_1_fill.odb flow/eco/cmd_limit_verdict.tcl
	$(CMD_LIMIT_ORFS) do-6_report > /dev/null
	cp $(CMD_LIMIT_RESULTS)/6_1_fill.sdc $(CMD_LIMIT_RESULTS)/6_final.sdc
	$(CMD_LIMIT_ORFS) run RUN_SCRIPT=$(abspath flow/eco/cmd_limit_verdict.tcl) \
	  RUN_LOG_NAME_STEM=6_0_cmd_limit_verdict > /dev/null \
	  || { grep -E '^\[ERROR|^Error' $(CMD_LIMIT_LOGS)/6_0_cmd_limit_verdict.log; exit 1; }
	verdict=$$(grep -E '^ECO (CLEAN|MISSES):' $(CMD_LIMIT_LOGS)/6_0_cmd_limit_verdict.log) \
	  || { echo "the verdict session wrote no verdict"; exit 1; }; \
	echo "$$verdict"; \
	case "$$verdict" in *"(over)"*) echo "a port register is over 0.4 ns from the mean clock arrival"; exit 1;; esac
	$(CMD_LIMIT_ORFS) do-gds > /dev/null
	test -f $@

# Figures of the ECO against the patched synthesis
eco-cmd-limit: $(CMD_LIMIT_RESULTS)/6_final.gds
	grep -E '^(registers|changed pins|cells copied|patched synthesis)' $(CMD_LIMIT_PLAN)/report.txt
	cat $(CMD_LIMIT_REPORTS)/figures.txt
	added=$$(awk '$$1 == "cells_added" {print $$2}' $(CMD_LIMIT_REPORTS)/figures.txt); \
	synth=$$(sed -n 's/^patched synthesis: .*, \([0-9]*\) added$$/\1/p' $(CMD_LIMIT_PLAN)/report.txt); \
	awk -v added=$$added -v synth=$$synth 'BEGIN { printf "ratio %.2f (%d cells added by the ECO, %d by the patched synthesis, goal 1.5)\n", added / synth, added, synth }'
	grep -E '^ECO (CLEAN|MISSES):' $(CMD_LIMIT_LOGS)/6_0_cmd_limit_verdict.log

# Picture of the new cells by home, with the relays of the crossing nets (runs/ keeps a copy)
eco-cmd-limit-picture: $(CMD_LIMIT_RESULTS)/6_1_fill.odb flow/eco/new_cells_picture.py
	taskset -c $(CMD_LIMIT_CPUS) klayout -zz -r flow/eco/new_cells_picture.py \
	  -rd facts=$(CMD_LIMIT_REPORTS)/new_cells.json -rd png_file=$(CMD_LIMIT_REPORTS)/new_cells.png
	cat $(CMD_LIMIT_REPORTS)/crossing.txt

# Hand-off views of the ECO's block: the release's view rules, pointed at the ECO's work folder
# with its GDS taken as made, and the timing models and abstract as flow-views writes them,
# into build/eco/cmd_limit/be/views. Nothing is copied into views/, which holds release 1.1's.
CMD_LIMIT_VIEWS = $(CMD_LIMIT_BUILD)/be/views
CMD_LIMIT_VIEWS_MAKE = $(MAKE) --no-print-directory BE_WORK=$(CMD_LIMIT_WORK) BE_BUILD=$(CMD_LIMIT_BUILD)/be \
  BE_CPUS=$(CMD_LIMIT_CPUS) -o $(CMD_LIMIT_RESULTS)/6_final.gds

eco-cmd-limit-views: $(CMD_LIMIT_RESULTS)/6_final.gds
	$(CMD_LIMIT_VIEWS_MAKE) $(CMD_LIMIT_VIEWS)/model.sdc $(VIEWS_MODES:%=$(CMD_LIMIT_VIEWS)/islay_wfc_%.sdc) \
	  $(BE_CORNERS:%=$(CMD_LIMIT_VIEWS)/islay_wfc_%.spef)
	cp $(CMD_LIMIT_RESULTS)/6_final.gds $(CMD_LIMIT_VIEWS)/islay_wfc.gds
	cp $(CMD_LIMIT_RESULTS)/6_final.v $(CMD_LIMIT_VIEWS)/islay_wfc.v
	cp $(CMD_LIMIT_RESULTS)/6_final.spef $(CMD_LIMIT_VIEWS)/islay_wfc.spef
	for corner in $(BE_CORNERS) lef; do \
	  VIEWS_ODB=$(CMD_LIMIT_RESULTS)/6_final.odb VIEWS_SPEF=$(CMD_LIMIT_RESULTS)/6_final.spef \
	    VIEWS_SDC=$(CMD_LIMIT_VIEWS)/model.sdc VIEWS_DIR=$(CMD_LIMIT_VIEWS) VIEWS_CORNER=$$corner \
	    taskset -c $(CMD_LIMIT_CPUS) openroad -no_init -no_splash -exit $(BE_DIR)/scripts/views_model.tcl \
	    > $(CMD_LIMIT_VIEWS)/views_$$corner.log 2>&1 || (tail $(CMD_LIMIT_VIEWS)/views_$$corner.log; exit 1); \
	done
	taskset -c $(CMD_LIMIT_CPUS) klayout -zz -r $(BE_DIR)/scripts/views_picture.py \
	  -rd gds_file=$(CMD_LIMIT_VIEWS)/islay_wfc.gds -rd png_file=$(CMD_LIMIT_VIEWS)/routed.png
	ls -l $(CMD_LIMIT_VIEWS)

# Release 1.2's committed views and pictures, from the ECO's build (make signoff runs this)
eco-cmd-limit-release-views: eco-cmd-limit-views eco-cmd-limit-picture
	mkdir -p views/cmd_limit
	cp $(CMD_LIMIT_VIEWS)/islay_wfc.lef $(CMD_LIMIT_VIEWS)/islay_wfc_slow.lib $(CMD_LIMIT_VIEWS)/islay_wfc_fast.lib \
	  $(VIEWS_MODES:%=$(CMD_LIMIT_VIEWS)/islay_wfc_%.sdc) views/cmd_limit/
	cp $(CMD_LIMIT_VIEWS)/routed.png runs/routed_cmd_limit.png
	cp $(CMD_LIMIT_REPORTS)/new_cells.png runs/eco_cmd_limit_cells.png

# Release 1.2: the ECO on release 1.1's final database, its sign-off and the own scripts on
# its layout, after release 1.1's own (make signoff runs both)
CMD_LIMIT_OWN = OWN_BUILD=build/own/cmd_limit OWN_SYNTH_NETLIST=$(CMD_LIMIT_NETLIST) \
  OWN_FINAL_ODB=$(CMD_LIMIT_RESULTS)/6_final.odb OWN_LAYOUT=$(CMD_LIMIT_RESULTS)/6_final.odb \
  OWN_IR_DIR=build/signoff/islay_wfc-cmd_limit/ir
.PHONY: signoff-cmd-limit
signoff-cmd-limit:
	$(MAKE) eco-cmd-limit eco-cmd-limit-release-views
	signoff run signoff/islay_wfc_cmd_limit.toml --record; status=$$?; \
	  $(MAKE) own-checks $(CMD_LIMIT_OWN) || status=1; \
	  $(MAKE) handoff-reports $(CMD_LIMIT_OWN) HANDOFF_REPORTS=$(CMD_LIMIT_VIEWS)/reports || status=1; \
	  exit $$status
