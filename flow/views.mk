# Aldabra-USX hand-off views

# Revision A is read from the final stage. An ECO revision passes its own database, DEF, GDS,
# nominal extraction, revision name and committed folder on the command line.
VIEWS_REVISION ?= A
VIEWS_ODB ?= $(FINAL_ODB)
VIEWS_DEF ?= $(FINAL_DEF)
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_SPEF ?= $(FINAL_DIR)/$(DESIGN_NAME).spef
VIEWS_DIR ?= build/views/$(VIEWS_REVISION)
VIEWS_COMMITTED ?= views/$(DESIGN_NAME)
VIEWS_THREADS ?= 2
export VIEWS_THREADS

# Typical corner, for the views alone
export TYPICAL_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Name the inputs by absolute path. The flow's rules name the same files by relative path, so
# make then takes them as they are and never rebuilds the flow for a view.
VIEWS_INPUT_ODB = $(abspath $(VIEWS_ODB))
VIEWS_INPUT_DEF = $(abspath $(VIEWS_DEF))
VIEWS_INPUT_GDS = $(abspath $(VIEWS_GDS))
VIEWS_INPUT_SPEF = $(abspath $(VIEWS_SPEF))

VIEWS_NAME = $(VIEWS_DIR)/$(DESIGN_NAME)
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_NAME)_$(corner).spef)
VIEWS_LIBS = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
	$(VIEWS_NAME)_$(mode)_$(corner)_max.lib $(VIEWS_NAME)_$(mode)_$(corner)_min.lib))
VIEWS_SMALL = $(VIEWS_NAME).lef $(VIEWS_NAME)_pins.csv \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_NAME)_$(mode).sdc) $(VIEWS_LIBS)
VIEWS_LARGE = $(VIEWS_NAME).gds $(VIEWS_NAME).def $(VIEWS_NAME).v $(VIEWS_NAME)_power.v $(VIEWS_SPEFS)
VIEWS_OPENROAD = /usr/bin/time -f "$$(basename $@): %e s, %M KB" openroad -exit -no_init -threads $(VIEWS_THREADS)

.PHONY: views views-update views-compare
.NOTPARALLEL: views

views: $(VIEWS_LARGE) $(filter-out $(VIEWS_LIBS),$(VIEWS_SMALL))
	$(MAKE) --no-print-directory views-libs
	@echo "views: revision $(VIEWS_REVISION) written to $(VIEWS_DIR)"

# Copy the small views into the repository, to be committed with the revision
views-update: $(VIEWS_SMALL)
	mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/
	@echo "views: $(words $^) views copied to $(VIEWS_COMMITTED)"

# Layout and DEF
$(VIEWS_NAME).gds: $(VIEWS_INPUT_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_NAME).def: $(VIEWS_INPUT_DEF)
	mkdir -p $(@D)
	cp $< $@

# Parasitics, nominal at the typical corner and scaled by RC_SCALE at the others, as the final stage does
$(VIEWS_NAME)_typical.spef: $(VIEWS_INPUT_SPEF)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_NAME)_%.spef: $(VIEWS_INPUT_SPEF) flow/scripts/scale_spef.py
	mkdir -p $(@D)
	factor=$$(echo $(RC_SCALE) | awk -v corner=$* '{for (i = 1; i < NF; i += 2) if ($$i == corner) print $$(i + 1)}'); \
	test -n "$$factor" || { echo "views: no factor for $* in RC_SCALE"; exit 1; }; \
	python3 flow/scripts/scale_spef.py $< $@ $$factor

