# Top level: synthesis to GDS on the partition views

FLOW_HOME ?= /opt/orfs/flow
TOP_WORK = build/flow/igs_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/igs_top/base
TOP_VIEWS = build/top-views
TOP_CORES ?= 7
TOP_SIGNOFF_JOBS ?= $(TOP_CORES)
TOP_FLOW = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=flow/igs_top/config.mk WORK_HOME=$(TOP_WORK)

TOP_RTL = $(wildcard rtl/*.v rtl/*.vh)
TOP_FLOORPLAN_SCRIPTS = $(addprefix flow/igs_top/,geometry.tcl floorplan_pre.tcl outline.tcl pins.tcl partitions.tcl \
	blockages.tcl pdn.tcl pdn_post.tcl) flow/scripts/scan_swap.tcl
TOP_PLACE_SCRIPTS = $(addprefix flow/igs_top/,scan_stitch.tcl spare_cells.tcl place_repair.tcl place_report.tcl) \
	flow/scripts/spare_cells.tcl
TOP_CTS_SCRIPTS = $(addprefix flow/igs_top/,cts_pre.tcl cts_post.tcl) flow/scripts/leaf_centering.tcl
TOP_VIEW_FILES = $(TOP_VIEWS)/igs_slice.done $(TOP_VIEWS)/igs_est.done

.PHONY: top-views synth-top floorplan-top place-top cts-top route-top finish-top picture-top

# Partition views
# The Makefile writes them from each routed partition. Run on its own, this
# file takes them as they stand.

top-views: $(TOP_VIEW_FILES)

# Synthesis, floorplan and placement
$(TOP_RESULTS)/1_synth.odb: $(TOP_RTL) constraints/igs_top.sdc flow/igs_top/config.mk $(TOP_VIEW_FILES)
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_SCRIPTS) flow/igs_top/config.mk
	$(TOP_FLOW) clean_floorplan
	$(TOP_FLOW) floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_SCRIPTS) flow/igs_top/config.mk
	$(TOP_FLOW) clean_place
	$(TOP_FLOW) place
	$(TOP_FLOW) elapsed

# The stages from the tree on run by the flow's do- targets, as in the
# partitions.
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_SCRIPTS)
	$(TOP_FLOW) clean_cts
	$(TOP_FLOW) do-cts

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb flow/igs_top/port_chains.tcl
	$(TOP_FLOW) clean_route
	$(TOP_FLOW) do-route

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb flow/igs_top/final_pre.tcl flow/igs_top/eco.tcl
	$(TOP_FLOW) clean_finish
	$(TOP_FLOW) do-finish
	$(TOP_FLOW) do-gds

synth-top: $(TOP_RESULTS)/1_synth.odb
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb
cts-top: $(TOP_RESULTS)/4_cts.odb
route-top: $(TOP_RESULTS)/5_route.odb
finish-top: $(TOP_RESULTS)/6_final.gds

# Picture of the placed top, drawn by KLayout from the instance outlines
# The flow's own picture step needs a display here (GUI-0078).
$(TOP_WORK)/place.png: $(TOP_RESULTS)/3_place.odb flow/igs_top/picture.tcl flow/igs_top/picture.py
	env PICTURE_ODB=$< PICTURE_BOXES=$(TOP_WORK)/place_boxes.txt \
	    openroad -exit -no_splash -threads 4 -log $(TOP_WORK)/place_boxes.log flow/igs_top/picture.tcl > /dev/null
	klayout -zz -nc -rx -rd box_file=$(TOP_WORK)/place_boxes.txt -rd png_file=$(TOP_WORK)/place_full.png \
	    -r flow/igs_top/picture.py
	convert $(TOP_WORK)/place_full.png -colors 16 PNG8:$@

# Picture of the routed top, drawn by KLayout from the merged GDS, with the
# SRAM outlines from their LEF since the kit has no layout for them
SRAM_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
$(TOP_WORK)/route.png: $(TOP_RESULTS)/6_final.gds flow/igs_top/layout_picture.py
	klayout -b -rd gds_file=$< -rd "lef_files=$(SRAM_LEFS)" -rd png_file=$(TOP_WORK)/route_full.png \
	    -rd picture_width=1600 -r flow/igs_top/layout_picture.py
	convert $(TOP_WORK)/route_full.png -colors 32 PNG8:$@

picture-top: $(TOP_WORK)/place.png $(TOP_WORK)/route.png

# Sign-off lock and CI
.PHONY: signoff-lock ci

signoff-lock:
	signoff lock

ci:
	.ci/run

# Sign-off of the top. Its levels check reads each partition's own run under
# build/signoff, so the partitions are signed off first.
.PHONY: signoff-top check-top flat-timing flat-bad scan-shift check-ir-sum
signoff-top: $(TOP_RESULTS)/6_final.gds
	signoff run signoff/igs_top.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Project checks of the routed top, one line each
build/check/igs_top_final.log: $(TOP_RESULTS)/6_final.gds scripts/check_top.tcl \
		scripts/check_hold_buffers.tcl scripts/check_slvt.tcl scripts/spare_report.tcl
	@mkdir -p build/check
	status=0; \
	for check in check_top check_hold_buffers check_slvt spare_report; do \
		env CHECK_ODB=$(TOP_RESULTS)/6_final.odb CHECK_LEVEL=igs_top \
			openroad -exit -no_splash -threads $(TOP_CORES) scripts/$$check.tcl 2>&1 \
			| grep -E '^(PASS|FAIL|check_top|Error)' || status=1; \
		[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done > $@.tmp; \
	cat $@.tmp; [ $$status -eq 0 ] && mv $@.tmp $@; exit $$status

check-top: build/check/igs_top_final.log

# Spare cells and fill of the final top, in full
build/check/igs_top_spares.log: $(TOP_RESULTS)/6_final.gds scripts/spare_report.tcl
	@mkdir -p build/check
	env CHECK_ODB=$(TOP_RESULTS)/6_final.odb CHECK_LEVEL=igs_top openroad -exit -no_splash \
		scripts/spare_report.tcl 2>&1 | tee $@.tmp; \
		status=$${PIPESTATUS[0]}; [ $$status -eq 0 ] && mv $@.tmp $@; exit $$status

spares-top: build/check/igs_top_spares.log

# Flat timing over both levels at SS and FF in both modes, on the netlists
# and parasitics that the three sign-off runs extracted
# (the four runs side by side; log folder $(1), partition views $(2), further
# settings $(3))
CLOCK_TARGET = $(shell sed -n 's/^export IGS_CLOCK_TARGET = //p' flow/igs_top/config.mk)
define flat_timing_runs
@mkdir -p $(1)
status=0; pids=; \
for run in slow:func fast:func slow:shift fast:shift; do \
	corner=$${run%%:*}; mode=$${run##*:}; \
	env FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TARGET=$(CLOCK_TARGET) FLAT_VIEWS=$(2) \
		$(3) FLOW_HOME=$(FLOW_HOME) sta -no_splash -exit scripts/flat_timing.tcl \
		> $(1)/flat_$${corner}_$${mode}.log 2>&1 & \
	pids="$$pids $$!"; \
done; \
for pid in $$pids; do wait $$pid || status=1; done; \
grep -h -E '^(PASS|FAIL|Clock|  )' $(1)/flat_*.log; exit $$status
endef

flat-timing:
	$(call flat_timing_runs,build/check,$(TOP_VIEWS),)

# The scan-enable check of flat timing on a bad input: the top's constraints
# with SE held at 1 on every scan flip-flop, which leaves those pins untimed
# in the shift mode, so the check must fail
FLAT_BAD = build/check/flat-bad
flat-bad:
	@mkdir -p $(FLAT_BAD)
	cp constraints/igs_top.sdc $(FLAT_BAD)/igs_top.sdc
	echo 'set_case_analysis 1 [lmap cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {get_pins [get_full_name $$cell]/SE}]' \
		>> $(FLAT_BAD)/igs_top.sdc
	@if env FLAT_CORNER=fast FLAT_MODE=shift FLAT_TARGET=$(CLOCK_TARGET) FLAT_VIEWS=$(TOP_VIEWS) \
			FLAT_SDC=$(FLAT_BAD)/igs_top.sdc FLOW_HOME=$(FLOW_HOME) sta -no_splash -exit scripts/flat_timing.tcl \
			> $(FLAT_BAD)/flat_fast_shift.log 2>&1; then \
		echo "flat-bad: flat timing passed"; exit 1; \
	fi; \
	grep '^FAIL scan_enable_timed' $(FLAT_BAD)/flat_fast_shift.log || { echo "flat-bad: the scan enable check did not fail"; exit 1; }

# Static IR drop of the design: the top's worst drop plus each partition's,
# per rail, from the three sign-off runs
check-ir-sum:
	python3 scripts/check_ir_sum.py --runs build/signoff

# Scan shift through all 13 chains of the routed design at once: the top's
# own three and, by the top's wiring, chain c of slice k as chain 2k+c and the
# estimator's as 8 and 9
SLICE_CHAINS = build/flow/igs_slice/results/asap7/igs_slice/base/scan_chains.txt
EST_CHAINS = build/flow/igs_est/results/asap7/igs_est/base/scan_chains.txt
scan-shift: $(TOP_RESULTS)/6_final.gds
	python3 scripts/scan_shift.py --level igs_top --odb $(TOP_RESULTS)/6_final.odb \
		--chains $(TOP_RESULTS)/scan_chains.txt --out build/scan/igs_top --clock clk --clock pclk \
		--part build/flow/igs_slice/results/asap7/igs_slice/base/6_final.odb \
		--part build/flow/igs_est/results/asap7/igs_est/base/6_final.odb \
		$(foreach slice,0 1 2 3,--map $(shell echo $$((2 * $(slice)))):$(SLICE_CHAINS):0 \
			--map $(shell echo $$((2 * $(slice) + 1))):$(SLICE_CHAINS):1) \
		--map 8:$(EST_CHAINS):0 --map 9:$(EST_CHAINS):1

# Hand-off views
# Every level's views are written from its routed database and its sign-off
# run as they stand: GDS, LEF, Liberty at SS, TT and FF in the functional
# mode (a session each, without driving cells), netlist, SPEF per corner, SDC
# per mode and pin order. Those inputs are named by absolute path, which no
# rule here matches, so that make handoff never reruns the flow or sign-off.
# A missing one stops it with "No rule to make target".
HANDOFF = build/handoff
HANDOFF_WORK = build/handoff-work
HANDOFF_SCRIPTS = $(addprefix flow/scripts/,handoff_liberty.tcl handoff_sdc.tcl handoff_layout.tcl abstract.tcl \
	timing_model.tcl)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
# The GDS keeps the kit's layers only. KLayout writes the top's placement
# blockages over the partitions on a layer of its own (31/0), which no mask
# uses.
KIT_LAYERS = $(shell sed -n 's:.*<source>\([0-9]*/[0-9]*\)@1</source>.*:\1:p' \
	$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp | sort -u | paste -sd' ')

