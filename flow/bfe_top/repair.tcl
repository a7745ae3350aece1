# Setup repair at placement. The transport spans and the reset tree cross a good part of the die in one cycle,
# and buffering for slew and load alone leaves them short of the period.
estimate_parasitics -placement

# Scan is held off while setup is repaired, as in the functional mode of sign-off, so that the repair works on
# the functional paths alone. The flow's constraints give the scan_en tree one shift period.
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]

# Timing repair sizes cells for speed and leaves some slews over the limit. The buffering that takes them
# back costs a little setup on a few paths, which a second, short timing repair recovers.
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
