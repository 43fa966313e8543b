# RELEASES
# Each release's layout is rebuilt from its commit and must come out byte for byte as
# signed off. The layout scripts that this checkout keeps for a release's stages replace
# the commit's own copies, so the SHA-256 check holds them to the release too. The
# sub-make starts from an empty environment, keeping only those variables of
# RELEASE_ENVIRONMENT that are set, and gets none of this make's variables but its
# arguments, so that the release builds as it did whatever a later flow exports.
RELEASE_THREADS = 8
RELEASE_ROOT := $(abspath $(or $(BUILD),build))
RELEASE_ENVIRONMENT = PATH HOME LANG TMPDIR PYENV_ROOT FLOW_HOME
release_environment = $(foreach name,$(RELEASE_ENVIRONMENT),$${$(name)+"$(name)=$$$(name)"})

# The stamps and checked files of the given releases, which a sub-make must leave as they
# are.
release_stamps = $(foreach release,$(1),$(addprefix $(RELEASE_$(release)_DIR)/,commit.txt scripts.sha final.def.sha256))

# $(1) is the release, with its COMMIT, the SHA256 of its final DEF, the SCRIPTS taken from
# this checkout, the ARGUMENTS of its sub-make and the files of earlier releases GIVEN to it.
define release_rules
RELEASE_$(1)_DIR := $(RELEASE_ROOT)/release-$(1)
RELEASE_$(1)_SOURCE := $$(RELEASE_$(1)_DIR)/source
RELEASE_$(1)_LAYOUT := $$(RELEASE_$(1)_SOURCE)/build/layout
RELEASE_$(1)_CHECKED := $$(RELEASE_$(1)_DIR)/final.def.sha256

.PHONY: release-$(1)
release-$(1): $$(RELEASE_$(1)_CHECKED)

$$(RELEASE_$(1)_DIR)/commit.txt: FORCE
	@mkdir -p $$(@D)
	@echo '$$(RELEASE_$(1)_COMMIT) $$(RELEASE_$(1)_SHA256)' > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$$(RELEASE_$(1)_DIR)/scripts.sha: STAMP_FILES = $$(RELEASE_$(1)_SCRIPTS)
$$(RELEASE_$(1)_DIR)/scripts.sha: STAMP_WORDS = $$(RELEASE_$(1)_ARGUMENTS)

$$(RELEASE_$(1)_CHECKED): $$(RELEASE_$(1)_DIR)/commit.txt $$(RELEASE_$(1)_DIR)/scripts.sha
	@rm -f $$@
	@git cat-file -e '$$(RELEASE_$(1)_COMMIT)^{commit}' 2>/dev/null || { \
		echo "release $(1): commit $$(RELEASE_$(1)_COMMIT) is not in this checkout's history;" \
			"clone the repository with its full history to rebuild release $(1)" >&2; exit 1; }
	@if [ "$$$$(cat $$(RELEASE_$(1)_SOURCE)/.release_commit 2>/dev/null)" != '$$(RELEASE_$(1)_COMMIT)' ]; then \
		rm -rf $$(RELEASE_$(1)_SOURCE) && mkdir -p $$(RELEASE_$(1)_SOURCE) \
		&& git archive $$(RELEASE_$(1)_COMMIT) | tar -x -C $$(RELEASE_$(1)_SOURCE) \
		&& echo '$$(RELEASE_$(1)_COMMIT)' > $$(RELEASE_$(1)_SOURCE)/.release_commit || exit 1; \
	fi
	@for file in $$(RELEASE_$(1)_SCRIPTS); do cp -p $$$$file $$(RELEASE_$(1)_SOURCE)/$$$$file || exit 1; done
	@echo "release $(1): building the layout of $$(RELEASE_$(1)_COMMIT) in $$(RELEASE_$(1)_SOURCE)"
	@touch $$(RELEASE_$(1)_DIR)/make.start
	@cd $$(RELEASE_$(1)_SOURCE) && env -i $$(release_environment) \
		$$(MAKE) final THREADS=$$(RELEASE_THREADS) $$(RELEASE_$(1)_ARGUMENTS) > $$(RELEASE_$(1)_DIR)/make.log 2>&1; \
	status=$$$$?; \
	[ $$$$status -eq 0 ] || tail -n 30 $$(RELEASE_$(1)_DIR)/make.log >&2; \
	for file in $$(RELEASE_$(1)_GIVEN); do \
		if [ ! -f $$$$file ] || [ $$$$file -nt $$(RELEASE_$(1)_DIR)/make.start ]; then \
			echo "release $(1): the sub-make remade or removed $$$$file, which it must take as given" >&2; status=1; \
		fi; \
	done; \
	[ $$$$status -eq 0 ] || { echo "release $(1): build failed" >&2; exit 1; }
	@sum=$$$$(sha256sum < $$(RELEASE_$(1)_LAYOUT)/final.def | cut -d ' ' -f 1); \
	if [ "$$$$sum" != '$$(RELEASE_$(1)_SHA256)' ]; then \
		echo "release $(1): final DEF SHA-256 $$$$sum, not $$(RELEASE_$(1)_SHA256)" >&2; exit 1; \
	fi; \
	echo "$$$$sum  final.def" > $$@
	@echo "release $(1): final DEF SHA-256 $$(RELEASE_$(1)_SHA256) as released"

