# pea_tile release 1.3, functional modes: the rounding step's paths from the drain's shift register to match_sum

# The shift is written when a tile ends and holds through the tile's drain, and the match tree's
# assertion checks in every bench run that it equals the cycle before's in a match beat. These
# paths get two cycles for setup.
set_multicycle_path -setup 2 -from [get_pins -hierarchical u_drain/shift_q*/CLK] -to [get_pins -hierarchical u_match_tree/match_sum*/D]

# Hold stays at the launch edge.
set_multicycle_path -hold 1 -from [get_pins -hierarchical u_drain/shift_q*/CLK] -to [get_pins -hierarchical u_match_tree/match_sum*/D]
