# OWN CHECKS ON THE LAYOUT
# Each script times the latest layout stage of its level, or the one named in
# OWN_STAGE, and says which stage and parasitics it used. The netlist and
# parasitics of a stage are written once from its DEF into
# build/ownchecks/views. Each bad case must fail before its check counts.
OWN_CHECK_DIR := build/ownchecks
OWN_STAGE ?=
own_stage = $(if $(OWN_STAGE),--stage $(OWN_STAGE))
FLAT_SESSIONS ?= 2

# LANE SKEW
.PHONY: lane-skew lane-skew-lp_port lane-skew-dione_lp lane-skew-case lane-skew-top-case
lane-skew: lane-skew-case lane-skew-top-case lane-skew-lp_port lane-skew-dione_lp

lane-skew-lp_port lane-skew-dione_lp: lane-skew-%:
	mkdir -p $(OWN_CHECK_DIR)/lane_skew_$*
	python3 scripts/lane_skew.py --level $* $(own_stage) --log-dir $(OWN_CHECK_DIR)/lane_skew_$* \
		> $(OWN_CHECK_DIR)/lane_skew_$*/result.txt; status=$$?; cat $(OWN_CHECK_DIR)/lane_skew_$*/result.txt; exit $$status

# The partition's netlist with a chain of four buffers between the pin
# rx_data[5] and all it drives: lane 0 must miss its receive spread, the
# last column.
lane-skew-case:
	mkdir -p $(OWN_CHECK_DIR)/lane_skew_case
	python3 scripts/layout_views.py --level lp_port $(own_stage) > $(OWN_CHECK_DIR)/lane_skew_case/views.txt
	netlist=`sed -n 's/^netlist: //p' $(OWN_CHECK_DIR)/lane_skew_case/views.txt`; \
	test -n "$$netlist" && \
	sed -e 's/\.\([A-Z]*\)(rx_data\[5\])/.\1(lane_case_delay_4)/' \
		-e '/^endmodule/i BUFx2_ASAP7_75t_R lane_case_buffer_1 (.A(rx_data[5]), .Y(lane_case_delay_1));' \
		-e '/^endmodule/i BUFx2_ASAP7_75t_R lane_case_buffer_2 (.A(lane_case_delay_1), .Y(lane_case_delay_2));' \
		-e '/^endmodule/i BUFx2_ASAP7_75t_R lane_case_buffer_3 (.A(lane_case_delay_2), .Y(lane_case_delay_3));' \
		-e '/^endmodule/i BUFx2_ASAP7_75t_R lane_case_buffer_4 (.A(lane_case_delay_3), .Y(lane_case_delay_4));' \
		$$netlist > $(OWN_CHECK_DIR)/lane_skew_case/lp_port.v
	test `grep -c '(lane_case_delay_4)' $(OWN_CHECK_DIR)/lane_skew_case/lp_port.v` -ge 2
	! python3 scripts/lane_skew.py --level lp_port $(own_stage) --netlist $(OWN_CHECK_DIR)/lane_skew_case/lp_port.v \
		--log-dir $(OWN_CHECK_DIR)/lane_skew_case > $(OWN_CHECK_DIR)/lane_skew_case/result.txt
	cat $(OWN_CHECK_DIR)/lane_skew_case/result.txt
	grep -Eq '^ +- +0 +ss .* MISS$$' $(OWN_CHECK_DIR)/lane_skew_case/result.txt

