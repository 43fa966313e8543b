HANDOFF := $(abspath $(or $(BUILD),build))/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
SHIFT_SDC ?= constraints/shift.sdc
STA ?= sta
SIGNOFF_REPORT ?= $(or $(BUILD),build)/signoff/acq_engine/report.json

HANDOFF_VIEWS = $(addprefix $(HANDOFF)/acq_engine,.gds .lef _ss.lib _ff.lib .v _sim.v .spef _func.sdc _shift.sdc)

# STAMPS
# The views are stamped on the final stage and their scripts, and the read-back on the
# views' stamp, its scripts and the sign-off report.
$(HANDOFF)/views.sha: STAMP_FILES = $(LAYOUT)/6_final.sha flow/views.tcl flow/kit.tcl $(MODEL_HOOK) $(FUNC_SDC) \
  $(SHIFT_SDC)
$(HANDOFF)/views.sha: STAMP_WORDS =
$(HANDOFF)/readback.sha: STAMP_FILES = $(HANDOFF)/views.sha $(SIGNOFF_REPORT) scripts/check_handoff.py \
  scripts/handoff_timing.tcl scripts/handoff_layout.tcl flow/kit.tcl
$(HANDOFF)/readback.sha: STAMP_WORDS =

# SESSIONS
$(HANDOFF)/%: export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
$(HANDOFF)/%: export RESULTS_DIR = $(LAYOUT)
$(HANDOFF)/%: export HANDOFF_DIR = $(HANDOFF)
$(HANDOFF)/%: export VIEW_THREADS = $(THREADS)

define run_view
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $@
	@start=$$(date +%s); \
	$(or $(2),$(PNR)) -exit flow/views.tcl > $(HANDOFF_LOGS)/$(1).log 2>&1 \
		|| { tail -n 30 $(HANDOFF_LOGS)/$(1).log >&2; rm -f $@; exit 1; }; \
	test -s $@ || { echo "handoff: $(notdir $@) not written, see $(HANDOFF_LOGS)/$(1).log" >&2; exit 1; }; \
	echo "handoff: $(1) in $$(( $$(date +%s) - start )) s"
endef

# LAYOUT AND PARASITICS
$(HANDOFF)/acq_engine.gds: $(LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/acq_engine.spef: export VIEW_STEP = parasitics
$(HANDOFF)/acq_engine.spef: $(LAYOUT)/final.def $(HANDOFF)/views.sha
	$(call run_view,parasitics,$(OPENROAD) -no_init)

# NETLISTS
$(HANDOFF)/acq_engine.v $(HANDOFF)/acq_engine_sim.v: export VIEW_STEP = netlist
$(HANDOFF)/acq_engine.v $(HANDOFF)/acq_engine_sim.v &: $(LAYOUT)/6_final.odb $(HANDOFF)/views.sha
	$(call run_view,netlist)

# TIMING MODELS
# The models are written from the functional constraints without their set_driving_cell
# lines, with the router's timer set by MODEL_HOOK. The abstract comes with the SS model.
MODEL_SDC = $(HANDOFF_LOGS)/model_func.sdc
$(MODEL_SDC): $(FUNC_SDC) $(HANDOFF)/views.sha
	@mkdir -p $(@D)
	grep -v 'set_driving_cell' $< > $@
$(HANDOFF)/acq_engine_ss.lib: export VIEW_CORNER = SS
$(HANDOFF)/acq_engine_ff.lib: export VIEW_CORNER = FF
$(HANDOFF)/acq_engine_%.lib: export VIEW_STEP = model
$(HANDOFF)/acq_engine_%.lib: export VIEW_SDC = $(MODEL_SDC)
$(HANDOFF)/acq_engine_%.lib: export VIEW_HOOK = $(abspath $(MODEL_HOOK))
$(HANDOFF)/acq_engine_%.lib: $(LAYOUT)/6_final.odb $(HANDOFF)/acq_engine.spef $(MODEL_SDC) $(HANDOFF)/views.sha
	$(call run_view,model_$*)
$(HANDOFF)/acq_engine.lef: $(HANDOFF)/acq_engine_ss.lib
	@test -s $@ || { echo "handoff: $(notdir $@) not written by the SS model session" >&2; exit 1; }

# BOUNDARY CONSTRAINTS
$(HANDOFF)/acq_engine_func.sdc: export VIEW_MODE = func
$(HANDOFF)/acq_engine_shift.sdc: export VIEW_MODE = shift
$(HANDOFF)/acq_engine_func.sdc: export VIEW_SDC = $(abspath $(FUNC_SDC))
$(HANDOFF)/acq_engine_shift.sdc: export VIEW_SDC = $(abspath $(SHIFT_SDC))
$(HANDOFF)/acq_engine_%.sdc: export VIEW_STEP = constraints
$(HANDOFF)/acq_engine_%.sdc: $(LAYOUT)/6_final.odb $(HANDOFF)/acq_engine.spef $(HANDOFF)/views.sha
	$(call run_view,constraints_$*)

# READ-BACK
# Every view is read again in fresh sessions and held to the DEF and to the sign-off's
# figures in SIGNOFF_REPORT, which must exist.
$(HANDOFF)/readback.rpt: $(HANDOFF_VIEWS) $(LAYOUT)/final.def $(HANDOFF)/readback.sha
	@rm -f $@
	@$(PYTHON) scripts/check_handoff.py --views $(HANDOFF) --def $(LAYOUT)/final.def \
		--signoff-report $(SIGNOFF_REPORT) --platform $(FLOW_HOME)/platforms/asap7 \
		--sta $(STA) --openroad $(OPENROAD) --jobs $(THREADS) --work $(HANDOFF_LOGS)/readback \
		> $(HANDOFF_LOGS)/readback.rpt 2>&1; status=$$?; \
		cat $(HANDOFF_LOGS)/readback.rpt; test $$status -eq 0 && cp $(HANDOFF_LOGS)/readback.rpt $@

# TARGETS
.PHONY: views handoff
views: $(HANDOFF_VIEWS)
handoff: views $(HANDOFF)/readback.rpt

clean::
	rm -rf $(HANDOFF)
