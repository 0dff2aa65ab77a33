# ------------------------------------------------------------------------------
# slvt_heavy.def    Three placed rows with too many SLVT cells
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 1890 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 540 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 540 810 ) FS ;
    - u_buf BUFx4_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 810 ) FS ;
    - u_inv INVx2_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3240 1080 ) N ;
END COMPONENTS
END DESIGN
