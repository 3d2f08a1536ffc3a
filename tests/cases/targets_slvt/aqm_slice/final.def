VERSION 5.8 ;
DESIGN aqm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 9612 1080 ) N ;
    - fast_0 BUFx4_ASAP7_75t_SL + PLACED ( 1188 1080 ) N ;
    - fast_1 BUFx4_ASAP7_75t_SL + PLACED ( 1566 1080 ) N ;
    - fast_2 BUFx4_ASAP7_75t_SL + PLACED ( 1944 1080 ) N ;
    - logic_0 INVx2_ASAP7_75t_L + PLACED ( 2322 1080 ) N ;
    - logic_1 INVx2_ASAP7_75t_L + PLACED ( 2538 1080 ) N ;
    - logic_2 INVx2_ASAP7_75t_L + PLACED ( 2754 1080 ) N ;
    - logic_3 INVx2_ASAP7_75t_L + PLACED ( 2970 1080 ) N ;
    - logic_4 NAND2xp5_ASAP7_75t_R + PLACED ( 3186 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3402 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3510 1080 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3618 1080 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3726 1080 ) N ;
END COMPONENTS
END DESIGN
