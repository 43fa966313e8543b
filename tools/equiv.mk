EQUIV_DIR := $(BUILD)/equiv
EQUIV_TOP := acq_engine
EQUIV_WALL ?= 1200
LAYOUT_DIR ?= $(BUILD)/layout

# Outputs that the scan chains drive in the layout and the RTL ties to 0
EQUIV_SCAN_OUTPUTS := scan_out

# LIBRARIES
# The same files and order as the synthesis script, so that the reference reads the clock gate and SRAM cells alike.
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,LVT SLVT RVT, \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(EQUIV_LIB_DIR)/fakeram7_64x256.lib $(EQUIV_LIB_DIR)/fakeram7_256x256.lib

equiv_comma := ,
equiv_liberty_list = $(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(strip $(EQUIV_LIBERTY))))

# NETLIST COPIES
# Each scan output leaves the header of the top, and its declaration becomes a wire, so that the chains stay whole.
equiv_drop_ports = s{^(module\s+$(EQUIV_TOP)\s*\(.*?^endmodule\b)}{ $$top = $$1; \
  for $$port (qw($(EQUIV_SCAN_OUTPUTS))) { \
    $$top =~ s/,\s*$$port\b(?=\s*[,)])// or die "no port $$port in the header of $(EQUIV_TOP)\n"; \
    $$top =~ s/^(\s*)output\b([^;]*\b$$port\s*;)/$${1}wire$$2/m or die "no output $$port in $(EQUIV_TOP)\n"; \
  } $$top }mse

# JOBS
# $(1) is the job's name, and it runs in the folder $(3) if the shell test $(2) holds. eqcheck refuses a path through
# the link build, so it runs in the real folder. The outer time limit only catches a run that ignores its own budget.
define equiv_job
	@if $(2); then \
		sed -e "s|@TOP@|$(EQUIV_TOP)|g" -e "s|@LIBERTY@|$(equiv_liberty_list)|" \
			-e "s|@HINTS@|$$(realpath $(SYNTH_DIR)/stages)|" -e "s|@THREADS@|$(THREADS)|" \
			-e "s|@WALL@|$(EQUIV_WALL)|" tools/equiv_$(1).yaml.in > $(3)/$(1).yaml || exit 1; \
		cd "$$(realpath $(3))" || exit 1; \
		start=$$(date +%s); \
		timeout $$(( $(EQUIV_WALL) + 300 )) $(EQUIV) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
		echo "equiv $(1): exit $$status in $$(( $$(date +%s) - start )) s"; \
		grep -h 'Verdict:' $(1).out | sed 's/^.*\] //'; \
		python3 -c 'import json; r = json.load(open("$(1).json")); c = r["comparison"]; n = r["counted"]; \
			print("equiv $(1): %d of %d compare points compared (%d outputs, %d SRAM pins), stores %s" % \
			(c["compare_points_compared"], c["compare_points_comparable"], n["outputs_compared"], \
			n["box_pins_compared"], n["stores"])); g = r.get("registers"); \
			g and print("equiv $(1): registers paired %d, gate clones %d, without a partner %d and %d" % \
			(g["paired"], g["clones"], *g["unpaired"]))' || status=1; \
		if [ $$status -ne 0 ]; then \
			grep -v 'is at work' $(1).out | tail -n 30 >&2; \
			echo "equiv $(1): FAIL, see $(3)/$(1).out and $(3)/$(1).json" >&2; \
			exit 1; \
		fi; \
	fi
endef

