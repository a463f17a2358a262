VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_bad_shares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_inverter0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_inverter1 INVx1_ASAP7_75t_SL + PLACED ( 162 0 ) N ;
    - u_inverter2 INVx1_ASAP7_75t_SL + PLACED ( 324 0 ) N ;
    - u_inverter3 INVx1_ASAP7_75t_SL + PLACED ( 486 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 648 0 ) N ;
    - u_input/hold2 BUFx2_ASAP7_75t_R + PLACED ( 918 0 ) N ;
    - u_flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - u_flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
END COMPONENTS
END DESIGN
