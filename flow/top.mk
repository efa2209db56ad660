# Top level: synthesis to GDS on the partition views

FLOW_HOME ?= /opt/orfs/flow
TOP_WORK = build/flow/igs_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/igs_top/base
TOP_VIEWS = build/top-views
TOP_CORES ?= 7
TOP_FLOW = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=flow/igs_top/config.mk WORK_HOME=$(TOP_WORK)

TOP_RTL = $(wildcard rtl/*.v rtl/*.vh)
TOP_FLOORPLAN_SCRIPTS = $(addprefix flow/igs_top/,geometry.tcl outline.tcl pins.tcl partitions.tcl \
	blockages.tcl pdn.tcl pdn_post.tcl) flow/scripts/scan_swap.tcl
TOP_PLACE_SCRIPTS = $(addprefix flow/igs_top/,scan_stitch.tcl place_repair.tcl place_report.tcl)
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

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb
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

picture-top: $(TOP_WORK)/place.png

# Sign-off lock and CI
.PHONY: signoff-lock ci

signoff-lock:
	signoff lock

ci:
	.ci/run

# Sign-off of the top. Its levels check reads each partition's own run under
# build/signoff, so the partitions are signed off first.
.PHONY: signoff-top check-top flat-timing scan-shift
signoff-top: $(TOP_RESULTS)/6_final.gds
	signoff run signoff/igs_top.toml -j $(TOP_CORES)

# Project checks of the routed top, one line each
build/check/igs_top_final.log: $(TOP_RESULTS)/6_final.gds scripts/check_top.tcl \
		scripts/check_hold_buffers.tcl scripts/check_slvt.tcl
	@mkdir -p build/check
	status=0; \
	for check in check_top check_hold_buffers check_slvt; do \
		env CHECK_ODB=$(TOP_RESULTS)/6_final.odb CHECK_LEVEL=igs_top \
			openroad -exit -no_splash -threads $(TOP_CORES) scripts/$$check.tcl 2>&1 \
			| grep -E '^(PASS|FAIL|check_top|Error)' || status=1; \
		[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done > $@.tmp; \
	cat $@.tmp; [ $$status -eq 0 ] && mv $@.tmp $@; exit $$status

check-top: build/check/igs_top_final.log

# Flat timing over both levels at SS and FF, on the netlists and parasitics
# that the three sign-off runs extracted. Only the functional mode is run:
# with scan_en held at 1, OpenSTA passes no edge through the clock gates, so
# the shift mode would time only the ungated registers. Each level's own
# sign-off run times the shift mode.
CLOCK_TARGET = $(shell sed -n 's/^export IGS_CLOCK_TARGET = //p' flow/igs_top/config.mk)
flat-timing:
	@mkdir -p build/check
	status=0; pids=; \
	for run in slow:func fast:func; do \
		corner=$${run%%:*}; mode=$${run##*:}; \
		env FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_TARGET=$(CLOCK_TARGET) FLAT_VIEWS=$(TOP_VIEWS) \
			FLOW_HOME=$(FLOW_HOME) sta -no_splash -exit scripts/flat_timing.tcl \
			> build/check/flat_$${corner}_$${mode}.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -E '^(PASS|FAIL|Clock|  )' build/check/flat_*.log; exit $$status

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

# Hand-off views of the routed top: Liberty at SS, TT and FF (a session
# each), the LEF abstract, netlist, parasitics, constraints, GDS and pin order,
# with the partitions' own views beside them
HANDOFF = build/handoff
.PHONY: handoff
$(HANDOFF)/igs_top.done: $(TOP_RESULTS)/6_final.gds flow/igs_top/handoff.tcl constraints/igs_top.sdc
	@mkdir -p $(HANDOFF)
	for corner in slow typical fast; do \
		env HANDOFF_CORNER=$$corner HANDOFF_FOLDER=$(HANDOFF) HANDOFF_VIEWS=$(TOP_VIEWS) \
			HANDOFF_ODB=$(TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(TOP_RESULTS)/6_final.spef \
			FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash -threads $(TOP_CORES) \
			-log $(HANDOFF)/igs_top_$$corner.log flow/igs_top/handoff.tcl > /dev/null || exit 1; \
	done
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/igs_top.gds
	cp $(TOP_VIEWS)/igs_slice* $(TOP_VIEWS)/igs_est* $(HANDOFF)/
	touch $@

handoff: $(HANDOFF)/igs_top.done
