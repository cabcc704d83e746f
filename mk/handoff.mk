# HAND-OFF
# What chip integration takes of each level, from the last layout that make
# builds, into build/handoff/<level>, and the PHY's black-box views into
# build/handoff/phy. The checks and session logs go to build/handoff_check.
HANDOFF_LEVELS := lp_port dione_lp
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
# Names of the layout runs, for the lane skew tables' headers.
HANDOFF_RUN_lp_port ?=
HANDOFF_RUN_dione_lp ?=

# Each timing view says which of its figures rest on SRAM views that have a
# typical corner only.
HANDOFF_NOTE_lp_port := The retry buffer macros inside (fakeram_256x128, fakeram7_256x32) have typical-only timing views, so the figures of this view that rest on them are estimates.
HANDOFF_NOTE_dione_lp := The queue macros (fakeregfile_128x64) and the partitions' retry buffer macros (fakeram_256x128, fakeram7_256x32) have typical-only timing views, so the figures of this view that rest on them are estimates.

handoff_files = build/handoff/$(1)/$(1).gds build/handoff/$(1)/$(1).lef build/handoff/$(1)/$(1).v \
	build/handoff/$(1)/$(1)_lvs.v build/handoff/$(1)/lane_skew.csv \
	$(foreach corner,$(HANDOFF_CORNERS),build/handoff/$(1)/$(1)_$(corner).lib build/handoff/$(1)/$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),build/handoff/$(1)/$(1).$(mode).sdc)

# GDS
# The top's stream already holds the four partitions.
$(foreach level,$(HANDOFF_LEVELS),$(eval build/handoff/$(level)/$(level).gds: build/$(level)/out/$(level).gds ; \
	mkdir -p $$(@D) && cp $$< $$@))

# PARTITION VIEWS
# The partition hands off the abstract and timing views that the top was built
# with.
build/handoff/lp_port/lp_port.lef: build/lp_port/lp_port.lef
	mkdir -p $(@D) && cp $< $@

build/handoff/lp_port/lp_port_%.lib: build/lp_port/out/lp_port_%.lib
	mkdir -p $(@D)
	sed '1a /* $(HANDOFF_NOTE_lp_port) */' $< > $@

# CONSTRAINTS
# Each mode's constraints as plain SDC, read on the level's netlist and written
# out flat.
define handoff_sdc
build/handoff/$(1)/$(1).$(2).sdc: constraints/$(1).$(2).sdc build/handoff/$(1)/$(1).v scripts/handoff_sdc.tcl \
		$(if $(filter dione_lp,$(1)),build/lp_port/lp_port.lef)
	mkdir -p build/handoff_check/logs
	SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_NETLIST=build/handoff/$(1)/$(1).v SDC_OUT=$$@ \
		SDC_BLOCK_LEFS="$(if $(filter dione_lp,$(1)),build/lp_port/lp_port.lef)" \
		timeout 1800 openroad -no_init -threads 4 -exit scripts/handoff_sdc.tcl > build/handoff_check/logs/$(1)_sdc_$(2).log 2>&1 \
		|| (tail -5 build/handoff_check/logs/$(1)_sdc_$(2).log; rm -f $$@; exit 1)
	! grep -n 'at_mean_arrival\|mean_clock_arrival\|/opt/signoff\|reference_pin' $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# LANE SKEW
# Every lane of the level at SS and FF, measured by the lane skew script; the
# table records misses and is written all the same.
build/handoff/%/lane_skew.csv: build/%/eco.def scripts/lane_table.py scripts/lane_skew.py scripts/lane_skew.tcl \
		scripts/layout_views.py scripts/layout_views.tcl scripts/sta_session.tcl constraints/%.func.sdc
	mkdir -p build/handoff_check/logs
	python3 scripts/lane_table.py --level $* --output $@ --run "$(HANDOFF_RUN_$*)" --log-dir build/handoff_check/lane_$* \
		> build/handoff_check/logs/$*_lanes.log 2>&1 || (cat build/handoff_check/logs/$*_lanes.log; exit 1)
	cat build/handoff_check/logs/$*_lanes.log

build/handoff/dione_lp/lane_skew.csv: build/lp_port/eco.def build/lp_port/lp_port.lef

# PHY VIEWS
# The black-box views that the lane skew script, the PHY model check and chain
# integration use. The LEF and Liberty views are written from the partition's
# abstract as the layout last wrote it, and the run says where the committed
# ones in views/phy differ.
HANDOFF_PHY := lp_phy.sv lp_phy.lef lp_phy_early.lib lp_phy_late.lib

build/handoff/phy/lp_phy.lef build/handoff/phy/lp_phy_early.lib build/handoff/phy/lp_phy_late.lib &: \
		build/lp_port/lp_port.lef scripts/phy_views.py
	python3 scripts/phy_views.py --partition-lef build/lp_port/lp_port.lef --output build/handoff/phy
	for view in lp_phy.lef lp_phy_early.lib lp_phy_late.lib; do \
		cmp -s build/handoff/phy/$$view views/phy/$$view \
			|| echo "note: views/phy/$$view differs from the view of the partition's abstract; make phy-views writes it anew"; \
	done

build/handoff/phy/lp_phy.sv: views/phy/lp_phy.sv
	mkdir -p $(@D) && cp $< $@

