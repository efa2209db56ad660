# Timing view of a routed partition at one corner (VIEW_CORNER slow, typical or fast)

source flow/scripts/view_setup.tcl

# Clock edge of the top's pin driver, from clock_entry.tcl
set source [open $folder/${level}_$corner.edge]
lassign [string trim [read $source]] edge_max edge_min
close $source
set_input_transition -max $edge_max [get_ports clk]
set_input_transition -min $edge_min [get_ports clk]

set view $folder/${level}_$corner.lib
source flow/scripts/timing_model.tcl
lassign [write_checked_model $level $corner $view 761] setup_arcs output_arcs
utl::info FLW 762 [format "Timing view %s: %d setup and %d clock-to-output arcs, clk edge %.1f ps" \
    $view $setup_arcs $output_arcs $edge_max]
