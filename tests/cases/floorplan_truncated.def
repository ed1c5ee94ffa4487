VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 334320 279320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 6111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 6111 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_core_reset.first_stage_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 40000 2160 ) N ;
    - u_core_reset.second_stage_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 41000 2160 ) N ;
    - u_bank.u_ram fakeram7_256x256 + FIXED ( 27000
