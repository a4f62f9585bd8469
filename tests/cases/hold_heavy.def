VERSION 5.8 ;
DESIGN ece ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - data_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - join INVx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
END COMPONENTS
END DESIGN
