# Aldabra-USX

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

DESIGN_CONFIG = $(CURDIR)/flow/config.mk
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
include flow/config.mk

# Flow, synthesis to detailed placement
FLOW_DIR = build/flow
DB_DIR = $(FLOW_DIR)/db
LOG_DIR = $(FLOW_DIR)/logs
HASH_DIR = $(FLOW_DIR)/hash
NUM_CORES = 8
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
ORFS_RESULTS = $(FLOW_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	RTL_FILES="$(abspath $(RTL_FILES))"

export FLOW_DIR
export SYNTH_NETLIST = $(FLOW_DIR)/synth/aldabra_usx.v
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
FLOORPLAN_ODB = $(DB_DIR)/2_5_pdn.odb
PLACE_ODB = $(DB_DIR)/3_2_scan_chains.odb
DPLACE_ODB = $(DB_DIR)/3_4_detail_place.odb

.PHONY: synth floorplan place dplace ci-flow check-floorplan check-floorplan-dplace flow-image clean-flow

synth: $(SYNTH_NETLIST) $(LOG_DIR)/synth_report.log
floorplan: $(FLOORPLAN_ODB)
place: $(PLACE_ODB)
dplace: $(DPLACE_ODB)

ci-flow: place check-floorplan

# Print a setting, such as PLACE_ODB for 'signoff run signoff/aldabra_usx.toml --early'
print-%:
	@echo $($*)

# Stages rerun when the content of an input changes, not its date. A hash file is
# rewritten only when its input differs.
hashes = $(addprefix $(HASH_DIR)/,$(addsuffix .sha,$(1)))

$(HASH_DIR)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< >$@

.PRECIOUS: $(HASH_DIR)/%.sha
.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

run_stage = mkdir -p $(LOG_DIR) && /usr/bin/time -f "$(1): %e s, %M KB" \
	$(OPENROAD) flow/scripts/$(1).tcl 2>&1 | tee $(LOG_DIR)/$(1).log

STAGE_INPUTS = flow/config.mk flow/scripts/common.tcl $(FUNC_SDC) $(SHIFT_SDC)

# Synthesis
$(SYNTH_NETLIST): $(call hashes,flow/config.mk $(FUNC_SDC) $(RTL_FILES))
	$(ORFS) clean_synth
	$(ORFS) synth
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

$(LOG_DIR)/synth_report.log: $(call hashes,$(STAGE_INPUTS) flow/scripts/synth_report.tcl $(SYNTH_NETLIST))
	$(call run_stage,synth_report)

# Floorplan, SRAMs, pins, scan flops and power grid
$(DB_DIR)/2_1_floorplan.odb: $(call hashes,$(STAGE_INPUTS) flow/scripts/floorplan.tcl $(SYNTH_NETLIST))
	$(call run_stage,floorplan)

$(DB_DIR)/2_2_macros.odb: $(call hashes,$(STAGE_INPUTS) flow/scripts/macros.tcl $(DB_DIR)/2_1_floorplan.odb)
	$(call run_stage,macros)

$(DB_DIR)/2_3_pins.odb: $(call hashes,$(STAGE_INPUTS) flow/scripts/pins.tcl $(DB_DIR)/2_2_macros.odb)
	$(call run_stage,pins)

$(DB_DIR)/2_4_scan_replace.odb: $(call hashes,$(STAGE_INPUTS) flow/scripts/scan_replace.tcl $(DB_DIR)/2_3_pins.odb)
	$(call run_stage,scan_replace)

$(DB_DIR)/2_5_pdn.odb: $(call hashes,$(STAGE_INPUTS) flow/scripts/pdn.tcl $(DB_DIR)/2_4_scan_replace.odb)
	$(call run_stage,pdn)

# Global placement and scan chains
$(DB_DIR)/3_1_global_place.odb: $(call hashes,$(STAGE_INPUTS) flow/scripts/global_place.tcl $(DB_DIR)/2_5_pdn.odb)
	$(call run_stage,global_place)

$(DB_DIR)/3_2_scan_chains.odb: $(call hashes,$(STAGE_INPUTS) flow/scripts/scan_chains.tcl $(DB_DIR)/3_1_global_place.odb)
	$(call run_stage,scan_chains)

# Timing repair and detailed placement
$(DB_DIR)/3_3_repair_timing.odb: $(call hashes,$(STAGE_INPUTS) flow/scripts/repair_timing.tcl $(PLACE_ODB))
	$(call run_stage,repair_timing)

$(DB_DIR)/3_4_detail_place.odb: $(call hashes,$(STAGE_INPUTS) flow/scripts/detail_place.tcl $(DB_DIR)/3_3_repair_timing.odb)
	$(call run_stage,detail_place)

# Floorplan and scan targets, at global and at detailed placement
check-floorplan: $(PLACE_ODB)
	openroad -python scripts/check_floorplan.py --floorplan $(DB_DIR)/2_1_floorplan.odb \
		--placed $(PLACE_ODB) --global-placement

check-floorplan-dplace: $(DPLACE_ODB)
	openroad -python scripts/check_floorplan.py --floorplan $(DB_DIR)/2_1_floorplan.odb \
		--placed $(DPLACE_ODB)

# Picture of the placed design
PLACED_DEF = $(FLOW_DIR)/aldabra_usx_placed.def
PLACED_PNG = $(FLOW_DIR)/aldabra_usx_placed.png
flow-image: $(DPLACE_ODB)
	IMAGE_ODB=$(DPLACE_ODB) IMAGE_DEF=$(PLACED_DEF) $(OPENROAD) flow/scripts/image.tcl
	LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" $(PYTHON_EXE) flow/scripts/image.py \
		$(PLACED_DEF) $(PLACED_PNG)

clean-flow:
	rm -rf $(FLOW_DIR)/orfs $(FLOW_DIR)/synth $(DB_DIR) $(LOG_DIR) $(HASH_DIR)

# Tests: the model, the cases, sign-off of function and constraints, the flow through placement
CI_DIR = build/ci
SIGNOFF_CONFIG = signoff/aldabra_usx.toml

.PHONY: test test-model test-xprop test-function test-early

test: test-model test-xprop
	$(MAKE) --no-print-directory test-function > $(CI_DIR)/function.log 2>&1 & function_job=$$!; \
	$(MAKE) --no-print-directory ci-flow test-early; flow_status=$$?; \
	wait $$function_job; function_status=$$?; \
	cat $(CI_DIR)/function.log; \
	echo "test: flow $$flow_status, function $$function_status"; \
	test $$flow_status -eq 0 -a $$function_status -eq 0

test-model:
	mkdir -p $(CI_DIR)/cases
	python3 model/test_model.py
	python3 tests/cases/gen_cases.py --out $(CI_DIR)/cases
	diff -r --exclude=gen_cases.py --exclude=__pycache__ tests/cases $(CI_DIR)/cases
	@echo "test-model: committed cases equal the generator's"

# Four-state check that no control output is unknown after reset
test-xprop:
	python3 scripts/check_xprop.py --out $(CI_DIR)/xprop

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function

test-early: $(PLACE_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_ODB) --out $(CI_DIR)/early

# Scan shift simulation through every chain, on the placed and stitched database
.PHONY: scan-sim

scan-sim: $(PLACE_ODB)
	python3 scripts/scan_shift.py --odb $(PLACE_ODB) --out build/scan
