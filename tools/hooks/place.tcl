# =============================================================================
# place.tcl
# Slack for power in placement and repair, both levels
# =============================================================================

# Timed placement and every later setup repair give the slack beyond their
# margin back for area and power. The setting is kept in the database.
set_opt_config -spend_slack 1
