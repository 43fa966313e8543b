NETLIST ?= build/synth/acq_engine.v
LAYOUT_DIR ?= $(or $(BUILD),build)/layout
FUNC_SDC ?= constraints/func.sdc
OPENROAD ?= openroad
PYTHON ?= python3

LAYOUT := $(abspath $(LAYOUT_DIR))
LAYOUT_LOGS := $(LAYOUT)/logs

# SETTINGS BY STAGE
# Floorplan
# The outline, the macro places, the pin spans (um) and the power grid are release 1.2's,
# which the chip expects of a drop-in. The stage fails when the macros and the netlist's
# cells, grown by the scan twins, the hold buffers, the tree and repair, would fill more
# than CORE_UTILIZATION percent of the core.
DIE_AREA = 0 0 372.384 235.44
CORE_AREA = 2.16 2.16 370.224 233.28
CORE_UTILIZATION = 62
LANE_PITCH = 122.688
LANE_CHANNEL_MIN = 33.5
# The stacked banks stand 0.48 um apart (ten M4 tracks). The upper bank's lowest pin is
# 0.048 um above its edge, and a wire onto it needs 0.072 um from the lower bank's M4
# obstruction, which abutting banks cannot give.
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

# Clock tree. The builder is tried with each skew bound (ps) and root cell in turn, until
# the latest register is clocked within the aim (ps, placement estimate, late derate).
# Clock gates are copied for clusters of at most CTS_GATE_FANOUT registers within
# CTS_GATE_SPAN um (x plus y), each copy driving its cluster itself or through one buffer
# (CTS_GATE_LEAF = buffer, release 1.0's). SRAMs are
# aimed CTS_SRAM_LEAD ps before their drivers, but no earlier than CTS_SRAM_WINDOW ps
# before the latest register, on the routed tree; on the placement estimate the aim is
# CTS_SRAM_ROUTE_SHIFT ps later. Their gates tap the tree within CTS_SRAM_REACH um, counting
# CTS_SRAM_WIRE_DELAY ps/um, or up to CTS_SRAM_FEED_REACH um through a feed buffer
# (CTS_SRAM_FEED_DELAY ps and CTS_SRAM_FEED_WIRE_DELAY ps/um), and CTS_SRAM_PATH_DELAY ps
# for the gate and buffer; they are tapped again where they miss the aim by over
# CTS_SRAM_TOLERANCE ps.
CTS_WIRE_LAYER = M5
CTS_TRIALS = 30:BUFx24_ASAP7_75t_SL 30:BUFx16f_ASAP7_75t_SL 25:BUFx24_ASAP7_75t_SL \
  25:BUFx16f_ASAP7_75t_SL 20:BUFx24_ASAP7_75t_SL 20:BUFx16f_ASAP7_75t_SL
CTS_LATEST_AIM = 355
# Each copy is an ICGx4 that drives its cluster without a leaf buffer (CTS_GATE_LEAF), which
# took 5.3 mW off the workload's clock power on release 1.0's placement. The trunk clocks
# every gate copy in every cycle, whatever its enable, so clusters are larger than release
# 1.0's 16 registers within 10 um, and the mean register arrival stays that of release 1.2.
CTS_GATE_LEAF = none
CTS_GATE_CELL = ICGx4_ASAP7_75t_SL
CTS_GATE_FANOUT = 20
CTS_GATE_SPAN = 12
CTS_GATE_BUFFER = BUFx6f_ASAP7_75t_SL
CTS_SRAM_BUFFER = BUFx12f_ASAP7_75t_SL
CTS_SRAM_LEAD = 35
CTS_SRAM_WINDOW = 40
# The tap constants were measured again on trees without leaf buffers (run r24): the feed
# buffer's delay is 25 ps, not 15, and routing left the SRAMs 12 ps further ahead of their
# drivers than the estimate. A feed of 108 um landed 38 ps earlier than its estimate, past
# the reach over which the feed constants were measured, so feeds stop at 100 um. Without
# leaf buffers the registers spread over about 36 ps, so the SRAMs keep within 40 ps of the
# latest register rather than 52, to hold the 60 ps window.
CTS_SRAM_ROUTE_SHIFT = 12
CTS_SRAM_REACH = 40
CTS_SRAM_FEED_REACH = 100
CTS_SRAM_WIRE_DELAY = 0.25
CTS_SRAM_FEED_DELAY = 25
CTS_SRAM_FEED_WIRE_DELAY = 0.14
CTS_SRAM_PATH_DELAY = 54
CTS_SRAM_TOLERANCE = 6
HOLD_MARGIN = 5

