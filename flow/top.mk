# Top level: partition views, synthesis, floorplan and placement

FLOW_HOME ?= /opt/orfs/flow
TOP_WORK = build/flow/igs_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/igs_top/base
TOP_VIEWS = build/top-views
VIEW_SOURCE ?= 3_place
VIEW_CORNERS = slow typical fast
TOP_FLOW = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	NUM_CORES=4 DESIGN_CONFIG=flow/igs_top/config.mk WORK_HOME=$(TOP_WORK)

TOP_RTL = $(wildcard rtl/*.v rtl/*.vh)
TOP_FLOORPLAN_SCRIPTS = $(addprefix flow/igs_top/,geometry.tcl outline.tcl pins.tcl partitions.tcl \
	blockages.tcl pdn.tcl pdn_post.tcl) flow/scripts/scan_swap.tcl
TOP_PLACE_SCRIPTS = $(addprefix flow/igs_top/,scan_stitch.tcl place_repair.tcl place_report.tcl)
TOP_VIEW_FILES = $(TOP_VIEWS)/igs_slice.done $(TOP_VIEWS)/igs_est.done

.PHONY: top-views synth-top floorplan-top place-top picture-top

# Partition views
# Each corner is written in its own session, and the abstract with the slow one.
# Included from the Makefile, a view follows its partition's flow. Run on its
# own, this file takes the partition databases as they stand.
view_odb = build/flow/$(1)/results/asap7/$(1)/base/$(VIEW_SOURCE).odb
ifdef igs_slice_RESULTS
view_input = $(view_odb)
else
view_input = $(wildcard $(view_odb))
endif

define partition_views
$(TOP_VIEWS)/$(1).done: $(call view_input,$(1)) constraints/$(1).sdc \
		flow/igs_top/views.tcl flow/igs_top/abstract.tcl
	@mkdir -p $(TOP_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	    env VIEW_PARTITION=$(1) VIEW_CORNER=$$$$corner VIEW_FOLDER=$(TOP_VIEWS) VIEW_ODB=$(call view_odb,$(1)) \
	        VIEW_SDC=constraints/$(1).sdc FLOW_HOME=$(FLOW_HOME) \
	        openroad -exit -no_splash -threads 4 -log $(TOP_VIEWS)/$(1)_$$$$corner.log \
	        flow/igs_top/views.tcl > /dev/null || exit 1; \
	done
	touch $$@
endef

$(eval $(call partition_views,igs_slice))
$(eval $(call partition_views,igs_est))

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

synth-top: $(TOP_RESULTS)/1_synth.odb
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb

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
