# ECO B, fast return of a strong input, on the routed revision A database

ECO_B_DIR = build/eco_b
ECO_B_PATCH = eco/eco_b/fast_return.patch
ECO_B_RTL = $(addprefix $(ECO_B_DIR)/,$(RTL_FILES))
ECO_B_PATCHED = $(ECO_B_DIR)/rtl/patched
ECO_B_SYNTH = $(ECO_B_DIR)/synth/aldabra_usx.v
ECO_B_FINAL = $(ECO_B_DIR)/final
ECO_B_ODB = $(ECO_B_FINAL)/$(DESIGN_NAME).odb
ECO_B_DEF = $(ECO_B_FINAL)/$(DESIGN_NAME).def
ECO_B_GDS = $(ECO_B_FINAL)/$(DESIGN_NAME).gds
ECO_B_CONFIG = signoff/aldabra_usx_eco_b.toml
ECO_B_THREADS = 4

# The routed revision A database, which only the main flow builds. Override it to try the
# script on an older run.
ECO_B_START ?= $(FINAL_ODB)

.PHONY: eco-b eco-b-rtl eco-b-synth eco-b-layout eco-b-gds eco-b-signoff eco-b-scan-sim eco-b-check-floorplan

eco-b: eco-b-gds

# Patched copy of the frozen RTL
eco-b-rtl: $(ECO_B_PATCHED)

$(ECO_B_PATCHED): $(RTL_FILES) $(ECO_B_PATCH)
	rm -rf $(ECO_B_DIR)/rtl
	mkdir -p $(ECO_B_DIR)/rtl
	cp $(RTL_FILES) $(ECO_B_DIR)/rtl/
	patch -p1 -d $(ECO_B_DIR) --no-backup-if-mismatch < $(ECO_B_PATCH)
	touch $@

# Synthesis of the changed RTL with the flow's own settings, in a work area of its own
eco-b-synth: $(ECO_B_SYNTH)

ECO_B_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(CURDIR)/$(ECO_B_DIR)/orfs NUM_CORES=$(ECO_B_THREADS) \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	RTL_FILES="$(abspath $(ECO_B_RTL))"

