--- a/flow/route_eco.tcl
+++ b/flow/route_eco.tcl
@@ -231,7 +231,8 @@
     }
   }
   utl::info FLW 962 "Removed the detailed routes of $rewired more nets."
-  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
+  set ::congestion_reports($round) $::env(REPORTS_DIR)/congestion_eco_$round.rpt
+  global_route -end_incremental -congestion_report_file $::congestion_reports($round)
 
   # DETAILED ROUTING OF THE CHANGES
   detailed_route {*}$::all_args
