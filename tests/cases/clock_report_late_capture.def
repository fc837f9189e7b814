VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;

PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + PLACED ( 0 2000 ) N + LAYER M4 ( -12 0 ) ( 12 100 ) ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL + PLACED ( 0 4000 ) N + LAYER M4 ( -12 0 ) ( 12 100 ) ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 30000 4000 ) N + LAYER M4 ( -12 0 ) ( 12 100 ) ;
END PINS

COMPONENTS 10 ;
    - launch DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
    - capture DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 2000 ) N ;
    - delay_0 BUFx2_ASAP7_75t_R + PLACED ( 3000 3080 ) N ;
    - delay_1 BUFx2_ASAP7_75t_R + PLACED ( 5000 3080 ) N ;
    - delay_2 BUFx2_ASAP7_75t_R + PLACED ( 7000 3080 ) N ;
    - delay_3 BUFx2_ASAP7_75t_R + PLACED ( 9000 3080 ) N ;
    - delay_4 BUFx2_ASAP7_75t_R + PLACED ( 11000 3080 ) N ;
    - delay_5 BUFx2_ASAP7_75t_R + PLACED ( 13000 3080 ) N ;
    - delay_6 BUFx2_ASAP7_75t_R + PLACED ( 15000 3080 ) N ;
    - delay_7 BUFx2_ASAP7_75t_R + PLACED ( 17000 3080 ) N ;
END COMPONENTS

NETS 12 ;
    - clk ( PIN clk ) ( launch CLK ) ( delay_0 A ) ;
    - clock_0 ( delay_0 Y ) ( delay_1 A ) ;
    - clock_1 ( delay_1 Y ) ( delay_2 A ) ;
    - clock_2 ( delay_2 Y ) ( delay_3 A ) ;
    - clock_3 ( delay_3 Y ) ( delay_4 A ) ;
    - clock_4 ( delay_4 Y ) ( delay_5 A ) ;
    - clock_5 ( delay_5 Y ) ( delay_6 A ) ;
    - clock_6 ( delay_6 Y ) ( delay_7 A ) ;
    - clock_late ( delay_7 Y ) ( capture CLK ) ;
    - data_in ( PIN data_in ) ( launch D ) ;
    - middle ( launch QN ) ( capture D ) ;
    - data_out ( PIN data_out ) ( capture QN ) ;
END NETS

END DESIGN
