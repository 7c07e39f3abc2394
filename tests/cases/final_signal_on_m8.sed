# ============================================================================
# final_signal_on_m8.sed : Moves one routed signal wire up to M8
# ============================================================================

# The first M7 segment in the NETS section goes to M8, above the signal
# layers, so the check of the final layout must fail on the edited DEF. The
# hold space marks that the one edit is done.
/^NETS /,/^END NETS/{
  / NEW M7 /{
    x
    /moved/{
      x
      b
    }
    s/.*/moved/
    x
    s/ NEW M7 / NEW M8 /
  }
}
