# ------------------------------------------------------------------
# hold.tcl : laypnr options of hold repair
# ------------------------------------------------------------------

# laypnr's hold repair also pads ends that already meet the margin
# unless -hold_missed_only is given.
lappend hold_args -hold_missed_only
