# the 32-row derivative, at the clock of release 1.2
source constraints/dtg_slice_shift.sdc
