# In func the scan ports carry nothing that is sampled, so their setup checks are cut and their hold checks
# stay. scan_in reaches only scan-data pins, which scan_en = 0 deselects, and the tester samples scan_out
# only in shift (Dwina-MUD specification, Clocking, port budgets in shift only). Before the chains are
# stitched scan_in has no load and scan_out is tied, and nothing is cut.
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}] -filter "direction == input"]
if {[llength $scan_loads]} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to [get_ports {scan_out[*]}]
}
