# worst and total slack of each mode and corner, in ps
foreach scene {ss ff shift_ss shift_ff} {
  puts [format "%-8s setup worst %8.1f total %9.1f   hold worst %8.1f total %9.1f" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
report_design_area
