# Coucal-HA B0 placement screens (place.mk): x0 y0 x1 y1 in um, density in %
# B0 holds 11% more cell area than A0. With the south strip at A0's 55% the
# rest of the core went to a target density of 1.02, and at 65% detailed
# placement failed in the tree stage (DPL-0036).
# At 75% the global route overflowed over bank 1's first SRAM (run 041),
# because bank 1's loop and update registers had moved into the middle
# channel, west of that SRAM, and 1,598 nets crossed it on M6 where A0 had
# 817. The middle channel is therefore capped at 25%, which leaves about 600
# (run 043).
# With the channels that full, the placer's routability mode raised the
# target density to 0.98, and the trunk's buffers could then not be
# legalized in the tree stage. The target density is capped at 0.90, and
# the strip may take 80%, so that fewer cells stay in the channels: bank
# 1's logic in its two channels sent its write data and read results
# across its second SRAM, and the global route overflowed there with the
# strip at 75% (run 043).
# The north end of the channel east of bank 1's third SRAM is capped too,
# since its register-ring logic failed legalization there at 65% (run 041).
export PLACE_SCREENS = 0 0 216 48 80  100 48 116 133.92 25  182 124 198 133.92 60
export GLOBAL_PLACEMENT_ARGS = -routability_max_density 0.90
