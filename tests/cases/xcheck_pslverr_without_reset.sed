# The APB error flag keeps its old value through reset, so it is unknown until the first access ends
s/apb_pslverr <= 1'b0;/apb_pslverr <= apb_pslverr;/
