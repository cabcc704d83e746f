# RELEASE 1.1
# Release 1.1 is a functional ECO on the routed databases of release 1.0. The
# frozen tree rebuilds 1.0 as it stands, and the RTL and test changes of 1.1
# are a patch that is applied to a copy of the tree in build/eco/src. The copy
# is synthesized and simulated in its own build folder, and the sign-off
# configurations of 1.1 read its sources through build/eco/designs.
ECO_ROOT := build/eco
ECO_SRC := $(ECO_ROOT)/src
ECO_RTL_PATCH := eco/release_1_1.patch
ECO_TREE := Makefile design.json designs rtl tb tests tools mk model constraints flow scripts signoff views
ECO_TREE_FILES := $(shell find $(ECO_TREE) -type f 2> /dev/null)

# The patch is applied to a fresh copy, and only the files whose content
# differs from the last copy are written into build/eco/src, so that its make
# rebuilds what a change of content needs and nothing more.
$(ECO_SRC)/.patched: $(ECO_RTL_PATCH) $(ECO_TREE_FILES)
	command -v rsync > /dev/null || (apt-get update -q && apt-get install -y -q rsync)
	command -v patch > /dev/null || (apt-get update -q && apt-get install -y -q patch)
	rm -rf $(ECO_ROOT)/stage
	mkdir -p $(ECO_ROOT)/stage $(ECO_SRC)
	cp -a $(ECO_TREE) $(ECO_ROOT)/stage/
	patch -d $(ECO_ROOT)/stage -p1 --forward --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	! find $(ECO_ROOT)/stage -name '*.rej' | grep -q .
	rsync -r --checksum --delete --exclude /build --exclude /.patched $(ECO_ROOT)/stage/ $(ECO_SRC)/
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/.patched

# DESIGN DESCRIPTIONS
# The patched copy's descriptions with every source path under build/eco/src.
# The specification and the reference model stay those of the tree.
$(ECO_ROOT)/designs/%.json: $(ECO_SRC)/.patched
	mkdir -p $(@D)
	python3 -c 'import json, sys; \
		d = json.load(open(sys.argv[1])); \
		move = lambda paths: [sys.argv[2] + "/" + p for p in paths]; \
		d["files"] = move(d["files"]); d["inc"] = move(d["inc"]); \
		d["bench"]["files"] = move(d["bench"]["files"]); d["bench"]["inc"] = move(d["bench"]["inc"]); \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' \
		$(ECO_SRC)/$(if $(filter dione_lp,$*),design.json,designs/$*.json) $(ECO_SRC) $@

.PHONY: eco-designs
eco-designs: $(ECO_ROOT)/designs/lp_port.json $(ECO_ROOT)/designs/dione_lp.json

# SYNTHESIS OF THE PATCHED PARTITION
# The copy's make decides by its own files' dates whether to run again.
.PHONY: eco-always
$(ECO_SRC)/build/lp_port/synth/lp_port.v: $(ECO_SRC)/.patched eco-always
	$(MAKE) --no-print-directory -C $(ECO_SRC) synth-lp_port

.PHONY: eco-synth
eco-synth: $(ECO_SRC)/build/lp_port/synth/lp_port.v

# PATCH OF THE ROUTED PARTITION
# The changed registers' fan-in cones of the patched netlist, as edits of
# release 1.0's routed netlist. The script checks the patched netlist against
# the new one by simulation before it writes the patch. The three one-bit
# registers that the patch widens to eight bits keep their cells as bit 0,
# under the new names. Two CRC registers take their next-state cones from the
# new netlist down to nets of 20 inputs or fewer, since the sign-off's
# equivalence check left them undecided between release 1.0's CRC trees and
# the resynthesised ones.
ECO_COPIED_CONES := u_tx_link.crc_state[6] u_tx_link.u_replay.crc_state[19]

$(ECO_ROOT)/lp_port/patch.tcl: build/lp_port/eco.v $(ECO_SRC)/build/lp_port/synth/lp_port.v scripts/eco_patch.py
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --old build/lp_port/eco.v --new $(ECO_SRC)/build/lp_port/synth/lp_port.v \
		--pair-widened $(foreach register,$(ECO_COPIED_CONES),--copy-cone '$(register)') --copy-support 20 --patch $@ \
		> $(@D)/patch_generator.log 2>&1 || (tail -20 $(@D)/patch_generator.log; rm -f $@; exit 1)
	cat $(@D)/patch_summary.txt

.PHONY: eco-patch eco-layout
eco-patch: $(ECO_ROOT)/lp_port/patch.tcl

# The ECO'd partition, its views and GDS, and the top's GDS with it.
eco-layout: eco-layout-lp_port eco-views-lp_port eco-gds-lp_port eco-gds-dione_lp

# SIMULATION OF THE PATCHED COPY
# The third core reset joins the runs in release 1.1, with the runs that the
# patch adds. A third core reset on a link with a release 1.0 partner fails,
# as the specification keeps that restriction, and stands as a miss.
ECO_SIM_RUNS := workload single_vc hotspot nack_pos idle_crc lane_errors training ecc credits reset_core \
	reset_phy reset_ring reset_third reset_epoch reset_mixed reset_burst lane_faults reset_counts
