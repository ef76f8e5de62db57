# SUPPLY CONNECTIONS
# Every supply pin must sit on its net, or the flow stops.
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 910 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected."
      incr unconnected
    }
  }
}

set report [open $::env(REPORTS_DIR)/supply.rpt w]
puts $report "unconnected supply pins $unconnected"
close $report
if {$unconnected > 0} {
  utl::error FLW 911 "$unconnected supply pins are not connected."
}
