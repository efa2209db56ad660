# Top level, partition views, sign-off and CI

TOP_WORK = build/flow/igs_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/igs_top/base
TOP_VIEWS = $(TOP_WORK)/views
VIEW_SOURCE ?= 3_place
TOP_FLOW = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/igs_top/config.mk WORK_HOME=$(TOP_WORK)

.PHONY: top-views synth-top floorplan-top place-top signoff-lock ci

# Partition views, one corner per session
top-views:
	@mkdir -p $(TOP_VIEWS)
	@for partition in igs_slice igs_est; do \
	    for corner in slow typical fast; do \
	        VIEW_PARTITION=$$partition VIEW_CORNER=$$corner VIEW_FOLDER=$(TOP_VIEWS) \
	        VIEW_ODB=build/flow/$$partition/results/asap7/$$partition/base/$(VIEW_SOURCE).odb \
	        VIEW_SDC=constraints/$$partition.sdc \
	        openroad -exit -no_splash -threads 4 -log $(TOP_VIEWS)/$${partition}_$$corner.log flow/igs_top/views.tcl \
	        || exit 1; \
	    done; \
	done

synth-top:
	$(TOP_FLOW) synth

floorplan-top: synth-top
	$(TOP_FLOW) floorplan

place-top: floorplan-top
	$(TOP_FLOW) 3_3_place_gp

signoff-lock:
	signoff lock

ci:
	.ci/run
