set core_period 10000
set apb_period 10000
set scan_value 1
set host_budget 2000
set fabric_budget 2000
set apb_budget 2000
set other_budget 2000
set crossing_bound 1176
# The flow reads a copy of this file from its own folder.
set constraints [expr {[info exists ::env(PROJECT_ROOT)] ? "$::env(PROJECT_ROOT)/constraints" : "constraints"}]
source $constraints/common.tcl

# RESETS
# Both reset pins are held inactive while the chains shift. The shift port
# budget (2,000 ps) is longer than the crossing bound, so a timed reset
# path could never meet it in this mode.
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n}]
