# ============================================================================
# idle_clock.sdc : functional mode with a clock that reaches nothing
# ============================================================================

source constraints/func.sdc

# A virtual clock has no register sinks, so the summary must refuse it
create_clock -name idle -period 50.0