# Spare cells
# Clusters of this mix (cell:count) and flavour, with their tie cells, are placed after the
# tree on a grid of candidate sites of this pitch (um) until every register has a cluster
# within the reach (um). The check allows SPARE_BOUND um from a register to the nearest
# spare cell.
SPARE_CELLS = INVx2:6 BUFx2:4 NAND2x1:5 NOR2x1:5 AOI21x1:3 OAI21x1:3 AOI22x1:2 OAI22x1:2 AO22x1:4 SDFHx1:4
SPARE_TIES = TIEHIx1 TIELOx1
SPARE_VT = R
SPARE_REACH = 40
SPARE_PITCH = 10.8
SPARE_BOUND = 50
SPARE_CHECK_OPTIONS = --cells '$(SPARE_CELLS)' --vt $(SPARE_VT) --reach $(SPARE_BOUND)

# Routing
ROUTE_LAYER_ADJUSTMENT = 0.25

# Power recovery
# Cells on paths with slack take a slower Vt after the post-route repair. No path at SS is
# spent below RECOVER_SETUP_MARGIN ps of setup, and one under it keeps its slack, since the
# router's own extraction, which the final timing report uses, read spent paths over 20 ps
# slower than OpenROAD's (run r24). Hold stays at HOLD_MARGIN ps at SS and FF, and slew and load
# within SLEW_MARGIN and CAP_MARGIN percent of their limits, or at the repaired layout's own
# figures where those are worse. The SLVT share must end at RECOVER_SLVT_SHARE percent or
# less. RECOVER_ACTIVITY may name a sign-off activity file for the report's power at TT;
# empty gives the default activity, and the choice of cells does not depend on it.
RECOVER_SETUP_MARGIN = 40
RECOVER_SLVT_SHARE = 25
RECOVER_ACTIVITY =

# Scan enable
# scan_en switches in the shift mode, so its port drives one buffer, which drives the
# port's former loads: the scan enables beside the pin and the roots of scan_en's tree.
SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R

FLOORPLAN_SETTINGS = DIE_AREA CORE_AREA CORE_UTILIZATION LANE_PITCH LANE_CHANNEL_MIN BANK_Y BAND_STORE_X \
  CLOCK_PIN_X RESET_PIN_Y STREAM_PIN_SPAN SCAN_PIN_SPAN HOLD_CELLS HOLD_BUFFER REPAIR_GROWTH \
  MACRO_HALO_X MACRO_HALO_Y TAP_DISTANCE
PDN_SETTINGS = PDN_M5_PITCH PDN_M6M7_PITCH PDN_MESH_PITCH
PLACE_SETTINGS = PLACE_DENSITY SLEW_MARGIN CAP_MARGIN SETUP_MARGIN
REPORT_SETTINGS = IR_BUMP_PITCH IR_BUMP_SIZE
CTS_SETTINGS = CTS_WIRE_LAYER CTS_TRIALS \
  CTS_LATEST_AIM CTS_GATE_LEAF CTS_GATE_CELL CTS_GATE_FANOUT CTS_GATE_SPAN CTS_GATE_BUFFER CTS_SRAM_BUFFER CTS_SRAM_LEAD CTS_SRAM_WINDOW CTS_SRAM_ROUTE_SHIFT \
  CTS_SRAM_REACH CTS_SRAM_FEED_REACH CTS_SRAM_WIRE_DELAY CTS_SRAM_FEED_DELAY CTS_SRAM_FEED_WIRE_DELAY CTS_SRAM_PATH_DELAY CTS_SRAM_TOLERANCE HOLD_MARGIN SLEW_MARGIN CAP_MARGIN SETUP_MARGIN MACRO_HALO_X
