# A revision moves ID bits between tie nets and keeps every other cell, so
# the changed RTL is synthesized as the top is. Synthesis still maps some
# cones anew in every module, so those that differ by structure are proved
# rather than matched by random patterns.
ECO_SYNTHESIS := top
ECO_PATCH_FLAGS := --rectify
