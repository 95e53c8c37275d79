# Lane ECO stage
# The late change of the arbiter leaves the lanes untouched, so the lane's ECO database
# is its routed one, taken over unchanged beside the top's.
source [file join [file dirname [info script]] setup.tcl]

open_stage route
save_stage eco
