# Top level, functional mode

source constraints/core_clock.sdc
source constraints/cfg_clock.sdc

# Hold scan shift off
set_case_analysis 0 [get_ports scan_en]

source constraints/niu_top.sdc
