NETLIST ?= build/synth/acq_engine.v
LAYOUT_DIR ?= $(or $(BUILD),build)/layout
FUNC_SDC ?= constraints/func.sdc
OPENROAD ?= openroad
PYTHON ?= python3

LAYOUT := $(abspath $(LAYOUT_DIR))
LAYOUT_LOGS := $(LAYOUT)/logs

# SETTINGS BY STAGE
# Floorplan
# The release 1.0 floorplan, which the ECO keeps. The floorplan check holds the final
# layout to these figures.
DIE_AREA = 0 0 372.384 235.44
CORE_AREA = 2.16 2.16 370.224 233.28
CORE_UTILIZATION = 62
LANE_PITCH = 122.688
LANE_CHANNEL_MIN = 33.5
BANK_Y = 64.8 149.28
BAND_STORE_X = 40.005 84.055 209.669
CLOCK_PIN_X = 3.16
RESET_PIN_Y = 3.16
STREAM_PIN_SPAN = 6.16 60.8
SCAN_PIN_SPAN = 12.16 366.224
HOLD_CELLS = 5000
HOLD_BUFFER = BUFx2_ASAP7_75t_L
REPAIR_GROWTH = 0.10
MACRO_HALO_X = 1.08
MACRO_HALO_Y = 0.54
TAP_DISTANCE = 25

# Metal patch
# The gate-level patch of release 1.2, built from the spare cells of release 1.1.
METAL_PATCH = eco/no_operation.patch

# Spare cells
# Release 1.1 placed clusters of this mix (cell:count) and flavour, with their tie cells,
# on a grid of candidate sites of this pitch (um) until every register had a cluster
# within the reach (um). The check allows SPARE_BOUND um from a register to the nearest
# unused spare cell.
SPARE_CELLS = INVx2:6 BUFx2:4 NAND2x1:5 NOR2x1:5 AOI21x1:3 OAI21x1:3 AOI22x1:2 OAI22x1:2 AO22x1:4 SDFHx1:4
SPARE_TIES = TIEHIx1 TIELOx1
SPARE_VT = R
SPARE_REACH = 40
SPARE_PITCH = 10.8
SPARE_BOUND = 50
SPARE_SETTINGS = SPARE_CELLS SPARE_TIES SPARE_VT SPARE_REACH SPARE_PITCH
SPARE_CHECK_OPTIONS = --cells '$(SPARE_CELLS)' --vt $(SPARE_VT) --reach $(SPARE_BOUND)

FLOORPLAN_SETTINGS = DIE_AREA CORE_AREA CORE_UTILIZATION LANE_PITCH LANE_CHANNEL_MIN BANK_Y BAND_STORE_X \
  CLOCK_PIN_X RESET_PIN_Y STREAM_PIN_SPAN SCAN_PIN_SPAN HOLD_CELLS HOLD_BUFFER REPAIR_GROWTH \
  MACRO_HALO_X MACRO_HALO_Y TAP_DISTANCE
LAYOUT_SETTINGS = $(FLOORPLAN_SETTINGS) $(SPARE_SETTINGS)

# ENVIRONMENT OF THE STAGES
$(LAYOUT)/%: export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
$(LAYOUT)/%: export RESULTS_DIR = $(LAYOUT)
$(LAYOUT)/%: export REPORTS_DIR = $(LAYOUT)/reports
$(LAYOUT)/%: export SYNTH_NETLIST = $(abspath $(NETLIST))
$(LAYOUT)/%: export SDC_FILE = $(abspath $(FUNC_SDC))
$(LAYOUT)/%: export DESIGN_NAME = acq_engine
$(foreach name,$(LAYOUT_SETTINGS),$(eval $$(LAYOUT)/%: export $(name) := $$($(name))))

# STAMPS
# A stage's stamp covers what the stage reads, which is the stamp of the stage before, its
# scripts and its settings, so make redoes a stage only when one of them changes. The
# stamps use the top Makefile's rule for %.sha. Every stamp sets both of its variables,
# since a target's variables pass on to its prerequisites.
stamp_words = $(foreach name,$(1),$(name)=$($(name)))

# The checks, the GDS and the pictures are stamped on their scripts in the same way.
$(LAYOUT)/6_picture.sha: STAMP_FILES = flow/picture.tcl flow/kit.tcl
$(LAYOUT)/6_checks.sha: STAMP_FILES = scripts/check_slices.py scripts/check_floorplan.py scripts/check_spares.py
$(LAYOUT)/6_checks.sha: STAMP_WORDS = $(call stamp_words,$(LAYOUT_SETTINGS) SPARE_BOUND)
$(LAYOUT)/6_clock.sha: STAMP_FILES = scripts/check_clock_tree.py scripts/clock_arrivals.tcl \
  flow/kit.tcl flow/sram_drivers.tcl constraints/func.sdc constraints/shift.sdc
