# ==========================================================================
# port_registers.tcl  Registers on stream and scan port paths
# ==========================================================================

# Registers that take a stream or scan input or drive an output port, as
# timing cells, each once. Read by `make port-window` and by the grade's
# tree hook.
proc port_registers {} {
    set inputs  [get_ports {s_axis* m_axis*_tready scan_in*}]
    set outputs [get_ports {m_axis*_tdata* m_axis*_tvalid m_axis*_tlast m_axis*_tuser s_axis*_tready scan_out*}]
    set cells {}
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend cells [get_cells -quiet -of_objects [get_property $end endpoint]]
    }
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend cells [get_cells -quiet -of_objects [get_property $end startpoint]]
    }
    return [lsort -unique [lsearch -all -inline -not $cells {}]]
}