# The top's netlist with a chain of four buffers between the die pin
# p0_rx_data[5] and its port buffer: lane 0 of port 0 must miss the top's share
# of the receive spread, the column before the last. One corner serves.
lane-skew-top-case:
	mkdir -p $(OWN_CHECK_DIR)/lane_skew_top_case
	python3 scripts/layout_views.py --level dione_lp $(own_stage) > $(OWN_CHECK_DIR)/lane_skew_top_case/views.txt
	netlist=`sed -n 's/^netlist: //p' $(OWN_CHECK_DIR)/lane_skew_top_case/views.txt`; \
	test -n "$$netlist" && \
	sed -e 's/\.\([A-Z]*\)(p0_rx_data\[5\])/.\1(lane_case_delay_4)/' \
		-e '/^endmodule/i BUFx2_ASAP7_75t_R lane_case_buffer_1 (.A(p0_rx_data[5]), .Y(lane_case_delay_1));' \
		-e '/^endmodule/i BUFx2_ASAP7_75t_R lane_case_buffer_2 (.A(lane_case_delay_1), .Y(lane_case_delay_2));' \
		-e '/^endmodule/i BUFx2_ASAP7_75t_R lane_case_buffer_3 (.A(lane_case_delay_2), .Y(lane_case_delay_3));' \
		-e '/^endmodule/i BUFx2_ASAP7_75t_R lane_case_buffer_4 (.A(lane_case_delay_3), .Y(lane_case_delay_4));' \
		$$netlist > $(OWN_CHECK_DIR)/lane_skew_top_case/dione_lp.v
	test `grep -c '(lane_case_delay_4)' $(OWN_CHECK_DIR)/lane_skew_top_case/dione_lp.v` -ge 2
	! python3 scripts/lane_skew.py --level dione_lp $(own_stage) --corners ss \
		--netlist $(OWN_CHECK_DIR)/lane_skew_top_case/dione_lp.v --log-dir $(OWN_CHECK_DIR)/lane_skew_top_case \
		> $(OWN_CHECK_DIR)/lane_skew_top_case/result.txt
	cat $(OWN_CHECK_DIR)/lane_skew_top_case/result.txt
	awk '$$1 == "p0" && $$2 == 0 && $$3 == "ss" && $$(NF - 1) > 10 { found = 1 } END { exit !found }' \
		$(OWN_CHECK_DIR)/lane_skew_top_case/result.txt

# CLOCK TREES AND FLAT TIMING
.PHONY: flat-timing flat-timing-lp_port flat-timing-dione_lp flat-timing-case flat-timing-top-case
flat-timing: flat-timing-case flat-timing-top-case flat-timing-dione_lp

flat-timing-lp_port flat-timing-dione_lp: flat-timing-%:
	mkdir -p $(OWN_CHECK_DIR)/flat_timing_$*
	python3 scripts/flat_timing.py --level $* $(own_stage) --sessions $(FLAT_SESSIONS) \
		--log-dir $(OWN_CHECK_DIR)/flat_timing_$* \
		> $(OWN_CHECK_DIR)/flat_timing_$*/result.txt; status=$$?; cat $(OWN_CHECK_DIR)/flat_timing_$*/result.txt; exit $$status

# The partition's netlist with the first buffer of the shallowest inner level
# of its rx_clk tree swapped for the weakest delay cell: rx_clk must miss its
# skew. The tree builder names that buffer clkbuf_LEVEL_0__f_rx_clk. A buffer
# of the deepest level can hold too few sinks to break the limit.
flat-timing-case:
	mkdir -p $(OWN_CHECK_DIR)/flat_timing_case
	python3 scripts/layout_views.py --level lp_port $(own_stage) > $(OWN_CHECK_DIR)/flat_timing_case/views.txt
	netlist=`sed -n 's/^netlist: //p' $(OWN_CHECK_DIR)/flat_timing_case/views.txt`; \
	test -n "$$netlist" && \
	buffer=`grep -Eo 'clkbuf_[0-9]+_0__f_rx_clk' $$netlist | sort -t _ -k 2 -n | head -1` && \
	test -n "$$buffer" && \
	sed -E "s/^( *)BUF[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ $$buffer /\1HB1xp67_ASAP7_75t_R $$buffer /" \
		$$netlist > $(OWN_CHECK_DIR)/flat_timing_case/lp_port.v && \
	grep -q "HB1xp67_ASAP7_75t_R $$buffer " $(OWN_CHECK_DIR)/flat_timing_case/lp_port.v
	! python3 scripts/flat_timing.py --level lp_port $(own_stage) --netlist $(OWN_CHECK_DIR)/flat_timing_case/lp_port.v \
		--sessions $(FLAT_SESSIONS) --log-dir $(OWN_CHECK_DIR)/flat_timing_case > $(OWN_CHECK_DIR)/flat_timing_case/result.txt
	cat $(OWN_CHECK_DIR)/flat_timing_case/result.txt
	grep -Eq '^ +rx_clk +ss .* MISS$$' $(OWN_CHECK_DIR)/flat_timing_case/result.txt