# Netlists and abstract
$(VIEWS_NAME).v $(VIEWS_NAME)_power.v $(VIEWS_WORK)/$(DESIGN_NAME)_bloated.lef &: $(VIEWS_INPUT_ODB) flow/scripts/views.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$< VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
		$(VIEWS_OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(VIEWS_WORK)/views.log

# Abstract with its obstructions, then the antenna data of every signal pin from the routed database
$(VIEWS_NAME).lef: $(VIEWS_WORK)/$(DESIGN_NAME)_bloated.lef flow/scripts/abstract_obs.py \
		flow/scripts/abstract_antenna.py $(VIEWS_INPUT_ODB)
	python3 flow/scripts/abstract_obs.py $< $(VIEWS_WORK)/$(DESIGN_NAME)_obs.lef
	openroad -python -threads 1 flow/scripts/abstract_antenna.py --odb $(VIEWS_INPUT_ODB) \
		--lef $(VIEWS_WORK)/$(DESIGN_NAME)_obs.lef --out $@ 2>&1 | tee $(VIEWS_WORK)/abstract_antenna.log

# Pin list
$(VIEWS_NAME)_pins.csv: $(VIEWS_INPUT_DEF) flow/scripts/pin_list.py
	mkdir -p $(@D)
	python3 flow/scripts/pin_list.py $< $@

# Constraints of each mode, resolved on this revision's layout
$(VIEWS_NAME)_%.sdc: constraints/%.sdc $(VIEWS_INPUT_ODB) $(VIEWS_SPEFS) flow/scripts/view_sdc.tcl
	mkdir -p $(VIEWS_WORK)
	MODE=$* MODE_SDC=$< VIEWS_ODB=$(VIEWS_INPUT_ODB) VIEWS_SPEF=$(VIEWS_NAME)_CORNER.spef VIEWS_OUT=$@ \
		$(VIEWS_OPENROAD) flow/scripts/view_sdc.tcl 2>&1 | tee $(VIEWS_WORK)/sdc_$*.log

# Constraints of each mode for the timing models. The driving cell is dropped from the clock
# ports, since write_timing_model would add its delay to every arc. In shift, scan_en is left
# free, so that the view gets its setup and hold for the change between shift and capture.
$(VIEWS_WORK)/func_model.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' $< >$@
	test $$(diff $< $@ | grep -c '^>') -eq 1 || { echo "views: no driving cell line changed in $@"; exit 1; }

$(VIEWS_WORK)/shift_model.sdc: $(SHIFT_SDC)
	mkdir -p $(@D)
	sed -e 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' \
		-e '/^set_case_analysis 1 \[get_ports scan_en\]$$/d' $< >$@
	test $$(diff $< $@ | grep -c '^[<>]') -eq 3 || { echo "views: expected lines not changed in $@"; exit 1; }

# Wrapper that times a view with the block's ports
$(VIEWS_WORK)/wrapper.v: $(VIEWS_NAME).v flow/scripts/view_wrapper.py
	python3 flow/scripts/view_wrapper.py $< $@

# Liberty views of each mode and corner. write_timing_model gives the arcs without the
# block's derates and at one drive. Port slack of the flat block and of that view over a
# grid of data and clock transitions, and under each of the kit's buffers as the driver,
# then sets every arc so that the view is never optimistic against the flat block.
VIEWS_JOBS ?= 4
VIEW_LEFS = $(TECH_LEF) $(SC_LEF) $(VIEWS_NAME).lef
MARGIN = flow/scripts/margin_views.py
GRID = flow/scripts/view_grid.py
PORT_TIMING = CORNER_LIBS="$($(call upper,$(2))_LIB_FILES)" MODE=$(1) CORNER=$(2) VIEWS_THREADS=$(VIEWS_THREADS)
upper = $(shell echo $(1) | tr a-z A-Z)

define view_rules
$(VIEWS_WORK)/raw_$(1)_$(2).lib $(VIEWS_WORK)/leakage_$(1)_$(2).txt &: $(VIEWS_WORK)/$(1)_model.sdc \
		$(VIEWS_NAME)_$(2).spef $(VIEWS_INPUT_ODB) flow/scripts/timing_model.tcl
	CORNER=$(2) MODE=$(1) MODEL_SDC=$$< CORNER_SPEF=$(VIEWS_NAME)_$(2).spef VIEWS_ODB=$(VIEWS_INPUT_ODB) \
		VIEWS_OUT=$(VIEWS_WORK)/raw_$(1)_$(2).lib LEAKAGE_OUT=$(VIEWS_WORK)/leakage_$(1)_$(2).txt \
		$$(VIEWS_OPENROAD) flow/scripts/timing_model.tcl >$(VIEWS_WORK)/model_$(1)_$(2).log 2>&1

$(VIEWS_WORK)/flat_$(1)_$(2).txt $(VIEWS_WORK)/drivers_$(1)_$(2).txt &: $(VIEWS_NAME)_$(2).spef \
		$(VIEWS_INPUT_ODB) flow/scripts/port_timing.tcl $(GRID)
	$(PORT_TIMING) SOURCE=flat VIEWS_ODB=$(VIEWS_INPUT_ODB) CORNER_SPEF=$(VIEWS_NAME)_$(2).spef \
		CONDITIONS="$$$$(python3 $(GRID) --conditions)" SLACK_OUT=$(VIEWS_WORK)/flat_$(1)_$(2).txt \
		DRIVERS_OUT=$(VIEWS_WORK)/drivers_$(1)_$(2).txt \
		$$(VIEWS_OPENROAD) flow/scripts/port_timing.tcl >$(VIEWS_WORK)/flat_$(1)_$(2).log 2>&1

$(VIEWS_WORK)/view_$(1)_$(2).txt: $(VIEWS_WORK)/raw_$(1)_$(2).lib $(VIEWS_WORK)/wrapper.v $(VIEWS_NAME).lef \
		flow/scripts/port_timing.tcl $(GRID)
	$(PORT_TIMING) SOURCE=view VIEW_LEFS="$(VIEW_LEFS)" VIEW_LIB=$$< WRAPPER=$(VIEWS_WORK)/wrapper.v \
		CONDITIONS="$$$$(python3 $(GRID) --conditions)" SLACK_OUT=$$@ \
		$$(VIEWS_OPENROAD) flow/scripts/port_timing.tcl >$(VIEWS_WORK)/view_$(1)_$(2).log 2>&1

$(VIEWS_WORK)/first_$(1)_$(2)_max.lib $(VIEWS_WORK)/first_$(1)_$(2)_min.lib &: $(VIEWS_WORK)/raw_$(1)_$(2).lib \
		$(VIEWS_WORK)/flat_$(1)_$(2).txt $(VIEWS_WORK)/view_$(1)_$(2).txt $(VIEWS_NAME).lef $(MARGIN) $(GRID)
	python3 $(MARGIN) --raw $(VIEWS_WORK)/raw_$(1)_$(2).lib --flat $(VIEWS_WORK)/flat_$(1)_$(2).txt \
		--view $(VIEWS_WORK)/view_$(1)_$(2).txt --drivers $(VIEWS_WORK)/drivers_$(1)_$(2).txt \
		--leakage $(VIEWS_WORK)/leakage_$(1)_$(2).txt --lef $(VIEWS_NAME).lef --cell-libs $$(firstword $($(call upper,$(2))_LIB_FILES)) \
		--library $(DESIGN_NAME)_$(1)_$(2) --max-out $(VIEWS_WORK)/first_$(1)_$(2)_max.lib \
		--min-out $(VIEWS_WORK)/first_$(1)_$(2)_min.lib

$(VIEWS_WORK)/first_$(1)_$(2).txt: $(VIEWS_WORK)/first_$(1)_$(2)_max.lib $(VIEWS_WORK)/wrapper.v \
		$(VIEWS_NAME).lef flow/scripts/port_timing.tcl $(GRID)
	$(PORT_TIMING) SOURCE=view VIEW_LEFS="$(VIEW_LEFS)" VIEW_LIB=$$< \
		VIEW_MIN_LIB=$(VIEWS_WORK)/first_$(1)_$(2)_min.lib WRAPPER=$(VIEWS_WORK)/wrapper.v \
		CONDITIONS="$$$$(python3 $(GRID) --driving-cells)" SLACK_OUT=$$@ \
		$$(VIEWS_OPENROAD) flow/scripts/port_timing.tcl >$(VIEWS_WORK)/first_$(1)_$(2).log 2>&1

$(VIEWS_NAME)_$(1)_$(2)_max.lib $(VIEWS_NAME)_$(1)_$(2)_min.lib &: $(VIEWS_WORK)/first_$(1)_$(2).txt $(MARGIN)
	python3 $(MARGIN) --raw $(VIEWS_WORK)/raw_$(1)_$(2).lib --flat $(VIEWS_WORK)/flat_$(1)_$(2).txt \
		--view $(VIEWS_WORK)/view_$(1)_$(2).txt --drivers $(VIEWS_WORK)/drivers_$(1)_$(2).txt \
		--leakage $(VIEWS_WORK)/leakage_$(1)_$(2).txt --lef $(VIEWS_NAME).lef --cell-libs $$(firstword $($(call upper,$(2))_LIB_FILES)) \
		--first-view $$< --library $(DESIGN_NAME)_$(1)_$(2) \
		--max-out $(VIEWS_NAME)_$(1)_$(2)_max.lib --min-out $(VIEWS_NAME)_$(1)_$(2)_min.lib \
		| tee $(VIEWS_WORK)/margin_$(1)_$(2).log
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call view_rules,$(mode),$(corner)))))

# Build the Liberty views several at a time
.PHONY: views-libs
views-libs:
	$(MAKE) --no-print-directory -j$(VIEWS_JOBS) $(VIEWS_LIBS)

# Port slack through the Liberty views against flat timing of the same layout, in every mode
# and corner, and the abstract's antenna data
views-compare: $(VIEWS_LARGE) $(VIEWS_SMALL) $(VIEWS_WORK)/wrapper.v scripts/compare_views.py \
		scripts/check_lef_antenna.py flow/scripts/port_timing.tcl
	python3 scripts/compare_views.py --views $(VIEWS_DIR) --odb $(VIEWS_INPUT_ODB) --wrapper $(VIEWS_WORK)/wrapper.v \
		--out $(VIEWS_WORK)/compare 2>&1 | tee $(VIEWS_WORK)/compare.log
