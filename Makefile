# Implementation flow of lbt_engine (ASAP7)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN_JSON ?= design.json
BUILD_DIR ?= build/lbt_engine
FUNC_SDC ?= constraints/func.sdc
NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

# Yosys's ABC stalls under a long TMPDIR or a dumb terminal
export TMPDIR := /tmp
export TERM := xterm

DESIGN_DIR := $(patsubst %/,%,$(dir $(DESIGN_JSON)))
TOP := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON) 2>/dev/null)
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
RTL_PATHS := $(addprefix $(DESIGN_DIR)/,$(RTL_FILES))

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports

export FLOW_HOME BUILD_DIR FUNC_SDC NUM_THREADS TOP REPORTS
export RTL_FILES := $(RTL_PATHS)

OPENROAD := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit

SETTINGS := flow/settings
KIT := flow/settings.tcl $(SETTINGS)/kit.tcl
SETUP := $(KIT) flow/setup.tcl

SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_PATHS) $(KIT) $(SETTINGS)/synthesis.tcl flow/synth.tcl flow/synth_stat.tcl
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v $(FUNC_SDC) $(SETUP) $(SETTINGS)/synthesis.tcl $(SETTINGS)/floorplan.tcl \
  flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(wildcard flow/scan_swap.tcl)
PLACE_INPUTS := $(BUILD_DIR)/2_floorplan.odb $(FUNC_SDC) $(SETUP) $(SETTINGS)/synthesis.tcl $(SETTINGS)/floorplan.tcl \
  $(SETTINGS)/placement.tcl $(SETTINGS)/spares.tcl flow/place_global.tcl flow/place_repair.tcl flow/spares.tcl flow/report.tcl \
  scripts/region_density.tcl $(wildcard flow/scan_stitch.tcl)
CTS_INPUTS := $(BUILD_DIR)/3_place.odb $(FUNC_SDC) $(SETUP) $(SETTINGS)/synthesis.tcl $(SETTINGS)/floorplan.tcl \
  $(SETTINGS)/placement.tcl $(SETTINGS)/clock.tcl flow/cts.tcl flow/report.tcl scripts/clock_report.tcl constraints/capture.sdc \
  flow/scan_order.tcl flow/scan_stitch.tcl
REPAIR_INPUTS := $(BUILD_DIR)/4_cts.odb $(FUNC_SDC) $(SETUP) flow/repair.tcl flow/report.tcl \
  flow/timing_summary.tcl flow/settings/routing.tcl scripts/buffer_count.tcl flow/repair_shift.tcl flow/repair_ports.tcl \
  flow/repair_scan_en.tcl constraints/shift.sdc
ROUTE_INPUTS := $(BUILD_DIR)/4_repair.odb $(FUNC_SDC) $(SETUP) flow/route.tcl flow/decap.tcl flow/report.tcl \
  flow/timing_summary.tcl flow/settings/routing.tcl flow/settings/detail_route.tcl flow/settings/decap.tcl \
  flow/settings/decap_tiles.tcl
ECO_INPUTS := $(BUILD_DIR)/5_route.odb $(FUNC_SDC) constraints/shift.sdc constraints/capture.sdc $(SETUP) \
  flow/eco.tcl flow/eco_hold.tcl flow/eco_route.tcl flow/eco_check.tcl flow/eco_extract.tcl flow/rename_nets.tcl flow/report.tcl \
  flow/timing_summary.tcl flow/settings/routing.tcl flow/settings/detail_route.tcl flow/settings/eco.tcl
VT_INPUTS := $(BUILD_DIR)/5_eco.odb $(BUILD_DIR)/5_eco.spef constraints/func.sdc constraints/shift.sdc constraints/capture.sdc \
  $(KIT) $(SETTINGS)/synthesis.tcl $(SETTINGS)/floorplan.tcl $(SETTINGS)/placement.tcl $(SETTINGS)/clock.tcl \
  flow/report.tcl flow/vt_recover.tcl $(SETTINGS)/vt_recover.tcl
FINISH_INPUTS := $(BUILD_DIR)/5_vt.odb $(FUNC_SDC) $(SETUP) flow/finish.tcl flow/rename_nets.tcl flow/report.tcl \
  flow/timing_summary.tcl flow/settings/finish.tcl flow/stream.py flow/layout_image.py
CHECK_INPUTS := $(BUILD_DIR)/3_place.odb $(KIT) $(SETTINGS)/synthesis.tcl $(SETTINGS)/floorplan.tcl \
  scripts/check_floorplan.tcl $(wildcard flow/scan_stitch.tcl)

