# igs_top: the spine logic, with the five partitions as hardened macros

export PLATFORM = asap7
export DESIGN_NAME = igs_top
export DESIGN_NICKNAME = igs_top
export NUM_CORES = 4

TOP_DIR = flow/igs_top
TOP_VIEWS = build/flow/igs_top/views

# Synthesis
export VERILOG_FILES = $(sort $(wildcard rtl/*.v))
export VERILOG_INCLUDE_DIRS = rtl
export SDC_FILE = constraints/igs_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export SYNTH_BLACKBOXES = igs_slice igs_est
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
# The sine table of each generator is a 4096-bit ROM, mapped to logic.
export SYNTH_MEMORY_MAX_BITS = 8192

# Partition views, written from the partitions' placed databases at the slow
# corner. They are absent until make top-views has run, which leaves the
# partitions as black boxes in synthesis.
export ADDITIONAL_LEFS = $(wildcard $(TOP_VIEWS)/igs_slice.lef $(TOP_VIEWS)/igs_est.lef)
export ADDITIONAL_LIBS = $(wildcard $(TOP_VIEWS)/igs_slice_slow.lib $(TOP_VIEWS)/igs_est_slow.lib)

# The SRAM wrappers sit inside the partitions, but synthesis checks the whole
# hierarchy before it makes the partitions black boxes, so it needs the SRAM
# cells too.
export ADDITIONAL_LIBS += $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# Floorplan
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/outline.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/partitions.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
export SKIP_REPORT_METRICS = 1
