# OWN CHECKS IN THE SIMULATOR
# Each check runs in poppy from an unknown start, with the kit's cell models
# written for all three threshold voltages and the project's macro models.
# A check passes only on exit 0 and its own PASS line; each bad case must
# fail with the line that names its fault.
OWN_SIM_DIR := build/ownchecks
OWN_SIM := timeout 3600 poppy sim -nospecify --threads 4
OWN_CELL_MODELS := $(OWN_SIM_DIR)/cells/asap7_cells.v
OWN_MACRO_MODELS := $(wildcard tb/macros/*.sv)

own_rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
OWN_TOP_RTL := $(call own_rtl_files,design.json)
OWN_PARTITION_RTL := $(call own_rtl_files,designs/lp_port.json)
OWN_TOP_ONLY_RTL := $(filter-out rtl/lp_port.sv,$(OWN_TOP_RTL))

# The layout's last netlist of a level, else the synthesized one.
own_netlist = $(lastword $(wildcard build/$(1)/synth/$(1).v build/$(1)/place.v build/$(1)/eco.v))
# The layout's last netlist, whose scan chains are stitched.
own_scan_netlist = $(lastword $(wildcard build/$(1)/place.v build/$(1)/eco.v))

$(OWN_CELL_MODELS): scripts/sim_cells.py
	python3 scripts/sim_cells.py --kit-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --output $@

# name, files, extra options
define own_sim
	rm -rf $(OWN_SIM_DIR)/$(1) && mkdir -p $(OWN_SIM_DIR)/$(1)
	printf '%s\n' $(2) > $(OWN_SIM_DIR)/$(1)/files.f
	$(OWN_SIM) -f $(OWN_SIM_DIR)/$(1)/files.f $(3) > $(OWN_SIM_DIR)/$(1)/sim.log 2>&1; \
		echo $$? > $(OWN_SIM_DIR)/$(1)/exit
endef

# RESET FROM UNKNOWN STATE
OWN_RESET_BENCH := tb/checks/reset_check_tb.sv

.PHONY: reset-check reset-check-rtl reset-check-synth reset-check-lp_port reset-check-dione_lp reset-check-case
reset-check: reset-check-case reset-check-rtl reset-check-synth reset-check-lp_port reset-check-dione_lp

reset-check-rtl: $(OWN_CELL_MODELS)
	$(call own_sim,reset_rtl,$(OWN_CELL_MODELS) $(OWN_MACRO_MODELS) $(OWN_TOP_RTL) $(OWN_RESET_BENCH),--top reset_check_tb)
	@tail -3 $(OWN_SIM_DIR)/reset_rtl/sim.log || true
	test "`cat $(OWN_SIM_DIR)/reset_rtl/exit`" = 0 && grep -q '^RESET CHECK PASS' $(OWN_SIM_DIR)/reset_rtl/sim.log

# Both levels as synthesized.
reset-check-synth: $(OWN_CELL_MODELS)
	@test -f build/lp_port/synth/lp_port.v -a -f build/dione_lp/synth/dione_lp.v || (echo "a synthesized netlist is missing"; exit 1)
	$(call own_sim,reset_synth,$(OWN_CELL_MODELS) $(OWN_MACRO_MODELS) build/lp_port/synth/lp_port.v build/dione_lp/synth/dione_lp.v $(OWN_RESET_BENCH),--top reset_check_tb)
	@tail -3 $(OWN_SIM_DIR)/reset_synth/sim.log
	test "`cat $(OWN_SIM_DIR)/reset_synth/exit`" = 0 && grep -q '^RESET CHECK PASS' $(OWN_SIM_DIR)/reset_synth/sim.log

# The partition's last netlist inside the top's RTL.
reset-check-lp_port: $(OWN_CELL_MODELS)
	@test -n "$(call own_netlist,lp_port)" || (echo "no netlist of lp_port"; exit 1)
	@echo "partition netlist: $(call own_netlist,lp_port)"
	$(call own_sim,reset_lp_port,$(OWN_CELL_MODELS) $(OWN_MACRO_MODELS) $(OWN_TOP_ONLY_RTL) $(call own_netlist,lp_port) $(OWN_RESET_BENCH),--top reset_check_tb)
	@tail -3 $(OWN_SIM_DIR)/reset_lp_port/sim.log
	test "`cat $(OWN_SIM_DIR)/reset_lp_port/exit`" = 0 && grep -q '^RESET CHECK PASS' $(OWN_SIM_DIR)/reset_lp_port/sim.log

# Both levels' last netlists.
reset-check-dione_lp: $(OWN_CELL_MODELS)
	@test -n "$(call own_netlist,lp_port)" -a -n "$(call own_netlist,dione_lp)" || (echo "no netlist of each level"; exit 1)
	@echo "netlists: $(call own_netlist,dione_lp) $(call own_netlist,lp_port)"
	$(call own_sim,reset_dione_lp,$(OWN_CELL_MODELS) $(OWN_MACRO_MODELS) $(call own_netlist,lp_port) $(call own_netlist,dione_lp) $(OWN_RESET_BENCH),--top reset_check_tb)
	@tail -3 $(OWN_SIM_DIR)/reset_dione_lp/sim.log
	test "`cat $(OWN_SIM_DIR)/reset_dione_lp/exit`" = 0 && grep -q '^RESET CHECK PASS' $(OWN_SIM_DIR)/reset_dione_lp/sim.log

# A copy of the RTL whose ring stops lose the reset of their answered flag,
# so the ring valids stay unknown once the ring reset is released.
reset-check-case: $(OWN_CELL_MODELS)
	rm -rf $(OWN_SIM_DIR)/reset_case_rtl && mkdir -p $(OWN_SIM_DIR)/reset_case_rtl
	cp -r rtl $(OWN_SIM_DIR)/reset_case_rtl/
	patch -s -d $(OWN_SIM_DIR)/reset_case_rtl -p1 < tests/cases/reset_check_bad.patch
	$(call own_sim,reset_case,$(OWN_CELL_MODELS) $(OWN_MACRO_MODELS) $(addprefix $(OWN_SIM_DIR)/reset_case_rtl/,$(OWN_TOP_RTL)) $(OWN_RESET_BENCH),--top reset_check_tb)
	@grep '^reset check:' $(OWN_SIM_DIR)/reset_case/sim.log | tail -3 || true
	test "`cat $(OWN_SIM_DIR)/reset_case/exit`" != 0
	grep -q 'RESET CHECK FAIL' $(OWN_SIM_DIR)/reset_case/sim.log
	grep -q 'u_port0.ring_out_valid is' $(OWN_SIM_DIR)/reset_case/sim.log

# SCAN SHIFT THROUGH EVERY CHAIN
# The chains are traced in the layout's netlist, then a pattern is shifted
# through all of them at once and must come out after each chain's length,
# inverted where the chain inverts.
OWN_SCAN_BENCH := tb/checks/scan_shift_tb.sv

.PHONY: scan-shift scan-shift-lp_port scan-shift-dione_lp scan-shift-case
scan-shift: scan-shift-case scan-shift-lp_port scan-shift-dione_lp

scan-shift-lp_port: $(OWN_CELL_MODELS)
	@test -n "$(call own_scan_netlist,lp_port)" || (echo "lp_port has no layout netlist with stitched chains"; exit 1)
	mkdir -p $(OWN_SIM_DIR)/scan_lp_port_table
	python3 scripts/scan_chains.py $(call own_scan_netlist,lp_port) --top lp_port --chains 8 \
		--plusargs $(OWN_SIM_DIR)/scan_lp_port_table/chains.f
	$(call own_sim,scan_lp_port,$(OWN_CELL_MODELS) $(OWN_MACRO_MODELS) $(call own_scan_netlist,lp_port) $(OWN_SCAN_BENCH),--top scan_shift_tb -f $(OWN_SIM_DIR)/scan_lp_port_table/chains.f)
	@grep 'scan shift:\|SCAN SHIFT' $(OWN_SIM_DIR)/scan_lp_port/sim.log || true
	test "`cat $(OWN_SIM_DIR)/scan_lp_port/exit`" = 0 && grep -q '^SCAN SHIFT PASS' $(OWN_SIM_DIR)/scan_lp_port/sim.log

scan-shift-dione_lp: $(OWN_CELL_MODELS)
	@test -n "$(call own_scan_netlist,lp_port)" -a -n "$(call own_scan_netlist,dione_lp)" \
		|| (echo "a level has no layout netlist with stitched chains"; exit 1)
	mkdir -p $(OWN_SIM_DIR)/scan_dione_lp_table
	python3 scripts/scan_chains.py $(call own_scan_netlist,dione_lp) $(call own_scan_netlist,lp_port) --top dione_lp \
		--chains 36 --plusargs $(OWN_SIM_DIR)/scan_dione_lp_table/chains.f
	$(call own_sim,scan_dione_lp,$(OWN_CELL_MODELS) $(OWN_MACRO_MODELS) $(call own_scan_netlist,lp_port) $(call own_scan_netlist,dione_lp) $(OWN_SCAN_BENCH),--top scan_shift_tb +define+SCAN_TOP -f $(OWN_SIM_DIR)/scan_dione_lp_table/chains.f)
	@grep 'scan shift:\|SCAN SHIFT' $(OWN_SIM_DIR)/scan_dione_lp/sim.log || true
	test "`cat $(OWN_SIM_DIR)/scan_dione_lp/exit`" = 0 && grep -q '^SCAN SHIFT PASS' $(OWN_SIM_DIR)/scan_dione_lp/sim.log

# The partition's netlist with chain 3 cut in its middle: the trace must
# reject it, and the shift, run with the intact netlist's chain table, must
# report chain 3 alone.
scan-shift-case: $(OWN_CELL_MODELS)
	@test -n "$(call own_scan_netlist,lp_port)" || (echo "lp_port has no layout netlist with stitched chains"; exit 1)
	mkdir -p $(OWN_SIM_DIR)/scan_case_table
	python3 scripts/scan_chains.py $(call own_scan_netlist,lp_port) --top lp_port --chains 8 \
		--plusargs $(OWN_SIM_DIR)/scan_case_table/chains.f --cut 3 --cut-output $(OWN_SIM_DIR)/scan_case_table/lp_port_cut.v
	! python3 scripts/scan_chains.py $(OWN_SIM_DIR)/scan_case_table/lp_port_cut.v --top lp_port --chains 8 \
		> $(OWN_SIM_DIR)/scan_case_table/trace.log
	grep 'FAIL chain 3' $(OWN_SIM_DIR)/scan_case_table/trace.log
	$(call own_sim,scan_case,$(OWN_CELL_MODELS) $(OWN_MACRO_MODELS) $(OWN_SIM_DIR)/scan_case_table/lp_port_cut.v $(OWN_SCAN_BENCH),--top scan_shift_tb -f $(OWN_SIM_DIR)/scan_case_table/chains.f)
	@grep 'SCAN SHIFT\|chain 3' $(OWN_SIM_DIR)/scan_case/sim.log || true
	test "`cat $(OWN_SIM_DIR)/scan_case/exit`" != 0
	grep -q 'SCAN SHIFT FAIL: 1 of 8 chains' $(OWN_SIM_DIR)/scan_case/sim.log
	grep -q 'scan shift: chain 3 gives' $(OWN_SIM_DIR)/scan_case/sim.log

# PHY MODEL
# The PHY model looped back through the partition's RTL; with a setup that no
# lane can meet, its pin check must fire.
OWN_PHY_BENCH := tb/checks/phy_loopback_tb.sv

.PHONY: phy-model phy-model-case
phy-model: phy-model-case $(OWN_CELL_MODELS)
	$(call own_sim,phy_model,$(OWN_CELL_MODELS) $(OWN_MACRO_MODELS) $(OWN_PARTITION_RTL) views/phy/lp_phy.sv $(OWN_PHY_BENCH),--top phy_loopback_tb)
	@grep 'phy loopback\|PHY LOOPBACK' $(OWN_SIM_DIR)/phy_model/sim.log || true
	test "`cat $(OWN_SIM_DIR)/phy_model/exit`" = 0 && grep -q '^PHY LOOPBACK PASS' $(OWN_SIM_DIR)/phy_model/sim.log

phy-model-case: $(OWN_CELL_MODELS)
	$(call own_sim,phy_model_case,$(OWN_CELL_MODELS) $(OWN_MACRO_MODELS) $(OWN_PARTITION_RTL) views/phy/lp_phy.sv $(OWN_PHY_BENCH),--top phy_loopback_tb -G TX_SETUP_NS=0.7)
	test "`cat $(OWN_SIM_DIR)/phy_model_case/exit`" != 0
	grep -q 'before its forwarded clock, setup is 0.700 ns' $(OWN_SIM_DIR)/phy_model_case/sim.log

.PHONY: own-sim-checks
own-sim-checks: reset-check scan-shift phy-model
