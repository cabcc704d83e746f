# LAYOUT
# Each stage reads the database of the stage before it, so make restarts from
# the first stage whose script or input changed. laypnr runs the stage scripts
# of flow/; openroad draws the pictures, since laypnr draws none.
LAYOUT_TIMEOUT := 3600
LAYOUT_COMMON := $(addprefix flow/common/,stage.tcl lef.tcl liberty.tcl rc.tcl dont_use.tcl checks.tcl scan.tcl pins.tcl edge_cells.tcl)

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
# blocked layers, written from the partition's database.
build/lp_port/lp_port.lef: build/lp_port/pdn.odb flow/common/abstract.tcl
	LEVEL=lp_port STAGE=pdn LAYOUT_NETLIST=$(call layout_netlist,lp_port) LAYOUT_SDC=$(call layout_sdc,lp_port) \
		timeout $(LAYOUT_TIMEOUT) laypnr -exit flow/common/abstract.tcl \
		> build/lp_port/logs/abstract.log 2>&1 || (tail -5 build/lp_port/logs/abstract.log; exit 1)

# The partition's timing views, one session a corner.
build/lp_port/out/lp_port_%.lib: build/lp_port/place.odb flow/common/views.tcl
	LEVEL=lp_port STAGE=place CORNER=$* LAYOUT_NETLIST=$(call layout_netlist,lp_port) LAYOUT_SDC=$(call layout_sdc,lp_port) \
		timeout $(LAYOUT_TIMEOUT) laypnr -exit flow/common/views.tcl \
		> build/lp_port/logs/view_$*.log 2>&1 || (tail -5 build/lp_port/logs/view_$*.log; exit 1)

# TOP
$(eval $(call layout_stage,dione_lp,floorplan,$(call layout_netlist,dione_lp) $(call layout_sdc,dione_lp) \
	build/lp_port/lp_port.lef build/lp_port/out/lp_port_ss.lib build/lp_port/out/lp_port_ff.lib))
$(eval $(call layout_stage,dione_lp,pins,build/dione_lp/floorplan.odb))
$(eval $(call layout_stage,dione_lp,pdn,build/dione_lp/pins.odb))
$(eval $(call layout_stage,dione_lp,place,build/dione_lp/pdn.odb))
$(eval $(call layout_stage,dione_lp,clock,build/dione_lp/place.odb))
$(eval $(call layout_stage,dione_lp,route,build/dione_lp/clock.odb))
$(eval $(call layout_stage,dione_lp,eco,build/dione_lp/route.odb))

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
