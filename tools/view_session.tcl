# timer settings of the top's view sessions
# The router times the inputs of a gate that one net drives as switching together, and takes
# that off the gate's early delay: about 15 ps on each of two AO32s whose A2 and A3 share a net
# on the path from enq_data[92], at the slow corner. Sign-off and the timer that reads the
# views take each input alone, so the views are written with the inputs one by one.
set_joint_inputs 0

source $::env(VIEW_SCRIPT)
