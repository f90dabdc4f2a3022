# ============================================================================
# tools.mk  Commands of the team's tools for the Makefile
# ============================================================================

# Synthesis
SYNTHESIZE  = gatesyn tools/synth.tcl

# Place and route, one Tcl script a session
PLACE_ROUTE = laypnr -exit -no_splash -threads $(NUM_THREADS)