ROUTE_SETTINGS = ROUTE_LAYER_ADJUSTMENT HOLD_MARGIN SLEW_MARGIN CAP_MARGIN SETUP_MARGIN
SPARE_SETTINGS = SPARE_CELLS SPARE_TIES SPARE_VT SPARE_REACH SPARE_PITCH
ECO_SETTINGS = HOLD_MARGIN SLEW_MARGIN CAP_MARGIN SETUP_MARGIN
RECOVER_SETTINGS = RECOVER_SETUP_MARGIN RECOVER_SLVT_SHARE HOLD_MARGIN SLEW_MARGIN CAP_MARGIN
LAYOUT_SETTINGS = $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(PLACE_SETTINGS) $(REPORT_SETTINGS) \
  $(CTS_SETTINGS) $(SPARE_SETTINGS) $(ROUTE_SETTINGS)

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
$(LAYOUT)/3_picture.sha $(LAYOUT)/6_picture.sha: STAMP_FILES = flow/picture.tcl flow/kit.tcl
$(LAYOUT)/3_checks.sha: STAMP_FILES = scripts/check_slices.py scripts/check_floorplan.py
$(LAYOUT)/3_checks.sha: STAMP_WORDS = $(call stamp_words,$(LAYOUT_SETTINGS))
$(LAYOUT)/4_checks.sha $(LAYOUT)/5_checks.sha $(LAYOUT)/5_1_checks.sha: STAMP_FILES = scripts/check_slices.py
$(LAYOUT)/6_checks.sha: STAMP_FILES = scripts/check_slices.py scripts/check_floorplan.py scripts/check_spares.py
$(LAYOUT)/6_checks.sha: STAMP_WORDS = $(call stamp_words,$(LAYOUT_SETTINGS) SPARE_BOUND)
$(LAYOUT)/4_clock.sha $(LAYOUT)/6_clock.sha: STAMP_FILES = scripts/check_clock_tree.py scripts/clock_arrivals.tcl \
  flow/kit.tcl flow/sram_drivers.tcl constraints/func.sdc constraints/shift.sdc
$(LAYOUT)/4_clock.sha: STAMP_WORDS = $(call stamp_words,CTS_WIRE_LAYER)
$(LAYOUT)/6_gds.sha: STAMP_FILES = flow/gds.py
$(LAYOUT)/3_picture.sha $(LAYOUT)/6_picture.sha $(LAYOUT)/4_checks.sha $(LAYOUT)/5_checks.sha \
  $(LAYOUT)/5_1_checks.sha $(LAYOUT)/6_clock.sha $(LAYOUT)/6_gds.sha: STAMP_WORDS =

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
$(LAYOUT)/3_report.sha: STAMP_FILES = $(LAYOUT)/3_5_place.sha flow/report.tcl flow/steps.tcl
$(LAYOUT)/3_report.sha: STAMP_WORDS = $(call stamp_words,$(REPORT_SETTINGS))
$(LAYOUT)/4_cts.sha: $(LAYOUT)/3_5_place.sha
$(LAYOUT)/4_cts.sha: STAMP_FILES = $(LAYOUT)/3_5_place.sha flow/setup.tcl flow/cts.tcl flow/sram_drivers.tcl
$(LAYOUT)/4_cts.sha: STAMP_WORDS = $(call stamp_words,$(CTS_SETTINGS))
$(LAYOUT)/4_1_spares.sha: $(LAYOUT)/4_cts.sha
$(LAYOUT)/4_1_spares.sha: STAMP_FILES = $(LAYOUT)/4_cts.sha flow/setup.tcl flow/spare_cells.tcl flow/spares.tcl
$(LAYOUT)/4_1_spares.sha: STAMP_WORDS = $(call stamp_words,$(SPARE_SETTINGS))
$(LAYOUT)/5_route.sha: $(LAYOUT)/4_1_spares.sha
$(LAYOUT)/5_route.sha: STAMP_FILES = $(LAYOUT)/4_1_spares.sha flow/route.tcl flow/steps.tcl
$(LAYOUT)/5_route.sha: STAMP_WORDS = $(call stamp_words,$(ROUTE_SETTINGS))
$(LAYOUT)/5_1_eco.sha: $(LAYOUT)/5_route.sha
$(LAYOUT)/5_1_eco.sha: STAMP_FILES = $(LAYOUT)/5_route.sha flow/repair.tcl flow/steps.tcl
$(LAYOUT)/5_1_eco.sha: STAMP_WORDS = $(call stamp_words,$(ECO_SETTINGS) ECO_SETUP_OPTIONS ECO_HOLD_OPTIONS)
$(LAYOUT)/5_3_recover.sha: $(LAYOUT)/5_1_eco.sha
$(LAYOUT)/5_3_recover.sha: STAMP_FILES = $(LAYOUT)/5_1_eco.sha $(FUNC_SDC) flow/setup.tcl flow/kit.tcl \
  flow/extract.tcl flow/recover.tcl flow/power.tcl $(RECOVER_ACTIVITY)
