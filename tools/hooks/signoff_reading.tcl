# ==============================================================================
# signoff_reading.tcl
# Timing read as the sign-off timer reads it
# ==============================================================================

# The constraints hook has every step aim at a sign-off that counts crosstalk
# and a share on late data, which the project's sign-off timer does not. A
# partition's timing views are written with the aim off, so that the top reads
# each partition as sign-off does. The reading holds until the constraints are
# read again.
proc read_timing_as_signoff {} {
  set_signoff_aim -off
}
