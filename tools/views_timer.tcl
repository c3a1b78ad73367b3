# Timer settings of laypnr for the timing models, sourced by flow/views.tcl
# before the constraints are read.
#
# laypnr times a gate's inputs that carry one signal as switching together
# (set_joint_inputs 1, its default). A timer that reads Liberty, sign-off's
# among them, times each input's arc on its own. On the AO32 behind
# tile_tdata[118], whose A2 and A3 share one net, the joint reading gave the
# A2 fall arc 21.2 ps where the arc alone takes 34.9 ps, and the model's hold
# check came out 9.5 ps over flat timing. Timed one input at a time, laypnr
# reads 34.89 ps there, as the sign-off timer does.
set_joint_inputs 0
