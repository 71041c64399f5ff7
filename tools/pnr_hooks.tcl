# Layout hooks under laypnr

# Build the clock trees with the SRAM clocks ahead
# The lead is set as a negative latency on the SRAM clock pins. -latency_as_skew builds it into the tree as skew and
# then removes the latency (CTS-9357), so later timing sees only the tree. -max_skew bounds what the tree may spend
# on timing.
proc build_clock_trees {options early_pins lead max_skew} {
    set_clock_latency [expr {-$lead}] $early_pins
    clock_tree_synthesis {*}$options -max_skew $max_skew -latency_as_skew
}

# Print setup and hold at both corners
proc report_corners {stage} {
    foreach corner {slow fast} {
        puts [format "%s: %s setup worst %.3f TNS %.3f, hold worst %.3f TNS %.3f" $stage $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
