VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN transport_switch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;

COMPONENTS 9 ;
    - slow_0 NAND2x1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - slow_1 NAND2x1_ASAP7_75t_SL + PLACED ( 1404 1080 ) N ;
    - slow_2 INVx2_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
    - slow_3 BUFx2_ASAP7_75t_SL + PLACED ( 2052 1080 ) N ;
    - low_0 NAND2x1_ASAP7_75t_L + PLACED ( 2376 1080 ) N ;
    - low_1 INVx2_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - regular_0 BUFx2_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - regular_1 NAND2x1_ASAP7_75t_R + PLACED ( 3348 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 3672 1080 ) N ;
END COMPONENTS

END DESIGN
