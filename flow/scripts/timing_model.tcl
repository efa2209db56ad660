# Liberty model of the loaded level, refused without register arcs

proc write_checked_model {level corner view error_id} {
    write_timing_model -library_name ${level}_$corner -cell_name $level $view

    # A view without register arcs would time nothing across the boundary
    set source [open $view]
    set model [read $source]
    close $source
    set setup_arcs [regexp -all {timing_type : setup_rising} $model]
    set output_arcs [regexp -all {timing_type : rising_edge} $model]
    if {!$setup_arcs || !$output_arcs} {
        file rename -force $view $view.bad
        utl::error FLW $error_id "$view has $setup_arcs setup and $output_arcs clock-to-output arcs"
    }
    return [list $setup_arcs $output_arcs]
}
