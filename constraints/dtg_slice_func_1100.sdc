# the 1.1 GHz grade
set core_period 909
source constraints/dtg_slice_func.sdc
