# ===========================================================================
# timing.tcl  Slow-corner timing of a saved top-level stage
# ===========================================================================

source flow/top/config.tcl

set stage $::env(TIMING_STAGE)
read_db $build_dir/$stage.odb
read_timing_views
read_constraints
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set report $build_dir/reports/${stage}_timing.rpt
report_tns                                                              > $report
report_wns                                                             >> $report
report_worst_slack -min                                                >> $report
report_checks -path_delay max -group_path_count 10 -format end         >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 5 -format end          >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators   >> $report
report_design_area                                                     >> $report
