# HAND-OFF SESSIONS
# laypnr reads each level's last database: one session a corner for its
# parasitics and, at the top, its timing view, one for its netlists and the
# top's abstract, and one a corner for the port paths that the top's view is
# checked against. The top is timed with the partition's view of the same corner.
handoff_block_views = $(if $(filter dione_lp,$(1)),build/lp_port/out/lp_port_$(2).lib)
HANDOFF_FLOW := flow/common/liberty.tcl flow/common/rc.tcl

# level, corner
define handoff_views
build/handoff/$(1)/$(1)_$(2).spef $(if $(filter dione_lp,$(1)),build/handoff/$(1)/$(1)_$(2).lib) &: build/$(1)/eco.odb \
		$(call handoff_block_views,$(1),$(2)) flow/common/handoff_views.tcl $(HANDOFF_FLOW) flow/$(1)/setup.tcl \
		constraints/$(1).func.sdc
	mkdir -p build/handoff/$(1) build/handoff_check/logs
	LEVEL=$(1) CORNER=$(2) HANDOFF_DIR=build/handoff/$(1) HANDOFF_BLOCK_VIEWS="$(call handoff_block_views,$(1),$(2))" \
		HANDOFF_LIBERTY=$(if $(filter dione_lp,$(1)),1,0) HANDOFF_NOTE="$$(HANDOFF_NOTE_$(1))" \
		timeout $$(LAYOUT_TIMEOUT) laypnr -exit flow/common/handoff_views.tcl > build/handoff_check/logs/$(1)_views_$(2).log 2>&1 \
		|| (tail -5 build/handoff_check/logs/$(1)_views_$(2).log; rm -f build/handoff/$(1)/$(1)_$(2).*; exit 1)

build/handoff_check/$(1)_arcs_$(2).txt: build/handoff/$(1)/$(1)_$(2).spef flow/common/handoff_arcs.tcl
	LEVEL=$(1) CORNER=$(2) HANDOFF_DIR=build/handoff/$(1) HANDOFF_BLOCK_VIEWS="$(call handoff_block_views,$(1),$(2))" \
		HANDOFF_ARCS=$$@ timeout $$(LAYOUT_TIMEOUT) laypnr -exit flow/common/handoff_arcs.tcl \
		> build/handoff_check/logs/$(1)_arcs_$(2).log 2>&1 \
		|| (tail -5 build/handoff_check/logs/$(1)_arcs_$(2).log; rm -f $$@; exit 1)
endef
$(foreach level,lp_port dione_lp,$(foreach corner,ss tt ff,$(eval $(call handoff_views,$(level),$(corner)))))

define handoff_layout
build/handoff/$(1)/$(1).v build/handoff/$(1)/$(1)_lvs.v $(if $(filter dione_lp,$(1)),build/handoff/$(1)/$(1).lef) &: \
		build/$(1)/eco.odb flow/common/handoff_layout.tcl
	mkdir -p build/handoff/$(1) build/handoff_check/logs
	LEVEL=$(1) HANDOFF_DIR=build/handoff/$(1) HANDOFF_ABSTRACT=$(if $(filter dione_lp,$(1)),build/handoff/$(1)/$(1).lef) \
		timeout $$(LAYOUT_TIMEOUT) laypnr -exit flow/common/handoff_layout.tcl > build/handoff_check/logs/$(1)_layout.log 2>&1 \
		|| (tail -5 build/handoff_check/logs/$(1)_layout.log; rm -f build/handoff/$(1)/$(1).v build/handoff/$(1)/$(1)_lvs.v; exit 1)
endef
$(foreach level,lp_port dione_lp,$(eval $(call handoff_layout,$(level))))
