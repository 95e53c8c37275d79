# Commands of the project's own checks in flow/checks.mk: the timer of flat timing and clock
# arrival, and the four-state simulator of the scan and reset checks.

# The layout tool joins each lane's parasitics to the top's across the lane pins, which
# openroad's hierarchical link does not (its boundary nets stay unannotated).
CHECK_TIMER := laypnr -exit -no_splash -threads 8

# Four states, zero delay: the kit's timing checks and specify paths are left out.
CHECK_SIM := poppy sim -nospecify --threads 8 --build-threads 8 --cache build/checks/sim_cache
