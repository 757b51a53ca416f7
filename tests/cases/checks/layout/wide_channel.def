# the four data macros, ways 1 and 2 moved 20 um apart with no cell in the gap
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tywyn_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 147096 136080 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 2704 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 2704 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 2704 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_data.g_way\[0\].u_data.u_macro fakeram_256x128 + FIXED ( 540 51312 ) FN ;
    - u_data.g_way\[1\].u_data.u_macro fakeram_256x128 + FIXED ( 56808 51312 ) N ;
    - u_data.g_way\[2\].u_data.u_macro fakeram_256x128 + FIXED ( 93528 51312 ) FN ;
    - u_data.g_way\[3\].u_data.u_macro fakeram_256x128 + FIXED ( 129836 51312 ) N ;
    - cell_0 INVx1_ASAP7_75t_L + PLACED ( 30000 60000 ) N ;
    - cell_1 INVx1_ASAP7_75t_L + PLACED ( 120000 60000 ) N ;
END COMPONENTS
NETS 1 ;
    - probe_net ( cell_0 A ) ( cell_1 Y ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 3000 * ) ;
END NETS
END DESIGN
