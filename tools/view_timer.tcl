# ==============================================================================
# view_timer.tcl: timer setting for the hand-off timing views
# ==============================================================================

# laypnr lets the inputs of a gate that carry one signal switch together (its
# default, set_joint_inputs 1), which shortens the early delay of a gate whose
# inputs are a select and its complement. Sign-off's timer times each input
# alone, so a view written with the default read input hold times up to 17 ps
# high (cnt_valid at the slow corner of the 120 MHz revision, through an
# sg13g2_a22oi_1 that laypnr timed 31 ps faster). The views time each input
# alone.
set_joint_inputs 0
