# SIMULATION
# Both checks run in four states from X. A run that fails to build, ends early or times
# out fails, since each log must end with the bench's own line of success.
SIM_DIR := $(BUILD)/sim
SIM_TIMEOUT ?= 900
SIM_OPTIONS = --seed 1 --threads $(THREADS) --build-threads $(THREADS)
SRAM_MODELS := sim/fakeram7_256x256.v sim/fakeram7_64x256.v
PYTHON ?= python3

.PHONY: scan-shift four-state window-clocks

# $(1): log, $(2): line of success, $(3): the simulator's arguments
define run_sim
	@mkdir -p $(dir $(1))
	@start=$$(date +%s); \
	timeout $(SIM_TIMEOUT) $(SIM) sim $(3) $(SIM_OPTIONS) > $(1) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^$(2)' $(1); then \
		tail -n 30 $(1) >&2; echo "$@: failed (exit $$status), see $(1)" >&2; exit 1; \
	fi; \
	grep '^$(2)' $(1); echo "$@: $$(( $$(date +%s) - start )) s"
endef

# FOUR-STATE RESET
# FOUR_STATE_FILES can name the file list of another copy of the RTL.
FOUR_STATE_FILES ?= rtl/files.f
FOUR_STATE_DIR := $(SIM_DIR)/four_state

four-state:
	$(call run_sim,$(FOUR_STATE_DIR)/sim.log,four-state passed,\
		-f $(FOUR_STATE_FILES) $(SRAM_MODELS) sim/asap7_clock_gate.v tests/four_state_tb.sv \
		--top four_state_tb)

# SCAN SHIFT
# The netlist is the newest that the layout flow writes after the scan stitch, or else one
# written here from the newest database after the stitch. SCAN_NETLIST can name another.
SCAN_DIR := $(SIM_DIR)/scan
SCAN_LAYOUT ?= $(BUILD)/layout
SCAN_CHAINS ?= $(SCAN_LAYOUT)/scan_chains.txt
SCAN_NETLIST ?= $(SCAN_DIR)/acq_engine.v
SCAN_STAGES := 3_[4-9]_* [4-9]_*

$(SCAN_DIR)/acq_engine.v: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@newest=$$(cd $(SCAN_LAYOUT) 2>/dev/null && ls -t $(foreach stage,$(SCAN_STAGES),$(stage).v $(stage).odb) 2>/dev/null | head -n 1); \
	case "$$newest" in \
	"") echo "$@: no netlist or database after the scan stitch in $(SCAN_LAYOUT)" >&2; exit 1 ;; \
	*.v) cp $(SCAN_LAYOUT)/$$newest $@ ;; \
	*) printf 'read_db %s\nwrite_verilog -remove_cells {FILLER* TAPCELL*} %s\n' $(abspath $(SCAN_LAYOUT))/$$newest $(abspath $@) \
			> $(SCAN_DIR)/write_netlist.tcl; \
		$(PNR) -exit $(SCAN_DIR)/write_netlist.tcl > $(SCAN_DIR)/write_netlist.log 2>&1 \
			|| { tail -n 20 $(SCAN_DIR)/write_netlist.log >&2; exit 1; } ;; \
	esac; \
	echo "scan-shift: netlist from $(SCAN_LAYOUT)/$$newest"

$(SCAN_DIR)/scan_chains.svh: $(SCAN_CHAINS) scripts/scan_bench.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_bench.py $< $@

# The kit models only the RVT cells. The LVT and SLVT models are the same files under
# the other names, made here since the kit's folder is not ours to write.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
	OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
THRESHOLD_MODELS := $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v

$(SCAN_DIR)/cells_%.v: $(CELL_MODELS)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

scan-shift: $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains.svh $(THRESHOLD_MODELS)
	$(call run_sim,$(SCAN_DIR)/sim.log,scan shift passed,\
		+incdir+$(SCAN_DIR) $(CELL_MODELS) $(CELL_MODEL_DIR)/empty.v $(THRESHOLD_MODELS) \
		$(SRAM_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv --top scan_shift_tb -nospecify)

# WINDOW CLOCKS
# The testbench's runs, compiled with WINDOW_CLOCKS in two states as the sign-off compiles
# them, with our clock gate model, whose edge record the window clock check reads. A run
# passes only with its exit status 0, the bench's line of success and the check's summary.
# WINDOW_FILES can name the file list of another copy of the RTL.
WINDOW_FILES ?= rtl/files.f
WINDOW_DIR := $(SIM_DIR)/window

window-clocks:
	@rm -rf $(WINDOW_DIR)
	@mkdir -p $(WINDOW_DIR)
	@$(SIM) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DWINDOW_CLOCKS \
		--x-initial unique --x-assign unique --top-module acq_engine_tb -Itb --Mdir $(WINDOW_DIR)/obj \
		-j $(THREADS) -o bench -f $(WINDOW_FILES) $(SRAM_MODELS) sim/asap7_clock_gate.v tb/acq_engine_tb.sv \
		> $(WINDOW_DIR)/build.log 2>&1 || { tail -n 30 $(WINDOW_DIR)/build.log >&2; exit 1; }
	@start=$$(date +%s); failed=0; run=0; \
	while read -r line; do \
		[ -n "$$line" ] || continue; run=$$((run + 1)); log=$(WINDOW_DIR)/run$$run.log; \
		timeout $(SIM_TIMEOUT) $(WINDOW_DIR)/obj/bench $$line > $$log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && grep -q '^window clocks:' $$log; then \
			echo "window-clocks: pass $$line: $$(grep '^window clocks:' $$log)"; \
		else \
			failed=$$((failed + 1)); echo "window-clocks: FAIL $$line (exit $$status), see $$log" >&2; \
			grep -m 3 -i 'error' $$log >&2; \
		fi; \
	done < tb/plusargs.txt; \
	echo "window-clocks: $$run runs, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	[ $$run -gt 0 ] && [ $$failed -eq 0 ]
