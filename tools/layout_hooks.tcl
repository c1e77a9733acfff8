# laypnr settings that OpenROAD's commands can't express; the layout scripts call them by point

# Inputs of a gate are timed one by one, as the sign-off timer does. laypnr's default times
# inputs that carry one signal as switching together, which read one solver path 31 ps
# slower in mbist than in tap and failed setup that sign-off met.
proc layout_hook_session {} {
    set_joint_inputs 0
}

# Port buffers stay through the later repairs. The repairs trade slack for area at a price
# of speed, which the settings can raise (area_per_period, percent of area a percent of
# period is worth).
proc layout_hook_design {} {
    set_opt_config -keep_port_buffers 1
    if {[info exists ::area_per_period] && $::area_per_period ne ""} {
        set_opt_config -area_per_period $::area_per_period
    }
}

# The tree builder spends skew on timing unless it is bounded, and aims the sink slew lower
# than the Liberty limit.
proc layout_hook_cts_options {} {
    return [list -max_skew $::cts_max_skew -max_slew $::cts_max_slew]
}

# Hold repair pads only the ends that miss the margin. By default it also padded ends
# that met it narrowly: after global routing 158 ends were under the 10 ps margin, and
# the repair added about 1,080 buffers on some 990 ends.
proc layout_hook_hold_options {} {
    return [list -hold_missed_only]
}

# Opens, dead ends and rings of the wiring, with every fault listed in the log.
proc layout_hook_wiring_check {} {
    return [check_wiring -verbose]
}