$(LAYOUT)/5_3_recover.sha: STAMP_WORDS = $(call stamp_words,$(RECOVER_SETTINGS) RECOVER_ACTIVITY)
$(LAYOUT)/5_4_scan_hold.sha: $(LAYOUT)/5_3_recover.sha
$(LAYOUT)/5_4_scan_hold.sha: STAMP_FILES = $(LAYOUT)/5_3_recover.sha $(FUNC_SDC) flow/repair.tcl flow/steps.tcl
$(LAYOUT)/5_4_scan_hold.sha: STAMP_WORDS = $(call stamp_words,HOLD_MARGIN ECO_HOLD_OPTIONS SCAN_PORT_BUFFER)
$(LAYOUT)/6_final.sha: $(LAYOUT)/5_4_scan_hold.sha
$(LAYOUT)/6_final.sha: STAMP_FILES = $(LAYOUT)/5_4_scan_hold.sha flow/final.tcl flow/steps.tcl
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
$(LAYOUT)/reports/3_place.png: $(LAYOUT)/3_place.def $(LAYOUT)/3_picture.sha
	@mkdir -p $(@D)
	PICTURE=$@ PICTURE_DEF=$< QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_LOGS)/3_picture.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_LOGS)/3_picture.log >&2; exit 1; }

