source $::env(NCS_FUNC_SDC)

# Frees the shift enable for placement and repair, so that the shift paths
# through SI get hold repair as well. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# The shift enable changes only at the 10 ns shift rate and is held in
# functional mode, so its paths get half a shift cycle here, not 600 ps.
set_max_delay 5000 -from [get_ports scan_en]
