# Coucal-HA B0 placement screens (place.mk): x0 y0 x1 y1 in um, density in %
# B0 holds 12% more cell area than A0. At A0's 55% over the south strip the
# placer took the rest of the core to a target density of 0.97, and 1.02
# once the timing-driven mode had resized cells. At 65% it reached 0.89 and
# then 0.997, and detailed placement failed in the tree stage (DPL-0036). At
# 75% (0.83, then 0.93) the global route overflowed 3,393 times after its 30
# iterations, 2,268 of them on M6, in a band over bank 1's first SRAM and
# the channel west of it (run 041). B0's screen is still open.
export PLACE_SCREENS = 0 0 216 48 75
