# Steps of the layout flow that take the router's own options and commands. The stage
# scripts in flow/ call these procedures by name.

# Clock tree with a bound on skew; without the bound the builder spends skew on timing
proc build_clock_tree {buffers root_buffer max_skew} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew
}

# Timing repair on extracted wires of a routed design, routing each round again
proc repair_routed {rules setup_margin hold_margin rounds} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}
