# MAP_BITS sum
# The new logic goes into free sites of a routed die, around cells that stay
# where they are, so its wires come out longer than synthesis estimates. Its
# registers are built for 8 ns, which leaves room for that.
set_max_delay 8.0 -to [get_cells {u_packer/map_sum* u_packer/map_bits* u_packer/word_product* u_packer/word_bits* u_packer/excess_bits* u_packer/pair_bits* u_packer/last_bits* u_packer/last_excess* u_packer/word_size*}]