$(LAYOUT)/6_gds.sha: STAMP_FILES = flow/gds.py
$(LAYOUT)/6_picture.sha $(LAYOUT)/6_clock.sha $(LAYOUT)/6_gds.sha: STAMP_WORDS =

# METAL-ONLY ECO
# Release 1.2 is the release 1.1 layout with the patch made in metal on its spare cells.
# Every cell keeps its master and place, fill included, and the chain list and the slice
# map are the start's. A miss of the patch's paths stops the stage unless the sign-off's
# pending list carries the slack check.
START_LAYOUT := $(RELEASE_1.1_LAYOUT)
METAL_MISS_LISTED := $(if $(shell grep -s '^acq_engine:slack' signoff/pending),1,0)

$(LAYOUT)/5_2_metal.sha: $(RELEASE_1.1_CHECKED)
$(LAYOUT)/5_2_metal.sha: STAMP_FILES = $(RELEASE_1.1_CHECKED) $(METAL_PATCH) flow/setup.tcl flow/steps.tcl \
  flow/metal.tcl
$(LAYOUT)/5_2_metal.sha: STAMP_WORDS = $(call stamp_words,METAL_PATCH METAL_MISS_LISTED)
$(LAYOUT)/6_final.sha: $(LAYOUT)/5_2_metal.sha
$(LAYOUT)/6_final.sha: STAMP_FILES = $(LAYOUT)/5_2_metal.sha flow/final.tcl flow/steps.tcl
$(LAYOUT)/6_final.sha: STAMP_WORDS =

# STAGES
# Each stage runs one script in the router and leaves a database, or none if it fails.
define run_stage
	@mkdir -p $(LAYOUT_LOGS)
	@rm -f $@
	@start=$$(date +%s); \
	$(PNR) -exit $(1) > $(LAYOUT_LOGS)/$(notdir $(basename $@)).log 2>&1 \
		|| { tail -n 30 $(LAYOUT_LOGS)/$(notdir $(basename $@)).log >&2; rm -f $@; exit 1; }; \
	echo "layout: $(notdir $(basename $@)) in $$(( $$(date +%s) - start )) s"
endef

$(LAYOUT)/5_2_metal.odb: private export METAL_START = $(START_LAYOUT)/6_final.odb
$(LAYOUT)/5_2_metal.odb: private export METAL_PATCH := $(abspath $(METAL_PATCH))
$(LAYOUT)/5_2_metal.odb: private export METAL_MISS_LISTED := $(METAL_MISS_LISTED)
$(LAYOUT)/5_2_metal.odb: $(LAYOUT)/5_2_metal.sha $(START_LAYOUT)/6_final.odb
	$(call run_stage,flow/metal.tcl)
	@head -n 3 $(LAYOUT)/reports/5_2_metal.rpt
$(LAYOUT)/6_final.odb: private export FINAL_INPUT = 5_2_metal.odb
$(LAYOUT)/6_final.odb: $(LAYOUT)/6_final.sha $(LAYOUT)/5_2_metal.odb
	$(call run_stage,flow/final.tcl)

# The DEF files, the netlists and the reports come with their stage's database, and the
# chain list and the slice map with the start.
$(LAYOUT)/5_2_metal.def $(LAYOUT)/reports/5_2_metal.rpt $(LAYOUT)/reports/5_2_metal_drc.rpt: $(LAYOUT)/5_2_metal.odb
$(LAYOUT)/final.def $(LAYOUT)/final.v $(LAYOUT)/reports/6_timing.rpt: $(LAYOUT)/6_final.odb
$(LAYOUT)/slice_map.txt $(LAYOUT)/scan_chains.txt: $(LAYOUT)/%: $(START_LAYOUT)/%
	@mkdir -p $(@D)
	cp $< $@

# CLOCK TREE CHECK
# The tree is measured on the final DEF at both corners in both modes, timed from the
# SPEF, since OpenROAD's extraction of the routed DEF gives no wire capacitance to the
# nets with a non-default rule. A report stays in the logs folder, and is copied to
# reports/ only when every limit holds.
CLOCK_MODES = --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc
$(LAYOUT)/final.spef: $(LAYOUT)/6_final.odb
$(LAYOUT)/reports/6_clock.rpt: $(LAYOUT)/final.def $(LAYOUT)/final.spef $(LAYOUT)/6_clock.sha
	@mkdir -p $(@D)
	@rm -f $@
	@$(PYTHON) scripts/check_clock_tree.py $< $(CLOCK_MODES) --parasitics $(LAYOUT)/final.spef \
		--out $(LAYOUT_LOGS)/6_clock > $(LAYOUT_LOGS)/6_clock.rpt 2>&1; status=$$?; \
		cat $(LAYOUT_LOGS)/6_clock.rpt; test $$status -eq 0 && cp $(LAYOUT_LOGS)/6_clock.rpt $@

