# TRUNK LAYERS
# The router's -clock layer range treats a clock gate's clock input as a leaf, so the nets into clock gates are
# held to the clock layers one by one.
proc hook_clock_trunk_layers {nets layers} {
  set_net_routing -layers $layers [lmap net $nets {get_nets [$net getName]}]
}

# ROUTER MARKERS
# The router's checker, run afresh on the finished layout.
proc hook_route_markers {report} {
  detailed_route -check_only -output_drc $report
}

# REPAIR OPTIONS
# Hold repair pads only the ends that miss the hold margin. By default it also pads ends that meet the margin
# narrowly, which on release 1.0 put 2,617 buffers on 1,365 nets at global route for 142 ends that missed.
proc hook_repair_options {} {
  return {-hold_missed_only}
}

# SIGN-OFF TIMING
# The router's timer takes inputs of one gate that carry the same signal as switching together, and sign-off's
# timer does not (12.9 ps on one net of the 1.1 GHz grade's worst path at SS). Reports that are compared with
# sign-off's turn this off.
proc hook_signoff_timing {} {
  set_joint_inputs 0
}

# CLOCK TREE ESTIMATES
# laypnr's tree builder times wires by set_wire_rc unless extraction rules are named. With the wire value of M5 it
# read the 1.1 GHz tree 48 ps short of extraction at the latest sink, and balanced its gated branches against
# ungated ones that it had lengthened on purpose, which came out latest. With the kit's rules its estimate foretells
# the extraction, for the tree and for the rest of the clock tree stage.
proc hook_clock_tree_estimates {} {
  set_extraction_rules_file $::env(KIT)/rcx_patterns.rules
}

# CLOCK TREE OPTIONS
# Clock gates may be copied, each copy placed among the registers that it clocks, so that a gate of a thousand
# registers spread over half the core no longer sets the tree's latency.
proc hook_clock_tree_options {} {
  return {-clone_clock_gates}
}
