# ============================================================================
# stage_gate_open.sed  Faulty stage: clock gate held open
# ============================================================================
# Every stage's clock gate is enabled on every edge, so the partition's
# enable checks must report a gate open in a quiet cycle.
s/\.enable      (gate_enable),/.enable      (1'b1),/
