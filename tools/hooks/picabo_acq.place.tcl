# =============================================================================
# picabo_acq.place.tcl
# Placer seed of the top's seed trials
# =============================================================================

# PLACE_SEED is set only by the seed check. The layout itself keeps the
# placer's default seed.
if {[info exists ::env(PLACE_SEED)]} {
  rename ::global_placement ::global_placement_unseeded
  proc ::global_placement {args} {
    puts "placement seed $::env(PLACE_SEED)"
    ::global_placement_unseeded -random_seed $::env(PLACE_SEED) {*}$args
  }
}
