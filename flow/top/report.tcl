# sce_top timing of one mode on a placed checkpoint

source flow/common/open.tcl
source flow/top/engine_ports.tcl
set mode $::env(SIGNOFF_MODE)
set source $::env(REPORT_SOURCE)
open_checkpoint $level_dir/$source
read_engine_views
estimate_parasitics -placement

# Summarize, then list the worst endpoints and paths with their distances
set stage [file rootname $source]_${mode}_$::env(CLK_PERIOD)
report_stage $stage
set paths $level_dir/reports/${stage}_paths.txt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $paths
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input_pin} -format full_clock_expanded -digits 1 >> $paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths
puts "report: worst paths in $paths"