# Level $(1), with the partitions $(2) inside it
# Liberty and SDC are timed on sign-off's copy of the database, whose names
# sign-off unescaped to match its parasitics.
define handoff_level
$(HANDOFF)/$(1)/$(1).done: $(HANDOFF_SCRIPTS) constraints/$(1).sdc $(foreach part,$(2),$(HANDOFF)/$(part)/$(part).done) \
		$(abspath $(addprefix build/flow/$(1)/results/asap7/$(1)/base/,6_final.odb 6_final.gds)) \
		$(abspath $(addprefix build/signoff/$(1)/,layout/final.odb layout/final.v \
			parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef))
	rm -rf $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	for corner in SS TT FF; do \
		env HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$$$corner HANDOFF_FOLDER=$(HANDOFF)/$(1) \
			HANDOFF_LIBS="$(foreach part,$(2),$(HANDOFF)/$(part)/$(part)_$$$$corner.lib)" \
			HANDOFF_ODB=build/signoff/$(1)/layout/final.odb HANDOFF_SPEF=build/signoff/$(1)/parasitics/$$$$corner.spef \
			HANDOFF_SDC=constraints/$(1).sdc FLOW_HOME=$(FLOW_HOME) \
			openroad -exit -no_splash -threads $(TOP_CORES) -log $(HANDOFF_WORK)/$(1)/liberty_$$$$corner.log \
			flow/scripts/handoff_liberty.tcl > /dev/null || exit 1; \
		cp build/signoff/$(1)/parasitics/$$$$corner.spef $(HANDOFF)/$(1)/$(1)_$$$$corner.spef; \
	done
	for mode in func shift; do \
		env HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$$$mode HANDOFF_FOLDER=$(HANDOFF)/$(1) \
			HANDOFF_LIBS="$(foreach part,$(2),$(HANDOFF)/$(part)/$(part)_SS.lib)" \
			HANDOFF_ODB=build/signoff/$(1)/layout/final.odb HANDOFF_SPEF=build/signoff/$(1)/parasitics/SS.spef \
			HANDOFF_SDC=constraints/$(1).sdc FLOW_HOME=$(FLOW_HOME) \
			openroad -exit -no_splash -threads $(TOP_CORES) -log $(HANDOFF_WORK)/$(1)/sdc_$$$$mode.log \
			flow/scripts/handoff_sdc.tcl > /dev/null || exit 1; \
	done
	env HANDOFF_LEVEL=$(1) HANDOFF_FOLDER=$(HANDOFF)/$(1) HANDOFF_ODB=build/flow/$(1)/results/asap7/$(1)/base/6_final.odb \
		$(if $(2),HANDOFF_ABSTRACT=1) openroad -exit -no_splash -threads $(TOP_CORES) \
		-log $(HANDOFF_WORK)/$(1)/layout.log flow/scripts/handoff_layout.tcl > /dev/null
	$(if $(2),,env VIEW_LEVEL=$(1) VIEW_FOLDER=$(HANDOFF)/$(1) VIEW_ODB=build/flow/$(1)/results/asap7/$(1)/base/6_final.odb \
		openroad -exit -no_splash -log $(HANDOFF_WORK)/$(1)/abstract.log flow/scripts/abstract.tcl > /dev/null)
	strm2gds --layer-map="$(KIT_LAYERS)" --skip-unknown-layers \
		build/flow/$(1)/results/asap7/$(1)/base/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp build/signoff/$(1)/layout/final.v $(HANDOFF)/$(1)/$(1).v
	touch $$@
endef

$(eval $(call handoff_level,igs_slice))
$(eval $(call handoff_level,igs_est))
$(eval $(call handoff_level,igs_top,igs_slice igs_est))

.PHONY: handoff check-handoff check-handoff-bad
handoff: $(HANDOFF)/igs_top/igs_top.done

# Read-back of every view: netlist, LEF, SPEF and SDC in OpenROAD, GDS and
# pin order against the netlists, and each Liberty view against its level's
# own timing at named pins
check-handoff: handoff
	$(HANDOFF_PYTHON) scripts/check_handoff.py --folder $(HANDOFF) --work $(HANDOFF_WORK)/check

# The same checks on inputs spoiled on purpose, each of which must fail
check-handoff-bad: handoff
	$(HANDOFF_PYTHON) scripts/check_handoff.py --folder $(HANDOFF) --work $(HANDOFF_WORK)/bad --bad
