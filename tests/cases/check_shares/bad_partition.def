# ============================================================================
# bad_partition.def  Placed partition that misses every share target
# ============================================================================
# Two hold cells take 13.5% of the standard-cell area, six of ten cells are
# SLVT, and cells, taps and macros fill 19.5% of the core.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpm_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;

ROW ROW_0 asap7sc7p5t 0 0    N  DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270  FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540  N  DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810  FS DO 100 BY 1 STEP 54 0 ;

COMPONENTS 12 ;
- TAP_0      TAPCELL_ASAP7_75t_L   + PLACED ( 0 0 )      N ;
- TAP_1      TAPCELL_ASAP7_75t_L   + PLACED ( 0 540 )    N ;
- hold_0     BUFx2_ASAP7_75t_R     + PLACED ( 540 0 )    N ;
- hold_1     BUFx2_ASAP7_75t_R     + PLACED ( 1080 0 )   N ;
- inverter_0 INVx1_ASAP7_75t_SL    + PLACED ( 540 270 )  FS ;
- inverter_1 INVx1_ASAP7_75t_SL    + PLACED ( 1080 270 ) FS ;
- inverter_2 INVx1_ASAP7_75t_SL    + PLACED ( 1620 270 ) FS ;
- inverter_3 INVx1_ASAP7_75t_SL    + PLACED ( 2160 270 ) FS ;
- gate_0     AND2x2_ASAP7_75t_SL   + PLACED ( 540 540 )  N ;
- gate_1     AND2x2_ASAP7_75t_SL   + PLACED ( 1080 540 ) N ;
- flop_0     DFFHQNx1_ASAP7_75t_L  + PLACED ( 540 810 )  FS ;
- flop_1     DFFHQNx1_ASAP7_75t_L  + PLACED ( 2160 810 ) FS ;
END COMPONENTS

END DESIGN
