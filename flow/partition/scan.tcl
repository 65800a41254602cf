source flow/common/setup.tcl
source flow/common/scan_swap.tcl

# the partition has no synchronizer stages, which would stay plain flops
set swapped [scan_swap scan_en {}]
puts "scan: $swapped flops swapped for scan flops"

report_design_area
save_stage
