# Setup repair at placement, before detailed placement
# The stock placement stage repairs only transitions and loads. The repair after the clock tree
# then starts far behind (run r19: -176.4 ps before it, -83.4 ps after 200 moves) and spends its
# bounded moves on paths that sizing and threshold swaps fix at placement just as well. This
# repair runs on the globally placed cells with ideal clocks, bounded like the later ones, and
# the detailed placement that follows legalises the cells it changes or adds.
repair_timing_helper -setup -max_iterations $::env(QUERCUS_SETUP_REPAIR_MOVES)
report_worst_slack -max
report_tns
