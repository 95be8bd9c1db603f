# Clock tree report

# Print the insertion delay and skew of the tree at each corner
proc report_clock_tree {stage} {
  foreach corner $::corners {
    puts "$stage: clock latency at $corner"
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -setup -scenes $corner -digits 1
  }
}
