# In func the scan ports carry nothing that is sampled, so their setup checks are cut and their hold checks
# stay. scan_in reaches only scan-data pins, which scan_en = 0 deselects, and the tester samples scan_out
# only in shift (Dwina-MUD specification, Clocking, port budgets in shift only).
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
