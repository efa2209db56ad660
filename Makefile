# Interference group sounding engine

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
SHELL := /bin/bash

RTL = $(wildcard rtl/*.v rtl/*.vh)
FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,outline.tcl pins.tcl floorplan_post.tcl \
	scan_swap.tcl macro_place.tcl pdn.tcl m6_bands.tcl)
PLACE_SCRIPTS = $(addprefix flow/scripts/,scan_stitch.tcl place_repair.tcl place_report.tcl)

# The flow gets a fixed thread count and none of our make flags
ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	NUM_CORES=$(NUM_CORES)

.PHONY: all synth-slice floorplan-slice place-slice synth-est floorplan-est place-est \
	check-floorplan pictures

all: place-slice place-est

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

build/flow/$(1)/place.png: build/flow/$(1)/results/asap7/$(1)/base/3_place.odb flow/scripts/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_ODB=$$< PICTURE_FILE=build/flow/$(1)/place_full.png \
		openroad -no_splash -threads $(NUM_CORES) -gui -exit flow/scripts/picture.tcl
	convert build/flow/$(1)/place_full.png -resize 360x360 -colors 8 PNG8:$$@
endef

$(eval $(call partition,igs_slice))
$(eval $(call partition,igs_est))

synth-slice: $(igs_slice_RESULTS)/1_synth.odb
floorplan-slice: $(igs_slice_RESULTS)/2_floorplan.odb
place-slice: $(igs_slice_RESULTS)/3_place.odb
synth-est: $(igs_est_RESULTS)/1_synth.odb
floorplan-est: $(igs_est_RESULTS)/2_floorplan.odb
place-est: $(igs_est_RESULTS)/3_place.odb

check-floorplan: build/check/igs_slice.log build/check/igs_est.log

pictures: build/flow/igs_slice/place.png build/flow/igs_est/place.png

# Top level
include flow/top.mk
