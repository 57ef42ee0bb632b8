# Setup margins of 0 ps at every stage; the margin check must reject them
dict set pme_setup_margin pme_pod placement 0
dict set pme_setup_margin pme_pod clock_tree 0
dict set pme_setup_margin pme_pod global_route 0
dict set pme_setup_margin pme_top placement 0
dict set pme_setup_margin pme_top clock_tree 0
dict set pme_setup_margin pme_top global_route 0
