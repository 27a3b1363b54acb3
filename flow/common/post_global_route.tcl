# LATE SLEW REPAIR
# Timing and hold repair come after the slew repair of this stage and can
# leave long nets over the slew limit. The scan enable is a constant in both
# modes, so repair passes over its tree unless the case analysis is lifted
# for the time of the repair.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
