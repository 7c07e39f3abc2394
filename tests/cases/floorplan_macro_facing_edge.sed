# ============================================================================
# floorplan_macro_facing_edge.sed : Turns one bank-0 macro to face the edge
# ============================================================================

# The first descriptor macro of bank 0 loses its mirror, so its pins face the
# west die edge. The floorplan check must fail on the edited DEF.
0,/\(g_bank\\\[0\\\]\..*u_macro fakeram_256x128 .*\) FN ;/s//\1 N ;/
