# Synthesis settings beyond the flow's variables, sourced before the design is linked

# registers stay as written, so that checks against the RTL pair them by name
set_register_policy keep
set_keep_registers

# no register may hold the complement of its RTL value
set_design_rules -same_polarity