# CHECKS
$(LAYOUT)/3_checks.log: $(LAYOUT)/3_place.def $(LAYOUT)/slice_map.txt $(LAYOUT)/scan_chains.txt \
		$(LAYOUT)/3_checks.sha
	@{ $(PYTHON) scripts/check_slices.py $(LAYOUT)/3_place.def $(LAYOUT)/slice_map.txt \
		&& $(PYTHON) scripts/check_floorplan.py $(LAYOUT)/3_place.def \
			--chains $(LAYOUT)/scan_chains.txt $(foreach name,$(LAYOUT_SETTINGS),--set '$(name)=$($(name))') ; \
	} > $@.new 2>&1 || { cat $@.new >&2; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(LAYOUT)/4_cts.odb: $(LAYOUT)/4_cts.sha $(LAYOUT)/3_5_place.odb
	$(call run_stage,flow/cts.tcl)
$(LAYOUT)/4_1_spares.odb: private export SPARE_LOCK = 0
$(LAYOUT)/4_1_spares.odb: $(LAYOUT)/4_1_spares.sha $(LAYOUT)/4_cts.odb
	$(call run_stage,flow/spare_cells.tcl)
$(LAYOUT)/5_route.odb: private export ROUTE_INPUT = 4_1_spares.odb
$(LAYOUT)/5_route.odb: $(LAYOUT)/5_route.sha $(LAYOUT)/4_1_spares.odb
	$(call run_stage,flow/route.tcl)
$(LAYOUT)/5_1_eco.odb: export ECO_SETUP_OPTIONS := $(ECO_SETUP_OPTIONS)
$(LAYOUT)/5_1_eco.odb: export ECO_HOLD_OPTIONS := $(ECO_HOLD_OPTIONS)
$(LAYOUT)/5_1_eco.odb: $(LAYOUT)/5_1_eco.sha $(LAYOUT)/5_route.odb
	$(call run_stage,flow/repair.tcl)
	@head -n 1 $(LAYOUT)/reports/5_1_eco.rpt
# The recovery is timed on OpenROAD's extraction of the repaired DEF, as the sign-off times.
$(LAYOUT)/5_3_recover_start.spef: private export EXTRACT_DEF = $(LAYOUT)/5_1_eco.def
$(LAYOUT)/5_3_recover_start.spef: private export EXTRACT_SPEF = $(LAYOUT)/5_3_recover_start.spef
$(LAYOUT)/5_3_recover_start.spef: private export THREADS := $(THREADS)
$(LAYOUT)/5_3_recover_start.spef: $(LAYOUT)/5_3_recover.sha $(LAYOUT)/5_1_eco.def
	@mkdir -p $(LAYOUT_LOGS)
	@rm -f $@
	$(OPENROAD) -no_init -exit flow/extract.tcl > $(LAYOUT_LOGS)/5_3_extract.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_LOGS)/5_3_extract.log >&2; rm -f $@; exit 1; }
$(LAYOUT)/5_3_recover.odb: private export RECOVER_INPUT = 5_1_eco.odb
$(LAYOUT)/5_3_recover.odb: private export RECOVER_SPEF = $(LAYOUT)/5_3_recover_start.spef
$(LAYOUT)/5_3_recover.odb: private export RECOVER_SETUP_MARGIN := $(RECOVER_SETUP_MARGIN)
$(LAYOUT)/5_3_recover.odb: private export RECOVER_SLVT_SHARE := $(RECOVER_SLVT_SHARE)
$(LAYOUT)/5_3_recover.odb: private export RECOVER_ACTIVITY := $(if $(RECOVER_ACTIVITY),$(abspath $(RECOVER_ACTIVITY)))
$(LAYOUT)/5_3_recover.odb: private export THREADS := $(THREADS)
$(LAYOUT)/5_3_recover.odb: $(LAYOUT)/5_3_recover.sha $(LAYOUT)/5_1_eco.odb $(LAYOUT)/5_3_recover_start.spef
	$(call run_stage,flow/recover.tcl)
	@head -n 2 $(LAYOUT)/reports/5_3_recover.rpt
$(LAYOUT)/reports/5_3_recover.rpt $(LAYOUT)/reports/5_3_power.rpt: $(LAYOUT)/5_3_recover.odb
# The shift mode times scan_en, whose hold is repaired on the recovered layout, on its paths
# alone (the functional paths were repaired after routing and the recovery held them).
# The recovery changes no wire, so the post-route repair's router report holds for its
# layout.
$(LAYOUT)/5_4_scan_hold.odb: private export REPAIR_INPUT = 5_3_recover.odb
$(LAYOUT)/5_4_scan_hold.odb: private export REPAIR_STAGE = 5_4_scan_hold
$(LAYOUT)/5_4_scan_hold.odb: private export REPAIR_DRC = 5_1_eco_drc.rpt
$(LAYOUT)/5_4_scan_hold.odb: private export REPAIR_STEPS = hold
$(LAYOUT)/5_4_scan_hold.odb: private export REPAIR_SCAN_ENABLE = 1
$(LAYOUT)/5_4_scan_hold.odb: private export ECO_HOLD_OPTIONS := $(ECO_HOLD_OPTIONS)
$(LAYOUT)/5_4_scan_hold.odb: private export REPAIR_PORT_BUFFER = $(SCAN_PORT_BUFFER)
$(LAYOUT)/5_4_scan_hold.odb: $(LAYOUT)/5_4_scan_hold.sha $(LAYOUT)/5_3_recover.odb
	$(call run_stage,flow/repair.tcl)
	@head -n 1 $(LAYOUT)/reports/5_4_scan_hold.rpt