# EQUIVALENCE
# The RTL is proved against the synthesized netlist, and that netlist against the layout's, register by register.
# The layout's netlist is EQUIV_NETLIST if given, else the newest in the layout folder. One that is older than the
# synthesized netlist may come from other sources, and then fails the second job.
.PHONY: equiv
equiv: $(NETLIST) tools/equiv_synthesis.yaml.in tools/equiv_layout.yaml.in
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/inputs
	@layout='$(EQUIV_NETLIST)'; \
	if [ -z "$$layout" ]; then \
		layout=$$(ls -t $(LAYOUT_DIR)/*.v 2>/dev/null | head -n 1); \
	fi; \
	if [ -n "$$layout" ]; then \
		test -s "$$layout" || { echo "equiv: no netlist at $$layout" >&2; exit 1; }; \
		echo "$$layout" > $(EQUIV_DIR)/layout_netlist; \
		echo "equiv: $$layout through $(NETLIST) to the RTL at LANES=$(LANES)"; \
		[ "$$layout" -nt $(NETLIST) ] || echo "equiv: note that $$layout is older than $(NETLIST)"; \
	else \
		echo "equiv: the layout has written no netlist, so $(NETLIST) alone to the RTL at LANES=$(LANES)"; \
	fi

	@$(SYNTH) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) -f rtl/files.f -G LANES=$(LANES) \
		$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --findings $(EQUIV_DIR)/inputs/$(EQUIV_TOP).ref.found \
		-o $(EQUIV_DIR)/inputs/$(EQUIV_TOP).ref.v > $(EQUIV_DIR)/reference.log 2>&1 \
		|| { tail -n 20 $(EQUIV_DIR)/reference.log >&2; exit 1; }
	@perl -0pe '$(equiv_drop_ports)' $(NETLIST) > $(EQUIV_DIR)/inputs/$(EQUIV_TOP).v
	$(call equiv_job,synthesis,true,$(EQUIV_DIR))

	@if [ -f $(EQUIV_DIR)/layout_netlist ]; then \
		perl -0pe '$(equiv_drop_ports)' "$$(cat $(EQUIV_DIR)/layout_netlist)" > $(EQUIV_DIR)/inputs/$(EQUIV_TOP).layout.v; \
	fi

# The chains read registers behind every clock gate and the reset synchronizer, which the control rule takes for new
# readers of clocks and crossings, so the layout job runs without it. The tree's copies of clock gates pair with their
# originals through cloned_gates.
	$(call equiv_job,layout,[ -f $(EQUIV_DIR)/layout_netlist ],$(EQUIV_DIR))

# RELEASE 1.2
# Release 1.2's netlist comes from the RTL and synthesis script of its own commit at this checkout's LANES. It is built
# again only when the stamp's commit, LANES or synthesis version changes.
EQUIV_RELEASE_COMMIT := eb468f9780e8ea4da5677b3ce2ad4d58a1ee30aa
EQUIV_RELEASE_BUILD := $(BUILD)/release-1.2-synth
EQUIV_RELEASE_NETLIST := $(EQUIV_RELEASE_BUILD)/source/build/synth/$(EQUIV_TOP).v
EQUIV_RELEASE_DIR := $(BUILD)/equiv-release
EQUIV_CANDIDATE ?= $(NETLIST)

$(EQUIV_RELEASE_BUILD)/release.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(EQUIV_RELEASE_COMMIT) LANES=$(LANES) $(SYNTH_VERSION)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(EQUIV_RELEASE_NETLIST): $(EQUIV_RELEASE_BUILD)/release.txt
	@rm -rf $(EQUIV_RELEASE_BUILD)/source $(EQUIV_RELEASE_BUILD)/source.tar
	@git cat-file -e '$(EQUIV_RELEASE_COMMIT)^{commit}' 2>/dev/null || { \
		echo "equiv release: commit $(EQUIV_RELEASE_COMMIT) of release 1.2 is not in this checkout's history;" \
			"clone the repository with its full history to compare with release 1.2" >&2; exit 1; }
	@mkdir -p $(EQUIV_RELEASE_BUILD)/source
	@git archive -o $(EQUIV_RELEASE_BUILD)/source.tar $(EQUIV_RELEASE_COMMIT) rtl constraints tools/synth.tcl
	@tar -xf $(EQUIV_RELEASE_BUILD)/source.tar -C $(EQUIV_RELEASE_BUILD)/source
	@echo "equiv release: synthesizing the RTL of release 1.2 ($(EQUIV_RELEASE_COMMIT)) at LANES=$(LANES)"
	@cd $(EQUIV_RELEASE_BUILD)/source && $(SYNTH) tools/synth.tcl build/synth $(LANES) $(THREADS) > ../synth.log 2>&1 \
		|| { tail -n 30 ../synth.log >&2; rm -f build/synth/$(EQUIV_TOP).v; exit 1; }

# Clock gates are read as enables, so that a group moved behind a new gate pairs with the same group in the release.
# The job runs without the control rule, which keeps the gates as registers paired one to one and so leaves a new gate
# without a partner.
.PHONY: equiv-release
equiv-release: $(EQUIV_CANDIDATE) $(EQUIV_RELEASE_NETLIST) tools/equiv_release.yaml.in
	@rm -rf $(EQUIV_RELEASE_DIR)
	@mkdir -p $(EQUIV_RELEASE_DIR)/inputs
	@echo "equiv release: $(EQUIV_CANDIDATE) against release 1.2 at LANES=$(LANES)"
	@perl -0pe '$(equiv_drop_ports)' $(EQUIV_RELEASE_NETLIST) > $(EQUIV_RELEASE_DIR)/inputs/$(EQUIV_TOP).release.v
	@perl -0pe '$(equiv_drop_ports)' $(EQUIV_CANDIDATE) > $(EQUIV_RELEASE_DIR)/inputs/$(EQUIV_TOP).v
	$(call equiv_job,release,true,$(EQUIV_RELEASE_DIR))

# MUTANT
# The patched copy is compared with the design at the outputs and SRAM pins from the same reset, registers free. The
# default patch, the beat register survivor, ends undecided (exit 2) and so fails.
EQUIV_MUTANT ?= tests/cases/mutants/beat_load.patch
EQUIV_MUTANT_DIR := $(BUILD)/equiv-mutant
EQUIV_MUTANT_SOURCE := $(EQUIV_MUTANT_DIR)/source

.PHONY: equiv-mutant
equiv-mutant: $(NETLIST) $(EQUIV_MUTANT) tools/equiv_mutant.yaml.in
	@rm -rf $(EQUIV_MUTANT_DIR)
	@mkdir -p $(EQUIV_MUTANT_SOURCE)/tools $(EQUIV_MUTANT_DIR)/inputs
	@cp -r rtl constraints $(EQUIV_MUTANT_SOURCE)/
	@cp tools/synth.tcl $(EQUIV_MUTANT_SOURCE)/tools/
	@patch --batch --quiet -p1 -d $(EQUIV_MUTANT_SOURCE) -i $(abspath $(EQUIV_MUTANT)) \
		|| { echo "equiv mutant: $(EQUIV_MUTANT) does not apply to rtl/" >&2; exit 1; }
	@echo "equiv mutant: synthesizing rtl/ with $(EQUIV_MUTANT) at LANES=$(LANES)"
	@cd $(EQUIV_MUTANT_SOURCE) && $(SYNTH) tools/synth.tcl build/synth $(LANES) $(THREADS) > ../synth.log 2>&1 \
		|| { tail -n 30 ../synth.log >&2; exit 1; }
	@perl -0pe '$(equiv_drop_ports)' $(NETLIST) > $(EQUIV_MUTANT_DIR)/inputs/$(EQUIV_TOP).v
	@perl -0pe '$(equiv_drop_ports)' $(EQUIV_MUTANT_SOURCE)/build/synth/$(EQUIV_TOP).v \
		> $(EQUIV_MUTANT_DIR)/inputs/$(EQUIV_TOP).mutant.v
	$(call equiv_job,mutant,true,$(EQUIV_MUTANT_DIR))

clean::
	rm -rf $(EQUIV_DIR) $(EQUIV_RELEASE_DIR) $(EQUIV_RELEASE_BUILD) $(EQUIV_MUTANT_DIR)
