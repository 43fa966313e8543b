BUILD := build
LANES ?= 3
THREADS ?= 4

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/acq_engine.v

# Stages that 'make' builds by default. The layout's make include adds its own.
STAGES := synth
LAYOUT_STAGES := floorplan place cts spares route eco recover final

.DEFAULT_GOAL := all
.PHONY: all synth clean FORCE $(LAYOUT_STAGES)

# SYNTHESIS INPUTS
HASH := \#
rtl_list := $(shell sed -e 's@//.*@@' -e 's@$(HASH).*@@' rtl/files.f 2>/dev/null)
rtl_sources := $(foreach file,$(filter-out +%,$(rtl_list)),$(or $(wildcard $(file)),$(wildcard rtl/$(file)),$(file)))
SYNTH_INPUTS := $(sort rtl/files.f $(rtl_sources) $(wildcard rtl/*.svh) constraints/func.sdc tools/synth.tcl)

include tools/tools.mk
include flow/release.mk
-include flow/flow.mk
include flow/handoff.mk
include flow/dropin.mk

# CONTENT STAMPS
# A stage depends on a stamp of its inputs rather than on their dates. The stamp is rewritten, and so becomes newer
# than the stage, only when the hashes of STAMP_FILES or the words in STAMP_WORDS change. A missing input fails here.
%.sha: FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(STAMP_WORDS)'; sha256sum $(STAMP_FILES); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SYNTH_DIR)/inputs.sha: STAMP_FILES = $(SYNTH_INPUTS)
$(SYNTH_DIR)/inputs.sha: STAMP_WORDS = LANES=$(LANES) $(SYNTH_VERSION)

# TARGETS
all: $(STAGES)

synth: $(NETLIST)

$(filter-out $(STAGES),$(LAYOUT_STAGES)):
	@echo "make $@: the layout flow does not provide this stage yet" >&2
	@exit 1

clean::
	rm -rf $(SYNTH_DIR)

# README PICTURE
# doc/layout.png is committed; this rule makes it again from the newest layout picture.
README_PICTURE ?= $(BUILD)/layout/reports/final.png

.PHONY: readme-picture
readme-picture: $(README_PICTURE)
	convert $< -resize 640x -colors 32 doc/layout.png

# SIGN-OFF
# The sign-off command judges the final layout; our own scripts cover the targets it does not measure.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, the figures that its record check holds a run to.
FINAL_DEF := $(BUILD)/layout/final.def
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=

.PHONY: signoff own-checks
# The frozen check starts from the rebuilt release 1.2 layout, and the drop-in figures are
# the sign-off's own, held to release 1.2's.
signoff: final $(NETLIST) $(RELEASE_1.2_CHECKED)
	@status=0; \
	signoff run signoff/acq_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(PYTHON) scripts/check_dropin.py $(dir $(SIGNOFF_REPORT)) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# make final already holds the routed layout to the slice placement and the clock
# tree over every clock pin, at each corner and mode.
own-checks: final four-state scan-shift window-clocks
	python3 scripts/check_vt_mix.py $(FINAL_DEF)
	python3 scripts/check_final_slack.py $(BUILD)/layout/reports/6_timing.rpt