$(LAYOUT)/6_final.odb: private export FINAL_INPUT = 5_4_scan_hold.odb
$(LAYOUT)/6_final.odb: $(LAYOUT)/6_final.sha $(LAYOUT)/5_4_scan_hold.odb
	$(call run_stage,flow/final.tcl)

# The DEF files, the netlists and the reports come with their stage's database.
$(LAYOUT)/4_cts.def: $(LAYOUT)/4_cts.odb
$(LAYOUT)/5_route.def $(LAYOUT)/reports/5_route_drc.rpt: $(LAYOUT)/5_route.odb
$(LAYOUT)/5_1_eco.def $(LAYOUT)/reports/5_1_eco_drc.rpt $(LAYOUT)/reports/5_1_eco.rpt: $(LAYOUT)/5_1_eco.odb
$(LAYOUT)/final.def $(LAYOUT)/final.v $(LAYOUT)/reports/6_timing.rpt: $(LAYOUT)/6_final.odb

# CLOCK TREE CHECKS
# The tree is measured on the DEF at both corners in both modes, with placement estimates
# after the tree and with the router's own extraction after routing. OpenROAD's extraction
# of the routed DEF gives no wire capacitance to the nets with a non-default rule, which
# are the upper levels of the tree, so the routed tree is timed from the SPEF instead.
# A report stays in the logs folder, and is copied to reports/ only when every limit holds.
CLOCK_MODES = --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc
$(LAYOUT)/reports/4_clock.rpt: $(LAYOUT)/4_cts.def $(LAYOUT)/4_clock.sha
	@mkdir -p $(@D)
	@rm -f $@
	@$(PYTHON) scripts/check_clock_tree.py $< $(CLOCK_MODES) --clock-layer $(CTS_WIRE_LAYER) \
		--out $(LAYOUT_LOGS)/4_clock > $(LAYOUT_LOGS)/4_clock.rpt 2>&1; status=$$?; \
		cat $(LAYOUT_LOGS)/4_clock.rpt; test $$status -eq 0 && cp $(LAYOUT_LOGS)/4_clock.rpt $@
$(LAYOUT)/final.spef: $(LAYOUT)/6_final.odb
$(LAYOUT)/reports/6_clock.rpt: $(LAYOUT)/final.def $(LAYOUT)/final.spef $(LAYOUT)/6_clock.sha
	@mkdir -p $(@D)
	@rm -f $@
	@$(PYTHON) scripts/check_clock_tree.py $< $(CLOCK_MODES) --parasitics $(LAYOUT)/final.spef \
		--out $(LAYOUT_LOGS)/6_clock > $(LAYOUT_LOGS)/6_clock.rpt 2>&1; status=$$?; \
		cat $(LAYOUT_LOGS)/6_clock.rpt; test $$status -eq 0 && cp $(LAYOUT_LOGS)/6_clock.rpt $@

