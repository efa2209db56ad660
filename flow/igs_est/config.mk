# Estimator, hardened partition

export DESIGN_NAME = igs_est
export DESIGN_NICKNAME = igs_est
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard rtl/*.v))
export VERILOG_INCLUDE_DIRS = rtl
export SDC_FILE = constraints/igs_est.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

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
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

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
export IGS_UTILIZATION = 52
export IGS_CORE_SIZE = 72.144 180.360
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
# beyond one a tile (floorplan document, section "Spare cells"). The math
# control is u_math without its four log converters.
export IGS_SPARE_SHARE = 1.0
export IGS_SPARE_CLUSTER = inv INVx1_ASAP7_75t_L 1 buf BUFx2_ASAP7_75t_L 1 nand2 NAND2x1_ASAP7_75t_L 2 \
	nor2 NOR2x1_ASAP7_75t_L 1 ao22 AO22x1_ASAP7_75t_L 1 aoi21 AOI21x1_ASAP7_75t_L 2 \
	oai21 OAI21x1_ASAP7_75t_L 2 xor2 XOR2x2_ASAP7_75t_L 2 tielo TIELOx1_ASAP7_75t_L 1 tiehi TIEHIx1_ASAP7_75t_L 1
export IGS_SPARE_CONTROL = u_report/.* u_readout/.* u_math/[^/]+

# Clock tree
export IGS_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/cts_post.tcl
# A leaf whose earliest flip-flop comes more than this many ps ahead of the
# flip-flops' mean at placement gets a copy of its driver (clock latency
# budget document, section "Method"). In the release 1.2 candidate build one
# u_power leaf was 25.5 ps early on the routed layout.
export IGS_LEAF_EARLY = 15
# Hold is repaired at both corners to 15 ps, since flat timing at the top
# reads hold inside a partition a few ps worse than the partition run does.
export HOLD_SLACK_MARGIN = 15
