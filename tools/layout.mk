# LAYOUT
# Each stage reads the database of the stage before it, so make restarts from
# the first stage whose script or input changed. laypnr runs the stage scripts
# of flow/; openroad draws the pictures, since laypnr draws none.
LAYOUT_TIMEOUT := 3600
LAYOUT_COMMON := $(addprefix flow/common/,stage.tcl lef.tcl liberty.tcl rc.tcl dont_use.tcl checks.tcl scan.tcl pins.tcl edge_cells.tcl clock_tree.tcl lane_delay.tcl ports.tcl) constraints/lp_port.lane_load.sdc

# LAYOUT_SYNTH_<level> and LAYOUT_SDC_<level> may name other inputs for a trial.
layout_netlist = $(or $(LAYOUT_SYNTH_$(1)),build/$(1)/synth/$(1).v)
layout_sdc = $(or $(LAYOUT_SDC_$(1)),constraints/$(1).func.sdc)

# level, stage, inputs
define layout_stage
build/$(1)/$(2).odb: $(3) $(LAYOUT_COMMON) flow/$(1)/setup.tcl flow/$(1)/$(2).tcl
	mkdir -p build/$(1)/logs
	LEVEL=$(1) STAGE=$(2) LAYOUT_NETLIST=$(call layout_netlist,$(1)) LAYOUT_SDC=$(call layout_sdc,$(1)) \
		timeout $(LAYOUT_TIMEOUT) laypnr -exit flow/common/stage.tcl > build/$(1)/logs/$(2).log 2>&1 \
		|| (grep -E '^\[(ERROR|CRITICAL)|^Error|^Warning: There' build/$(1)/logs/$(2).log | tail -20; \
		    echo "$(1) $(2) failed, see build/$(1)/logs/$(2).log"; rm -f $$@; exit 1)
	@grep -h '^scan:' build/$(1)/logs/$(2).log || true

.PHONY: $(2)-$(1)
$(2)-$(1): build/$(1)/$(2).odb
endef

# PARTITION
$(eval $(call layout_stage,lp_port,floorplan,$(call layout_netlist,lp_port) $(call layout_sdc,lp_port)))
$(eval $(call layout_stage,lp_port,pins,build/lp_port/floorplan.odb))
$(eval $(call layout_stage,lp_port,pdn,build/lp_port/pins.odb))
$(eval $(call layout_stage,lp_port,place,build/lp_port/pdn.odb))
$(eval $(call layout_stage,lp_port,clock,build/lp_port/place.odb))
$(eval $(call layout_stage,lp_port,route,build/lp_port/clock.odb))
$(eval $(call layout_stage,lp_port,eco,build/lp_port/route.odb))

# The top places the partition by an abstract of its pins, supply straps and
# blocked layers, and times it by views of its routed database, one session a
# corner.
build/lp_port/lp_port.lef: build/lp_port/eco.odb flow/common/abstract.tcl
	LEVEL=lp_port STAGE=eco LAYOUT_NETLIST=$(call layout_netlist,lp_port) LAYOUT_SDC=$(call layout_sdc,lp_port) \
		timeout $(LAYOUT_TIMEOUT) laypnr -exit flow/common/abstract.tcl \
		> build/lp_port/logs/abstract.log 2>&1 || (tail -5 build/lp_port/logs/abstract.log; exit 1)

build/lp_port/out/lp_port_%.lib: build/lp_port/eco.odb flow/common/views.tcl
	LEVEL=lp_port STAGE=eco CORNER=$* LAYOUT_NETLIST=$(call layout_netlist,lp_port) LAYOUT_SDC=$(call layout_sdc,lp_port) \
		timeout $(LAYOUT_TIMEOUT) laypnr -exit flow/common/views.tcl \
		> build/lp_port/logs/view_$*.log 2>&1 || (tail -5 build/lp_port/logs/view_$*.log; exit 1)

.PHONY: views-lp_port
views-lp_port: build/lp_port/lp_port.lef $(addprefix build/lp_port/out/lp_port_,ss.lib ff.lib tt.lib)

# TOP
$(eval $(call layout_stage,dione_lp,floorplan,$(call layout_netlist,dione_lp) $(call layout_sdc,dione_lp) \
	build/lp_port/lp_port.lef build/lp_port/out/lp_port_ss.lib build/lp_port/out/lp_port_tt.lib build/lp_port/out/lp_port_ff.lib))
$(eval $(call layout_stage,dione_lp,pins,build/dione_lp/floorplan.odb))
$(eval $(call layout_stage,dione_lp,pdn,build/dione_lp/pins.odb))
$(eval $(call layout_stage,dione_lp,place,build/dione_lp/pdn.odb))
$(eval $(call layout_stage,dione_lp,clock,build/dione_lp/place.odb))
$(eval $(call layout_stage,dione_lp,route,build/dione_lp/clock.odb))
$(eval $(call layout_stage,dione_lp,eco,build/dione_lp/route.odb))

# REPORTS
# Timing of the last database in each mode, one session a mode, at both corners
# on extracted wires.
define layout_report
build/$(1)/reports/eco_$(2)_summary.rpt: build/$(1)/eco.odb flow/common/report.tcl constraints/$(1).$(2).sdc
	LEVEL=$(1) STAGE=eco MODE=$(2) LAYOUT_NETLIST=$(call layout_netlist,$(1)) LAYOUT_SDC=$(call layout_sdc,$(1)) \
		timeout $(LAYOUT_TIMEOUT) laypnr -exit flow/common/report.tcl > build/$(1)/logs/report_$(2).log 2>&1 \
		|| (tail -5 build/$(1)/logs/report_$(2).log; rm -f $$@; exit 1)
	cat $$@
