# Aldabra-USX

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

DESIGN_CONFIG = $(CURDIR)/flow/config.mk
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
include flow/config.mk flow/place.mk flow/route.mk

# Flow, synthesis to GDS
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
CTS_ODB = $(DB_DIR)/4_3_shift_hold.odb
ROUTE_ODB = $(DB_DIR)/5_7_reset_delay_trim.odb
FINAL_DIR = $(FLOW_DIR)/final
FINAL_ODB = $(FINAL_DIR)/$(DESIGN_NAME).odb
FINAL_DEF = $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_NETLIST = $(FINAL_DIR)/$(DESIGN_NAME).v
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_NAME).gds
FINAL_PNG = $(FINAL_DIR)/$(DESIGN_NAME).png

.PHONY: synth floorplan place dplace cts route gds ci-flow check-floorplan check-floorplan-dplace flow-image \
	congestion-image clean-flow

synth: $(SYNTH_NETLIST) $(LOG_DIR)/synth_report.log
floorplan: $(FLOORPLAN_ODB)
place: $(PLACE_ODB)
dplace: $(DPLACE_ODB)
cts: $(CTS_ODB)
route: $(ROUTE_ODB)
gds: $(FINAL_GDS) $(FINAL_PNG)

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

STAGE_INPUTS = flow/config.mk flow/place.mk flow/scripts/common.tcl $(FUNC_SDC) $(SHIFT_SDC)
ROUTE_INPUTS = $(STAGE_INPUTS) flow/route.mk flow/scripts/scale_spef.py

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

# Global placement with the spare cells, and scan chains
$(DB_DIR)/3_1_global_place.odb: $(call hashes,$(STAGE_INPUTS) flow/scripts/global_place.tcl \
		flow/scripts/spares.tcl $(DB_DIR)/2_5_pdn.odb)
	$(call run_stage,global_place)

$(DB_DIR)/3_2_scan_chains.odb: $(call hashes,$(STAGE_INPUTS) flow/scripts/scan_chains.tcl $(DB_DIR)/3_1_global_place.odb)
	$(call run_stage,scan_chains)

# Timing repair and detailed placement
$(DB_DIR)/3_3_repair_timing.odb: $(call hashes,$(STAGE_INPUTS) flow/scripts/repair_timing.tcl $(PLACE_ODB))
	$(call run_stage,repair_timing)

$(DB_DIR)/3_4_detail_place.odb: $(call hashes,$(STAGE_INPUTS) flow/scripts/detail_place.tcl $(DB_DIR)/3_3_repair_timing.odb)
	$(call run_stage,detail_place)

# Clock trees, then timing repair with the trees in place
$(DB_DIR)/4_1_cts.odb: $(call hashes,$(ROUTE_INPUTS) flow/scripts/cts.tcl $(DPLACE_ODB))
	$(call run_stage,cts)

$(DB_DIR)/4_2_cts_repair.odb: $(call hashes,$(ROUTE_INPUTS) flow/scripts/cts_repair.tcl $(DB_DIR)/4_1_cts.odb)
	$(call run_stage,cts_repair)

$(DB_DIR)/4_3_shift_hold.odb: $(call hashes,$(ROUTE_INPUTS) flow/scripts/shift_hold.tcl $(DB_DIR)/4_2_cts_repair.odb)
	$(call run_stage,shift_hold)

# Global and detailed routing, then repair on the extracted routes
$(DB_DIR)/5_1_global_route.odb: $(call hashes,$(ROUTE_INPUTS) flow/scripts/global_route.tcl flow/scripts/diodes.tcl $(CTS_ODB))
	$(call run_stage,global_route)

$(DB_DIR)/5_2_detail_route.odb: $(call hashes,$(ROUTE_INPUTS) flow/scripts/detail_route.tcl \
		$(DB_DIR)/5_1_global_route.odb)
	$(call run_stage,detail_route)

$(DB_DIR)/5_3_route_repair.odb: $(call hashes,$(ROUTE_INPUTS) flow/scripts/route_repair.tcl flow/scripts/incremental_route.tcl flow/scripts/diodes.tcl \
		$(DB_DIR)/5_2_detail_route.odb)
	$(call run_stage,route_repair)

$(DB_DIR)/5_4_shift_hold_route.odb: $(call hashes,$(ROUTE_INPUTS) flow/scripts/shift_hold_route.tcl flow/scripts/incremental_route.tcl flow/scripts/diodes.tcl \
		flow/scripts/route_eco_extract.tcl \
		$(DB_DIR)/5_3_route_repair.odb)
	$(call run_stage,shift_hold_route)

