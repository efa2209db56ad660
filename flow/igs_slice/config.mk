# Correlator slice, hardened partition

export DESIGN_NAME = igs_slice
export DESIGN_NICKNAME = igs_slice
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard rtl/*.v))
export VERILOG_INCLUDE_DIRS = rtl
export SDC_FILE = constraints/igs_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The platform assigns DONT_USE_CELLS after this file is read, so only an
# override keeps DFFHQx4 out. It has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*

# Corners
# SLVT is left out of synthesis and offered to timing repair only, from the
# floorplan on, as in the top. It closes the multiplier paths from the
# ungated stream pin registers, which the register tree trim below did
# until the SRAM gates of release 1.1.
export CORNERS = slow fast
SLICE_SLVT_SLOW = $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T))
SLICE_SLVT_FAST = $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLVT_SLOW) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_SLVT_FAST) $(ADDITIONAL_LIBS)
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))

# Floorplan
export PRE_FLOORPLAN_TCL = flow/scripts/outline.tcl
export FOOTPRINT_TCL = flow/scripts/pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/floorplan_post.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export PDN_TCL = flow/scripts/pdn.tcl
export POST_PDN_TCL = flow/scripts/m6_bands.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
# Cells and SRAMs over the core at the routed layout, and the core in um,
# fixed at RTL freeze (floorplan document, partition outlines)
export IGS_UTILIZATION = 54
export IGS_CORE_SIZE = 136.080 76.140
# Fraction of each M6 strap gap left to the top
export IGS_M6_BAND_SHARE = 0.40

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export PRE_RESIZE_TCL = flow/scripts/spare_cells.tcl
export POST_RESIZE_TCL = flow/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_report.tcl
# Spare cells: share of the logic area, one cluster as function, cell and
# count (from make spare-mix), and the control logic that gets the clusters
# beyond one a tile (floorplan document, section "Spare cells")
export IGS_SPARE_SHARE = 1.0
export IGS_SPARE_CLUSTER = inv INVx1_ASAP7_75t_L 1 buf BUFx2_ASAP7_75t_L 1 nand2 NAND2x1_ASAP7_75t_L 2 \
	nor2 NOR2x1_ASAP7_75t_L 1 ao22 AO22x1_ASAP7_75t_L 1 aoi21 AOI21x1_ASAP7_75t_L 2 \
	oai21 OAI21x1_ASAP7_75t_L 2 xor2 XOR2x2_ASAP7_75t_L 2 tielo TIELOx1_ASAP7_75t_L 1 tiehi TIEHIx1_ASAP7_75t_L 1
export IGS_SPARE_CONTROL = .*u_accum/.*

# Clock tree
export IGS_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/cts_post.tcl
# Leaf clusters of at most 30 um, and leaf buffers moved beside their
# flip-flops (POST_CTS_TCL). The accumulators' gated leaves reached 68 ps of
# clock slew at TT in run 9, and 64 ps with the smaller clusters alone in
# run 10, over the 60 ps that sign-off allows.
export CTS_CLUSTER_DIAMETER = 30
export IGS_LEAF_CENTERING = 1
# Delay buffers taken off the register tree's head after the tree is built.
# One put the stream pin registers 28 ps ahead of the slice's mean in the
# release 1.1 candidate, past the 25 ps of the clock budget, so none is.
export IGS_REGISTER_TREE_TRIM = 0
# Hold is repaired at both corners to 15 ps, since flat timing at the top
# reads hold inside a partition a few ps worse than the partition run does.
export HOLD_SLACK_MARGIN = 15