.PHONY: synth floorplan place cts repair route eco vt finish ci-flow check-floorplan eco-null clean-flow FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
repair: $(BUILD_DIR)/4_repair.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_eco.odb
vt: $(BUILD_DIR)/5_vt.odb
finish: $(BUILD_DIR)/6_final.odb
ci-flow: place check-floorplan
check-floorplan: $(STAMPS)/check_floorplan.pass

# Content stamps: a stage reruns when the hash of its inputs changes, whatever their dates
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@test -n "$(TOP)" || { echo "no top in $(DESIGN_JSON)"; exit 1; }
	@md5sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.md5: $(BUILD_DIR)/1_synth.v
$(STAMPS)/place.md5: $(BUILD_DIR)/2_floorplan.odb
$(STAMPS)/cts.md5: $(BUILD_DIR)/3_place.odb
$(STAMPS)/check.md5: $(BUILD_DIR)/3_place.odb
$(STAMPS)/repair.md5: $(BUILD_DIR)/4_cts.odb
$(STAMPS)/route.md5: $(BUILD_DIR)/4_repair.odb
$(STAMPS)/eco.md5: $(BUILD_DIR)/5_route.odb
$(STAMPS)/vt.md5: $(BUILD_DIR)/5_eco.odb
$(STAMPS)/finish.md5: $(BUILD_DIR)/5_vt.odb

INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)
INPUTS_cts = $(CTS_INPUTS)
INPUTS_check = $(CHECK_INPUTS)
INPUTS_repair = $(REPAIR_INPUTS)
INPUTS_route = $(ROUTE_INPUTS)
INPUTS_eco = $(ECO_INPUTS)
INPUTS_vt = $(VT_INPUTS)
INPUTS_finish = $(FINISH_INPUTS)

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.md5
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	@cat $(BUILD_DIR)/1_synth_stat.txt

$(BUILD_DIR)/1_synth_stat.txt: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.md5
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.md5
	$(OPENROAD) -log $(LOGS)/3_1_global_place.log flow/place_global.tcl
	$(OPENROAD) -log $(LOGS)/3_2_place_repair.log flow/place_repair.tcl

$(BUILD_DIR)/3_place.sdc: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/spares.txt: $(BUILD_DIR)/3_place.odb

# The chains are stitched again on the finished tree, in a session of their own, and the chain
# list for test is rewritten with them
$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.md5
	$(OPENROAD) -log $(LOGS)/4_cts.log flow/cts.tcl
	$(OPENROAD) -log $(LOGS)/4_cts_scan_order.log flow/scan_order.tcl

$(BUILD_DIR)/4_repair.odb: $(STAMPS)/repair.md5
	$(OPENROAD) -log $(LOGS)/4_repair.log flow/repair.tcl
	$(OPENROAD) -log $(LOGS)/4_repair_shift.log flow/repair_shift.tcl
	PORT_REPAIR_SDC=$(FUNC_SDC) $(OPENROAD) -log $(LOGS)/4_repair_ports_func.log flow/repair_ports.tcl
	PORT_REPAIR_SDC=constraints/shift.sdc $(OPENROAD) -log $(LOGS)/4_repair_ports_shift.log flow/repair_ports.tcl
	$(OPENROAD) -log $(LOGS)/4_repair_scan_en.log flow/repair_scan_en.tcl

$(BUILD_DIR)/5_route.odb: $(STAMPS)/route.md5
	$(OPENROAD) -log $(LOGS)/5_route.log flow/route.tcl

# Sessions of repair, routing and extraction, one a pass of a mode, in sweeps over the modes while
# any session changes the block (modes and limits in flow/settings/eco.tcl)
ECO_MODES := $(shell echo 'source $(SETTINGS)/eco.tcl; puts $$eco_modes' | tclsh)

$(BUILD_DIR)/5_eco.odb: $(STAMPS)/eco.md5
	@test -n "$(ECO_MODES)" || { echo "no eco_modes in $(SETTINGS)/eco.tcl"; exit 1; }
	sweep=0; \
	while true; do \
	  for mode in $(ECO_MODES); do \
	    pass=0; \
	    while true; do \
	      ECO_SWEEP=$$sweep ECO_MODE=$$mode ECO_PASS=$$pass \
	        $(OPENROAD) -log $(LOGS)/5_eco_$${sweep}_$${mode}_$$pass.log flow/eco.tcl || exit 1; \
	      [ -e $(BUILD_DIR)/5_eco_repair_again ] || break; \
	      pass=$$((pass + 1)); \
	    done; \
	  done; \
	  [ -e $(BUILD_DIR)/5_eco_changed ] || break; \
	  rm $(BUILD_DIR)/5_eco_changed; \
	  sweep=$$((sweep + 1)); \
	done