# SRAM clock taps and the axi_aclk delay chain, trimmed on the extracted clock trees
$(DB_DIR)/5_5_clock_trim.odb: $(call hashes,$(ROUTE_INPUTS) flow/scripts/clock_trim.tcl flow/scripts/incremental_route.tcl flow/scripts/diodes.tcl \
		$(DB_DIR)/5_4_shift_hold_route.odb)
	$(call run_stage,clock_trim)

# Last violations, mended by edits on the routed database
$(DB_DIR)/5_6_route_eco.odb: $(call hashes,$(ROUTE_INPUTS) flow/scripts/route_eco.tcl flow/scripts/incremental_route.tcl flow/scripts/diodes.tcl \
		flow/scripts/route_eco_extract.tcl flow/scripts/route_eco_timing.tcl flow/scripts/eco_rules.tcl \
		$(DB_DIR)/5_5_clock_trim.odb)
	$(call run_stage,route_eco)

# Shortest delay cells between the reset ports and their synchronizers
$(DB_DIR)/5_7_reset_delay_trim.odb: $(call hashes,$(ROUTE_INPUTS) flow/scripts/reset_delay_trim.tcl \
		flow/scripts/incremental_route.tcl flow/scripts/diodes.tcl $(DB_DIR)/5_6_route_eco.odb)
	$(call run_stage,reset_delay_trim)

# Filler cells and the final views
$(DB_DIR)/6_1_fill.odb: $(call hashes,$(ROUTE_INPUTS) flow/scripts/fill.tcl $(ROUTE_ODB))
	mkdir -p $(LOG_DIR) && FILL_INPUT=$(basename $(notdir $(ROUTE_ODB))) \
		/usr/bin/time -f "fill: %e s, %M KB" $(OPENROAD) flow/scripts/fill.tcl 2>&1 | tee $(LOG_DIR)/fill.log

$(FINAL_ODB): $(call hashes,$(ROUTE_INPUTS) flow/scripts/final.tcl flow/scripts/diodes.tcl $(DB_DIR)/6_1_fill.odb)
	$(call run_stage,final)

$(FINAL_DEF) $(FINAL_NETLIST): $(FINAL_ODB)
	@test -f $@

# GDS, streamed by KLayout from the final DEF with the kit's cell and SRAM layouts. The
# technology file names its LEFs relative to the DEF's folder, or the vias are lost.
FINAL_LYT = $(FINAL_DIR)/$(DESIGN_NAME).lyt
LAYOUTS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds

