# Top ECO stage
# The arbiter change is applied here, on the routed database, once it is written; until then
# the stage takes the routed design over unchanged, so the ECO database exists beside the
# frozen one.
source [file join [file dirname [info script]] setup.tcl]

open_stage route
save_stage eco
