VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - u_data.first_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 2160 ) N ;
    - u_data.nand NAND2xp5_ASAP7_75t_SL + PLACED ( 4500 2160 ) N ;
    - u_data.inv INVx1_ASAP7_75t_SL + PLACED ( 3000 2430 ) FS ;
    - u_data.buf BUFx2_ASAP7_75t_SL + PLACED ( 4500 2430 ) FS ;
END COMPONENTS
END DESIGN