$(FINAL_GDS): $(call hashes,$(FINAL_DEF))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(FINAL_LYT) --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
		--reference-dir $(FINAL_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map
	/usr/bin/time -f "gds: %e s, %M KB" klayout -zz -rd design_name=$(DESIGN_NAME) \
		-rd in_def=$(FINAL_DEF) -rd in_files="$(LAYOUTS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(FINAL_LYT) -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/gds.log

# Picture of the routed design, wires only, since filler cells cover every row
$(FINAL_PNG): $(call hashes,$(FINAL_DEF) flow/scripts/image.py)
	LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" IMAGE_LAYERS="Metal2 Metal3 Metal4 Metal5" \
		$(PYTHON_EXE) flow/scripts/image.py $(FINAL_DEF) $@

# Global-route congestion picture, from the routes stored with the global route stage. The
# map is read through the GUI's heat map, which runs offscreen.
CONGESTION_CSV = $(FLOW_DIR)/reports/congestion_map.csv
CONGESTION_PNG = $(FLOW_DIR)/reports/congestion.png
congestion-image: $(DB_DIR)/5_1_global_route.odb
	mkdir -p $(FLOW_DIR)/reports
	CONGESTION_ODB=$< CONGESTION_CSV=$(CONGESTION_CSV) QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init -threads 2 -exit flow/scripts/congestion_map.tcl
	python3 flow/scripts/congestion_image.py $(CONGESTION_CSV) $(CONGESTION_PNG)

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
	rm -rf $(FLOW_DIR)/orfs $(FLOW_DIR)/synth $(DB_DIR) $(LOG_DIR) $(HASH_DIR) $(FINAL_DIR) \
		$(FLOW_DIR)/reports

# Tests: the model, the cases, sign-off of function and constraints, the flow through placement
CI_DIR = build/ci
SIGNOFF_CONFIG = signoff/aldabra_usx.toml

.PHONY: test test-model test-xprop test-random-start test-antenna-top test-function test-early

test: test-model test-xprop test-random-start test-antenna-top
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
	diff -r --exclude=gen_cases.py --exclude=__pycache__ --exclude=antenna_top tests/cases $(CI_DIR)/cases
	@echo "test-model: committed cases equal the generator's"

# Four-state check that no control output is unknown after reset
test-xprop:
	python3 scripts/check_xprop.py --out $(CI_DIR)/xprop

# Bench runs from random start states on the RTL, so that every reset must act on its level
test-random-start:
	python3 scripts/random_start.py --design design.json --tests resets,workload --out $(CI_DIR)/random_start

# Chip-level antenna check of the committed abstract: a long chip wire to dl_in[34] must pass
# with the abstract's antenna data, which holds the diffusion of the pin's own diode, and break
# the ratio with a copy stripped of its diffusion figures, on one route
ANTENNA_TOP_LEF ?= views/$(DESIGN_NAME)/$(DESIGN_NAME).lef
ANTENNA_TOP_DIR ?= $(CI_DIR)/antenna_top
ANTENNA_TOP_RUN = openroad -exit -no_init -threads 2 tests/cases/antenna_top/antenna_top.tcl

test-antenna-top:
	rm -rf $(ANTENNA_TOP_DIR)/with_data $(ANTENNA_TOP_DIR)/without_diffusion
	mkdir -p $(ANTENNA_TOP_DIR)
	grep -c '^[[:space:]]*ANTENNAGATEAREA' $(ANTENNA_TOP_LEF) >/dev/null
	grep -v '^[[:space:]]*ANTENNADIFFAREA' $(ANTENNA_TOP_LEF) >$(ANTENNA_TOP_DIR)/stripped.lef
	status=0; \
	ANTENNA_LEF=$(ANTENNA_TOP_LEF) ANTENNA_EXPECT=clean ANTENNA_OUT=$(ANTENNA_TOP_DIR)/with_data \
		$(ANTENNA_TOP_RUN) 2>&1 | tee $(ANTENNA_TOP_DIR)/with_data.log || status=1; \
	ANTENNA_LEF=$(ANTENNA_TOP_DIR)/stripped.lef ANTENNA_EXPECT=violation ANTENNA_OUT=$(ANTENNA_TOP_DIR)/without_diffusion \
		$(ANTENNA_TOP_RUN) 2>&1 | tee $(ANTENNA_TOP_DIR)/without_diffusion.log || status=1; \
	cmp $(ANTENNA_TOP_DIR)/with_data/antenna_top.def $(ANTENNA_TOP_DIR)/without_diffusion/antenna_top.def || \
		{ status=1; echo "test-antenna-top: the two runs routed differently"; }; \
	echo "test-antenna-top: $(ANTENNA_TOP_LEF) ended with status $$status"; \
	exit $$status

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/function

test-early: $(PLACE_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_ODB) --out $(CI_DIR)/early

# Scan shift simulation through every chain, on the placed and stitched database
.PHONY: scan-sim

scan-sim: $(PLACE_ODB)
	python3 scripts/scan_shift.py --odb $(PLACE_ODB) --out build/scan

# Sign-off of every revision, and the project's own checks beside each. The whole run takes
# hours, so it stays out of CI. The three revisions are built side by side where their
# inputs allow, and a failure doesn't stop the others. A sign-off run needs about 8 GB and
# three at once ran the machine out of memory, so each signoff command waits for a lock.
# SIGNOFF_FLAGS=--record writes the figures to runs/signoff.csv, SIGNOFF_FLAGS=--release
# applies the release bars.
.PHONY: signoff signoff-a own-checks own-checks-layout power-sources check-power-sources \
	check-floorplan-final scan-sim-final random-start-final measure-clocks check-topmetal2

POWER_SOURCES = signoff/power_sources.toml
RECORD ?=
SIGNOFF_FLAGS ?= $(RECORD)
export SIGNOFF_FLAGS
SIGNOFF_LOCK = build/signoff.lock
SIGNOFF_RUN = mkdir -p build && flock $(SIGNOFF_LOCK) signoff run

signoff:
	$(MAKE) --no-print-directory -k -j3 signoff-a signoff-eco-a signoff-rev-b; status=$$?; \
	echo "signoff: every revision ended with status $$status"; \
	exit $$status

# The views are built inside the recipe, after the GDS, because their rules name the final
# database by absolute path, which no rule makes
signoff-a: gds $(LOG_DIR)/synth_report.log
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	echo "signoff-a: command and own checks ended with status $$status"; \
	exit $$status

own-checks: test-xprop own-checks-layout views-compare

# The layout's own checks. An ECO revision passes its database, GDS, parasitics and folder.
OWN_ODB ?= $(FINAL_ODB)
OWN_GDS ?= $(FINAL_GDS)
OWN_SPEF ?= $(FINAL_DIR)/$(DESIGN_NAME)_CORNER.spef
OWN_DIR ?= build/own
OWN_DESIGN ?= design.json

own-checks-layout:
	status=0; \
	for check in check-power-sources check-floorplan-final scan-sim-final random-start-final measure-clocks \
			check-topmetal2 check-diodes antenna-strict; do \
		$(MAKE) --no-print-directory $$check || { status=1; echo "own checks: $$check failed on $(OWN_ODB)"; }; \
	done; \
	echo "own checks: $(OWN_ODB) ended with status $$status"; \
	exit $$status

# IR-drop feed points at the chip's assumed TopMetal2 straps, generated from the grid
power-sources: $(FLOORPLAN_ODB)
	openroad -python scripts/power_sources.py --odb $(FLOORPLAN_ODB) --out $(POWER_SOURCES)

# The committed feed points against the grid of the layout
check-power-sources: $(OWN_ODB)
	mkdir -p $(OWN_DIR)
	openroad -python scripts/power_sources.py --odb $(OWN_ODB) --out $(OWN_DIR)/power_sources.toml
	diff <(grep -v '^#' $(POWER_SOURCES)) <(grep -v '^#' $(OWN_DIR)/power_sources.toml)
	@echo "check-power-sources: committed feed points match the grid of $(OWN_ODB)"

check-floorplan-final: $(OWN_ODB)
	mkdir -p $(OWN_DIR)
	openroad -python scripts/check_floorplan.py --floorplan $(DB_DIR)/2_1_floorplan.odb \
		--placed $(OWN_ODB) 2>&1 | tee $(OWN_DIR)/floorplan.log

# Scan shift simulation of the final netlist
scan-sim-final: $(OWN_ODB)
	mkdir -p $(OWN_DIR)
	python3 scripts/scan_shift.py --odb $(OWN_ODB) --out $(OWN_DIR)/scan 2>&1 | tee $(OWN_DIR)/scan.log

# Bench runs from random start states on the final netlist beside the database
random-start-final: $(OWN_ODB)
	mkdir -p $(OWN_DIR)
	python3 scripts/random_start.py --design $(OWN_DESIGN) --netlist $(basename $(OWN_ODB)).v \
		--tests resets,workload --out $(OWN_DIR)/random_start 2>&1 | tee $(OWN_DIR)/random_start.log

# Clock, SRAM lead and ECO path figures, and TopMetal2 spacing, on the final layout
measure-clocks: $(OWN_ODB)
	mkdir -p $(OWN_DIR)
	ODB=$(OWN_ODB) SPEF=$(OWN_SPEF) OUT=$(OWN_DIR) \
		FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
		openroad -exit -no_init -threads 4 scripts/measure_clocks.tcl 2>&1 | tee $(OWN_DIR)/clocks.log

check-topmetal2: $(OWN_GDS)
	mkdir -p $(OWN_DIR)
	$(PYTHON_EXE) scripts/check_topmetal2.py $(OWN_GDS) 2>&1 | tee $(OWN_DIR)/topmetal2.log

# Every SRAM input, input port and cell that a port drives has its own diode on its net, and
# the check fails when one is moved off (seconds)
check-diodes: $(OWN_ODB)
	mkdir -p $(OWN_DIR)
	ODB=$(OWN_ODB) openroad -exit -no_init -threads 1 scripts/check_diodes.tcl 2>&1 | tee $(OWN_DIR)/diodes.log

# Stricter antenna probe of the GDS: the kit's deck in which a diode or driver protects a gate
# only from the metal that joins them. It takes about 13 minutes a GDS and fails over a ratio
# of 220.
.PHONY: antenna-strict check-diodes
antenna-strict: $(OWN_GDS)
	mkdir -p $(OWN_DIR)
	$(PYTHON_EXE) scripts/antenna_strict.py $(OWN_GDS) --out $(OWN_DIR)/antenna_strict 2>&1 | \
		tee $(OWN_DIR)/antenna_strict.log

# ECO revisions and hand-off views
-include flow/eco_a.mk flow/rev_b.mk flow/views.mk
