# ============================================================================
# check_place_bad_layer.mk : flow settings with signals routed to M9
# ============================================================================

# check_place must reject these settings, because signals may not go above
# M7 while M8 and M9 carry the supply.
export CORE_UTILIZATION  = 52
export CORE_ASPECT_RATIO = 0.5
export MAX_ROUTING_LAYER = M9
