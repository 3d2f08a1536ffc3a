VERSION 5.8 ;
DESIGN aqm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 60 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - state_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - state_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - state_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - state_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1890 ) N ;
    - state_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - state_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2430 ) N ;
    - state_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - state_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 2970 ) N ;
    - state_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - state_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3510 ) N ;
    - state_10 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 3780 ) N ;
    - drive_0 INVx2_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
END COMPONENTS
END DESIGN
