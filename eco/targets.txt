# change, level, instance name as a Tcl regexp (backslashes removed from the name first),
# and "optional" where the base may lack the register

# the floor registers drive nothing in the base, so the floorplan removes them
accumulation_floor caller u_product_stage/update_below_half\$ optional
accumulation_floor caller u_product_stage/below_half\$ optional
accumulation_floor caller u_product_stage/update\[\d\]\$
accumulation_floor caller u_accumulator_bank/g_component\[\d\]\.u_clock_gate/u_icg$
accumulation_floor caller u_normalizer/reciprocal\[1[56]\]\$

singular_flag euphonium u_solver/log_pending\$
singular_flag euphonium u_solver/u_subtract/difference\[(23|34)\]\$
singular_flag euphonium u_solver/zero_weight\$
singular_flag euphonium u_registers/status\[\d\]\$
