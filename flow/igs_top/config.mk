# igs_top: the spine logic, with the five partitions as hardened macros

export PLATFORM = asap7
export DESIGN_NAME = igs_top
export DESIGN_NICKNAME = igs_top


TOP_DIR = flow/igs_top
TOP_VIEWS ?= build/top-views

# Synthesis
export VERILOG_FILES = $(sort $(wildcard rtl/*.v))
export VERILOG_INCLUDE_DIRS = rtl
export SDC_FILE = constraints/igs_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export SYNTH_BLACKBOXES = igs_slice igs_est
# Modules stay apart. Flattened, synthesis merges each generator's angle
# register into its sine table as a registered ROM, which puts the phase
# recursion and the table lookup into one cycle (-185 ps at the floorplan,
# +0.08 ps with the hierarchy kept).
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
# The sine table of each generator is a 4096-bit ROM, mapped to logic.
export SYNTH_MEMORY_MAX_BITS = 8192
# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS after this file
# is read, so only an override keeps it out.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7_75t_*

# Partition views
# They are absent until the views are written, which leaves the partitions
# as black boxes in synthesis (enough for the early sign-off run).
TOP_SLOW_VIEWS = $(wildcard $(TOP_VIEWS)/igs_slice_slow.lib $(TOP_VIEWS)/igs_est_slow.lib)
TOP_FAST_VIEWS = $(wildcard $(TOP_VIEWS)/igs_slice_fast.lib $(TOP_VIEWS)/igs_est_fast.lib)
export ADDITIONAL_LEFS = $(wildcard $(TOP_VIEWS)/igs_slice.lef $(TOP_VIEWS)/igs_est.lef)
# Synthesis checks the whole hierarchy before it makes the partitions black
# boxes, so it needs the SRAM cells inside them too.
TOP_SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LIBS = $(TOP_SLOW_VIEWS) $(TOP_SRAM_LIBS)

# Corners
# SLVT is left out of synthesis and offered to timing repair only, from the
# floorplan on, so that it goes to the generators' critical paths alone.
export CORNERS = slow fast
TOP_SLVT_SLOW = $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T))
TOP_SLVT_FAST = $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLVT_SLOW) $(TOP_SLOW_VIEWS) $(TOP_SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLVT_FAST) $(TOP_FAST_VIEWS) $(TOP_SRAM_LIBS)
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	$(wildcard $(TOP_VIEWS)/igs_slice.gds $(TOP_VIEWS)/igs_est.gds)
# Fillers of every flavor in use. The filler step stops on rows that hold
# SLVT cells when only LVT and RVT fillers are offered (DPL-0050).
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/floorplan_pre.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/partitions.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/blockages.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
# Rows stop one row further from the partitions than their halo. On the
# halo edge itself the spine's outer VSS rails had no via to the M5 straps,
# which gave 42 mV of drop (top run 10).
export MACRO_ROWS_HALO_Y = 1.35
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/pdn_post.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Spine height, and the widest plain channel allowed
export IGS_SPINE_HEIGHT = 25.92
export IGS_CHANNEL_LIMIT = 12.0

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(TOP_DIR)/spare_cells.tcl
export POST_RESIZE_TCL = $(TOP_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/place_report.tcl
# Spare cells: share of the logic area, one cluster as function, cell and
# count (from make spare-mix), and the control logic that gets the clusters
# beyond one a tile (floorplan document, section "Spare cells")
export IGS_SPARE_SHARE = 1.0
export IGS_SPARE_CLUSTER = inv INVx1_ASAP7_75t_L 1 buf BUFx2_ASAP7_75t_L 1 nand2 NAND2x1_ASAP7_75t_L 2 \
	nor2 NOR2x1_ASAP7_75t_L 2 ao22 AO22x1_ASAP7_75t_L 1 aoi21 AOI21x1_ASAP7_75t_L 2 \
	oai21 OAI21x1_ASAP7_75t_L 2 xor2 XOR2x2_ASAP7_75t_L 1 tielo TIELOx1_ASAP7_75t_L 1 tiehi TIEHIx1_ASAP7_75t_L 1
export IGS_SPARE_CONTROL = u_seq/.* u_regs/.*
export SKIP_REPORT_METRICS = 1
# Repair aims 20% under the kit's 320 ps slew limit: a long net that left
# placement just under it reached 334 ps once routed (top run 9).
export SLEW_MARGIN = 20

# Clock tree
# The tree builder makes the tree of the top's own registers. The trunk along
# the spine, the partition taps and the register branch delay are ours.
export IGS_SDC_FILE = $(SDC_FILE)
export IGS_VIEW_FOLDER = $(TOP_VIEWS)
export PRE_CTS_TCL = $(TOP_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/cts_post.tcl
# Target arrival of every sink in the design, in ps (clock budget document)
export IGS_CLOCK_TARGET = 470
# Spread of the top's own flip-flops that the leaf balance aims at, in ps
export IGS_CLOCK_SPREAD = 40
export HOLD_SLACK_MARGIN = 15
# Flat timing read a boundary path out of a slice 9 ps worse than the top's
# timing through the slice's view (top run 11, scan_out[3]), so the top's
# setup repair and ECO close to this margin, in ps.
export SETUP_SLACK_MARGIN = 15

# Routing
# Port chains that the repair after global routing sent round a partition are
# laid out again through the spine and the port's channel (port_chains.tcl).
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/port_chains.tcl

# Final report, with the timing ECO on the routed database ahead of it
# (eco.tcl). The ECO may raise SLVT to this share of the cells, in %, and
# works on every path within the setup margin.
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_pre.tcl
export IGS_ECO_SLVT_SHARE = 30
