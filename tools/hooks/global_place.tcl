# ------------------------------------------------------------------
# global_place.tcl : laypnr options of global placement
# ------------------------------------------------------------------

# laypnr's placer draws from -random_seed, 1 unless given. The flow's
# builds keep that seed; PLACE_SEED draws another only for a build
# that measures the spread of the layout over seeds.
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
    lappend place_args -random_seed $::env(PLACE_SEED)
}
