LEVELS := lp_port dione_lp

.DEFAULT_GOAL := synth

# The rules of release 1.1's functional ECO stand outside the build.
include $(filter-out tools/eco.mk,$(wildcard tools/*.mk))
include $(wildcard model/model.mk)
include $(wildcard mk/*.mk)

# The netlist that the partition's layout leaves after global placement.
LAYOUT_NETLIST_lp_port ?= build/lp_port/place.v

# FUNCTION
# Every sign-off run takes four cores, so that two of them leave room for the
# layout beside them.
SIGNOFF_CORES := 4

.PHONY: bench
bench:
	signoff run signoff/dione_lp.toml -j $(SIGNOFF_CORES) --only design,bench --out build/signoff_bench/dione_lp

.PHONY: $(addprefix function-,$(LEVELS))
$(addprefix function-,$(LEVELS)): function-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff_function/$*

# EARLY SIGN-OFF
# The partition is judged on its placed DEF once the layout has one. The top is
# judged on its synthesized netlist, with the partition's abstract and timing
# views, which the partition's layout writes from its last stage.
EARLY_INPUT_lp_port = $(or $(wildcard build/lp_port/place.def),build/lp_port/synth/lp_port.v)
EARLY_INPUT_dione_lp = build/dione_lp/synth/dione_lp.v

.PHONY: early $(addprefix early-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))
early-lp_port: synth-lp_port
early-dione_lp: synth-dione_lp views-lp_port
$(addprefix early-,$(LEVELS)): early-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --early $(EARLY_INPUT_$*) --out build/signoff_early/$*

# OWN CHECKS
# Each check must fail on its bad case before its pass counts.
.PHONY: check-cases check-slvt check-slvt-lp_port
check-cases:
	! python3 scripts/cell_count.py --max-slvt-pct 35 tests/cases/slvt_heavy.v > /dev/null

# The partition's placed netlist in CI, and with the top's layout the whole unit.
check-slvt: check-slvt-lp_port check-slvt-unit

check-slvt-lp_port:
	python3 scripts/cell_count.py --max-slvt-pct 35 $(LAYOUT_NETLIST_lp_port)

# CONTINUOUS INTEGRATION
# Each step runs in a make of its own, side by side with the others, and leaves
# its log and result in build/ci. A step starts once the steps it needs have
# passed, and fails unrun after one of them failed, so that no two makes ever
# build the same file.
CI_DIR := build/ci
CI_JOBS := 6

CI_STEPS := tools-present function-lp_port function-dione_lp check-cases synth-lp_port synth-dione_lp \
	equivalence-dione_lp place-lp_port equivalence-layout-lp_port check-slvt-lp_port floorplan-check \
	early-lp_port views-lp_port early-dione_lp

CI_NEEDS_equivalence-dione_lp := synth-dione_lp
CI_NEEDS_place-lp_port := synth-lp_port
CI_NEEDS_equivalence-layout-lp_port := place-lp_port
CI_NEEDS_check-slvt-lp_port := place-lp_port
CI_NEEDS_floorplan-check := place-lp_port
CI_NEEDS_early-lp_port := place-lp_port
CI_NEEDS_views-lp_port := place-lp_port
CI_NEEDS_early-dione_lp := synth-dione_lp views-lp_port

# The equivalence step gets ten minutes of the twenty that CI aims at.
ci: export EQUIVALENCE_BUDGET_S = 600

.SECONDEXPANSION:
$(CI_DIR)/%.result: $$(addprefix $(CI_DIR)/,$$(addsuffix .result,$$(CI_NEEDS_$$*)))
	@for need in $(CI_NEEDS_$*); do \
		grep -q '^PASS' $(CI_DIR)/$$need.result || { echo "FAIL $* not run, $$need failed" | tee $@; exit 0; }; \
	done; \
	start=`date +%s`; \
	if $(MAKE) --no-print-directory -j1 $* > $(CI_DIR)/$*.log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "$$result $* in $$((`date +%s` - start)) s" | tee $@

.PHONY: ci
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix $(CI_DIR)/,$(addsuffix .result,$(CI_STEPS)))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if grep -q '^PASS' $(CI_DIR)/$$step.result 2> /dev/null; then \
			echo "CI PASS $$step"; passed=$$((passed + 1)); \
		else \
			echo "CI FAIL $$step"; failed=$$((failed + 1)); \
			test -f $(CI_DIR)/$$step.log && tail -15 $(CI_DIR)/$$step.log | sed 's/^/    /'; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# Every level from a clean checkout to its GDS, then the whole sign-off of
# each, the partition first, and beside them the project's own checks. The top's
# run counts each partition with the partition's own run, which must have
# passed on the same GDS before the top's starts: its power includes the
# partitions' from that run, and its check of the levels needs it. Each
# sign-off run writes its log to build/signoff_logs, which is shown when it
# ends. Every part runs even after another has failed, and the own checks go on
# past a failed check.
SIGNOFF_TOP_CORES := 8

# A release run of a new layout takes SIGNOFF_RECORD=--record, which writes its
# figures to runs/signoff.csv for the record check of later runs.
SIGNOFF_RECORD ?=

# partition configuration, top configuration, own checks
define signoff_release
	@mkdir -p build/signoff_logs; status=0; \
	( signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) > build/signoff_logs/$(1).log 2>&1; \
	  echo $$? > build/signoff_logs/$(1).status; \
	  signoff run signoff/$(2).toml -j $(SIGNOFF_TOP_CORES) $(SIGNOFF_RECORD) > build/signoff_logs/$(2).log 2>&1; \
	  echo $$? > build/signoff_logs/$(2).status ) & levels=$$!; \
	$(MAKE) --no-print-directory -k $(3) || status=1; \
	wait $$levels; \
	for name in $(1) $(2); do \
		cat build/signoff_logs/$$name.log; \
		test "`cat build/signoff_logs/$$name.status`" = 0 || status=1; \
	done; \
	exit $$status
endef

.PHONY: signoff
signoff: synth eco-lp_port eco-dione_lp gds-lp_port gds-dione_lp
	$(call signoff_release,lp_port,dione_lp,sim own-sim-checks own-layout-checks)

.PHONY: clean
clean:
	rm -rf $(addprefix build/,$(LEVELS)) build/signoff build/signoff_logs build/signoff_bench build/signoff_function build/signoff_early $(CI_DIR) build/handoff build/handoff_check
