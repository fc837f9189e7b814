VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN transport_switch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 184734 185760 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3341 BY 1 STEP 54 0 ;
ROW ROW_671 asap7sc7p5t 2160 183330 N DO 3341 BY 1 STEP 54 0 ;

COMPONENTS 1 ;
    - u_buffer fakeram7_64x256 + FIXED ( 2160 2160 ) W ;
END COMPONENTS

END DESIGN
