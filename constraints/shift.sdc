set core_period 10000
set apb_period 10000
set scan_value 1
set host_budget 2000
set fabric_budget 2000
set apb_budget 2000
set other_budget 2000
set crossing_bound $core_period
# The flow reads a copy of this file from its own folder.
set constraints [expr {[info exists ::env(PROJECT_ROOT)] ? "$::env(PROJECT_ROOT)/constraints" : "constraints"}]
source $constraints/common.tcl
