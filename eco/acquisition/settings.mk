# ==============================================================================
# settings.mk                   Acquisition change: unlocked_read, skew_hold
# ==============================================================================

ECO_RUN          := r18
