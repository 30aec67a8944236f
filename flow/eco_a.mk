# ECO A, round half to even at the sector outputs

ECO_A_DIR = build/eco_a
ECO_A_PATCH = eco/eco_a/round_half_even.patch
ECO_A_CONFIG = signoff/aldabra_usx_eco_a.toml
ECO_A_THREADS = 4

# Revision A's routed database is the start. ECO_A_START may name another copy of it.
ECO_A_START ?= $(FINAL_ODB)

.PHONY: eco-a eco-a-rtl eco-a-synth eco-a-layout eco-a-gds eco-a-signoff eco-a-check-floorplan clean-eco-a

eco-a: eco-a-gds

# Patched copy of the RTL
ECO_A_RTL = $(addprefix $(ECO_A_DIR)/,$(RTL_FILES))
ECO_A_PATCHED = $(ECO_A_DIR)/rtl/patched

eco-a-rtl: $(ECO_A_PATCHED)

$(ECO_A_PATCHED): $(RTL_FILES) $(ECO_A_PATCH)
	rm -rf $(ECO_A_DIR)/rtl
	mkdir -p $(ECO_A_DIR)/rtl
	cp $(RTL_FILES) $(ECO_A_DIR)/rtl/
	patch -p1 -d $(ECO_A_DIR) < $(ECO_A_PATCH)
	touch $@

# Synthesis of the changed RTL, with the settings of revision A in a work folder of its own
ECO_A_SYNTH = $(ECO_A_DIR)/synth/$(DESIGN_NAME).v
ECO_A_ORFS_RESULTS = $(ECO_A_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NAME)/base
ECO_A_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(CURDIR)/$(ECO_A_DIR)/orfs NUM_CORES=$(ECO_A_THREADS) \
	OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
	RTL_FILES="$(abspath $(ECO_A_RTL))"

eco-a-synth: $(ECO_A_SYNTH)

$(ECO_A_SYNTH): $(ECO_A_PATCHED) flow/config.mk $(FUNC_SDC)
	$(ECO_A_ORFS) clean_synth
	$(ECO_A_ORFS) synth
	mkdir -p $(@D)
	cp $(ECO_A_ORFS_RESULTS)/1_2_yosys.v $@

# Metal-only change of the routed database, and its views
ECO_A_FINAL = $(ECO_A_DIR)/final
ECO_A_ODB = $(ECO_A_FINAL)/$(DESIGN_NAME).odb
ECO_A_DEF = $(ECO_A_FINAL)/$(DESIGN_NAME).def
ECO_A_GDS = $(ECO_A_FINAL)/$(DESIGN_NAME).gds

eco-a-layout: $(ECO_A_ODB)

$(ECO_A_ODB): $(call hashes,$(ECO_A_START) flow/scripts/eco_a.tcl flow/scripts/spare_free.tcl flow/scripts/incremental_route.tcl flow/scripts/diodes.tcl \
		$(STAGE_INPUTS) flow/route.mk)
	mkdir -p $(ECO_A_FINAL) $(ECO_A_DIR)/reports
	ECO_START=$(ECO_A_START) ECO_OUT=$(ECO_A_FINAL) ECO_REPORTS=$(ECO_A_DIR)/reports \
		ECO_THREADS=$(ECO_A_THREADS) FLOW_DIR=$(ECO_A_DIR) \
		/usr/bin/time -f "eco_a: %e s, %M KB" openroad -exit -no_init -threads $(ECO_A_THREADS) \
		flow/scripts/eco_a.tcl 2>&1 | tee $(ECO_A_DIR)/eco_a.log

$(ECO_A_DEF): $(ECO_A_ODB)
	@test -f $@

# GDS from the ECO's DEF, streamed as the main flow streams its own
ECO_A_LYT = $(ECO_A_FINAL)/$(DESIGN_NAME).lyt

eco-a-gds: $(ECO_A_GDS)

$(ECO_A_GDS): $(call hashes,$(ECO_A_DEF))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
		--output $(ECO_A_LYT) --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
		--reference-dir $(ECO_A_FINAL) --map-files $(PLATFORM_DIR)/sg13g2.map
	/usr/bin/time -f "eco_a gds: %e s, %M KB" klayout -zz -rd design_name=$(DESIGN_NAME) \
		-rd in_def=$(ECO_A_DEF) -rd in_files="$(LAYOUTS)" -rd seal_file= \
		-rd out_file=$@ -rd tech_file=$(ECO_A_LYT) -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_A_DIR)/gds.log

# Sign-off of the ECO layout against the changed RTL, and the SRAM places on it
eco-a-signoff: $(ECO_A_GDS) $(ECO_A_SYNTH)
	$(SIGNOFF_RUN) $(ECO_A_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_A_DIR)/signoff

# Hand-off views of the ECO revision, and the copy of its small views in the repository
ECO_A_VIEWS = VIEWS_REVISION=eco_a VIEWS_ODB=$(ECO_A_ODB) VIEWS_DEF=$(ECO_A_DEF) VIEWS_GDS=$(ECO_A_GDS) \
	VIEWS_SPEF=$(ECO_A_FINAL)/$(DESIGN_NAME).spef VIEWS_COMMITTED=views/$(DESIGN_NAME)_eco_a

.PHONY: eco-a-views eco-a-views-update eco-a-own-checks signoff-eco-a eco-a-image

eco-a-views: $(ECO_A_GDS)
	$(MAKE) --no-print-directory views $(ECO_A_VIEWS)

eco-a-views-update: $(ECO_A_GDS)
	$(MAKE) --no-print-directory views-update $(ECO_A_VIEWS)

# The own checks on the ECO layout: feed points, floorplan, scan shift, clocks, TopMetal2, the
# antenna diodes and ratios, and the views against flat timing
eco-a-own-checks: $(ECO_A_GDS)
	status=0; \
	$(MAKE) --no-print-directory own-checks-layout OWN_ODB=$(ECO_A_ODB) OWN_GDS=$(ECO_A_GDS) \
		OWN_SPEF=$(ECO_A_FINAL)/$(DESIGN_NAME)_CORNER.spef OWN_DIR=$(ECO_A_DIR)/own \
		OWN_DESIGN=eco/eco_a/design.json || status=1; \
	$(MAKE) --no-print-directory views-compare $(ECO_A_VIEWS) || status=1; \
	exit $$status

# The ECO's layout, views, sign-off and own checks, as make signoff runs them
signoff-eco-a: $(ECO_A_GDS) $(ECO_A_SYNTH)
	status=0; \
	$(MAKE) --no-print-directory eco-a-views || status=1; \
	$(MAKE) --no-print-directory eco-a-signoff || status=1; \
	$(MAKE) --no-print-directory eco-a-own-checks || status=1; \
	echo "signoff-eco-a: command and own checks ended with status $$status"; \
	exit $$status

eco-a-check-floorplan: $(ECO_A_ODB)
	openroad -python scripts/check_floorplan.py --floorplan $(DB_DIR)/2_1_floorplan.odb \
		--placed $(ECO_A_ODB)

clean-eco-a:
	rm -rf $(ECO_A_DIR)/rtl $(ECO_A_DIR)/orfs $(ECO_A_DIR)/synth $(ECO_A_FINAL) $(ECO_A_DIR)/reports

# Picture of the change: rerouted nets and added, resized or moved cells over the outline
eco-a-image: $(ECO_A_DEF) flow/scripts/eco_image.py
	LEF_FILES="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" $(PYTHON_EXE) flow/scripts/eco_image.py \
		$(FINAL_DEF) $(ECO_A_DEF) $(ECO_A_FINAL)/eco_a.png
