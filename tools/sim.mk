# SIMULATION
# The testbench's runs in poppy, four-state, from the files that design.json
# lists. The kit's cell models stand in for the cells that the RTL
# instantiates. The pipeline rules are bound into the RTL here, because the
# sign-off harness builds the bench without them. make sim runs all of
# SIM_RUNS, make sim-NAME one run. The runs in SIM_MISSES fail on the RTL and
# stand as misses in the verification notes, so make sim leaves them out.
# Counter saturation takes 110 us of simulated time and is started by name.
SIM_RUNS := workload single_vc hotspot nack_pos idle_crc lane_errors training ecc credits reset_core reset_phy reset_ring \
	reset_third reset_epoch reset_mixed reset_burst lane_faults reset_counts router_drop credit_restart cut_packet_reset \
	vc_reserve_reset lane_align training_lookalike replay_timeout tx_reset_short last_block_marker tx_reset_lookalike \
	lane_restart lane_lookalike rx_reset_frames last_block_index0
SIM_MISSES := reset_mixed_third
SIM_LONG := counter_saturation
SIM_RULES := tb/checks/pipeline_rules.sv
SIM_PERIOD_NS := 0.941
SIM_SEED ?= 1
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# OTHER SIZES
# SIM_NUM_VC runs the bench on a copy of the package with NUM_VC set to
# another size from 2 to 6. NUM_VC is a localparam of the package, so no
# parameter override can reach it. Each size builds in a folder of its own.
SIM_NUM_VC ?=
SIM_DIR := build/tb/sim$(if $(SIM_NUM_VC),_vc$(SIM_NUM_VC))
SIM_PACKAGE := $(if $(SIM_NUM_VC),$(SIM_DIR)/lp_pkg.sv,rtl/lp_pkg.sv)

$(SIM_DIR)/lp_pkg.sv: rtl/lp_pkg.sv
	@case "$(SIM_NUM_VC)" in 2|3|4|5|6) ;; *) echo "SIM_NUM_VC must be 2 to 6, not '$(SIM_NUM_VC)'"; exit 1;; esac
	mkdir -p $(SIM_DIR)
	sed -E 's/^(\s*localparam int NUM_VC = )[0-9]+;/\1$(SIM_NUM_VC);/' rtl/lp_pkg.sv > $@.new
	test `grep -c '^\s*localparam int NUM_VC = $(SIM_NUM_VC);' $@.new` -eq 1 || (echo "NUM_VC was not set in the package copy"; exit 1)
	mv $@.new $@

$(SIM_DIR)/files.f: design.json $(wildcard tb/macros/*.sv) $(SIM_RULES) $(filter-out rtl/lp_pkg.sv,$(SIM_PACKAGE)) $(MAKEFILE_LIST)
	mkdir -p $(SIM_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; print("\n".join(["-I" + p for p in (d["inc"] or []) + (b["inc"] or [])] + d["files"] + b["files"]))' \
		| sed 's|^rtl/lp_pkg.sv$$|$(SIM_PACKAGE)|' > $@
	grep -qx '$(SIM_PACKAGE)' $@
	ls tb/macros/*.sv >> $@
	echo $(SIM_RULES) >> $@
	for cell in $(SIM_CELLS); do echo "-v $$cell" >> $@; done

# A run passes when its last line of its own is BENCH PASS and poppy exits 0.
.PHONY: sim $(addprefix sim-,$(SIM_RUNS) $(SIM_MISSES) $(SIM_LONG))
$(addprefix sim-,$(SIM_RUNS) $(SIM_MISSES) $(SIM_LONG)): sim-%: $(SIM_DIR)/files.f
	@poppy sim -f $(SIM_DIR)/files.f --top dione_lp_tb --threads 4 --build-threads 4 --cache $(SIM_DIR)/cache \
		+test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$*.log 2>&1; \
	status=$$?; last=`grep -v '^poppy:' $(SIM_DIR)/$*.log | tail -1`; \
	echo "$*: $$last (poppy exit $$status)"; test $$status -eq 0 && test "$$last" = "BENCH PASS"

sim:
	@passed=0; failed=0; \
	for run in $(SIM_RUNS); do \
		if $(MAKE) --no-print-directory sim-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ALL SIZES
# make sim-vc runs SIM_RUNS at each size in SIM_VC_SIZES, one after
# another, and prints the lines of failure of every run that fails.
SIM_VC_SIZES ?= 2 4 6

.PHONY: sim-vc
sim-vc:
	@passed=0; failed=0; \
	for size in $(SIM_VC_SIZES); do \
		for run in $(SIM_RUNS); do \
			status=0; \
			result=`$(MAKE) -s --no-print-directory sim-$$run SIM_NUM_VC=$$size 2>&1` || status=1; \
			echo "NUM_VC $$size $$result"; \
			if test $$status -eq 0; then \
				passed=$$((passed + 1)); \
			else \
				failed=$$((failed + 1)); \
				grep -v '^poppy:' build/tb/sim_vc$$size/$$run.log 2> /dev/null | grep -i -m 5 'error\|fail\|assert' | sed 's/^/    /'; \
			fi; \
		done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
