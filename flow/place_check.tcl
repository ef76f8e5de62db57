# UNCONSTRAINED ENDPOINTS
set setup_report $::env(REPORTS_DIR)/3_3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_report
set report [open $setup_report r]
set text [read $report]
close $report
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained
set report [open $setup_report a]
puts $report "unconstrained endpoints $unconstrained"
close $report

# SUPPLIES OF THE NEW CELLS
global_connect
source $::env(GEODE_FLOW_SCRIPTS)/supply_check.tcl
