# decoupling cells, before detailed routing
# The gaps between placed cells are filled with decap cells while the routing
# is still open, so that the router sees them. Gaps narrower than a decap
# cell take filler cells, because the placer stops on a gap it cannot fill.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
