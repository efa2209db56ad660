# After the floorplan: scan flip-flops and SRAM placement

set script_folder [file dirname [info script]]
source $script_folder/scan_swap.tcl
source $script_folder/macro_place.tcl
