# Coucal-HA B0 placement screens (place.mk): x0 y0 x1 y1 in um, density in %
# B0 holds 12% more cell area than A0, and at A0's 55% over the south strip
# the placer took the rest of the core to a target density of 0.97, and
# 1.02 once the timing-driven mode had resized cells. At 65% the rest of the
# core keeps about A0's target (0.88). Not yet judged at global route.
export PLACE_SCREENS = 0 0 216 48 65
