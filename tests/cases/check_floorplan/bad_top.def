# ============================================================================
# bad_top.def  Top placement that breaks the floorplan targets
# ============================================================================
# Pipe 3 stands R0 in the south row, a cell sits inside pipe 5's halo, the
# clock is 100 um off the middle and req[0] is on the south edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN carlow_lpm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 909252 441180 ) ;

COMPONENTS 9 ;
    - g_pipe_0 lpm_partition + FIXED ( 0 235710 ) N ;
    - g_pipe_1 lpm_partition + FIXED ( 0 6480 ) FS ;
    - g_pipe_2 lpm_partition + FIXED ( 229824 235710 ) N ;
    - g_pipe_3 lpm_partition + FIXED ( 229824 6480 ) N ;
    - g_pipe_4 lpm_partition + FIXED ( 459648 235710 ) N ;
    - g_pipe_5 lpm_partition + FIXED ( 459648 6480 ) FS ;
    - g_pipe_6 lpm_partition + FIXED ( 689472 235710 ) N ;
    - g_pipe_7 lpm_partition + FIXED ( 689472 6480 ) FS ;
    - spine_buffer BUFx2_ASAP7_75t_L + PLACED ( 500000 205740 ) N ;
END COMPONENTS

PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M7 ( -16 -64 ) ( 16 64 ) + PLACED ( 354624 441116 ) N ;
    - req[0] + NET req[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -16 -64 ) ( 16 64 ) + PLACED ( 2048 64 ) N ;
    - rsp[0] + NET rsp[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M7 ( -16 -64 ) ( 16 64 ) + PLACED ( 2048 64 ) N ;
END PINS

NETS 3 ;
    - clk ( PIN clk ) ;
    - req[0] ( PIN req[0] ) ;
    - rsp[0] ( PIN rsp[0] ) ;
END NETS

END DESIGN
