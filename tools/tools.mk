# TOOLS
# A missing tool fails here, before the steps that need it fail less plainly.
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool > /dev/null || { echo "$$tool is missing"; exit 1; }; \
		echo "$$tool: `command -v $$tool`"; \
	done

# SYNTHESIS
SYNTH_LEVELS := lp_port dione_lp

design_json = $(if $(filter dione_lp,$(1)),design.json,designs/$(1).json)
design_files = $(if $(wildcard $(call design_json,$(1))),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1))))

# The top keeps the partition as a black box, as in a clean build, whether or
# not the partition's layout has written its views, so that its netlist never
# depends on the order of the build. A trial may still name a slow view here.
PARTITION_SLOW_VIEW ?=
synth_views = $(if $(filter dione_lp,$(1)),$(wildcard $(PARTITION_SLOW_VIEW)))

define synth_level
build/$(1)/synth/$(1).v: $(call design_json,$(1)) $(call design_files,$(1)) constraints/$(1).func.sdc tools/synth.tcl tools/inputs.tcl
	rm -rf build/$(1)/synth
	mkdir -p build/$(1)/synth
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1)) > build/$(1)/synth/files.txt
	gatesyn --run-record build/$(1)/synth/run.json tools/synth.tcl $(1) build/$(1)/synth build/$(1)/synth/files.txt $(call synth_views,$(1)) > build/$(1)/synth/synth.log 2>&1 || (tail -20 build/$(1)/synth/synth.log; exit 1)
	python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["native"])' build/$(1)/synth/run.json
	python3 scripts/cell_count.py build/$(1)/synth/$(1).v > build/$(1)/synth/cell_count.txt

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(1).v
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: synth
synth: $(addprefix synth-,$(SYNTH_LEVELS))

# EQUIVALENCE
# eqcheck refuses paths through the build link, so each job runs in the real
# folder with its inputs one folder below. A job that runs out of its budget
# fails like one that finds a difference.
EQUIVALENCE_BUDGET_S ?= 3600

define eqcheck_level
.PHONY: eqcheck-$(1) equivalence-$(1)
equivalence-$(1): eqcheck-$(1)
eqcheck-$(1): build/$(1)/synth/$(1).v
	python3 tools/eqcheck_prepare.py --level $(1) --reference build/$(1)/synth/$(1).ref.v --netlist build/$(1)/synth/$(1).v --hints build/$(1)/synth/stages $(addprefix --extra-lib ,$(call synth_views,$(1))) --dir build/$(1)/eqcheck/synth --budget $$(EQUIVALENCE_BUDGET_S)
	cd build/$(1)/eqcheck/synth && cd "`pwd -P`" && (eqcheck --config job.yaml > eqcheck.out 2>&1 || (tail -5 eqcheck.out; exit 1))
	tail -1 build/$(1)/eqcheck/synth/eqcheck.out
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call eqcheck_level,$(level))))

.PHONY: eqcheck equivalence
eqcheck: $(addprefix eqcheck-,$(SYNTH_LEVELS))
equivalence: eqcheck

# The layout's last netlist of a level, scan chains stitched, against the RTL.
# The layout include names the netlist in LAYOUT_NETLIST_<level>.
define eqcheck_layout_level
.PHONY: eqcheck-layout-$(1) equivalence-layout-$(1)
eqcheck-layout-$(1): build/$(1)/synth/$(1).v
	@test -n "$$(LAYOUT_NETLIST_$(1))" || (echo "no layout netlist is named for $(1) (LAYOUT_NETLIST_$(1))"; exit 1)
	@test -f "$$(LAYOUT_NETLIST_$(1))" || (echo "$$(LAYOUT_NETLIST_$(1)) is missing"; exit 1)
	mkdir -p build/$(1)/eqcheck
	gatesyn tools/reference.tcl $(1) build/$(1)/eqcheck/reference_unscanned.v build/$(1)/synth/files.txt $(call synth_views,$(1)) > build/$(1)/eqcheck/reference.log 2>&1 || (tail -20 build/$(1)/eqcheck/reference.log; exit 1)
	python3 tools/eqcheck_prepare.py --level $(1) --reference build/$(1)/eqcheck/reference_unscanned.v --netlist $$(LAYOUT_NETLIST_$(1)) --layout --strip-port scan_out --hints build/$(1)/synth/stages $(addprefix --extra-lib ,$(call synth_views,$(1))) --dir build/$(1)/eqcheck/layout --budget $$(EQUIVALENCE_BUDGET_S)
	cd build/$(1)/eqcheck/layout && cd "`pwd -P`" && (eqcheck --config job.yaml > eqcheck.out 2>&1 || (tail -5 eqcheck.out; exit 1))
	tail -1 build/$(1)/eqcheck/layout/eqcheck.out
equivalence-layout-$(1): eqcheck-layout-$(1)
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call eqcheck_layout_level,$(level))))
