# ============================================================================
# views_corner.tcl : One timing corner for a view's session
# ============================================================================

# A view is written with one corner loaded, named by its Liberty tag (SS,
# TT or FF). With several corners in a session the timer mixes their clock
# latencies, and the fast model would get slow delays.
set corners [list $::env(VIEW_CORNER) $::env(VIEW_CORNER)]
