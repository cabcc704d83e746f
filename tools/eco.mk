# FUNCTIONAL ECO
# The partition's ECO starts from the release's last database, which it only
# reads, and writes into build/eco/lp_port. The patch file lists the new cells
# and connections; flow/lp_port/patch.tcl places, clocks, stitches, repairs and
# routes them while every other cell stays where it stands.
ECO_DIR := build/eco/lp_port
ECO_PATCH ?= $(ECO_DIR)/patch.tcl
ECO_START := build/lp_port/eco.odb
ECO_SDC := constraints/lp_port.func.sdc
ECO_ENV = LEVEL=lp_port STAGE=patch LAYOUT_SDC=$(ECO_SDC)
# This file is read before layout.mk, so the stage's inputs are named here.
ECO_STAGE_INPUTS := $(addprefix flow/common/,stage.tcl liberty.tcl checks.tcl rc.tcl dont_use.tcl scan.tcl lane_delay.tcl) \
	flow/lp_port/setup.tcl flow/lp_port/patch.tcl constraints/lp_port.lane_load.sdc $(ECO_SDC)

# folder, patch file
define eco_patch_stage
$(1)/patch.odb: $(ECO_START) $(2) $(ECO_STAGE_INPUTS)
	mkdir -p $(1)/logs
	$(ECO_ENV) BUILD_DIR=$(1) STAGE_INPUT=$(ECO_START) ECO_PATCH=$(2) \
		timeout $$(LAYOUT_TIMEOUT) laypnr -exit flow/common/stage.tcl > $(1)/logs/patch.log 2>&1 \
		|| (grep -E '^\[(ERROR|CRITICAL)|^Error' $(1)/logs/patch.log | tail -20; \
		    echo "lp_port patch failed, see $(1)/logs/patch.log"; rm -f $$@; exit 1)
	@grep -h '^patch:' $(1)/logs/patch.log
	@cat $(1)/reports/patch_summary.rpt
endef

$(eval $(call eco_patch_stage,$(ECO_DIR),$(ECO_PATCH)))

# The stage's own case: one register with a two-gate cone, clock and scan, a
# register of the release whose next-state gate is copied and the original
# dropped, and a register of the release renamed.
$(eval $(call eco_patch_stage,build/eco_case/lp_port,tests/cases/eco/one_register.tcl))

.PHONY: eco-case-lp_port
eco-case-lp_port: build/eco_case/lp_port/patch.odb

# The stage must first stop on a patch that names a pin the cell lacks, and
# write no database.
.PHONY: eco-patch-check-case
eco-patch-check-case: $(ECO_START)
	rm -rf build/eco_case/bad_pin
	mkdir -p build/eco_case/bad_pin/logs
	! $(ECO_ENV) BUILD_DIR=build/eco_case/bad_pin STAGE_INPUT=$(ECO_START) ECO_PATCH=tests/cases/eco/bad_pin.tcl \
		timeout 900 laypnr -exit flow/common/stage.tcl > build/eco_case/bad_pin/logs/patch.log 2>&1
	grep 'FLW-0074' build/eco_case/bad_pin/logs/patch.log
	test ! -e build/eco_case/bad_pin/patch.odb

# PICTURE
# The whole partition and a close view, with the cells that the ECO added
# highlighted.
$(ECO_DIR)/patch.png: $(ECO_DIR)/patch.odb flow/common/patch_picture.tcl flow/common/lef.tcl
	PICTURE_DEF=$(ECO_DIR)/patch.def PICTURE_CELLS=$(ECO_DIR)/reports/patch_cells.txt PICTURE_PNG=$@ \
		QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -gui -threads 4 -exit flow/common/patch_picture.tcl \
		> $(ECO_DIR)/logs/picture.log 2>&1 || (tail -5 $(ECO_DIR)/logs/picture.log; rm -f $@; exit 1)
	test -s $@

.PHONY: eco-layout-lp_port
eco-layout-lp_port: eco-patch-check-case $(ECO_DIR)/patch.odb $(ECO_DIR)/patch.png

