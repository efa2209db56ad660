# Interference group sounding engine

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 7
SIGNOFF_JOBS ?= $(NUM_CORES)
# Extra flags of every sign-off run, such as --record after a change that
# moves the recorded figures
SIGNOFF_FLAGS ?=
TOP_VIEWS = build/top-views
SHELL := /bin/bash

RTL = $(wildcard rtl/*.v rtl/*.vh)
FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,outline.tcl pins.tcl floorplan_post.tcl \
	scan_swap.tcl macro_place.tcl pdn.tcl m6_bands.tcl)
PLACE_SCRIPTS = $(addprefix flow/scripts/,scan_stitch.tcl spare_cells.tcl place_repair.tcl place_report.tcl)
CTS_SCRIPTS = $(addprefix flow/scripts/,cts_pre.tcl cts_post.tcl leaf_centering.tcl)
VIEW_SCRIPTS = $(addprefix flow/scripts/,view_setup.tcl clock_entry.tcl views.tcl abstract.tcl timing_model.tcl)
CHECK_SCRIPTS = $(addprefix scripts/,check_floorplan.tcl check_hold_buffers.tcl check_slvt.tcl \
	check_clock_tree.tcl spare_report.tcl)

# The flow gets a fixed thread count and none of our make flags
ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	NUM_CORES=$(NUM_CORES)

.PHONY: all synth-slice floorplan-slice place-slice synth-est floorplan-est place-est \
	cts-slice route-slice finish-slice views-slice cts-est route-est finish-est views-est \
	check-floorplan check-slice check-est check-partitions signoff-slice signoff-est pictures \
	partition-cases spares-slice spares-est spares-top spares-bad spare-mix

# Everything from a clean checkout: sign-off of every level, then the hand-off
# views, which are written from the sign-off runs, and their read-back.
all:
	status=0; \
	for part in signoff handoff check-handoff; do \
		$(MAKE) --no-print-directory $$part || { status=1; echo "make: $$part failed"; }; \
	done; \
	exit $$status

# Views for the top: the clock edge and insertion at the clk pin, then
# Liberty with that edge, at SS, TT and FF, each in a session of its own, the
# LEF abstract and the GDS. Level $(1), results $(2), views folder $(3),
# threads $(4).
define partition_views
mkdir -p $(3)
for corner in slow typical fast; do \
	for step in clock_entry views; do \
		env VIEW_LEVEL=$(1) VIEW_CORNER=$$corner VIEW_FOLDER=$(3) \
			VIEW_ODB=$(2)/6_final.odb VIEW_SPEF=$(2)/6_final.spef \
			VIEW_SDC=constraints/$(1).sdc FLOW_HOME=$(FLOW_HOME) \
			openroad -exit -no_splash -threads $(4) \
			-log $(3)/$(1)_$${corner}_$$step.log \
			flow/scripts/$$step.tcl > /dev/null || exit 1; \
	done; \
done
env VIEW_LEVEL=$(1) VIEW_FOLDER=$(3) VIEW_ODB=$(2)/6_final.odb \
	openroad -exit -no_splash -log $(3)/$(1)_abstract.log \
	flow/scripts/abstract.tcl > /dev/null
cp $(2)/6_final.gds $(3)/$(1).gds
endef

# Hardened partitions
# Each stage reruns from its own database when the files it reads change, and
# the later stages follow from theirs.
define partition
$(1)_RESULTS = build/flow/$(1)/results/asap7/$(1)/base
$(1)_FLOW = $(ORFS) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/flow/$(1)

build/flow/$(1)/results/asap7/$(1)/base/1_synth.odb: $(RTL) constraints/$(1).sdc flow/$(1)/config.mk
	$$($(1)_FLOW) clean_synth
	$$($(1)_FLOW) synth

build/flow/$(1)/results/asap7/$(1)/base/2_floorplan.odb: \
		build/flow/$(1)/results/asap7/$(1)/base/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$$($(1)_FLOW) clean_floorplan
	$$($(1)_FLOW) floorplan

build/flow/$(1)/results/asap7/$(1)/base/3_place.odb: \
		build/flow/$(1)/results/asap7/$(1)/base/2_floorplan.odb $(PLACE_SCRIPTS)
	$$($(1)_FLOW) clean_place
	$$($(1)_FLOW) place
	$$($(1)_FLOW) elapsed

build/check/$(1).log: build/flow/$(1)/results/asap7/$(1)/base/3_place.odb scripts/check_floorplan.tcl
	@mkdir -p build/check
	env CHECK_ODB=$$< CHECK_LEVEL=$(1) openroad -exit -no_splash -threads $(NUM_CORES) \
		scripts/check_floorplan.tcl 2>&1 | tee $$@.tmp; \
		status=$$$${PIPESTATUS[0]}; [ $$$$status -eq 0 ] && mv $$@.tmp $$@; exit $$$$status

# The stages from the tree on run by the flow's do- targets, which check no
# dependencies, so that a changed SDC does not send the flow back to synthesis.
build/flow/$(1)/results/asap7/$(1)/base/4_cts.odb: \
		build/flow/$(1)/results/asap7/$(1)/base/3_place.odb $(CTS_SCRIPTS)
	$$($(1)_FLOW) clean_cts
	$$($(1)_FLOW) do-cts

build/flow/$(1)/results/asap7/$(1)/base/5_route.odb: build/flow/$(1)/results/asap7/$(1)/base/4_cts.odb
	$$($(1)_FLOW) clean_route
	$$($(1)_FLOW) do-route

build/flow/$(1)/results/asap7/$(1)/base/6_final.gds: build/flow/$(1)/results/asap7/$(1)/base/5_route.odb
	$$($(1)_FLOW) clean_finish
	$$($(1)_FLOW) do-finish
	$$($(1)_FLOW) do-gds

$(TOP_VIEWS)/$(1).done: build/flow/$(1)/results/asap7/$(1)/base/6_final.gds \
		$(VIEW_SCRIPTS) constraints/$(1).sdc
	$$(call partition_views,$(1),$$($(1)_RESULTS),$(TOP_VIEWS),$(NUM_CORES))
	touch $$@

# Project checks on the final layout, one line each
build/check/$(1)_final.log: build/flow/$(1)/results/asap7/$(1)/base/6_final.gds $(CHECK_SCRIPTS) \
		constraints/$(1).sdc
	@mkdir -p build/check
	status=0; \
	for check in check_floorplan check_hold_buffers check_slvt check_clock_tree spare_report; do \
		env CHECK_ODB=$$($(1)_RESULTS)/6_final.odb CHECK_SPEF=$$($(1)_RESULTS)/6_final.spef \
			CHECK_LEVEL=$(1) FLOW_HOME=$(FLOW_HOME) \
			openroad -exit -no_splash -threads $(NUM_CORES) scripts/$$$$check.tcl 2>&1 \
			| grep -E '^(PASS|FAIL|check_floorplan|Error)' || status=1; \
		[ $$$${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done > $$@.tmp; \
	cat $$@.tmp; [ $$$$status -eq 0 ] && mv $$@.tmp $$@; exit $$$$status

# Spare cells and fill of the final layout, in full
build/check/$(1)_spares.log: build/flow/$(1)/results/asap7/$(1)/base/6_final.gds scripts/spare_report.tcl
	@mkdir -p build/check
	env CHECK_ODB=$$($(1)_RESULTS)/6_final.odb CHECK_LEVEL=$(1) openroad -exit -no_splash \
		scripts/spare_report.tcl 2>&1 | tee $$@.tmp; \
		status=$$$${PIPESTATUS[0]}; [ $$$$status -eq 0 ] && mv $$@.tmp $$@; exit $$$$status

# Placed cells with the spares in green, drawn by KLayout from the outlines
build/flow/$(1)/spares.png: build/flow/$(1)/results/asap7/$(1)/base/3_place.odb flow/igs_top/picture.tcl \
		flow/igs_top/picture.py
	env PICTURE_ODB=$$< PICTURE_BOXES=build/flow/$(1)/place_boxes.txt openroad -exit -no_splash -threads 1 \
		-log build/flow/$(1)/place_boxes.log flow/igs_top/picture.tcl > /dev/null
	klayout -zz -nc -rx -rd box_file=build/flow/$(1)/place_boxes.txt -rd png_file=build/flow/$(1)/spares_full.png \
		-r flow/igs_top/picture.py
	convert build/flow/$(1)/spares_full.png -colors 16 PNG8:$$@

build/flow/$(1)/place.png: build/flow/$(1)/results/asap7/$(1)/base/3_place.odb flow/scripts/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_ODB=$$< PICTURE_FILE=build/flow/$(1)/place_full.png \
		openroad -no_splash -threads $(NUM_CORES) -gui -exit flow/scripts/picture.tcl
	convert build/flow/$(1)/place_full.png -resize 360x360 -colors 8 PNG8:$$@

build/flow/$(1)/route.png: build/flow/$(1)/results/asap7/$(1)/base/6_final.gds flow/scripts/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_ODB=$$($(1)_RESULTS)/6_final.odb \
		PICTURE_FILE=build/flow/$(1)/route_full.png \
		openroad -no_splash -threads $(NUM_CORES) -gui -exit flow/scripts/picture.tcl
	convert build/flow/$(1)/route_full.png -resize 360x360 -colors 16 PNG8:$$@
endef

$(eval $(call partition,igs_slice))
$(eval $(call partition,igs_est))

synth-slice: $(igs_slice_RESULTS)/1_synth.odb
floorplan-slice: $(igs_slice_RESULTS)/2_floorplan.odb
place-slice: $(igs_slice_RESULTS)/3_place.odb
synth-est: $(igs_est_RESULTS)/1_synth.odb
floorplan-est: $(igs_est_RESULTS)/2_floorplan.odb
place-est: $(igs_est_RESULTS)/3_place.odb
cts-slice: $(igs_slice_RESULTS)/4_cts.odb
route-slice: $(igs_slice_RESULTS)/5_route.odb
finish-slice: $(igs_slice_RESULTS)/6_final.gds
views-slice: $(TOP_VIEWS)/igs_slice.done
cts-est: $(igs_est_RESULTS)/4_cts.odb
route-est: $(igs_est_RESULTS)/5_route.odb
finish-est: $(igs_est_RESULTS)/6_final.gds
views-est: $(TOP_VIEWS)/igs_est.done

spares-slice: build/check/igs_slice_spares.log
spares-est: build/check/igs_est_spares.log

# The spare record on four spoiled copies of the final slice, each of which
# must fail
SPARES_BAD = build/check/spares-bad
spares-bad: $(igs_slice_RESULTS)/6_final.gds
	@mkdir -p $(SPARES_BAD)
	cp $(igs_slice_RESULTS)/spare_clusters.txt $(SPARES_BAD)/
	@status=0; \
	for kind in untie remove clock chain; do \
		env SPOIL_ODB=$(igs_slice_RESULTS)/6_final.odb SPOIL_KIND=$$kind SPOIL_OUT=$(SPARES_BAD)/$$kind.odb \
			openroad -exit -no_splash scripts/spare_spoil.tcl > $(SPARES_BAD)/$$kind.log 2>&1 || status=1; \
		if env CHECK_ODB=$(SPARES_BAD)/$$kind.odb CHECK_LEVEL=igs_slice openroad -exit -no_splash \
				scripts/spare_report.tcl > $(SPARES_BAD)/$${kind}_report.log 2>&1; then \
			echo "spares-bad $$kind: the record passed"; status=1; \
		else \
			echo "spares-bad $$kind: $$(grep -E '^(FAIL|Error)' $(SPARES_BAD)/$${kind}_report.log | head -1)"; \
		fi; \
	done; \
	exit $$status

# Cells by function in each level's synthesized netlist, and the spare
# cluster in proportion
spare-mix: $(igs_slice_RESULTS)/1_synth.odb $(igs_est_RESULTS)/1_synth.odb build/flow/igs_top/results/asap7/igs_top/base/1_synth.odb
	for odb in $^; do \
		echo "$$odb"; \
		env MIX_ODB=$$odb openroad -exit -no_splash scripts/spare_mix.tcl 2>&1 | grep -v WARNING || exit 1; \
	done

check-floorplan: build/check/igs_slice.log build/check/igs_est.log
check-slice: build/check/igs_slice_final.log
check-est: build/check/igs_est_final.log
check-partitions: check-slice check-est

# Sign-off of each partition, in the folder where the top's levels check
# looks for it
signoff-slice: $(igs_slice_RESULTS)/6_final.gds
	signoff run signoff/igs_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-est: $(igs_est_RESULTS)/6_final.gds
	signoff run signoff/igs_est.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

pictures: build/flow/igs_slice/place.png build/flow/igs_est/place.png \
	build/flow/igs_slice/route.png build/flow/igs_est/route.png \
	build/flow/igs_slice/spares.png build/flow/igs_est/spares.png

# Pins of slice 0 and the estimator in the top-level workload, which the
# partition benches replay
partition-cases:
	sh tests/capture/run.sh

# Top level
include flow/top.mk

# Metal-only ECO stage
include eco/eco.mk

# Full sign-off from a clean checkout: every level to GDS, the command at
# every level, and the project's own checks. It runs in four phases, with the
# parts of a phase side by side on the cores: the two partition flows (seven
# threads each), the partitions' sign-off (four jobs each) beside the top's
# flow (seven threads), the top's sign-off, whose levels check reads the
# partitions' runs, and the project's checks. Every part runs, and the target
# fails at the end if any part failed.
SIGNOFF_CHECKS = check-partitions check-top flat-timing check-ir-sum scan-shift fourstate
.PHONY: signoff fourstate

fourstate:
	bash tests/fourstate/run.sh

signoff:
	status=0; \
	$(MAKE) --no-print-directory -k -j 2 views-slice views-est || status=1; \
	$(MAKE) --no-print-directory -k -j 3 SIGNOFF_JOBS=4 signoff-slice signoff-est finish-top || status=1; \
	$(MAKE) --no-print-directory TOP_SIGNOFF_JOBS=14 signoff-top || status=1; \
	for part in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$part || { status=1; echo "make signoff: $$part failed"; }; \
	done; \
	exit $$status
