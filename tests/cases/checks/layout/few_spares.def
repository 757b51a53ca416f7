# 1% spares, and the two stage-M spares stand over 40 um from the lock logic
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tywyn_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 201 ;
    - u_lock_buffer.entry_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - u_lock_buffer.entry_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - u_lock_buffer.entry_q\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1620 540 ) N ;
    - u_lock_buffer.entry_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
    - u_lock_buffer.entry_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2700 540 ) N ;
    - u_lock_buffer.entry_q\[5\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
    - u_lock_buffer.entry_q\[6\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3780 540 ) N ;
    - u_lock_buffer.entry_q\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4320 540 ) N ;
    - u_lock_buffer.entry_q\[8\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 540 ) N ;
    - u_lock_buffer.entry_q\[9\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 540 ) N ;
    - u_lock_buffer.entry_q\[10\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5940 540 ) N ;
    - u_lock_buffer.entry_q\[11\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6480 540 ) N ;
    - u_lock_buffer.entry_q\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 7020 540 ) N ;
    - u_lock_buffer.entry_q\[13\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 7560 540 ) N ;
    - u_lock_buffer.entry_q\[14\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8100 540 ) N ;
    - u_lock_buffer.entry_q\[15\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8640 540 ) N ;
    - u_lock_buffer.entry_q\[16\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 9180 540 ) N ;
    - u_lock_buffer.entry_q\[17\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 9720 540 ) N ;
    - u_lock_buffer.entry_q\[18\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10260 540 ) N ;
    - u_lock_buffer.entry_q\[19\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10800 540 ) N ;
    - u_lock_buffer.entry_q\[20\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11340 540 ) N ;
    - u_lock_buffer.entry_q\[21\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11880 540 ) N ;
    - u_lock_buffer.entry_q\[22\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 12420 540 ) N ;
    - u_lock_buffer.entry_q\[23\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 12960 540 ) N ;
    - u_lock_buffer.entry_q\[24\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 13500 540 ) N ;
    - u_lock_buffer.entry_q\[25\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14040 540 ) N ;
    - u_lock_buffer.entry_q\[26\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14580 540 ) N ;
    - u_lock_buffer.entry_q\[27\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 15120 540 ) N ;
    - u_lock_buffer.entry_q\[28\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 15660 540 ) N ;
    - u_lock_buffer.entry_q\[29\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 16200 540 ) N ;
    - u_lock_buffer.entry_q\[30\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 540 810 ) N ;
    - u_lock_buffer.entry_q\[31\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1080 810 ) N ;
    - u_lock_buffer.entry_q\[32\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1620 810 ) N ;
    - u_lock_buffer.entry_q\[33\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2160 810 ) N ;
    - u_lock_buffer.entry_q\[34\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2700 810 ) N ;
    - u_lock_buffer.entry_q\[35\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3240 810 ) N ;
    - u_lock_buffer.entry_q\[36\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3780 810 ) N ;
    - u_lock_buffer.entry_q\[37\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4320 810 ) N ;
    - u_lock_buffer.entry_q\[38\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4860 810 ) N ;
    - u_lock_buffer.entry_q\[39\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5400 810 ) N ;
    - u_lock_buffer.entry_q\[40\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5940 810 ) N ;
    - u_lock_buffer.entry_q\[41\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6480 810 ) N ;
    - u_lock_buffer.entry_q\[42\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 7020 810 ) N ;
    - u_lock_buffer.entry_q\[43\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 7560 810 ) N ;
    - u_lock_buffer.entry_q\[44\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8100 810 ) N ;
    - u_lock_buffer.entry_q\[45\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8640 810 ) N ;
    - u_lock_buffer.entry_q\[46\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 9180 810 ) N ;
    - u_lock_buffer.entry_q\[47\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 9720 810 ) N ;
    - u_lock_buffer.entry_q\[48\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10260 810 ) N ;
    - u_lock_buffer.entry_q\[49\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10800 810 ) N ;
    - u_lock_buffer.entry_q\[50\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11340 810 ) N ;
    - u_lock_buffer.entry_q\[51\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 11880 810 ) N ;
    - u_lock_buffer.entry_q\[52\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 12420 810 ) N ;
    - u_lock_buffer.entry_q\[53\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 12960 810 ) N ;
    - u_lock_buffer.entry_q\[54\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 13500 810 ) N ;
    - u_lock_buffer.entry_q\[55\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14040 810 ) N ;
    - u_lock_buffer.entry_q\[56\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14580 810 ) N ;
    - u_lock_buffer.entry_q\[57\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 15120 810 ) N ;
    - u_lock_buffer.entry_q\[58\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 15660 810 ) N ;
    - u_lock_buffer.entry_q\[59\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 16200 810 ) N ;
    - logic_0 NAND2x1_ASAP7_75t_L + PLACED ( 540 20000 ) N ;
    - logic_1 NAND2x1_ASAP7_75t_L + PLACED ( 1080 20000 ) N ;
    - logic_2 NAND2x1_ASAP7_75t_L + PLACED ( 1620 20000 ) N ;
    - logic_3 NAND2x1_ASAP7_75t_L + PLACED ( 2160 20000 ) N ;
    - logic_4 NAND2x1_ASAP7_75t_L + PLACED ( 2700 20000 ) N ;
    - logic_5 NAND2x1_ASAP7_75t_L + PLACED ( 3240 20000 ) N ;
    - logic_6 NAND2x1_ASAP7_75t_L + PLACED ( 3780 20000 ) N ;
    - logic_7 NAND2x1_ASAP7_75t_L + PLACED ( 4320 20000 ) N ;
    - logic_8 NAND2x1_ASAP7_75t_L + PLACED ( 4860 20000 ) N ;
    - logic_9 NAND2x1_ASAP7_75t_L + PLACED ( 5400 20000 ) N ;
    - logic_10 NAND2x1_ASAP7_75t_L + PLACED ( 5940 20000 ) N ;
    - logic_11 NAND2x1_ASAP7_75t_L + PLACED ( 6480 20000 ) N ;
    - logic_12 NAND2x1_ASAP7_75t_L + PLACED ( 7020 20000 ) N ;
    - logic_13 NAND2x1_ASAP7_75t_L + PLACED ( 7560 20000 ) N ;
    - logic_14 NAND2x1_ASAP7_75t_L + PLACED ( 8100 20000 ) N ;
    - logic_15 NAND2x1_ASAP7_75t_L + PLACED ( 8640 20000 ) N ;
    - logic_16 NAND2x1_ASAP7_75t_L + PLACED ( 9180 20000 ) N ;
    - logic_17 NAND2x1_ASAP7_75t_L + PLACED ( 9720 20000 ) N ;
    - logic_18 NAND2x1_ASAP7_75t_L + PLACED ( 10260 20000 ) N ;
    - logic_19 NAND2x1_ASAP7_75t_L + PLACED ( 10800 20000 ) N ;
    - logic_20 NAND2x1_ASAP7_75t_L + PLACED ( 11340 20000 ) N ;
    - logic_21 NAND2x1_ASAP7_75t_L + PLACED ( 11880 20000 ) N ;
    - logic_22 NAND2x1_ASAP7_75t_L + PLACED ( 12420 20000 ) N ;
    - logic_23 NAND2x1_ASAP7_75t_L + PLACED ( 12960 20000 ) N ;
    - logic_24 NAND2x1_ASAP7_75t_L + PLACED ( 13500 20000 ) N ;
    - logic_25 NAND2x1_ASAP7_75t_L + PLACED ( 14040 20000 ) N ;
    - logic_26 NAND2x1_ASAP7_75t_L + PLACED ( 14580 20000 ) N ;
    - logic_27 NAND2x1_ASAP7_75t_L + PLACED ( 15120 20000 ) N ;
    - logic_28 NAND2x1_ASAP7_75t_L + PLACED ( 15660 20000 ) N ;
    - logic_29 NAND2x1_ASAP7_75t_L + PLACED ( 16200 20000 ) N ;
    - logic_30 NAND2x1_ASAP7_75t_L + PLACED ( 540 20270 ) N ;
    - logic_31 NAND2x1_ASAP7_75t_L + PLACED ( 1080 20270 ) N ;
    - logic_32 NAND2x1_ASAP7_75t_L + PLACED ( 1620 20270 ) N ;
    - logic_33 NAND2x1_ASAP7_75t_L + PLACED ( 2160 20270 ) N ;
    - logic_34 NAND2x1_ASAP7_75t_L + PLACED ( 2700 20270 ) N ;
    - logic_35 NAND2x1_ASAP7_75t_L + PLACED ( 3240 20270 ) N ;
    - logic_36 NAND2x1_ASAP7_75t_L + PLACED ( 3780 20270 ) N ;
    - logic_37 NAND2x1_ASAP7_75t_L + PLACED ( 4320 20270 ) N ;
    - logic_38 NAND2x1_ASAP7_75t_L + PLACED ( 4860 20270 ) N ;
    - logic_39 NAND2x1_ASAP7_75t_L + PLACED ( 5400 20270 ) N ;
    - logic_40 NAND2x1_ASAP7_75t_L + PLACED ( 5940 20270 ) N ;
    - logic_41 NAND2x1_ASAP7_75t_L + PLACED ( 6480 20270 ) N ;
    - logic_42 NAND2x1_ASAP7_75t_L + PLACED ( 7020 20270 ) N ;
    - logic_43 NAND2x1_ASAP7_75t_L + PLACED ( 7560 20270 ) N ;
    - logic_44 NAND2x1_ASAP7_75t_L + PLACED ( 8100 20270 ) N ;
    - logic_45 NAND2x1_ASAP7_75t_L + PLACED ( 8640 20270 ) N ;
    - logic_46 NAND2x1_ASAP7_75t_L + PLACED ( 9180 20270 ) N ;
    - logic_47 NAND2x1_ASAP7_75t_L + PLACED ( 9720 20270 ) N ;
    - logic_48 NAND2x1_ASAP7_75t_L + PLACED ( 10260 20270 ) N ;
    - logic_49 NAND2x1_ASAP7_75t_L + PLACED ( 10800 20270 ) N ;
    - logic_50 NAND2x1_ASAP7_75t_L + PLACED ( 11340 20270 ) N ;
    - logic_51 NAND2x1_ASAP7_75t_L + PLACED ( 11880 20270 ) N ;
    - logic_52 NAND2x1_ASAP7_75t_L + PLACED ( 12420 20270 ) N ;
    - logic_53 NAND2x1_ASAP7_75t_L + PLACED ( 12960 20270 ) N ;
    - logic_54 NAND2x1_ASAP7_75t_L + PLACED ( 13500 20270 ) N ;
    - logic_55 NAND2x1_ASAP7_75t_L + PLACED ( 14040 20270 ) N ;
    - logic_56 NAND2x1_ASAP7_75t_L + PLACED ( 14580 20270 ) N ;
    - logic_57 NAND2x1_ASAP7_75t_L + PLACED ( 15120 20270 ) N ;
    - logic_58 NAND2x1_ASAP7_75t_L + PLACED ( 15660 20270 ) N ;
    - logic_59 NAND2x1_ASAP7_75t_L + PLACED ( 16200 20270 ) N ;
    - logic_60 NAND2x1_ASAP7_75t_L + PLACED ( 540 20540 ) N ;
    - logic_61 NAND2x1_ASAP7_75t_L + PLACED ( 1080 20540 ) N ;
    - logic_62 NAND2x1_ASAP7_75t_L + PLACED ( 1620 20540 ) N ;
    - logic_63 NAND2x1_ASAP7_75t_L + PLACED ( 2160 20540 ) N ;
    - logic_64 NAND2x1_ASAP7_75t_L + PLACED ( 2700 20540 ) N ;
    - logic_65 NAND2x1_ASAP7_75t_L + PLACED ( 3240 20540 ) N ;
    - logic_66 NAND2x1_ASAP7_75t_L + PLACED ( 3780 20540 ) N ;
    - logic_67 NAND2x1_ASAP7_75t_L + PLACED ( 4320 20540 ) N ;
    - logic_68 NAND2x1_ASAP7_75t_L + PLACED ( 4860 20540 ) N ;
    - logic_69 NAND2x1_ASAP7_75t_L + PLACED ( 5400 20540 ) N ;
    - logic_70 NAND2x1_ASAP7_75t_L + PLACED ( 5940 20540 ) N ;
    - logic_71 NAND2x1_ASAP7_75t_L + PLACED ( 6480 20540 ) N ;
    - logic_72 NAND2x1_ASAP7_75t_L + PLACED ( 7020 20540 ) N ;
    - logic_73 NAND2x1_ASAP7_75t_L + PLACED ( 7560 20540 ) N ;
    - logic_74 NAND2x1_ASAP7_75t_L + PLACED ( 8100 20540 ) N ;
    - logic_75 NAND2x1_ASAP7_75t_L + PLACED ( 8640 20540 ) N ;
    - logic_76 NAND2x1_ASAP7_75t_L + PLACED ( 9180 20540 ) N ;
    - logic_77 NAND2x1_ASAP7_75t_L + PLACED ( 9720 20540 ) N ;
    - logic_78 NAND2x1_ASAP7_75t_L + PLACED ( 10260 20540 ) N ;
    - logic_79 NAND2x1_ASAP7_75t_L + PLACED ( 10800 20540 ) N ;
    - logic_80 NAND2x1_ASAP7_75t_L + PLACED ( 11340 20540 ) N ;
    - logic_81 NAND2x1_ASAP7_75t_L + PLACED ( 11880 20540 ) N ;
    - logic_82 NAND2x1_ASAP7_75t_L + PLACED ( 12420 20540 ) N ;
    - logic_83 NAND2x1_ASAP7_75t_L + PLACED ( 12960 20540 ) N ;
    - logic_84 NAND2x1_ASAP7_75t_L + PLACED ( 13500 20540 ) N ;
    - logic_85 NAND2x1_ASAP7_75t_L + PLACED ( 14040 20540 ) N ;
    - logic_86 NAND2x1_ASAP7_75t_L + PLACED ( 14580 20540 ) N ;
    - logic_87 NAND2x1_ASAP7_75t_L + PLACED ( 15120 20540 ) N ;
    - logic_88 NAND2x1_ASAP7_75t_L + PLACED ( 15660 20540 ) N ;
    - logic_89 NAND2x1_ASAP7_75t_L + PLACED ( 16200 20540 ) N ;
    - logic_90 NAND2x1_ASAP7_75t_L + PLACED ( 540 20810 ) N ;
    - logic_91 NAND2x1_ASAP7_75t_L + PLACED ( 1080 20810 ) N ;
    - logic_92 NAND2x1_ASAP7_75t_L + PLACED ( 1620 20810 ) N ;
    - logic_93 NAND2x1_ASAP7_75t_L + PLACED ( 2160 20810 ) N ;
    - logic_94 NAND2x1_ASAP7_75t_L + PLACED ( 2700 20810 ) N ;
    - logic_95 NAND2x1_ASAP7_75t_L + PLACED ( 3240 20810 ) N ;
    - logic_96 NAND2x1_ASAP7_75t_L + PLACED ( 3780 20810 ) N ;
    - logic_97 NAND2x1_ASAP7_75t_L + PLACED ( 4320 20810 ) N ;
    - logic_98 NAND2x1_ASAP7_75t_L + PLACED ( 4860 20810 ) N ;
    - logic_99 NAND2x1_ASAP7_75t_L + PLACED ( 5400 20810 ) N ;
    - logic_100 NAND2x1_ASAP7_75t_L + PLACED ( 5940 20810 ) N ;
    - logic_101 NAND2x1_ASAP7_75t_L + PLACED ( 6480 20810 ) N ;
    - logic_102 NAND2x1_ASAP7_75t_L + PLACED ( 7020 20810 ) N ;
    - logic_103 NAND2x1_ASAP7_75t_L + PLACED ( 7560 20810 ) N ;
    - logic_104 NAND2x1_ASAP7_75t_L + PLACED ( 8100 20810 ) N ;
    - logic_105 NAND2x1_ASAP7_75t_L + PLACED ( 8640 20810 ) N ;
    - logic_106 NAND2x1_ASAP7_75t_L + PLACED ( 9180 20810 ) N ;
    - logic_107 NAND2x1_ASAP7_75t_L + PLACED ( 9720 20810 ) N ;
    - logic_108 NAND2x1_ASAP7_75t_L + PLACED ( 10260 20810 ) N ;
    - logic_109 NAND2x1_ASAP7_75t_L + PLACED ( 10800 20810 ) N ;
    - logic_110 NAND2x1_ASAP7_75t_L + PLACED ( 11340 20810 ) N ;
    - logic_111 NAND2x1_ASAP7_75t_L + PLACED ( 11880 20810 ) N ;
    - logic_112 NAND2x1_ASAP7_75t_L + PLACED ( 12420 20810 ) N ;
    - logic_113 NAND2x1_ASAP7_75t_L + PLACED ( 12960 20810 ) N ;
    - logic_114 NAND2x1_ASAP7_75t_L + PLACED ( 13500 20810 ) N ;
    - logic_115 NAND2x1_ASAP7_75t_L + PLACED ( 14040 20810 ) N ;
    - logic_116 NAND2x1_ASAP7_75t_L + PLACED ( 14580 20810 ) N ;
    - logic_117 NAND2x1_ASAP7_75t_L + PLACED ( 15120 20810 ) N ;
    - logic_118 NAND2x1_ASAP7_75t_L + PLACED ( 15660 20810 ) N ;
    - logic_119 NAND2x1_ASAP7_75t_L + PLACED ( 16200 20810 ) N ;
    - logic_120 NAND2x1_ASAP7_75t_L + PLACED ( 540 21080 ) N ;
    - logic_121 NAND2x1_ASAP7_75t_L + PLACED ( 1080 21080 ) N ;
    - logic_122 NAND2x1_ASAP7_75t_L + PLACED ( 1620 21080 ) N ;
    - logic_123 NAND2x1_ASAP7_75t_L + PLACED ( 2160 21080 ) N ;
    - logic_124 NAND2x1_ASAP7_75t_L + PLACED ( 2700 21080 ) N ;
    - logic_125 NAND2x1_ASAP7_75t_L + PLACED ( 3240 21080 ) N ;
    - logic_126 NAND2x1_ASAP7_75t_L + PLACED ( 3780 21080 ) N ;
    - logic_127 NAND2x1_ASAP7_75t_L + PLACED ( 4320 21080 ) N ;
    - logic_128 NAND2x1_ASAP7_75t_L + PLACED ( 4860 21080 ) N ;
    - logic_129 NAND2x1_ASAP7_75t_L + PLACED ( 5400 21080 ) N ;
    - logic_130 NAND2x1_ASAP7_75t_L + PLACED ( 5940 21080 ) N ;
    - logic_131 NAND2x1_ASAP7_75t_L + PLACED ( 6480 21080 ) N ;
    - logic_132 NAND2x1_ASAP7_75t_L + PLACED ( 7020 21080 ) N ;
    - logic_133 NAND2x1_ASAP7_75t_L + PLACED ( 7560 21080 ) N ;
    - logic_134 NAND2x1_ASAP7_75t_L + PLACED ( 8100 21080 ) N ;
    - logic_135 NAND2x1_ASAP7_75t_L + PLACED ( 8640 21080 ) N ;
    - logic_136 NAND2x1_ASAP7_75t_L + PLACED ( 9180 21080 ) N ;
    - logic_137 NAND2x1_ASAP7_75t_L + PLACED ( 9720 21080 ) N ;
    - spare_0_0 AO22x1_ASAP7_75t_SL + PLACED ( 40000 40000 ) N ;
    - spare_0_1 INVx1_ASAP7_75t_SL + PLACED ( 40540 40000 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 41080 40000 ) N ;
END COMPONENTS
END DESIGN