# ABSTRACT CHECK
# Pin sides, the supply pins' layer and the obstructions of each abstract.
ABSTRACT_RULES_lp_port := --side 'south=^(rx|tx)_' --side 'north=^(rxf|txf|ring)_' --supply-layer M5
ABSTRACT_RULES_dione_lp := --side 'south=^p[0-3]_(rx|tx)_' --side 'north=^(rtr[0-3]_|ring_)' --supply-layer M9

define handoff_abstract
build/handoff_check/$(1)_abstract.txt: build/handoff/$(1)/$(1).lef scripts/abstract_check.py
	mkdir -p build/handoff_check
	python3 scripts/abstract_check.py build/handoff/$(1)/$(1).lef $(ABSTRACT_RULES_$(1)) > $$@.log; \
		status=$$$$?; cat $$@.log; test $$$$status = 0 && mv $$@.log $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_abstract,$(level))))

# The top's abstract with one receive pin moved to the north edge must fail.
.PHONY: abstract-check-case
abstract-check-case: build/handoff/dione_lp/dione_lp.lef
	mkdir -p build/handoff_check
	awk '$$1 == "SIZE" { height = $$4 } $$1 == "PIN" && $$2 == "p0_rx_data[0]" { moving = 1 } \
		moving && $$1 == "RECT" { $$3 = height - ($$5 - $$3); $$5 = height; moving = 0; $$0 = "        " $$0 } { print }' \
		$< > build/handoff_check/abstract_case.lef
	! python3 scripts/abstract_check.py build/handoff_check/abstract_case.lef $(ABSTRACT_RULES_dione_lp) \
		> build/handoff_check/abstract_case.txt
	grep 'FAIL pin p0_rx_data\[0\] on north, expected south' build/handoff_check/abstract_case.txt

# TIMING VIEW CHECK
# The view's port arcs at zero slew and the constraints' load against the
# routed level's own port paths at the same corner. The bound leaves room for
# the view's tables, which were 5.7 ps off at most in dione_lp-28, and for the
# path reports' four digits, about 1 ps on a path of over 1 ns.
VIEW_CHECK_BOUND_PS := 8
VIEW_CHECK_CORNERS := ss ff

define view_check
build/handoff_check/$(1)_view_$(2).txt: build/handoff_check/$(1)_arcs_$(2).txt build/handoff/$(1)/$(1)_$(2).lib \
		scripts/view_check.py scripts/liberty_arcs.py
	python3 scripts/view_check.py --liberty build/handoff/$(1)/$(1)_$(2).lib --session build/handoff_check/$(1)_arcs_$(2).txt \
		--sdc build/handoff/$(1)/$(1)_view.sdc --bound-ps $(VIEW_CHECK_BOUND_PS) \
		--report build/handoff_check/$(1)_view_$(2).csv > $$@.log; status=$$$$?; cat $$@.log; test $$$$status = 0 && mv $$@.log $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(VIEW_CHECK_CORNERS),$(eval $(call view_check,$(level),$(corner)))))

# The top's SS view with 20 ps added to the setup of one router input must fail
# on that arc alone.
.PHONY: view-check view-check-lp_port view-check-case
view-check-case: build/handoff_check/dione_lp_arcs_ss.txt build/handoff/dione_lp/dione_lp_ss.lib
	awk 'index($$0, "pin(\"rtr2_in_flit[7]\")") { pin = 1 } pin && /timing_type : setup_rising/ { arc = 1 } \
		arc && /values\("/ { match($$0, /-?[0-9.]+/); value = substr($$0, RSTART, RLENGTH); \
		$$0 = substr($$0, 1, RSTART - 1) sprintf("%.2f", value + 20) substr($$0, RSTART + RLENGTH); pin = 0; arc = 0 } { print }' \
		build/handoff/dione_lp/dione_lp_ss.lib > build/handoff_check/view_case_ss.lib
	test `cmp -l build/handoff/dione_lp/dione_lp_ss.lib build/handoff_check/view_case_ss.lib | wc -l` -gt 0
	! python3 scripts/view_check.py --liberty build/handoff_check/view_case_ss.lib \
		--session build/handoff_check/dione_lp_arcs_ss.txt --sdc build/handoff/dione_lp/dione_lp_view.sdc \
		--bound-ps $(VIEW_CHECK_BOUND_PS) > build/handoff_check/view_case_ss.txt
	grep '^MISS' build/handoff_check/view_case_ss.txt
	grep -q '^MISS rtr2_in_flit\[7\] core_clk setup_rising late rise: ' build/handoff_check/view_case_ss.txt
	test `grep -c '^MISS' build/handoff_check/view_case_ss.txt` = 1

view-check: view-check-case $(foreach corner,$(VIEW_CHECK_CORNERS),build/handoff_check/dione_lp_view_$(corner).txt)
view-check-lp_port: $(foreach corner,$(VIEW_CHECK_CORNERS),build/handoff_check/lp_port_view_$(corner).txt)

# TARGETS
.PHONY: handoff handoff-lp_port handoff-dione_lp handoff-phy handoff-clean
handoff-lp_port: $(call handoff_files,lp_port) build/handoff_check/lp_port_abstract.txt
handoff-dione_lp: $(call handoff_files,dione_lp) build/handoff_check/dione_lp_abstract.txt
handoff-phy: $(addprefix build/handoff/phy/,$(HANDOFF_PHY))

handoff: handoff-lp_port handoff-dione_lp handoff-phy abstract-check-case view-check
	@ls -l build/handoff/*/

handoff-clean:
	rm -rf build/handoff build/handoff_check
