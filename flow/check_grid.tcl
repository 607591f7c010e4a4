# every supply pin of the placed design on one connected grid; the check stops the run otherwise
read_db $::env(CHECK_DB)
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file build/flow/grid_$net.rpt
}
