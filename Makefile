LEVELS := lp_port dione_lp

.DEFAULT_GOAL := synth

include $(wildcard tools/*.mk)
include $(wildcard model/model.mk)
include $(wildcard mk/*.mk)

# The netlist that the partition's layout leaves after global placement.
LAYOUT_NETLIST_lp_port ?= build/lp_port/place.v

# FUNCTION
.PHONY: bench
bench:
	signoff run signoff/dione_lp.toml --only design,bench --out build/signoff_bench/dione_lp

.PHONY: $(addprefix function-,$(LEVELS))
$(addprefix function-,$(LEVELS)): function-%:
	signoff run signoff/$*.toml --only lock,design,bench --out build/signoff_function/$*

# EARLY SIGN-OFF
# The partition is judged on its placed DEF once the layout has one, the top
# on its synthesized netlist.
EARLY_INPUT_lp_port = $(or $(wildcard build/lp_port/place.def),build/lp_port/synth/lp_port.v)
EARLY_INPUT_dione_lp = build/dione_lp/synth/dione_lp.v

.PHONY: early $(addprefix early-,$(LEVELS))
early: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%: synth-%
	signoff run signoff/$*.toml --early $(EARLY_INPUT_$*) --out build/signoff_early/$*

# OWN CHECKS
# Each check must fail on its bad case before its pass counts.
.PHONY: check-cases check-slvt
check-cases:
	! python3 scripts/cell_count.py --max-slvt-pct 35 tests/cases/slvt_heavy.v > /dev/null

check-slvt:
	python3 scripts/cell_count.py --max-slvt-pct 35 $(LAYOUT_NETLIST_lp_port)

# CONTINUOUS INTEGRATION
# The equivalence step gets ten minutes of the twenty that CI aims at.
ci: export EQUIVALENCE_BUDGET_S = 600
CI_STEPS := function-dione_lp function-lp_port synth equivalence-dione_lp place-lp_port \
	equivalence-layout-lp_port check-slvt early-lp_port early-dione_lp floorplan-check check-cases

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then \
			echo "CI PASS $$step"; passed=$$((passed + 1)); \
		else \
			echo "CI FAIL $$step"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# Every level from a clean checkout through its last layout stage, then the
# whole sign-off of each, the partition first.
.PHONY: signoff
signoff: synth eco-lp_port eco-dione_lp
	signoff run signoff/lp_port.toml
	signoff run signoff/dione_lp.toml

.PHONY: clean
clean:
	rm -rf $(addprefix build/,$(LEVELS)) build/signoff build/signoff_bench build/signoff_function build/signoff_early
