# 40% SLVT among the logic cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tywyn_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 31 ;
    - cell_0 NAND2x1_ASAP7_75t_SL + PLACED ( 540 540 ) N ;
    - cell_1 NAND2x1_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
    - cell_2 NAND2x1_ASAP7_75t_SL + PLACED ( 1620 540 ) N ;
    - cell_3 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 540 ) N ;
    - cell_4 NAND2x1_ASAP7_75t_L + PLACED ( 2700 540 ) N ;
    - cell_5 NAND2x1_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
    - cell_6 NAND2x1_ASAP7_75t_L + PLACED ( 3780 540 ) N ;
    - cell_7 NAND2x1_ASAP7_75t_L + PLACED ( 4320 540 ) N ;
    - cell_8 NAND2x1_ASAP7_75t_L + PLACED ( 4860 540 ) N ;
    - cell_9 NAND2x1_ASAP7_75t_L + PLACED ( 5400 540 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 540 810 ) FS ;
    - fill_1 FILLER_ASAP7_75t_L + PLACED ( 1080 810 ) FS ;
    - fill_2 FILLER_ASAP7_75t_L + PLACED ( 1620 810 ) FS ;
    - fill_3 FILLER_ASAP7_75t_L + PLACED ( 2160 810 ) FS ;
    - fill_4 FILLER_ASAP7_75t_L + PLACED ( 2700 810 ) FS ;
    - fill_5 FILLER_ASAP7_75t_L + PLACED ( 3240 810 ) FS ;
    - fill_6 FILLER_ASAP7_75t_L + PLACED ( 3780 810 ) FS ;
    - fill_7 FILLER_ASAP7_75t_L + PLACED ( 4320 810 ) FS ;
    - fill_8 FILLER_ASAP7_75t_L + PLACED ( 4860 810 ) FS ;
    - fill_9 FILLER_ASAP7_75t_L + PLACED ( 5400 810 ) FS ;
    - fill_10 FILLER_ASAP7_75t_L + PLACED ( 5940 810 ) FS ;
    - fill_11 FILLER_ASAP7_75t_L + PLACED ( 6480 810 ) FS ;
    - fill_12 FILLER_ASAP7_75t_L + PLACED ( 7020 810 ) FS ;
    - fill_13 FILLER_ASAP7_75t_L + PLACED ( 7560 810 ) FS ;
    - fill_14 FILLER_ASAP7_75t_L + PLACED ( 8100 810 ) FS ;
    - fill_15 FILLER_ASAP7_75t_L + PLACED ( 8640 810 ) FS ;
    - fill_16 FILLER_ASAP7_75t_L + PLACED ( 9180 810 ) FS ;
    - fill_17 FILLER_ASAP7_75t_L + PLACED ( 9720 810 ) FS ;
    - fill_18 FILLER_ASAP7_75t_L + PLACED ( 10260 810 ) FS ;
    - fill_19 FILLER_ASAP7_75t_L + PLACED ( 10800 810 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 540 1080 ) N ;
END COMPONENTS
END DESIGN
