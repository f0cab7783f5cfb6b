# patch settings of the release 1.3 change
# Changed endpoints are proved against the base and rebuilt from base nets
# rather than matched by simulation, which misses the address decodes.
ECO_PATCH_FLAGS := --rectify

# The west groups beside the register block carry nine spare gates and the
# change needs over twenty, so the rest come from the spine and the edge
# strips, up to 150 um from what they join.
ECO_SPARE_REACH := 150

# on_ch_last samples the mux status from its synchronizer, which is clocked at
# the sys_clk port ahead of the tree, about 195 ps before the spare flop's leaf
# at FF. Two spare inverter pairs give that path its hold.
ECO_PATCH_FLAGS += --delay u_regs.on_ch_last*=2