endef
$(foreach level,lp_port dione_lp,$(foreach mode,func shift,$(eval $(call layout_report,$(level),$(mode)))))

.PHONY: report-lp_port report-dione_lp
report-lp_port: $(foreach mode,func shift,build/lp_port/reports/eco_$(mode)_summary.rpt)
report-dione_lp: $(foreach mode,func shift,build/dione_lp/reports/eco_$(mode)_summary.rpt)

# GDS
# KLayout streams the last DEF with the platform's layer map and fills every
# cell from the kit's GDS, and the partition from its own at the top. The SRAMs
# have no layout in the kit and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(foreach level,lp_port dione_lp,$(eval build/$(level)/out/$(level).def: build/$(level)/eco.odb ; mkdir -p $$(@D) && cp build/$(level)/eco.def $$@))

build/lp_port/out/lp_port.gds: build/lp_port/out/lp_port.def scripts/stream_gds.py
	QT_QPA_PLATFORM=offscreen timeout 1800 klayout -zz -r scripts/stream_gds.py -rd layout=build/lp_port/out/lp_port.def \
		-rd out=$@ -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -rd empty="fakeram.*" \
		> build/lp_port/logs/stream.log 2>&1 || (tail -5 build/lp_port/logs/stream.log; rm -f $@; exit 1)

build/dione_lp/out/dione_lp.gds: build/dione_lp/out/dione_lp.def build/lp_port/out/lp_port.gds scripts/stream_gds.py
	QT_QPA_PLATFORM=offscreen timeout 1800 klayout -zz -r scripts/stream_gds.py -rd layout=build/dione_lp/out/dione_lp.def \
		-rd out=$@ -rd lefs="$(STREAM_LEFS) build/lp_port/lp_port.lef" \
		-rd gds="$(STREAM_GDS) build/lp_port/out/lp_port.gds" -rd empty="fakeram.* fakeregfile.*" \
		> build/dione_lp/logs/stream.log 2>&1 || (tail -5 build/dione_lp/logs/stream.log; rm -f $@; exit 1)

# The stream must first stop on a layout whose cells find no GDS.
.PHONY: stream-check-case
stream-check-case: build/lp_port/out/lp_port.def
	! QT_QPA_PLATFORM=offscreen timeout 1800 klayout -zz -r scripts/stream_gds.py -rd layout=build/lp_port/out/lp_port.def \
		-rd out=build/lp_port/out/stream_case.gds -rd lefs="$(STREAM_LEFS)" -rd gds="" -rd empty="fakeram.*" \
		> build/lp_port/logs/stream_case.log 2>&1
	grep -q 'have no layout' build/lp_port/logs/stream_case.log

.PHONY: gds-lp_port gds-dione_lp
gds-lp_port: stream-check-case build/lp_port/out/lp_port.gds
gds-dione_lp: stream-check-case build/dione_lp/out/dione_lp.gds

# PICTURES
build/%/place.png: build/%/place.odb flow/common/picture.tcl
	PICTURE_DEF=build/$*/place.def PICTURE_PNG=$@ PICTURE_LEFS="$(if $(filter dione_lp,$*),build/lp_port/lp_port.lef)" \
		QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -threads 4 -exit flow/common/picture.tcl \
		> build/$*/logs/picture.log 2>&1 || (tail -5 build/$*/logs/picture.log; exit 1)
	test -s $@

.PHONY: layout layout-lp_port layout-dione_lp
layout-lp_port: build/lp_port/place.png
layout-dione_lp: build/dione_lp/place.png
layout: layout-lp_port layout-dione_lp

# FLOORPLAN CHECK
# The check must first reject its bad case, a placed partition with a turned
# macro, pins on the wrong edge and a chain across two clocks.
.PHONY: floorplan-check floorplan-check-case
floorplan-check-case:
	! python3 scripts/floorplan_check.py --level lp_port --def tests/cases/floorplan_bad/lp_port.def \
		--settings flow/lp_port/setup.tcl > build/floorplan_check_case.log 2>&1
	grep -q 'FAIL' build/floorplan_check_case.log

# The flow's constraints check must first reject a constraint that matches
# nothing and an output left without a delay.
.PHONY: constraints-check-case
constraints-check-case: $(call layout_netlist,lp_port)
	mkdir -p build/lp_port/logs
	! LEVEL=lp_port LAYOUT_NETLIST=$(call layout_netlist,lp_port) LAYOUT_SDC=tests/cases/constraints_bad/no_match.sdc \
		laypnr -exit flow/common/constraints.tcl > build/lp_port/logs/constraints_no_match.log 2>&1
	grep -q 'FLW-0001' build/lp_port/logs/constraints_no_match.log
	! LEVEL=lp_port LAYOUT_NETLIST=$(call layout_netlist,lp_port) LAYOUT_SDC=tests/cases/constraints_bad/clocks_only.sdc \
		laypnr -exit flow/common/constraints.tcl > build/lp_port/logs/constraints_clocks_only.log 2>&1
	grep -q 'FLW-0002' build/lp_port/logs/constraints_clocks_only.log

floorplan-check: floorplan-check-case constraints-check-case build/lp_port/place.odb
	python3 scripts/floorplan_check.py --level lp_port --def build/lp_port/place.def \
		--settings flow/lp_port/setup.tcl

# The top counts the partition's cells, from its placed DEF, into the blended
# utilization.
.PHONY: floorplan-check-dione_lp
floorplan-check-dione_lp: build/dione_lp/place.odb build/lp_port/place.odb
	python3 scripts/floorplan_check.py --level dione_lp --def build/dione_lp/place.def \
		--settings flow/dione_lp/setup.tcl --lef build/lp_port/lp_port.lef --partition-def build/lp_port/place.def
