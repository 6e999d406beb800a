# ------------------------------------------------------------------
# cts.tcl : laypnr options of the clock tree build
# ------------------------------------------------------------------

# laypnr's tree builder spends skew on data paths unless -max_skew
# bounds it, and OpenROAD's has no such option. The bound comes from
# the flow's CTS_MAX_SKEW.
lappend cts_args -max_skew $::env(CTS_MAX_SKEW)

# The leaves' slew aim comes from the libraries' pace unless -max_slew
# sets it; CTS_SINK_SLEW_PS sets it from the flow.
if {[info exists ::env(CTS_SINK_SLEW_PS)] && $::env(CTS_SINK_SLEW_PS) ne ""} {
    lappend cts_args -max_slew $::env(CTS_SINK_SLEW_PS)
}
