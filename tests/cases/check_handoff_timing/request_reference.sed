# ============================================================================
# request_reference.sed  Faulty top constraints: early register of reference
# ============================================================================
# Every port budget counts from pipe 0's first request register, which the
# clock tree puts 14 ps ahead of the mean arrival at SS, so the hand-off
# timing check must fail every port group of the session.
s/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {g_spine[0].u_spine_pipe.request_q[0]$_SDFF_PP0_\/CLK}]/g
