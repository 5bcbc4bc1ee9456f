# Layout hooks that use laypnr's own commands, sourced by the top's layout scripts

# Nets held to a range of routing layers. laypnr's routers, repairs and wire
# estimates all follow set_net_routing, and nets behind buffers that a repair
# adds take the range over.
proc keep_nets_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Nets given back the whole layer range
proc free_nets_layers {nets} {
    set_net_routing -reset $nets
}

# No noise cures. Unasked, laypnr's repairs give every net into or over a
# hardened block sharp edges, cutting the shuffle into stages of some 20 um;
# the specification sets no noise limit that these would serve.
proc skip_noise_repair {} {
    set_signoff_parts -noise_cures 0
}

# Opens, dead ends, rings and joints in the routed metal, as a count
proc count_wiring_faults {} {
    return [check_wiring]
}
