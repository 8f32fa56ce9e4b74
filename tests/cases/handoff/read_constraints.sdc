read_sdc constraints/dtg_top_func.sdc
