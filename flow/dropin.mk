# RELEASE 1.2 MODELS
# Release 1.2's SS and FF models are written again from its layout in the same sessions as
# the hand-off's, with release 1.2's own functional constraints. DROPIN_LAYOUT and DROPIN_SDC
# can name another copy of its layout and constraints.
DROPIN_SOURCE ?= $(RELEASE_ROOT)/release-1.2/source
DROPIN_LAYOUT ?= $(DROPIN_SOURCE)/build/layout
DROPIN_SDC ?= $(DROPIN_SOURCE)/constraints/func.sdc
DROPIN_MODELS := $(RELEASE_ROOT)/release-1.2/models
DROPIN_ALLOW ?=

# The stamp waits for the layout, since the release's build also writes its constraints.
$(DROPIN_MODELS)/views.sha: STAMP_FILES = flow/views.tcl flow/kit.tcl $(MODEL_HOOK) $(DROPIN_SDC)
$(DROPIN_MODELS)/views.sha: STAMP_WORDS = $(abspath $(DROPIN_LAYOUT))
$(DROPIN_MODELS)/views.sha: $(DROPIN_LAYOUT)/final.def $(DROPIN_LAYOUT)/6_final.odb

$(DROPIN_MODELS)/%: HANDOFF_LOGS = $(DROPIN_MODELS)/logs
$(DROPIN_MODELS)/%: export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
$(DROPIN_MODELS)/%: export RESULTS_DIR = $(abspath $(DROPIN_LAYOUT))
$(DROPIN_MODELS)/%: export HANDOFF_DIR = $(DROPIN_MODELS)
$(DROPIN_MODELS)/%: export VIEW_THREADS = $(THREADS)

$(DROPIN_MODELS)/acq_engine.spef: export VIEW_STEP = parasitics
$(DROPIN_MODELS)/acq_engine.spef: $(DROPIN_LAYOUT)/final.def $(DROPIN_MODELS)/views.sha
	$(call run_view,parasitics,$(OPENROAD) -no_init)

$(DROPIN_MODELS)/model_func.sdc: $(DROPIN_MODELS)/views.sha
	grep -v 'set_driving_cell' $(DROPIN_SDC) > $@

$(DROPIN_MODELS)/acq_engine_ss.lib: export VIEW_CORNER = SS
$(DROPIN_MODELS)/acq_engine_ff.lib: export VIEW_CORNER = FF
$(DROPIN_MODELS)/acq_engine_%.lib: export VIEW_STEP = model
$(DROPIN_MODELS)/acq_engine_%.lib: export VIEW_SDC = $(DROPIN_MODELS)/model_func.sdc
$(DROPIN_MODELS)/acq_engine_%.lib: export VIEW_HOOK = $(abspath $(MODEL_HOOK))
$(DROPIN_MODELS)/acq_engine_%.lib: $(DROPIN_LAYOUT)/6_final.odb $(DROPIN_MODELS)/acq_engine.spef \
  $(DROPIN_MODELS)/model_func.sdc $(DROPIN_MODELS)/views.sha
	$(call run_view,model_$*)

# DROP-IN CHECKS
# The current run is held to release 1.2 by the sign-off's clock arrival and static drop and
# by its models, arc by arc. The target reads the last sign-off and hand-off as they stand
# and builds neither, so both must be run first. DROPIN_ALLOW names arcs that may be worse.
DROPIN_VIEWS ?= $(HANDOFF)

.PHONY: release-1.2-models dropin
release-1.2-models: $(DROPIN_MODELS)/acq_engine_ss.lib $(DROPIN_MODELS)/acq_engine_ff.lib

dropin: release-1.2-models
	@status=0; \
	$(PYTHON) scripts/check_dropin.py $(dir $(SIGNOFF_REPORT)) || status=1; \
	for corner in ss ff; do \
		echo "models at $$corner: release 1.2 against $(DROPIN_VIEWS)"; \
		$(PYTHON) scripts/compare_models.py $(DROPIN_MODELS)/acq_engine_$$corner.lib \
			$(DROPIN_VIEWS)/acq_engine_$$corner.lib $(if $(DROPIN_ALLOW),--allow $(DROPIN_ALLOW)) || status=1; \
	done; \
	exit $$status
