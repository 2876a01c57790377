# Coucal-HA A0 placement screens (place.mk): x0 y0 x1 y1 in um, density in %
export PLACE_SCREENS = 0 0 216 48 55
