source constraints/grade128/func.sdc

# layout only: data edges within 0.9 ns, against 1.2 ns at 8.68 ns. Weak cells on long nets are where delay moves
# most between the router's extraction and sign-off's, and under the metal fill, so repair mends them early (the
# first grade layout read +0.90 ns at the router's extraction and +0.43 ns at sign-off on a labeler path with
# four single-drive buffers at 0.9 ns edges). Sign-off keeps the library's limit, which the board-side pins of the
# output pads could not meet at any value this low.
set_max_transition 0.9 [current_design]

# layout only: the router's extraction gives each port's net the bond pad's 1.5 pF, which sign-off leaves out.
# That puts the falling clock edge that launches the report registers about 3 ns late at the clock pad and
# rpt_clk 1.6 ns late, so the report port reads about 1.2 ns worse in the layout than at sign-off. The layout
# therefore holds the port to 7 ns of output delay; sign-off keeps the receiver's 8 ns.
set_output_delay -clock rpt_clk -max 7.0 [get_ports {rpt_valid rpt_d[*]}]
