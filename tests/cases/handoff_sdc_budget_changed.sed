# ============================================================================
# handoff_sdc_budget_changed.sed : status budget changed, the check must fail
# ============================================================================

# 577 ps becomes 500 ps, with the reference pin kept
s/-max 577 \$status_outputs/-max 500 $status_outputs/
