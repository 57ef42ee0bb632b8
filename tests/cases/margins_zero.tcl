# Setup margins of 0 ps at every stage and class; the margin check must reject them on both levels
dict set pme_setup_margin placement 0
dict set pme_setup_margin clock_tree 0
dict set pme_setup_margin global_route 0
dict set pme_clock_gate_margin placement 0
dict set pme_clock_gate_margin clock_tree 0
dict set pme_clock_gate_margin global_route 0
