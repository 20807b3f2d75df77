# Rounds of repair on extracted wires: each round routes its changes and
# extracts the whole layout again (-exact), and a round that loses is undone.
# On full pass 3's layout three rounds took the worst setup slack from
# -23.2 ps to -19.6 ps by a full extraction, where rounds on extractions of
# the changed nets alone claimed -3.6 ps and reached -21.2 ps.
proc repair_extracted {} {
    global platform route_iterations bottom_layer top_layer setup_margin hold_margin hold_buffer_percent
    repair_routed_timing -rounds 3 -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules -exact] \
        -route_args [list -droute_end_iter $route_iterations \
            -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer] \
        -hold_args [list -max_buffer_percent $hold_buffer_percent]
}
