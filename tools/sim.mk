# SIMULATION
# The testbench's runs in poppy, four-state, from the files that design.json
# lists. The kit's cell models stand in for the cells that the RTL
# instantiates. make sim runs all twelve, make sim-NAME one of them.
SIM_RUNS := workload single_vc hotspot nack_pos idle_crc lane_errors training ecc credits reset_core reset_phy reset_ring
SIM_DIR := build/tb/sim
SIM_PERIOD_NS := 0.941
SIM_SEED ?= 1
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(SIM_DIR)/files.f: design.json $(wildcard tb/macros/*.sv)
	mkdir -p $(SIM_DIR)
	python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; print("\n".join(["-I" + p for p in (d["inc"] or []) + (b["inc"] or [])] + d["files"] + b["files"]))' > $@
	ls tb/macros/*.sv >> $@
	for cell in $(SIM_CELLS); do echo "-v $$cell" >> $@; done

# A run passes when its last line of its own is BENCH PASS and poppy exits 0.
.PHONY: sim $(addprefix sim-,$(SIM_RUNS))
$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_DIR)/files.f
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