# CHECKS
# The final layout is held to the slices, the floorplan and the start's chain list, and
# to the spare cells: those that the patch took are wired whole, and the unused ones keep
# their ties and their reach to every register.
$(LAYOUT)/6_checks.log: $(LAYOUT)/final.def $(LAYOUT)/slice_map.txt $(LAYOUT)/scan_chains.txt \
		$(LAYOUT)/6_checks.sha
	@{ $(PYTHON) scripts/check_slices.py $< $(LAYOUT)/slice_map.txt \
		&& $(PYTHON) scripts/check_floorplan.py $< --chains $(LAYOUT)/scan_chains.txt \
			$(foreach name,$(FLOORPLAN_SETTINGS),--set '$(name)=$($(name))') \
		&& $(PYTHON) scripts/check_spares.py $< $(SPARE_CHECK_OPTIONS) ; \
	} > $@.new 2>&1 || { cat $@.new >&2; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# MASKS
# Only metal and via layers may differ from the release 1.1 GDS.
$(LAYOUT)/6_masks.sha: STAMP_FILES = scripts/compare_masks.py
$(LAYOUT)/6_masks.sha: STAMP_WORDS =
$(LAYOUT)/reports/6_masks.rpt: $(START_LAYOUT)/final.gds $(LAYOUT)/final.gds $(LAYOUT)/6_masks.sha
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	@rm -f $@
	@$(PYTHON) scripts/compare_masks.py $(START_LAYOUT)/final.gds $(LAYOUT)/final.gds --threads $(THREADS) \
		> $(LAYOUT_LOGS)/6_masks.rpt 2>&1; status=$$?; \
		cat $(LAYOUT_LOGS)/6_masks.rpt; test $$status -eq 0 && cp $(LAYOUT_LOGS)/6_masks.rpt $@

# GDS AND PICTURE
# The merge runs in KLayout from the final DEF, and the picture in OpenROAD, since the
# router's database is its own.
KLAYOUT ?= klayout
$(LAYOUT)/final.gds: $(LAYOUT)/final.def $(LAYOUT)/6_gds.sha
	@mkdir -p $(LAYOUT_LOGS)
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@.new \
		-rd platform=$(FLOW_HOME)/platforms/asap7 > $(LAYOUT_LOGS)/6_gds.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_LOGS)/6_gds.log >&2; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 1 $(LAYOUT_LOGS)/6_gds.log
$(LAYOUT)/reports/final.png: $(LAYOUT)/final.def $(LAYOUT)/6_picture.sha
	@mkdir -p $(@D)
	PICTURE=$@ PICTURE_DEF=$< QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_LOGS)/6_picture.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_LOGS)/6_picture.log >&2; exit 1; }

# PATH GROUPS
# Worst slack of each path group after routing, in both modes, on the router's extraction.
$(LAYOUT)/6_paths.sha: $(LAYOUT)/6_final.sha
$(LAYOUT)/6_paths.sha: STAMP_FILES = $(LAYOUT)/6_final.sha flow/paths.tcl flow/setup.tcl $(FUNC_SDC) constraints/shift.sdc
$(LAYOUT)/6_paths.sha: STAMP_WORDS =
$(LAYOUT)/reports/6_paths.rpt: export SHIFT_SDC = $(abspath constraints/shift.sdc)
$(LAYOUT)/reports/6_paths.rpt: export THREADS := $(THREADS)
$(LAYOUT)/reports/6_paths.rpt: $(LAYOUT)/6_paths.sha $(LAYOUT)/6_final.odb
	$(call run_stage,flow/paths.tcl)

# TARGETS
# Each stage brings its checks. A failed check stops the target, not the next stage,
# which depends on the database alone.
STAGES += metal final
.PHONY: metal final final_checks final_gds final_masks final_picture final_clock paths
metal: $(LAYOUT)/5_2_metal.odb
final: $(LAYOUT)/6_final.odb final_checks final_gds final_masks final_picture final_clock paths
final_checks: $(LAYOUT)/6_checks.log
final_gds: $(LAYOUT)/final.gds
final_masks: $(LAYOUT)/reports/6_masks.rpt
final_picture: $(LAYOUT)/reports/final.png
final_clock: $(LAYOUT)/reports/6_clock.rpt
paths: $(LAYOUT)/reports/6_paths.rpt

clean::
	rm -rf $(LAYOUT)