$(ECO_B_SYNTH): $(ECO_B_PATCHED) flow/config.mk $(FUNC_SDC)
	$(ECO_B_ORFS) clean_synth
	$(ECO_B_ORFS) synth
	mkdir -p $(@D)
	cp $(ECO_B_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_2_yosys.v $@

# The ECO on the routed database. The script writes the routed change without fill, and its
# own views and timing of the changed paths in build/eco_b/layout.
eco-b-layout: $(ECO_B_ODB)

ECO_B_ROUTED = $(ECO_B_DIR)/db/5_5_eco_b.odb

$(ECO_B_ROUTED): flow/scripts/eco_b.tcl $(ROUTE_INPUTS)
	test -f $(ECO_B_START)
	mkdir -p $(ECO_B_DIR)/logs
	ECO_B_START=$(ECO_B_START) FLOW_DIR=$(ECO_B_DIR) ECO_B_THREADS=$(ECO_B_THREADS) \
		/usr/bin/time -f "eco_b: %e s, %M KB" \
		openroad -exit -no_init -threads $(ECO_B_THREADS) flow/scripts/eco_b.tcl 2>&1 | tee $(ECO_B_DIR)/logs/eco_b.log

# The main flow's route ECO stage then mends what the change left on other paths, in rounds
# that are each routed, extracted and timed again, and its fill and final stages write the
# final views to build/eco_b/final.
eco_b_stage = mkdir -p $(ECO_B_DIR)/logs && FLOW_DIR=$(ECO_B_DIR) $(2) /usr/bin/time -f "eco_b $(1): %e s, %M KB" \
	openroad -exit -no_init -threads $(ECO_B_THREADS) flow/scripts/$(1).tcl 2>&1 | tee $(ECO_B_DIR)/logs/$(1).log

$(ECO_B_DIR)/db/5_6_route_eco.odb: $(ECO_B_ROUTED) flow/scripts/route_eco.tcl flow/scripts/route_eco_extract.tcl \
		flow/scripts/route_eco_timing.tcl
	$(call eco_b_stage,route_eco,ECO_INPUT=5_5_eco_b ECO_OUTPUT=5_6_route_eco)

$(ECO_B_DIR)/db/6_1_fill.odb: $(ECO_B_DIR)/db/5_6_route_eco.odb flow/scripts/fill.tcl
	$(call eco_b_stage,fill,)

$(ECO_B_ODB): $(ECO_B_DIR)/db/6_1_fill.odb flow/scripts/final.tcl
	$(call eco_b_stage,final,)

$(ECO_B_DEF): $(ECO_B_ODB)
	@test -f $@

# GDS, streamed as the main flow streams it
eco-b-gds: $(ECO_B_GDS)

$(ECO_B_GDS): $(ECO_B_DEF)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(ECO_B_FINAL)/$(DESIGN_NAME).lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
		--reference-dir $(ECO_B_FINAL) --map-files $(PLATFORM_DIR)/sg13g2.map
	klayout -zz -rd design_name=$(DESIGN_NAME) \
		-rd in_def=$(ECO_B_DEF) -rd in_files="$(LAYOUTS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(ECO_B_FINAL)/$(DESIGN_NAME).lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_B_DIR)/logs/gds.log

# Sign-off of revision A with ECO B, against the same locked limits
eco-b-signoff: $(ECO_B_GDS) $(ECO_B_SYNTH)
	signoff run $(ECO_B_CONFIG) -D start=$(ECO_B_START) $(SIGNOFF_FLAGS) --out $(ECO_B_DIR)/signoff

# Scan shift through all eight chains of the ECO's final netlist
eco-b-scan-sim: $(ECO_B_ODB)
	python3 scripts/scan_shift.py --odb $(ECO_B_ODB) --out $(ECO_B_DIR)/scan --jobs $(ECO_B_THREADS)

# SRAMs, pins and outline of the ECO layout against the revision A floorplan
eco-b-check-floorplan: $(ECO_B_ODB)
	openroad -python scripts/check_floorplan.py --floorplan $(DB_DIR)/2_1_floorplan.odb --placed $(ECO_B_ODB)

# Hand-off views of the ECO revision, and the copy of its small views in the repository
ECO_B_VIEWS = VIEWS_REVISION=eco_b VIEWS_ODB=$(ECO_B_ODB) VIEWS_DEF=$(ECO_B_DEF) VIEWS_GDS=$(ECO_B_GDS) \
	VIEWS_SPEF=$(ECO_B_FINAL)/$(DESIGN_NAME).spef VIEWS_COMMITTED=views/$(DESIGN_NAME)_eco_b

.PHONY: eco-b-views eco-b-views-update eco-b-own-checks signoff-eco-b eco-b-image eco-b-paths

eco-b-views: $(ECO_B_GDS)
	$(MAKE) --no-print-directory views $(ECO_B_VIEWS)

eco-b-views-update: $(ECO_B_GDS)
	$(MAKE) --no-print-directory views-update $(ECO_B_VIEWS)

# The own checks on the ECO layout: feed points, floorplan, scan shift, clocks, TopMetal2
eco-b-own-checks: $(ECO_B_GDS)
	$(MAKE) --no-print-directory own-checks-layout OWN_ODB=$(ECO_B_ODB) OWN_GDS=$(ECO_B_GDS) \
		OWN_SPEF=$(ECO_B_FINAL)/$(DESIGN_NAME)_CORNER.spef OWN_DIR=$(ECO_B_DIR)/own

# The ECO's layout, views, sign-off and own checks, as make signoff runs them
signoff-eco-b: $(ECO_B_GDS) $(ECO_B_SYNTH)
	status=0; \
	$(MAKE) --no-print-directory eco-b-views || status=1; \
	$(MAKE) --no-print-directory eco-b-signoff || status=1; \
	$(MAKE) --no-print-directory eco-b-own-checks || status=1; \
	echo "signoff-eco-b: command and own checks ended with status $$status"; \
	exit $$status

# Picture of the change: rerouted nets and added, resized or moved cells over the outline
eco-b-image: $(ECO_B_DEF) flow/scripts/eco_image.py
	LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" $(PYTHON_EXE) flow/scripts/eco_image.py \
		$(FINAL_DEF) $(ECO_B_DEF) $(ECO_B_FINAL)/eco_b.png

# Slack of the changed endpoints on the final ECO layout, at each corner
eco-b-paths: $(ECO_B_ODB) scripts/eco_b_paths.tcl
	ODB=$(ECO_B_ODB) SPEF=$(ECO_B_FINAL)/$(DESIGN_NAME)_CORNER.spef \
		openroad -exit -no_init -threads 4 scripts/eco_b_paths.tcl 2>&1 | tee $(ECO_B_DIR)/paths.log
