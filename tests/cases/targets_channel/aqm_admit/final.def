VERSION 5.8 ;
DESIGN aqm_admit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 114966 81270 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2089 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
