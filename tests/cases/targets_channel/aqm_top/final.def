VERSION 5.8 ;
DESIGN aqm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 392040 ) ( 122472 392040 ) ( 122472 196020 ) ( 244944 196020 ) ( 244944 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4496 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_slice0 aqm_slice + FIXED ( 2000 14000 ) N ;
    - u_slice1 aqm_slice + FIXED ( 2000 90100 ) N ;
    - u_admit aqm_admit + FIXED ( 2000 156200 ) N ;
END COMPONENTS
END DESIGN
