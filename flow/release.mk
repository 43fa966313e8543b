# RELEASE 1.0
# Release 1.1 is a functional ECO on the release 1.0 layout, which is rebuilt here from the
# release commit's own files and must come out byte for byte as signed off.
RELEASE_COMMIT = ffb41d26c544ae16835916d25f1ea8425f33b3cb
RELEASE_DEF_SHA256 = 5ac9d539fca4e540f6d205f8ec4e6c84c60d0c9ebbac0a7b85b2ef8d17cfb98d
RELEASE_THREADS = 8

RELEASE_DIR := $(abspath $(or $(BUILD),build))/release-1.0
RELEASE_SOURCE := $(RELEASE_DIR)/source
RELEASE_LAYOUT := $(RELEASE_SOURCE)/build/layout
RELEASE_NETLIST := $(RELEASE_SOURCE)/build/synth/acq_engine.v
RELEASE_CHECKED := $(RELEASE_DIR)/final.def.sha256

.PHONY: release-1.0
release-1.0: $(RELEASE_CHECKED)

$(RELEASE_DIR)/commit.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(RELEASE_COMMIT) $(RELEASE_DEF_SHA256)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# The sub-make gets none of this make's variables, so that the release builds as it did.
$(RELEASE_CHECKED): $(RELEASE_DIR)/commit.txt
	@rm -f $@
	@git cat-file -e '$(RELEASE_COMMIT)^{commit}' 2>/dev/null || { \
		echo "release 1.0: commit $(RELEASE_COMMIT) is not in this checkout's history;" \
			"clone the repository with its full history to rebuild release 1.0" >&2; exit 1; }
	@if [ "$$(cat $(RELEASE_SOURCE)/.release_commit 2>/dev/null)" != '$(RELEASE_COMMIT)' ]; then \
		rm -rf $(RELEASE_SOURCE) && mkdir -p $(RELEASE_SOURCE) \
		&& git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_SOURCE) \
		&& echo '$(RELEASE_COMMIT)' > $(RELEASE_SOURCE)/.release_commit || exit 1; \
	fi
	@echo "release 1.0: building the layout of $(RELEASE_COMMIT) in $(RELEASE_SOURCE)"
	@cd $(RELEASE_SOURCE) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD \
		$(MAKE) final THREADS=$(RELEASE_THREADS) > $(RELEASE_DIR)/make.log 2>&1 \
		|| { tail -n 30 $(RELEASE_DIR)/make.log >&2; echo "release 1.0: build failed" >&2; exit 1; }
	@sum=$$(sha256sum < $(RELEASE_LAYOUT)/final.def | cut -d ' ' -f 1); \
	if [ "$$sum" != '$(RELEASE_DEF_SHA256)' ]; then \
		echo "release 1.0: final DEF SHA-256 $$sum, not $(RELEASE_DEF_SHA256)" >&2; exit 1; \
	fi; \
	echo "$$sum  final.def" > $@
	@echo "release 1.0: final DEF SHA-256 $(RELEASE_DEF_SHA256) as released"

$(RELEASE_LAYOUT)/6_final.odb $(RELEASE_LAYOUT)/scan_chains.txt $(RELEASE_LAYOUT)/slice_map.txt \
	$(RELEASE_NETLIST): $(RELEASE_CHECKED)
