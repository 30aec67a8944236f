# Revision B: ECO B applied on ECO A's routed database, with both changes in the RTL

REV_B_DIR = build/rev_b
REV_B_PATCHES = $(ECO_A_PATCH) eco/eco_b/fast_return.patch
REV_B_RTL = $(addprefix $(REV_B_DIR)/,$(RTL_FILES))
REV_B_PATCHED = $(REV_B_DIR)/rtl/patched
REV_B_SYNTH = $(REV_B_DIR)/synth/$(DESIGN_NAME).v
REV_B_FINAL = $(REV_B_DIR)/final
REV_B_ODB = $(REV_B_FINAL)/$(DESIGN_NAME).odb
REV_B_DEF = $(REV_B_FINAL)/$(DESIGN_NAME).def
REV_B_GDS = $(REV_B_FINAL)/$(DESIGN_NAME).gds
REV_B_CONFIG = signoff/aldabra_usx_rev_b.toml
REV_B_THREADS = 8

# The layout starts from ECO A's final database, which is a prerequisite, so that revision B
# is built again whenever ECO A changes. Sign-off's frozen table compares revision B with
# revision A's final database, the start that its configuration names; ECO B's own step is
# compared with ECO A's database by rev-b-step.
REV_B_START = $(ECO_A_ODB)

.PHONY: rev-b rev-b-rtl rev-b-synth rev-b-layout rev-b-gds rev-b-signoff rev-b-step rev-b-scan-sim \
	rev-b-check-floorplan rev-b-pins clean-rev-b

rev-b: rev-b-gds

# Copy of the RTL with ECO A's patch and then ECO B's applied
rev-b-rtl: $(REV_B_PATCHED)

$(REV_B_PATCHED): $(RTL_FILES) $(REV_B_PATCHES)
	rm -rf $(REV_B_DIR)/rtl
	mkdir -p $(REV_B_DIR)/rtl
	cp $(RTL_FILES) $(REV_B_DIR)/rtl/
	for patch in $(REV_B_PATCHES); do \
		patch -p1 -d $(REV_B_DIR) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the changed RTL with revision A's settings, in a work area of its own
rev-b-synth: $(REV_B_SYNTH)

REV_B_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(CURDIR)/$(REV_B_DIR)/orfs NUM_CORES=$(REV_B_THREADS) \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	RTL_FILES="$(abspath $(REV_B_RTL))"

