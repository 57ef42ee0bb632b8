# Top settings of the 128-counter derivative, read after flow/pme_top_settings.tcl: the
# outline alone changes. The top keeps release 1.2's arrangement, channel (10.8 um) and band
# (85.05 um) around the derivative's larger partition (die 203.040 x 95.850 um): a core of
# 416.880 x 276.750 um inside the 1.08 um margin, a die of 419.040 x 278.910 um (116,874 um2,
# aspect 1.502).
set ::env(CORE_WIDTH) 416.880
set ::env(CORE_HEIGHT) 276.750
