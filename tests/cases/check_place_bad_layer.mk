# ============================================================================
# check_place_bad_layer.mk : flow settings with signals routed to M9
# ============================================================================

# check_place must reject these settings, because signals may not go above
# M7 while M8 and M9 carry the supply.
export DIE_AREA          = 0 0 203.9 103.95
export CORE_AREA         = 2.052 2.16 201.852 101.79
export MAX_ROUTING_LAYER = M9