$$(addprefix $$(RELEASE_$(1)_LAYOUT)/,6_final.odb final.def final.gds scan_chains.txt slice_map.txt): \
	$$(RELEASE_$(1)_CHECKED)
endef

# RELEASE 1.0
# The full implementation. Its post-route repair (flow/eco.tcl of that commit) is the one
# stage that runs from the commit's own copy: this checkout's flow/eco.tcl is the repair
# of the functional ECO.
RELEASE_1.0_COMMIT = ffb41d26c544ae16835916d25f1ea8425f33b3cb
RELEASE_1.0_SHA256 = 5ac9d539fca4e540f6d205f8ec4e6c84c60d0c9ebbac0a7b85b2ef8d17cfb98d
RELEASE_1.0_SCRIPTS = $(addprefix flow/,setup.tcl steps.tcl kit.tcl sram_drivers.tcl floorplan.tcl pdn.tcl \
  scan.tcl slice.tcl place.tcl report.tcl cts.tcl route.tcl final.tcl)
RELEASE_1.0_ARGUMENTS =
$(eval $(call release_rules,1.0))

# RELEASE 1.1
# The functional ECO of the detection threshold on release 1.0. Its flow would rebuild
# release 1.0 by running git in its own folder, which holds no repository, so the sub-make
# is handed the release 1.0 checked above.
RELEASE_1.1_SCRIPTS = $(addprefix flow/,setup.tcl steps.tcl kit.tcl sram_drivers.tcl flat_netlist.tcl \
  patch.tcl spares.tcl eco.tcl final.tcl) scripts/eco_partners.py scripts/eco_patch.py \
  tools/eco.mk tools/equiv_change.yaml.in tools/tools.mk
RELEASE_1.1_COMMIT = 50b4a26b2d1c9a84ad2cbc81ddab61c9e4dac0fc
RELEASE_1.1_SHA256 = 948da7e088235c7453e2be3de31ca154f57657dcbfd0fd338ba7d07f634bb8ff
RELEASE_1.1_ARGUMENTS = RELEASE_DIR=$(RELEASE_1.0_DIR)
RELEASE_1.1_GIVEN = $(call release_stamps,1.0)
$(eval $(call release_rules,1.1))
$(RELEASE_1.1_CHECKED): $(RELEASE_1.0_CHECKED)

# RELEASE 1.2
# The metal-only patch of the no-operation packets on release 1.1. The commit's flow takes
# releases 1.0 and 1.1 from RELEASE_ROOT, so it is handed the two checked above. Its own
# release rules then find their stamps as they are, since every script of the lists of
# releases 1.0 and 1.1 is copied in too, and rebuild neither.
RELEASE_1.2_COMMIT = eb468f9780e8ea4da5677b3ce2ad4d58a1ee30aa
RELEASE_1.2_SHA256 = 5b75ca7ed8508a0b156c9df62f4c5823a6fd4d2f59b5b348de6e4b525f78903f
RELEASE_1.2_SCRIPTS = $(sort $(RELEASE_1.0_SCRIPTS) $(RELEASE_1.1_SCRIPTS) \
  $(addprefix flow/,metal.tcl gds.py picture.tcl paths.tcl) \
  $(addprefix scripts/,check_slices.py check_floorplan.py check_spares.py check_clock_tree.py clock_arrivals.tcl \
    compare_masks.py))
RELEASE_1.2_ARGUMENTS = RELEASE_ROOT=$(RELEASE_ROOT)
RELEASE_1.2_GIVEN = $(call release_stamps,1.0 1.1)
$(eval $(call release_rules,1.2))
$(RELEASE_1.2_CHECKED): $(RELEASE_1.1_CHECKED)