$(REV_B_SYNTH): $(REV_B_PATCHED) flow/config.mk $(FUNC_SDC)
	$(REV_B_ORFS) clean_synth
	$(REV_B_ORFS) synth
	mkdir -p $(@D)
	cp $(REV_B_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base/1_2_yosys.v $@

# ECO B's script on ECO A's routed database. It writes the routed change without fill, and
# its own views and timing of the changed paths in build/rev_b/layout.
rev-b-layout: $(REV_B_ODB)

REV_B_ROUTED = $(REV_B_DIR)/db/5_5_eco_b.odb

$(REV_B_ROUTED): $(call hashes,$(REV_B_START) flow/scripts/eco_b.tcl flow/scripts/spare_free.tcl \
		flow/scripts/incremental_route.tcl flow/scripts/diodes.tcl $(ROUTE_INPUTS))
	mkdir -p $(REV_B_DIR)/logs
	ECO_B_START=$(REV_B_START) FLOW_DIR=$(REV_B_DIR) ECO_B_THREADS=$(REV_B_THREADS) \
		/usr/bin/time -f "rev_b eco_b: %e s, %M KB" \
		openroad -exit -no_init -threads $(REV_B_THREADS) flow/scripts/eco_b.tcl 2>&1 | tee $(REV_B_DIR)/logs/eco_b.log

# The main flow's route ECO stage then mends what the change left on other paths, in rounds
# that are each routed, extracted and timed again, and its fill and final stages write the
# final views to build/rev_b/final.
rev_b_stage = mkdir -p $(REV_B_DIR)/logs && FLOW_DIR=$(REV_B_DIR) $(2) /usr/bin/time -f "rev_b $(1): %e s, %M KB" \
	openroad -exit -no_init -threads $(REV_B_THREADS) flow/scripts/$(1).tcl 2>&1 | tee $(REV_B_DIR)/logs/$(1).log

$(REV_B_DIR)/db/5_6_route_eco.odb: $(call hashes,$(REV_B_ROUTED) flow/scripts/route_eco.tcl flow/scripts/incremental_route.tcl flow/scripts/diodes.tcl \
		flow/scripts/route_eco_extract.tcl flow/scripts/route_eco_timing.tcl flow/scripts/eco_rules.tcl)
	$(call rev_b_stage,route_eco,ECO_INPUT=5_5_eco_b ECO_OUTPUT=5_6_route_eco)

$(REV_B_DIR)/db/6_1_fill.odb: $(call hashes,$(REV_B_DIR)/db/5_6_route_eco.odb flow/scripts/fill.tcl)
	$(call rev_b_stage,fill,)

$(REV_B_ODB): $(call hashes,$(REV_B_DIR)/db/6_1_fill.odb flow/scripts/final.tcl flow/scripts/diodes.tcl)
	$(call rev_b_stage,final,)

$(REV_B_DEF): $(REV_B_ODB)
	@test -f $@

# GDS, streamed as the main flow streams it
rev-b-gds: $(REV_B_GDS)

$(REV_B_GDS): $(call hashes,$(REV_B_DEF))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(REV_B_FINAL)/$(DESIGN_NAME).lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
		--reference-dir $(REV_B_FINAL) --map-files $(PLATFORM_DIR)/sg13g2.map
	/usr/bin/time -f "rev_b gds: %e s, %M KB" klayout -zz -rd design_name=$(DESIGN_NAME) \
		-rd in_def=$(REV_B_DEF) -rd in_files="$(LAYOUTS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(REV_B_FINAL)/$(DESIGN_NAME).lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(REV_B_DIR)/logs/gds.log

# Sign-off of revision B against revision A's final database, with the locked limits
rev-b-signoff: $(REV_B_GDS) $(REV_B_SYNTH)
	$(SIGNOFF_RUN) $(REV_B_CONFIG) $(SIGNOFF_FLAGS) --out $(REV_B_DIR)/signoff

# ECO B's own step: the same configuration's frozen table against ECO A's final database
rev-b-step: $(REV_B_GDS) $(REV_B_SYNTH)
	$(SIGNOFF_RUN) $(REV_B_CONFIG) --only frozen -D start=$(REV_B_START) --out $(REV_B_DIR)/signoff_step

# Scan shift through all eight chains of revision B's final netlist
rev-b-scan-sim: $(REV_B_ODB)
	python3 scripts/scan_shift.py --odb $(REV_B_ODB) --out $(REV_B_DIR)/scan --jobs $(REV_B_THREADS)

# SRAMs, pins and outline of revision B against the revision A floorplan
rev-b-check-floorplan: $(REV_B_ODB)
	openroad -python scripts/check_floorplan.py --floorplan $(DB_DIR)/2_1_floorplan.odb --placed $(REV_B_ODB)

# Hand-off views of revision B, and the copy of its small views in the repository
REV_B_VIEWS = VIEWS_REVISION=rev_b VIEWS_ODB=$(REV_B_ODB) VIEWS_DEF=$(REV_B_DEF) VIEWS_GDS=$(REV_B_GDS) \
	VIEWS_SPEF=$(REV_B_FINAL)/$(DESIGN_NAME).spef VIEWS_COMMITTED=views/$(DESIGN_NAME)_rev_b

.PHONY: rev-b-views rev-b-views-update rev-b-own-checks signoff-rev-b rev-b-image rev-b-paths

rev-b-views: $(REV_B_GDS)
	$(MAKE) --no-print-directory views $(REV_B_VIEWS)

rev-b-views-update: $(REV_B_GDS)
	$(MAKE) --no-print-directory views-update $(REV_B_VIEWS)

# Pin list of revision B against revision A's committed one: names, layers, places and order
REV_B_PINS = build/views/rev_b/$(DESIGN_NAME)_pins.csv
PINS_A = views/$(DESIGN_NAME)/$(DESIGN_NAME)_pins.csv

rev-b-pins: rev-b-views
	cmp $(PINS_A) $(REV_B_PINS)
	@echo "rev-b-pins: the pin list of revision B equals revision A's ($$(($$(wc -l <$(PINS_A)) - 1)) pins)"

# The own checks on revision B: feed points, floorplan with the SRAM places, scan shift,
# clock measurements, TopMetal2, the antenna diodes and ratios, the changed-path slack, the
# pin list and the views against flat timing
rev-b-own-checks: $(REV_B_GDS)
	status=0; \
	$(MAKE) --no-print-directory own-checks-layout OWN_ODB=$(REV_B_ODB) OWN_GDS=$(REV_B_GDS) \
		OWN_SPEF=$(REV_B_FINAL)/$(DESIGN_NAME)_CORNER.spef OWN_DIR=$(REV_B_DIR)/own \
		OWN_DESIGN=eco/rev_b/design.json || status=1; \
	$(MAKE) --no-print-directory rev-b-paths || status=1; \
	$(MAKE) --no-print-directory rev-b-pins || status=1; \
	$(MAKE) --no-print-directory views-compare $(REV_B_VIEWS) || status=1; \
	exit $$status

# Revision B's layout, views, sign-off, ECO B's own step and the own checks, as make signoff
# runs them
signoff-rev-b: $(REV_B_GDS) $(REV_B_SYNTH)
	status=0; \
	$(MAKE) --no-print-directory rev-b-views || status=1; \
	$(MAKE) --no-print-directory rev-b-signoff || status=1; \
	$(MAKE) --no-print-directory rev-b-step || status=1; \
	$(MAKE) --no-print-directory rev-b-own-checks || status=1; \
	echo "signoff-rev-b: command, ECO B's step and own checks ended with status $$status"; \
	exit $$status

# Picture of the whole revision against revision A: rerouted nets and added, resized or
# moved cells over the outline
rev-b-image: $(REV_B_DEF) flow/scripts/eco_image.py
	LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" $(PYTHON_EXE) flow/scripts/eco_image.py \
		$(FINAL_DEF) $(REV_B_DEF) $(REV_B_FINAL)/rev_b.png

# Slack of ECO B's changed endpoints on the final layout, at each corner. ECO A's changed
# paths are among the clock measurements.
rev-b-paths: $(REV_B_ODB) scripts/eco_b_paths.tcl
	ODB=$(REV_B_ODB) SPEF=$(REV_B_FINAL)/$(DESIGN_NAME)_CORNER.spef \
		openroad -exit -no_init -threads 4 scripts/eco_b_paths.tcl 2>&1 | tee $(REV_B_DIR)/paths.log

clean-rev-b:
	rm -rf $(REV_B_DIR)/rtl $(REV_B_DIR)/orfs $(REV_B_DIR)/synth $(REV_B_DIR)/db $(REV_B_FINAL) \
		$(REV_B_DIR)/layout $(REV_B_DIR)/reports
