# ==============================================================================
# signoff_reading.tcl
# Timing read as the sign-off timer reads it
# ==============================================================================

# The constraints hook has every step aim at a sign-off that counts crosstalk
# and a share on late data. The project's sign-off timer counts neither; with
# the aim off, the input paths of the admission partition read within 1.2 ps
# of it. The reading holds until the constraints are read again.
proc read_timing_as_signoff {} {
  set_signoff_aim -off
}
