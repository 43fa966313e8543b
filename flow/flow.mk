NETLIST ?= build/synth/acq_engine.v
LAYOUT_DIR ?= $(or $(BUILD),build)/layout
FUNC_SDC ?= constraints/func.sdc
OPENROAD ?= openroad
PYTHON ?= python3

LAYOUT := $(abspath $(LAYOUT_DIR))
LAYOUT_LOGS := $(LAYOUT)/logs

# SETTINGS BY STAGE
# The outline follows from the netlist's area, grown by the scan twins, the hold buffers,
# the tree and repair, at this utilization and this aspect (height over width).
CORE_UTILIZATION = 62
CORE_ASPECT_RATIO = 0.625
CORE_MARGIN = 2.16
LANE_CHANNEL_MIN = 33.5
BAND_CHANNEL_MIN = 10.8
CHANNEL_DENSITY = 0.4
HOLD_CELLS = 5000
HOLD_BUFFER = BUFx2_ASAP7_75t_L
REPAIR_GROWTH = 0.10
MACRO_HALO_X = 1.08
MACRO_HALO_Y = 0.54
TAP_DISTANCE = 25

# Straps repeat at these pitches (um), and the drop estimate feeds the M9 straps at bumps
# of this pitch and size.
PDN_M5_PITCH = 5.4
PDN_M6M7_PITCH = 5.4
PDN_MESH_PITCH = 10.8
IR_BUMP_PITCH = 50
IR_BUMP_SIZE = 16

# Placement and repair
PLACE_DENSITY = 0.60
SLEW_MARGIN = 10
CAP_MARGIN = 10
SETUP_MARGIN = 0

FLOORPLAN_SETTINGS = CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN LANE_CHANNEL_MIN \
  BAND_CHANNEL_MIN CHANNEL_DENSITY HOLD_CELLS HOLD_BUFFER REPAIR_GROWTH MACRO_HALO_X MACRO_HALO_Y TAP_DISTANCE
PDN_SETTINGS = PDN_M5_PITCH PDN_M6M7_PITCH PDN_MESH_PITCH
PLACE_SETTINGS = PLACE_DENSITY SLEW_MARGIN CAP_MARGIN SETUP_MARGIN
REPORT_SETTINGS = IR_BUMP_PITCH IR_BUMP_SIZE
LAYOUT_SETTINGS = $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(PLACE_SETTINGS) $(REPORT_SETTINGS)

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

$(LAYOUT)/1_floorplan.sha: $(NETLIST)
$(LAYOUT)/1_floorplan.sha: STAMP_FILES = $(NETLIST) $(FUNC_SDC) flow/setup.tcl flow/floorplan.tcl
$(LAYOUT)/1_floorplan.sha: STAMP_WORDS = $(call stamp_words,$(FLOORPLAN_SETTINGS))
$(LAYOUT)/2_pdn.sha: $(LAYOUT)/1_floorplan.sha
$(LAYOUT)/2_pdn.sha: STAMP_FILES = $(LAYOUT)/1_floorplan.sha flow/pdn.tcl
$(LAYOUT)/2_pdn.sha: STAMP_WORDS = $(call stamp_words,$(PDN_SETTINGS))
$(LAYOUT)/3_1_scan_swap.sha: $(LAYOUT)/2_pdn.sha
$(LAYOUT)/3_1_scan_swap.sha: STAMP_FILES = $(LAYOUT)/2_pdn.sha flow/scan.tcl
$(LAYOUT)/3_1_scan_swap.sha: STAMP_WORDS =
$(LAYOUT)/3_2_slice.sha: $(LAYOUT)/3_1_scan_swap.sha
$(LAYOUT)/3_2_slice.sha: STAMP_FILES = $(LAYOUT)/3_1_scan_swap.sha flow/slice.tcl
$(LAYOUT)/3_2_slice.sha: STAMP_WORDS = $(call stamp_words,MACRO_HALO_X)
$(LAYOUT)/3_3_global.sha: $(LAYOUT)/3_2_slice.sha
$(LAYOUT)/3_3_global.sha: STAMP_FILES = $(LAYOUT)/3_2_slice.sha flow/place.tcl
$(LAYOUT)/3_3_global.sha: STAMP_WORDS = $(call stamp_words,PLACE_DENSITY)
$(LAYOUT)/3_4_scan_stitch.sha: $(LAYOUT)/3_3_global.sha
$(LAYOUT)/3_4_scan_stitch.sha: STAMP_FILES = $(LAYOUT)/3_3_global.sha flow/scan.tcl
$(LAYOUT)/3_4_scan_stitch.sha: STAMP_WORDS =
$(LAYOUT)/3_5_place.sha: $(LAYOUT)/3_4_scan_stitch.sha
$(LAYOUT)/3_5_place.sha: STAMP_FILES = $(LAYOUT)/3_4_scan_stitch.sha flow/place.tcl
$(LAYOUT)/3_5_place.sha: STAMP_WORDS = $(call stamp_words,$(PLACE_SETTINGS))
$(LAYOUT)/3_report.sha: $(LAYOUT)/3_5_place.sha
$(LAYOUT)/3_report.sha: STAMP_FILES = $(LAYOUT)/3_5_place.sha flow/report.tcl
$(LAYOUT)/3_report.sha: STAMP_WORDS = $(call stamp_words,$(REPORT_SETTINGS))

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