# Slice registers after the tree and after routing.
$(LAYOUT)/4_checks.log: $(LAYOUT)/4_cts.def $(LAYOUT)/slice_map.txt $(LAYOUT)/4_checks.sha
	@$(PYTHON) scripts/check_slices.py $< $(LAYOUT)/slice_map.txt > $@.new 2>&1 \
		|| { cat $@.new >&2; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# ROUTE CHECKS
# The router's own count of violations must be zero, and the slices must stay put.
$(LAYOUT)/5_checks.log: $(LAYOUT)/5_route.def $(LAYOUT)/reports/5_route_drc.rpt $(LAYOUT)/slice_map.txt \
		$(LAYOUT)/5_checks.sha
	@{ $(PYTHON) scripts/check_slices.py $< $(LAYOUT)/slice_map.txt \
		&& count=$$(grep -c '^violation type' $(LAYOUT)/reports/5_route_drc.rpt); \
		echo "router violations: $$count"; test "$$count" -eq 0; \
	} > $@.new 2>&1 || { cat $@.new >&2; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# The same after the ECO, which leaves the routed DEF as it was when it changes nothing.
$(LAYOUT)/5_1_checks.log: $(LAYOUT)/5_1_eco.def $(LAYOUT)/reports/5_1_eco_drc.rpt $(LAYOUT)/5_route.def \
		$(LAYOUT)/slice_map.txt $(LAYOUT)/5_1_checks.sha
	@{ if cmp -s $< $(LAYOUT)/5_route.def; then echo "ECO DEF is the routed DEF"; \
		else $(PYTHON) scripts/check_slices.py $< $(LAYOUT)/slice_map.txt; fi \
		&& count=$$(grep -c '^violation type' $(LAYOUT)/reports/5_1_eco_drc.rpt); \
		echo "router violations after the ECO: $$count"; test "$$count" -eq 0; \
	} > $@.new 2>&1 || { cat $@.new >&2; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# FINAL CHECKS
# The final layout is held to the slices, the floorplan, the chain list and the spare
# cells: every register within reach of one, each with its ties.
$(LAYOUT)/6_checks.log: $(LAYOUT)/final.def $(LAYOUT)/slice_map.txt $(LAYOUT)/scan_chains.txt \
		$(LAYOUT)/6_checks.sha
	@{ $(PYTHON) scripts/check_slices.py $< $(LAYOUT)/slice_map.txt \
		&& $(PYTHON) scripts/check_floorplan.py $< --chains $(LAYOUT)/scan_chains.txt \
			$(foreach name,$(FLOORPLAN_SETTINGS),--set '$(name)=$($(name))') \
		&& $(PYTHON) scripts/check_spares.py $< $(SPARE_CHECK_OPTIONS) ; \
	} > $@.new 2>&1 || { cat $@.new >&2; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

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
$(LAYOUT)/6_paths.sha: STAMP_WORDS = SCAN_ENABLE_TIMED=1
$(LAYOUT)/reports/6_paths.rpt: export SHIFT_SDC = $(abspath constraints/shift.sdc)
$(LAYOUT)/reports/6_paths.rpt: export SCAN_ENABLE_TIMED = 1
$(LAYOUT)/reports/6_paths.rpt: export THREADS := $(THREADS)
$(LAYOUT)/reports/6_paths.rpt: $(LAYOUT)/6_paths.sha $(LAYOUT)/6_final.odb
	$(call run_stage,flow/paths.tcl)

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

# Each later stage brings its checks. A failed check stops the target, not the next stage,
# which depends on the database alone.
STAGES += cts spares route eco recover final
.PHONY: cts cts_checks cts_clock spares route route_checks eco eco_checks recover scan_hold final final_checks final_gds \
  final_picture final_clock paths
cts: $(LAYOUT)/4_cts.odb cts_checks cts_clock
cts_checks: $(LAYOUT)/4_checks.log
cts_clock: $(LAYOUT)/reports/4_clock.rpt
spares: $(LAYOUT)/4_1_spares.odb
route: $(LAYOUT)/5_route.odb route_checks
route_checks: $(LAYOUT)/5_checks.log
eco: $(LAYOUT)/5_1_eco.odb eco_checks
recover: $(LAYOUT)/5_3_recover.odb
scan_hold: $(LAYOUT)/5_4_scan_hold.odb
eco_checks: $(LAYOUT)/5_1_checks.log
final: $(LAYOUT)/6_final.odb place_checks route_checks eco_checks final_checks final_gds final_picture final_clock \
  paths
final_checks: $(LAYOUT)/6_checks.log
final_gds: $(LAYOUT)/final.gds
final_picture: $(LAYOUT)/reports/final.png
final_clock: $(LAYOUT)/reports/6_clock.rpt
paths: $(LAYOUT)/reports/6_paths.rpt

clean::
	rm -rf $(LAYOUT)