# A copy of the partition's parasitics without the net behind its pin
# rxf_valid: the top's four nets from those pins keep only their top segment,
# which lacks the driver, and the check must fail on them. One session serves.
flat-timing-top-case:
	mkdir -p $(OWN_CHECK_DIR)/flat_timing_top_case
	python3 scripts/layout_views.py --level lp_port > $(OWN_CHECK_DIR)/flat_timing_top_case/views.txt
	spef=`sed -n 's/^parasitics: //p' $(OWN_CHECK_DIR)/flat_timing_top_case/views.txt`; \
	test -n "$$spef" && grep -q '^\*P rxf_valid ' $$spef && \
	awk '/^\*D_NET/ { inside = 1; block = "" } inside { block = block $$0 "\n" } !inside { print } inside && /^\*END/ { if (block !~ /\n\*P rxf_valid /) printf "%s", block; inside = 0 }' \
		$$spef > $(OWN_CHECK_DIR)/flat_timing_top_case/lp_port.spef
	! grep -q '^\*P rxf_valid ' $(OWN_CHECK_DIR)/flat_timing_top_case/lp_port.spef
	! python3 scripts/flat_timing.py --level dione_lp $(own_stage) --modes func --corners ss --sessions 1 \
		--partition-spef $(OWN_CHECK_DIR)/flat_timing_top_case/lp_port.spef \
		--log-dir $(OWN_CHECK_DIR)/flat_timing_top_case > $(OWN_CHECK_DIR)/flat_timing_top_case/result.txt
	cat $(OWN_CHECK_DIR)/flat_timing_top_case/result.txt
	grep -q '^parasitics: no inside segment behind 4 partition pins: .*u_port0/rxf_valid' \
		$(OWN_CHECK_DIR)/flat_timing_top_case/result.txt
	grep -q '^FAIL func ss: 4 nets not annotated to every load' $(OWN_CHECK_DIR)/flat_timing_top_case/result.txt

# SLVT SHARE OF THE WHOLE UNIT
# The top's latest layout netlist, with the partition's counted at each of its
# four instances. Each level's own share and the whole are judged.
UNIT_NETLIST_dione_lp ?= $(or $(wildcard build/dione_lp/eco.v),build/dione_lp/place.v)
UNIT_NETLIST_lp_port ?= $(or $(wildcard build/lp_port/eco.v),build/lp_port/place.v)

.PHONY: check-slvt-unit check-slvt-unit-case
check-slvt-unit: check-slvt-unit-case
	python3 scripts/cell_count.py --max-slvt-pct 35 $(UNIT_NETLIST_dione_lp) $(UNIT_NETLIST_lp_port)

# A top of two RVT buffers around four copies of the SLVT-heavy case: the top's
# own cells pass, and the whole must fail.
check-slvt-unit-case:
	mkdir -p $(OWN_CHECK_DIR)/slvt_unit_case
	printf '%s\n' 'module slvt_unit (a, b, y);' '  input a;' '  input b;' '  output y;' '  wire [4:0] n;' \
		'  BUFx2_ASAP7_75t_R u_in (.A(a), .Y(n[0]));' \
		'  slvt_heavy u_block0 (.a(n[0]), .b(b), .y(n[1]));' '  slvt_heavy u_block1 (.a(n[1]), .b(b), .y(n[2]));' \
		'  slvt_heavy u_block2 (.a(n[2]), .b(b), .y(n[3]));' '  slvt_heavy u_block3 (.a(n[3]), .b(b), .y(n[4]));' \
		'  BUFx2_ASAP7_75t_R u_out (.A(n[4]), .Y(y));' 'endmodule' > $(OWN_CHECK_DIR)/slvt_unit_case/slvt_unit.v
	! python3 scripts/cell_count.py --max-slvt-pct 35 $(OWN_CHECK_DIR)/slvt_unit_case/slvt_unit.v \
		tests/cases/slvt_heavy.v > $(OWN_CHECK_DIR)/slvt_unit_case/result.txt
	grep -q "^PASS .* of slvt_unit's own standard cells" $(OWN_CHECK_DIR)/slvt_unit_case/result.txt
	grep -q "^FAIL SLVT cells are 57.1% of the standard cells of slvt_unit with its blocks" \
		$(OWN_CHECK_DIR)/slvt_unit_case/result.txt

# PHY VIEWS
# The LEF abstract takes its pin positions from the partition's abstract as the
# layout last wrote it.
.PHONY: phy-views
phy-views:
	@test -f build/lp_port/lp_port.lef || (echo "build/lp_port/lp_port.lef is missing"; exit 1)
	python3 scripts/phy_views.py --partition-lef build/lp_port/lp_port.lef --output views/phy

.PHONY: own-layout-checks
own-layout-checks: lane-skew flat-timing check-slvt-unit
