# SCAN ENABLE
# The flow times scan_en as a signal that changes at shift speed, so that it
# gets a buffer tree and repair sees its SE pins. Sign-off's modes hold it
# by case analysis instead, and buffer_ports skips an input held so.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

