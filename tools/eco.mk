# FUNCTIONAL ECO: THE PATCH
# The router writes the synthesized netlists of release 1.0 and of the present RTL flat.
# eqcheck then compares the two register by register, the release's given a partner for
# each new register (scripts/eco_partners.py): the points that differ are the registers
# whose cones scripts/eco_patch.py copies into the patch. With a change the job ends
# with exit 2 and "points-left"; any other end, a point left undecided or a list cut
# short fails here.
ECO_EQUIV_DIR = $(ECO_DIR)/equiv
ECO_LEFS = $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
  fakeram7_64x256 fakeram7_256x256,--lef $(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)

define eco_flatten
	@env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR) \
		SDC_FILE=$(abspath $(FUNC_SDC)) DESIGN_NAME=acq_engine SYNTH_NETLIST=$(abspath $(1)) \
		FLAT_NETLIST=$(2) $(PNR) -exit flow/flat_netlist.tcl > $(2).log 2>&1 \
		|| { tail -n 20 $(2).log >&2; exit 1; }
endef

$(ECO_DIR)/inputs.sha: $(NETLIST) $(RELEASE_CHECKED)
$(ECO_DIR)/inputs.sha: STAMP_FILES = $(NETLIST) $(RELEASE_NETLIST) flow/setup.tcl flow/flat_netlist.tcl \
  scripts/eco_partners.py scripts/eco_patch.py tools/eco.mk tools/equiv_change.yaml.in
$(ECO_DIR)/inputs.sha: STAMP_WORDS = $(SYNTH_VERSION)

$(ECO_PATCH) $(ECO_DIR)/patch.rpt &: $(ECO_DIR)/inputs.sha
	@rm -f $(ECO_PATCH)
	@rm -rf $(ECO_EQUIV_DIR)
	@mkdir -p $(ECO_EQUIV_DIR)/inputs
	$(call eco_flatten,$(RELEASE_NETLIST),$(ECO_DIR)/start_flat.v)
	$(call eco_flatten,$(NETLIST),$(ECO_DIR)/new_flat.v)
	@$(PYTHON) scripts/eco_partners.py $(ECO_DIR)/start_flat.v $(ECO_DIR)/new_flat.v \
		--out $(ECO_EQUIV_DIR)/inputs/start.v
	@cp $(ECO_DIR)/new_flat.v $(ECO_EQUIV_DIR)/inputs/new.v
	@sed -e "s|@TOP@|$(EQUIV_TOP)|g" -e "s|@LIBERTY@|$(equiv_liberty_list)|" -e "s|@THREADS@|$(THREADS)|" \
		-e "s|@WALL@|$(EQUIV_WALL)|" tools/equiv_change.yaml.in > $(ECO_EQUIV_DIR)/change.yaml
	@cd "$$(realpath $(ECO_EQUIV_DIR))" && timeout $$(( $(EQUIV_WALL) + 300 )) $(EQUIV) --config change.yaml \
		> change.out 2>&1; status=$$?; \
	grep -h 'Verdict:' change.out | sed 's/^.*\] //'; \
	$(PYTHON) -c 'import json, re, sys; \
		report = json.load(open("change.json")); \
		verdict = open("change.out").read(); \
		counts = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", verdict); \
		failing = report.get("diagnosis", {}).get("failing", []); \
		ok = '"$$status"' == 2 and "points-left" in verdict and counts is not None \
			and int(counts.group(2)) == 0 and int(counts.group(1)) == len(failing) > 0; \
		ok or sys.exit("eco: the comparison of the netlists ended without a full list of differences"); \
		open("changed.txt", "w").write("".join(point["candidate"] + "\n" for point in failing)); \
		print("eco: %d register inputs differ" % len(failing))'
	@$(PYTHON) scripts/eco_patch.py $(ECO_DIR)/new_flat.v --changed $(ECO_EQUIV_DIR)/changed.txt \
		--old-registers $(ECO_DIR)/start_flat.v $(ECO_LEFS) --patch $(ECO_PATCH).new --report $(ECO_DIR)/patch.rpt \
		> /dev/null
	@mv $(ECO_PATCH).new $(ECO_PATCH)
	@head -n 2 $(ECO_DIR)/patch.rpt