$(LAYOUT)/1_floorplan.odb: $(LAYOUT)/1_floorplan.sha
	$(call run_stage,flow/floorplan.tcl)
$(LAYOUT)/2_pdn.odb: $(LAYOUT)/2_pdn.sha $(LAYOUT)/1_floorplan.odb
	$(call run_stage,flow/pdn.tcl)
$(LAYOUT)/3_1_scan_swap.odb: export SCAN_STEP = swap
$(LAYOUT)/3_1_scan_swap.odb: $(LAYOUT)/3_1_scan_swap.sha $(LAYOUT)/2_pdn.odb
	$(call run_stage,flow/scan.tcl)
$(LAYOUT)/3_2_slice.odb: $(LAYOUT)/3_2_slice.sha $(LAYOUT)/3_1_scan_swap.odb
	$(call run_stage,flow/slice.tcl)
$(LAYOUT)/3_3_global.odb: export PLACE_STEP = global
$(LAYOUT)/3_3_global.odb: $(LAYOUT)/3_3_global.sha $(LAYOUT)/3_2_slice.odb
	$(call run_stage,flow/place.tcl)
$(LAYOUT)/3_4_scan_stitch.odb: export SCAN_STEP = stitch
$(LAYOUT)/3_4_scan_stitch.odb: $(LAYOUT)/3_4_scan_stitch.sha $(LAYOUT)/3_3_global.odb
	$(call run_stage,flow/scan.tcl)
$(LAYOUT)/3_5_place.odb: export PLACE_STEP = detail
$(LAYOUT)/3_5_place.odb: $(LAYOUT)/3_5_place.sha $(LAYOUT)/3_4_scan_stitch.odb
	$(call run_stage,flow/place.tcl)
$(LAYOUT)/reports/3_timing.rpt: $(LAYOUT)/3_report.sha $(LAYOUT)/3_5_place.odb
	$(call run_stage,flow/report.tcl)
	@cat $@ $(LAYOUT)/reports/3_utilization.rpt
	@tail -n 2 $(LAYOUT)/reports/3_power.rpt

# The placed DEF is written with the database, and the slice map and chain list with
# their stages.
$(LAYOUT)/3_place.def: $(LAYOUT)/3_5_place.odb
$(LAYOUT)/slice_map.txt: $(LAYOUT)/3_2_slice.odb
$(LAYOUT)/scan_chains.txt: $(LAYOUT)/3_4_scan_stitch.odb

# PICTURE
# The router's database is its own, so the picture is drawn from the DEF.
$(LAYOUT)/reports/3_place.png: $(LAYOUT)/3_place.def flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE=$@ PICTURE_DEF=$< QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_LOGS)/3_picture.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_LOGS)/3_picture.log >&2; exit 1; }

# CHECKS
$(LAYOUT)/3_checks.log: $(LAYOUT)/3_place.def $(LAYOUT)/slice_map.txt $(LAYOUT)/scan_chains.txt \
		scripts/check_slices.py scripts/check_floorplan.py flow/flow.mk
	@{ $(PYTHON) scripts/check_slices.py $(LAYOUT)/3_place.def $(LAYOUT)/slice_map.txt \
		&& $(PYTHON) scripts/check_floorplan.py $(LAYOUT)/3_place.def \
			--chains $(LAYOUT)/scan_chains.txt $(foreach name,$(LAYOUT_SETTINGS),--set $(name)=$($(name))) ; \
	} > $@.new 2>&1 || { cat $@.new >&2; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# TARGETS
# The placement brings its report, picture and checks with it.
STAGES += floorplan place
.PHONY: floorplan pdn slice place place_report place_picture place_checks
floorplan: $(LAYOUT)/1_floorplan.odb
pdn: $(LAYOUT)/2_pdn.odb
slice: $(LAYOUT)/3_2_slice.odb
place: $(LAYOUT)/3_5_place.odb place_report place_picture place_checks
place_report: $(LAYOUT)/reports/3_timing.rpt
place_picture: $(LAYOUT)/reports/3_place.png
place_checks: $(LAYOUT)/3_checks.log

clean::
	rm -rf $(LAYOUT)
