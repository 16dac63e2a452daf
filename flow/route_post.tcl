# ----------------------------------------------------------------------------
# route_post.tcl
# Antenna check stood down after the detailed route
# ----------------------------------------------------------------------------

# The technology LEF has no antenna rules, yet the stock step's antenna
# check runs for over 40 minutes single-threaded. A note replaces it for the
# rest of the step.
rename check_antennas check_antennas_stock
proc check_antennas {args} {
  utl::info FLW 990 "Antenna check skipped: the technology LEF has no antenna rules."
  return 0
}
