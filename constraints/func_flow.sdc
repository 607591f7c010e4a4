source constraints/func.sdc

# layout only: data edges within 1.2 ns, half the library's 2.5 ns. Weak cells on long nets are where delay moves
# most between the router's extraction and sign-off's, so repair mends them early. Sign-off keeps the library's
# limit, which the board-side pins of the output pads could not meet at any value this low.
set_max_transition 1.2 [current_design]