ECO_SIM_MISSES := reset_mixed_third

# Counter saturation takes 110 us of simulated time, so it stands outside the
# runs and is started by name.
ECO_SIM_LONG := counter_saturation

.PHONY: eco-sim eco-sim-vc $(addprefix eco-sim-,$(ECO_SIM_MISSES) $(ECO_SIM_LONG))
eco-sim: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SRC) sim SIM_RUNS="$(ECO_SIM_RUNS)" SIM_MISSES="$(ECO_SIM_MISSES) $(ECO_SIM_LONG)"

eco-sim-vc: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SRC) sim-vc SIM_RUNS="$(ECO_SIM_RUNS)" SIM_MISSES="$(ECO_SIM_MISSES) $(ECO_SIM_LONG)"

$(addprefix eco-sim-,$(ECO_SIM_MISSES) $(ECO_SIM_LONG)): eco-sim-%: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SRC) sim-$* SIM_RUNS="$(ECO_SIM_RUNS)" SIM_MISSES="$(ECO_SIM_MISSES) $(ECO_SIM_LONG)"

# TOP GDS
# The top of release 1.0, streamed with the ECO'd partition's GDS.
$(ECO_ROOT)/dione_lp/out/dione_lp.gds: build/dione_lp/out/dione_lp.def $(ECO_ROOT)/lp_port/out/lp_port.gds scripts/stream_gds.py
	mkdir -p $(@D) $(ECO_ROOT)/dione_lp/logs
	QT_QPA_PLATFORM=offscreen timeout 1800 klayout -zz -r scripts/stream_gds.py -rd layout=build/dione_lp/out/dione_lp.def \
		-rd out=$@ -rd lefs="$(STREAM_LEFS) build/lp_port/lp_port.lef" \
		-rd gds="$(STREAM_GDS) $(ECO_ROOT)/lp_port/out/lp_port.gds" -rd empty="fakeram.* fakeregfile.*" \
		> $(ECO_ROOT)/dione_lp/logs/stream.log 2>&1 || (tail -5 $(ECO_ROOT)/dione_lp/logs/stream.log; rm -f $@; exit 1)

.PHONY: eco-gds-dione_lp
eco-gds-dione_lp: $(ECO_ROOT)/dione_lp/out/dione_lp.gds

# OWN CHECKS ON THE ECO'D LAYOUTS
# The patched copy's build folder takes the ECO'd partition under the names
# that release 1.0's last stage uses, and the top of release 1.0, so that the
# own checks run there unchanged.
ECO_CHECK_LINKS := lp_port/eco.def:../../../lp_port/patch.def lp_port/eco.odb:../../../lp_port/patch.odb \
	lp_port/eco.v:../../../lp_port/patch.v lp_port/lp_port.lef:../../../lp_port/out/lp_port.lef \
	lp_port/out:../../../lp_port/out \
	dione_lp/eco.def:../../../../dione_lp/eco.def dione_lp/eco.odb:../../../../dione_lp/eco.odb \
	dione_lp/eco.v:../../../../dione_lp/eco.v dione_lp/place.v:../../../../dione_lp/place.v \
	dione_lp/synth:../../../../dione_lp/synth dione_lp/out:../../../dione_lp/out

.PHONY: eco-check-tree eco-own-checks
eco-check-tree: $(ECO_SRC)/.patched
	for link in $(ECO_CHECK_LINKS); do \
		name=$(ECO_SRC)/build/$${link%%:*}; target=$${link#*:}; \
		mkdir -p `dirname $$name`; rm -rf $$name; ln -s $$target $$name; \
		test -e $$name || { echo "$$name points at nothing"; exit 1; }; \
	done

eco-own-checks: eco-check-tree
	$(MAKE) --no-print-directory -C $(ECO_SRC) -k own-sim-checks own-layout-checks

# HAND-OFF OF RELEASE 1.1
# The hand-off rules run in the patched copy on the linked layouts, which its
# make must take as they stand rather than build them again.
ECO_HANDOFF_HELD := build/lp_port/eco.odb build/lp_port/eco.def build/lp_port/lp_port.lef \
	$(foreach corner,ss tt ff,build/lp_port/out/lp_port_$(corner).lib) build/lp_port/out/lp_port.gds \
	build/dione_lp/eco.odb build/dione_lp/eco.def build/dione_lp/out/dione_lp.gds
ECO_HANDOFF_RUN_lp_port ?=
ECO_HANDOFF_RUN_dione_lp ?=

# The linked layouts are never make's to delete, also when a run is stopped.
.PRECIOUS: $(ECO_HANDOFF_HELD)

.PHONY: eco-handoff
eco-handoff: eco-check-tree
	$(MAKE) --no-print-directory -C $(ECO_SRC) handoff $(addprefix -o ,$(ECO_HANDOFF_HELD)) \
		HANDOFF_RUN_lp_port="$(ECO_HANDOFF_RUN_lp_port)" HANDOFF_RUN_dione_lp="$(ECO_HANDOFF_RUN_dione_lp)"