# SLVT data cells to LVT or RVT in place, in swap and check sessions of its own (flow/vt_recover.tcl)
$(BUILD_DIR)/5_vt.odb: $(STAMPS)/vt.md5
	$(OPENROAD) -log $(LOGS)/5_vt.log flow/vt_recover.tcl

$(BUILD_DIR)/5_vt.spef: $(BUILD_DIR)/5_vt.odb

$(BUILD_DIR)/6_final.odb: $(STAMPS)/finish.md5
	$(OPENROAD) -log $(LOGS)/6_finish.log flow/finish.tcl

$(STAMPS)/check_floorplan.pass: $(STAMPS)/check.md5
	$(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl
	@touch $@

# The ECO stage's incremental route on the routed database, with no edit, must change nothing
eco-null: $(BUILD_DIR)/5_route.odb
	@mkdir -p $(LOGS)
	DB=$< WORK_DIR=$(BUILD_DIR)/eco_null $(OPENROAD) -log $(LOGS)/eco_null.log scripts/eco_null.tcl

clean-flow:
	rm -rf $(BUILD_DIR)

# Checks that CI runs on every landing, in this order
CI_STEPS := model-check ci-function ci-sims ci-flow ci-early
SIGNOFF_CONFIG := signoff/lbt_engine.toml
CI_DIR := build/ci

.PHONY: ci $(CI_STEPS)

ci: $(CI_STEPS)

model-check:
	python3 model/test_lbt_model.py
	python3 model/gen_cases.py --check

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out $(CI_DIR)/function

ci-sims:
	bash scripts/occ_sim.sh
	$(MAKE) --no-print-directory check-occ-faults
	bash scripts/xprop_sim.sh

ci-early: $(BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.odb --out $(CI_DIR)/early

# Hand-off views for chip integration and test
# The extraction rules of the kit have one corner, so one SPEF serves every corner. The Liberty
# views are SS, TT and FF for functional mode and shift_SS and so on for shift. Capture has none,
# since write_timing_model writes no arc for its clocks, which are generated inside the block.
HANDOFF_DIR := build/handoff
HANDOFF_LOGS := $(LOGS)
HANDOFF_CORNERS := SS TT FF
HANDOFF_LIBERTY := $(HANDOFF_CORNERS) $(HANDOFF_CORNERS:%=shift_%)
HANDOFF_VIEWS := abstract netlist func shift capture $(HANDOFF_LIBERTY)
export HANDOFF_DIR

.PHONY: handoff handoff-check

handoff: $(HANDOFF_VIEWS:%=$(HANDOFF_DIR)/%.done) $(HANDOFF_DIR)/$(TOP).scan_chains.txt $(HANDOFF_DIR)/$(TOP).spares.txt
	cp $(BUILD_DIR)/6_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(BUILD_DIR)/6_final.spef $(HANDOFF_DIR)/$(TOP).spef
	@ls -l $(HANDOFF_DIR)

# Chains traced in the final database, and held against the list written at stitching
$(HANDOFF_DIR)/$(TOP).scan_chains.txt: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/scan_chains.txt scripts/scan_chains.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	DB=$(BUILD_DIR)/6_final.odb SCAN_CHAIN_LIST=$@ $(OPENROAD) -log $(HANDOFF_LOGS)/handoff_scan_chains.log scripts/scan_chains.tcl

# Spares of the final database, written once they match the list written at insertion
$(HANDOFF_DIR)/$(TOP).spares.txt: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/spares.txt $(BUILD_DIR)/scan_chains.txt scripts/spare_check.tcl \
  flow/settings/spares.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	DB=$(BUILD_DIR)/6_final.odb SPARE_PLAN=$(BUILD_DIR)/spares.txt SPARE_LIST=$@ $(OPENROAD) -log $(HANDOFF_LOGS)/handoff_spares.log \
	  scripts/spare_check.tcl

$(HANDOFF_DIR)/%.done: $(BUILD_DIR)/6_final.odb flow/handoff.tcl flow/physical_only.tcl flow/report.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	HANDOFF_VIEW=$* $(OPENROAD) -log $(HANDOFF_LOGS)/handoff_$*.log flow/handoff.tcl
	@touch $@

# The Liberty views get their supply pins after write_timing_model, which writes none
$(HANDOFF_LIBERTY:%=$(HANDOFF_DIR)/%.done): $(HANDOFF_DIR)/%.done: $(BUILD_DIR)/6_final.odb flow/handoff.tcl \
  flow/physical_only.tcl flow/report.tcl scripts/liberty_pg_pins.py
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	HANDOFF_VIEW=$* $(OPENROAD) -log $(HANDOFF_LOGS)/handoff_$*.log flow/handoff.tcl
	python3 scripts/liberty_pg_pins.py add $(lastword $(subst _, ,$*)) $(HANDOFF_DIR)/$(TOP)_$$(tr A-Z a-z <<< $*).lib
	@touch $@

# Each view read back once in the tool that uses it
handoff-check: handoff scripts/handoff_check.sh scripts/handoff_check.tcl scripts/liberty_pg_pins.py
	@mkdir -p $(HANDOFF_LOGS)
	bash scripts/handoff_check.sh $(HANDOFF_DIR) 2>&1 | tee $(HANDOFF_LOGS)/handoff_check.log

# Sign-off: the block rebuilt to GDS from the committed files, the signoff command, and the
# project's own checks on the final layout. Every step runs, and the target fails if any did.
# RECORD=1 writes the run's figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 8
CHECKS_DIR := $(BUILD_DIR)/checks
OWN_CHECKS := check-utilization check-clocks check-vt check-buffers check-scan check-scan-en check-xprop check-occ check-spares report-decap

.PHONY: signoff signoff-run $(OWN_CHECKS)

signoff: $(BUILD_DIR)/6_final.odb
	@failed=""; \
	for step in signoff-run $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-run: $(BUILD_DIR)/6_final.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(if $(RECORD),--record)

check-utilization: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(CHECKS_DIR)
	DB=$< openroad -no_init -no_splash -exit scripts/utilization.tcl 2>&1 | tee $(CHECKS_DIR)/utilization.log

check-clocks: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(CHECKS_DIR)
	DB=$< openroad -no_init -no_splash -exit scripts/clock_report.tcl 2>&1 | tee $(CHECKS_DIR)/clock_report.log

check-vt: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(CHECKS_DIR)
	DB=$< openroad -no_init -no_splash -exit scripts/vt_share.tcl 2>&1 | tee $(CHECKS_DIR)/vt_share.log

# Release 1.1's bounds on hold buffers, all of them and those on the way to a scan input
check-buffers: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(CHECKS_DIR)
	DB=$< HOLD_BUFFER_LIMIT=1500 SCAN_HOLD_BUFFER_LIMIT=360 openroad -no_init -no_splash -exit scripts/buffer_count.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/buffer_count.log

check-scan: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(CHECKS_DIR)
	bash scripts/scan_shift_sim.sh $< 2>&1 | tee $(CHECKS_DIR)/scan_shift.log

# Paths from scan_en, which every mode of sign-off holds constant, at SS and FF
check-scan-en: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(CHECKS_DIR)
	DB=$< openroad -no_init -no_splash -exit scripts/scan_en_timing.tcl 2>&1 | tee $(CHECKS_DIR)/scan_en_timing.log

check-spares: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(CHECKS_DIR)
	DB=$< SPARE_PLAN=$(BUILD_DIR)/spares.txt openroad -no_init -no_splash -exit scripts/spare_check.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/spare_check.log

# Reads the per-instance power of signoff-run, which make signoff runs first
report-decap: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(CHECKS_DIR)
	DB=$< POWER=build/signoff/$(TOP)/power/instances.tsv openroad -no_init -no_splash -exit scripts/decap_report.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/decap_report.log

check-xprop:
	@mkdir -p $(CHECKS_DIR)
	bash scripts/xprop_sim.sh 2>&1 | tee $(CHECKS_DIR)/xprop.log

# The controllers on RTL, then their cells in the final netlist with its delays. Both run, and
# the target fails if either did.
check-occ: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	bash scripts/occ_sim.sh 2>&1 | tee $(CHECKS_DIR)/occ.log || status=1; \
	bash scripts/occ_sim.sh --netlist $(BUILD_DIR)/6_final.v 2>&1 | tee $(CHECKS_DIR)/occ_netlist.log || status=1; \
	exit $$status

# Planted faults in copies of the controller's RTL, each of which must give OCC FAIL
OCC_FAULTS := sync_stage enable_high output_and_gate
.PHONY: check-occ-faults

check-occ-faults:
	@mkdir -p $(CHECKS_DIR)
	@missed=""; \
	for fault in $(OCC_FAULTS); do \
	  bash scripts/occ_sim.sh --fault $$fault > $(CHECKS_DIR)/occ_fault_$$fault.log 2>&1 || missed="$$missed $$fault"; \
	  tail -n 1 $(CHECKS_DIR)/occ_fault_$$fault.log; \
	done; \
	if [ -n "$$missed" ]; then echo "check-occ-faults: missed:$$missed"; exit 1; fi

# Floorplan picture of the routed block for the README: macros, cells by unit, pins by interface
.PHONY: picture

picture: $(BUILD_DIR)/6_final.odb
	klayout -zz -r flow/floorplan_image.py -rd def_file=$(BUILD_DIR)/6_final.def -rd technology=$(BUILD_DIR)/asap7.lyt \
	  -rd out=runs/layout.png -rd width=600 -rd height=750