# VIEWS
# One session a corner, as for the release. The abstract must come out equal
# to the release's, since the ECO keeps pins, outline and layers.
$(ECO_DIR)/out/lp_port_%.lib: $(ECO_DIR)/patch.odb flow/common/views.tcl
	$(ECO_ENV) BUILD_DIR=$(ECO_DIR) CORNER=$* timeout $(LAYOUT_TIMEOUT) laypnr -exit flow/common/views.tcl \
		> $(ECO_DIR)/logs/view_$*.log 2>&1 || (tail -5 $(ECO_DIR)/logs/view_$*.log; exit 1)

$(ECO_DIR)/out/lp_port.lef: $(ECO_DIR)/patch.odb flow/common/abstract.tcl
	mkdir -p $(@D)
	$(ECO_ENV) BUILD_DIR=$(ECO_DIR) timeout $(LAYOUT_TIMEOUT) laypnr -exit flow/common/abstract.tcl \
		> $(ECO_DIR)/logs/abstract.log 2>&1 || (tail -5 $(ECO_DIR)/logs/abstract.log; exit 1)
	mv $(ECO_DIR)/lp_port.lef $@

$(ECO_DIR)/reports/abstract_compare.txt: $(ECO_DIR)/out/lp_port.lef build/lp_port/lp_port.lef
	@if cmp -s $< build/lp_port/lp_port.lef; then \
		echo "abstract: $< equals build/lp_port/lp_port.lef" | tee $@; \
	else \
		diff build/lp_port/lp_port.lef $< | head -20; echo "abstract: $< differs from build/lp_port/lp_port.lef"; exit 1; \
	fi

# The comparison must first fail on the release's abstract with one pin moved
# by a track.
.PHONY: eco-abstract-check-case
eco-abstract-check-case: build/lp_port/lp_port.lef
	mkdir -p build/eco_case
	awk '$$1 == "PIN" && !done { moving = 1 } moving && $$1 == "RECT" { $$2 = $$2 + 0.036; $$4 = $$4 + 0.036; \
		$$0 = "        " $$0; moving = 0; done = 1 } { print }' $< > build/eco_case/abstract_moved.lef
	! cmp -s build/eco_case/abstract_moved.lef $<

.PHONY: eco-views-lp_port
eco-views-lp_port: $(addprefix $(ECO_DIR)/out/lp_port_,ss.lib tt.lib ff.lib) eco-abstract-check-case $(ECO_DIR)/reports/abstract_compare.txt

# REPORTS
# Each mode in a session of its own at both corners, as the release reports.
$(ECO_DIR)/reports/patch_%_summary.rpt: $(ECO_DIR)/patch.odb flow/common/report.tcl constraints/lp_port.%.sdc
	$(ECO_ENV) BUILD_DIR=$(ECO_DIR) MODE=$* timeout $(LAYOUT_TIMEOUT) laypnr -exit flow/common/report.tcl \
		> $(ECO_DIR)/logs/report_$*.log 2>&1 || (tail -5 $(ECO_DIR)/logs/report_$*.log; rm -f $@; exit 1)
	cat $@

.PHONY: eco-report-lp_port
eco-report-lp_port: $(foreach mode,func shift,$(ECO_DIR)/reports/patch_$(mode)_summary.rpt)

# GDS
$(ECO_DIR)/out/lp_port.def: $(ECO_DIR)/patch.odb
	mkdir -p $(@D) && cp $(ECO_DIR)/patch.def $@

$(ECO_DIR)/out/lp_port.gds: $(ECO_DIR)/out/lp_port.def scripts/stream_gds.py
	QT_QPA_PLATFORM=offscreen timeout 1800 klayout -zz -r scripts/stream_gds.py -rd layout=$< \
		-rd out=$@ -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -rd empty="fakeram.*" \
		> $(ECO_DIR)/logs/stream.log 2>&1 || (tail -5 $(ECO_DIR)/logs/stream.log; rm -f $@; exit 1)

.PHONY: eco-gds-lp_port
eco-gds-lp_port: stream-check-case $(ECO_DIR)/out/lp_port.gds
