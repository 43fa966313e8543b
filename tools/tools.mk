SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# A new release of a tool reruns the stages that it builds.
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# SYNTHESIS
# The script reads rtl/files.f and constraints/func.sdc from the repository's root. The netlist is removed first,
# so that a failed run leaves none from older sources behind.
$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@rm -f $@
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(LANES) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYNTH_DIR)/synth.log >&2; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

# ECO REPAIR
# Options of laypnr's repair_timing for the ECO stage. -skip_cell_moves keeps standing cells
# where they are, so that only the nets of changed cells are routed again. -hold_missed_only
# pads only the ends that miss the hold margin: the full repair also pads ends that meet it,
# and on a routed layout with 9 failing ends it added 869 buffers where this added 24.
ECO_SETUP_OPTIONS = -skip_cell_moves
ECO_HOLD_OPTIONS = -skip_cell_moves -hold_missed_only

# HAND-OFF MODELS
# Sourced by the model step of flow/views.tcl before the timing model is written: it has
# laypnr time the inputs of a gate one by one, as the sign-off does (see model_timing.tcl).
MODEL_HOOK = tools/model_timing.tcl

include tools/sim.mk
include tools/equiv.mk
