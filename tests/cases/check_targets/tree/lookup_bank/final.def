VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lookup_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 22032 43200 ) ;
ROW ROW_0 asap7sc7p5t 216 0 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 216 270 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 216 540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 216 810 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 216 1080 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 216 1350 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 216 1620 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 216 1890 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 216 2160 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 216 2430 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 216 2700 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 216 2970 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 216 3240 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 216 3510 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 216 3780 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 216 4050 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 216 4320 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 216 4590 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 216 4860 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 216 5130 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 216 5400 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 216 5670 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 216 5940 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 216 6210 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 216 6480 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 216 6750 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 216 7020 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 216 7290 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 216 7560 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 216 7830 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 216 8100 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 216 8370 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 216 8640 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 216 8910 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 216 9180 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 216 9450 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 216 9720 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 216 9990 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 216 10260 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 216 10530 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 216 10800 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 216 11070 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 216 11340 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 216 11610 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 216 11880 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 216 12150 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 216 12420 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 216 12690 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 216 12960 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 216 13230 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 216 13500 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 216 13770 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 216 14040 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 216 14310 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 216 14580 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 216 14850 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 216 15120 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 216 15390 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 216 15660 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 216 15930 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 216 16200 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 216 16470 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 216 16740 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 216 17010 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 216 17280 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 216 17550 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 216 17820 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 216 18090 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 216 18360 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 216 18630 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 216 18900 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 216 19170 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 216 19440 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 216 19710 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 216 19980 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 216 20250 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 216 20520 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 216 20790 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 216 21060 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 216 21330 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 216 21600 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 216 21870 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 216 22140 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 216 22410 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 216 22680 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 216 22950 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 216 23220 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 216 23490 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 216 23760 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 216 24030 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 216 24300 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 216 24570 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 216 24840 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 216 25110 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 216 25380 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 216 25650 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 216 25920 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 216 26190 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 216 26460 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 216 26730 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 216 27000 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 216 27270 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 216 27540 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 216 27810 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 216 28080 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 216 28350 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 216 28620 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 216 28890 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 216 29160 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 216 29430 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 216 29700 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 216 29970 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 216 30240 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 216 30510 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 216 30780 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 216 31050 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 216 31320 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 216 31590 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 216 31860 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 216 32130 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 216 32400 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 216 32670 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 216 32940 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 216 33210 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 216 33480 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 216 33750 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 216 34020 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 216 34290 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 216 34560 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 216 34830 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 216 35100 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 216 35370 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 216 35640 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 216 35910 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 216 36180 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 216 36450 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 216 36720 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 216 36990 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 216 37260 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 216 37530 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 216 37800 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 216 38070 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 216 38340 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 216 38610 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 216 38880 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 216 39150 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 216 39420 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 216 39690 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 216 39960 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 216 40230 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 216 40500 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 216 40770 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 216 41040 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 216 41310 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 216 41580 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 216 41850 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 216 42120 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 216 42390 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 216 42660 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 216 42930 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 187 ;
    - u_memory fakeram_256x64 + FIXED ( 216 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 21708 0 N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 21708 270 FS ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 21708 540 N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + FIXED ( 21708 810 FS ;
    - TAP_4 TAPCELL_ASAP7_75t_L + FIXED ( 21708 1080 N ;
    - TAP_5 TAPCELL_ASAP7_75t_L + FIXED ( 21708 1350 FS ;
    - TAP_6 TAPCELL_ASAP7_75t_L + FIXED ( 21708 1620 N ;
    - TAP_7 TAPCELL_ASAP7_75t_L + FIXED ( 21708 1890 FS ;
    - TAP_8 TAPCELL_ASAP7_75t_L + FIXED ( 21708 2160 N ;
    - TAP_9 TAPCELL_ASAP7_75t_L + FIXED ( 21708 2430 FS ;
    - TAP_10 TAPCELL_ASAP7_75t_L + FIXED ( 21708 2700 N ;
    - TAP_11 TAPCELL_ASAP7_75t_L + FIXED ( 21708 2970 FS ;
    - TAP_12 TAPCELL_ASAP7_75t_L + FIXED ( 21708 3240 N ;
    - TAP_13 TAPCELL_ASAP7_75t_L + FIXED ( 21708 3510 FS ;
    - TAP_14 TAPCELL_ASAP7_75t_L + FIXED ( 21708 3780 N ;
    - TAP_15 TAPCELL_ASAP7_75t_L + FIXED ( 21708 4050 FS ;
    - TAP_16 TAPCELL_ASAP7_75t_L + FIXED ( 21708 4320 N ;
    - TAP_17 TAPCELL_ASAP7_75t_L + FIXED ( 21708 4590 FS ;
    - TAP_18 TAPCELL_ASAP7_75t_L + FIXED ( 21708 4860 N ;
    - TAP_19 TAPCELL_ASAP7_75t_L + FIXED ( 21708 5130 FS ;
    - TAP_20 TAPCELL_ASAP7_75t_L + FIXED ( 21708 5400 N ;
    - TAP_21 TAPCELL_ASAP7_75t_L + FIXED ( 21708 5670 FS ;
    - TAP_22 TAPCELL_ASAP7_75t_L + FIXED ( 21708 5940 N ;
    - TAP_23 TAPCELL_ASAP7_75t_L + FIXED ( 21708 6210 FS ;
    - TAP_24 TAPCELL_ASAP7_75t_L + FIXED ( 21708 6480 N ;
    - TAP_25 TAPCELL_ASAP7_75t_L + FIXED ( 21708 6750 FS ;
    - TAP_26 TAPCELL_ASAP7_75t_L + FIXED ( 21708 7020 N ;
    - TAP_27 TAPCELL_ASAP7_75t_L + FIXED ( 21708 7290 FS ;
    - TAP_28 TAPCELL_ASAP7_75t_L + FIXED ( 21708 7560 N ;
    - TAP_29 TAPCELL_ASAP7_75t_L + FIXED ( 21708 7830 FS ;
    - TAP_30 TAPCELL_ASAP7_75t_L + FIXED ( 21708 8100 N ;
    - TAP_31 TAPCELL_ASAP7_75t_L + FIXED ( 21708 8370 FS ;
    - TAP_32 TAPCELL_ASAP7_75t_L + FIXED ( 21708 8640 N ;
    - TAP_33 TAPCELL_ASAP7_75t_L + FIXED ( 21708 8910 FS ;
    - TAP_34 TAPCELL_ASAP7_75t_L + FIXED ( 21708 9180 N ;
    - TAP_35 TAPCELL_ASAP7_75t_L + FIXED ( 21708 9450 FS ;
    - TAP_36 TAPCELL_ASAP7_75t_L + FIXED ( 21708 9720 N ;
    - TAP_37 TAPCELL_ASAP7_75t_L + FIXED ( 21708 9990 FS ;
    - TAP_38 TAPCELL_ASAP7_75t_L + FIXED ( 21708 10260 N ;
    - TAP_39 TAPCELL_ASAP7_75t_L + FIXED ( 21708 10530 FS ;
    - TAP_40 TAPCELL_ASAP7_75t_L + FIXED ( 21708 10800 N ;
    - TAP_41 TAPCELL_ASAP7_75t_L + FIXED ( 21708 11070 FS ;
    - TAP_42 TAPCELL_ASAP7_75t_L + FIXED ( 21708 11340 N ;
    - TAP_43 TAPCELL_ASAP7_75t_L + FIXED ( 21708 11610 FS ;
    - TAP_44 TAPCELL_ASAP7_75t_L + FIXED ( 21708 11880 N ;
    - TAP_45 TAPCELL_ASAP7_75t_L + FIXED ( 21708 12150 FS ;
    - TAP_46 TAPCELL_ASAP7_75t_L + FIXED ( 21708 12420 N ;
    - TAP_47 TAPCELL_ASAP7_75t_L + FIXED ( 21708 12690 FS ;
    - TAP_48 TAPCELL_ASAP7_75t_L + FIXED ( 21708 12960 N ;
    - TAP_49 TAPCELL_ASAP7_75t_L + FIXED ( 21708 13230 FS ;
    - TAP_50 TAPCELL_ASAP7_75t_L + FIXED ( 21708 13500 N ;
    - TAP_51 TAPCELL_ASAP7_75t_L + FIXED ( 21708 13770 FS ;
    - TAP_52 TAPCELL_ASAP7_75t_L + FIXED ( 21708 14040 N ;
    - TAP_53 TAPCELL_ASAP7_75t_L + FIXED ( 21708 14310 FS ;
    - TAP_54 TAPCELL_ASAP7_75t_L + FIXED ( 21708 14580 N ;
    - TAP_55 TAPCELL_ASAP7_75t_L + FIXED ( 21708 14850 FS ;
    - TAP_56 TAPCELL_ASAP7_75t_L + FIXED ( 21708 15120 N ;
    - TAP_57 TAPCELL_ASAP7_75t_L + FIXED ( 21708 15390 FS ;
    - TAP_58 TAPCELL_ASAP7_75t_L + FIXED ( 21708 15660 N ;
    - TAP_59 TAPCELL_ASAP7_75t_L + FIXED ( 21708 15930 FS ;
    - TAP_60 TAPCELL_ASAP7_75t_L + FIXED ( 21708 16200 N ;
    - TAP_61 TAPCELL_ASAP7_75t_L + FIXED ( 21708 16470 FS ;
    - TAP_62 TAPCELL_ASAP7_75t_L + FIXED ( 21708 16740 N ;
    - TAP_63 TAPCELL_ASAP7_75t_L + FIXED ( 21708 17010 FS ;
    - TAP_64 TAPCELL_ASAP7_75t_L + FIXED ( 21708 17280 N ;
    - TAP_65 TAPCELL_ASAP7_75t_L + FIXED ( 21708 17550 FS ;
    - TAP_66 TAPCELL_ASAP7_75t_L + FIXED ( 21708 17820 N ;
    - TAP_67 TAPCELL_ASAP7_75t_L + FIXED ( 21708 18090 FS ;
    - TAP_68 TAPCELL_ASAP7_75t_L + FIXED ( 21708 18360 N ;
    - TAP_69 TAPCELL_ASAP7_75t_L + FIXED ( 21708 18630 FS ;
    - TAP_70 TAPCELL_ASAP7_75t_L + FIXED ( 21708 18900 N ;
    - TAP_71 TAPCELL_ASAP7_75t_L + FIXED ( 21708 19170 FS ;
    - TAP_72 TAPCELL_ASAP7_75t_L + FIXED ( 21708 19440 N ;
    - TAP_73 TAPCELL_ASAP7_75t_L + FIXED ( 21708 19710 FS ;
    - TAP_74 TAPCELL_ASAP7_75t_L + FIXED ( 21708 19980 N ;
    - TAP_75 TAPCELL_ASAP7_75t_L + FIXED ( 21708 20250 FS ;
    - TAP_76 TAPCELL_ASAP7_75t_L + FIXED ( 21708 20520 N ;
    - TAP_77 TAPCELL_ASAP7_75t_L + FIXED ( 21708 20790 FS ;
    - TAP_78 TAPCELL_ASAP7_75t_L + FIXED ( 21708 21060 N ;
    - TAP_79 TAPCELL_ASAP7_75t_L + FIXED ( 21708 21330 FS ;
    - TAP_80 TAPCELL_ASAP7_75t_L + FIXED ( 21708 21600 N ;
    - TAP_81 TAPCELL_ASAP7_75t_L + FIXED ( 21708 21870 FS ;
    - TAP_82 TAPCELL_ASAP7_75t_L + FIXED ( 21708 22140 N ;
    - TAP_83 TAPCELL_ASAP7_75t_L + FIXED ( 21708 22410 FS ;
    - TAP_84 TAPCELL_ASAP7_75t_L + FIXED ( 21708 22680 N ;
    - TAP_85 TAPCELL_ASAP7_75t_L + FIXED ( 21708 22950 FS ;
    - TAP_86 TAPCELL_ASAP7_75t_L + FIXED ( 21708 23220 N ;
    - TAP_87 TAPCELL_ASAP7_75t_L + FIXED ( 21708 23490 FS ;
    - TAP_88 TAPCELL_ASAP7_75t_L + FIXED ( 21708 23760 N ;
    - TAP_89 TAPCELL_ASAP7_75t_L + FIXED ( 21708 24030 FS ;
    - TAP_90 TAPCELL_ASAP7_75t_L + FIXED ( 21708 24300 N ;
    - TAP_91 TAPCELL_ASAP7_75t_L + FIXED ( 21708 24570 FS ;
    - TAP_92 TAPCELL_ASAP7_75t_L + FIXED ( 21708 24840 N ;
    - TAP_93 TAPCELL_ASAP7_75t_L + FIXED ( 21708 25110 FS ;
    - TAP_94 TAPCELL_ASAP7_75t_L + FIXED ( 21708 25380 N ;
    - TAP_95 TAPCELL_ASAP7_75t_L + FIXED ( 21708 25650 FS ;
    - TAP_96 TAPCELL_ASAP7_75t_L + FIXED ( 21708 25920 N ;
    - TAP_97 TAPCELL_ASAP7_75t_L + FIXED ( 21708 26190 FS ;
    - TAP_98 TAPCELL_ASAP7_75t_L + FIXED ( 21708 26460 N ;
    - TAP_99 TAPCELL_ASAP7_75t_L + FIXED ( 21708 26730 FS ;
    - TAP_100 TAPCELL_ASAP7_75t_L + FIXED ( 21708 27000 N ;
    - TAP_101 TAPCELL_ASAP7_75t_L + FIXED ( 21708 27270 FS ;
    - TAP_102 TAPCELL_ASAP7_75t_L + FIXED ( 21708 27540 N ;
    - TAP_103 TAPCELL_ASAP7_75t_L + FIXED ( 21708 27810 FS ;
    - TAP_104 TAPCELL_ASAP7_75t_L + FIXED ( 21708 28080 N ;
    - TAP_105 TAPCELL_ASAP7_75t_L + FIXED ( 21708 28350 FS ;
    - TAP_106 TAPCELL_ASAP7_75t_L + FIXED ( 21708 28620 N ;
    - TAP_107 TAPCELL_ASAP7_75t_L + FIXED ( 21708 28890 FS ;
    - TAP_108 TAPCELL_ASAP7_75t_L + FIXED ( 21708 29160 N ;
    - TAP_109 TAPCELL_ASAP7_75t_L + FIXED ( 21708 29430 FS ;
    - TAP_110 TAPCELL_ASAP7_75t_L + FIXED ( 21708 29700 N ;
    - TAP_111 TAPCELL_ASAP7_75t_L + FIXED ( 21708 29970 FS ;
    - TAP_112 TAPCELL_ASAP7_75t_L + FIXED ( 21708 30240 N ;
    - TAP_113 TAPCELL_ASAP7_75t_L + FIXED ( 21708 30510 FS ;
    - TAP_114 TAPCELL_ASAP7_75t_L + FIXED ( 21708 30780 N ;
    - TAP_115 TAPCELL_ASAP7_75t_L + FIXED ( 21708 31050 FS ;
    - TAP_116 TAPCELL_ASAP7_75t_L + FIXED ( 21708 31320 N ;
    - TAP_117 TAPCELL_ASAP7_75t_L + FIXED ( 21708 31590 FS ;
    - TAP_118 TAPCELL_ASAP7_75t_L + FIXED ( 21708 31860 N ;
    - TAP_119 TAPCELL_ASAP7_75t_L + FIXED ( 21708 32130 FS ;
    - TAP_120 TAPCELL_ASAP7_75t_L + FIXED ( 21708 32400 N ;
    - TAP_121 TAPCELL_ASAP7_75t_L + FIXED ( 21708 32670 FS ;
    - TAP_122 TAPCELL_ASAP7_75t_L + FIXED ( 21708 32940 N ;
    - TAP_123 TAPCELL_ASAP7_75t_L + FIXED ( 21708 33210 FS ;
    - TAP_124 TAPCELL_ASAP7_75t_L + FIXED ( 21708 33480 N ;
    - TAP_125 TAPCELL_ASAP7_75t_L + FIXED ( 21708 33750 FS ;
    - TAP_126 TAPCELL_ASAP7_75t_L + FIXED ( 21708 34020 N ;
    - TAP_127 TAPCELL_ASAP7_75t_L + FIXED ( 21708 34290 FS ;
    - TAP_128 TAPCELL_ASAP7_75t_L + FIXED ( 21708 34560 N ;
    - TAP_129 TAPCELL_ASAP7_75t_L + FIXED ( 21708 34830 FS ;
    - TAP_130 TAPCELL_ASAP7_75t_L + FIXED ( 21708 35100 N ;
    - TAP_131 TAPCELL_ASAP7_75t_L + FIXED ( 21708 35370 FS ;
    - TAP_132 TAPCELL_ASAP7_75t_L + FIXED ( 21708 35640 N ;
    - TAP_133 TAPCELL_ASAP7_75t_L + FIXED ( 21708 35910 FS ;
    - TAP_134 TAPCELL_ASAP7_75t_L + FIXED ( 21708 36180 N ;
    - TAP_135 TAPCELL_ASAP7_75t_L + FIXED ( 21708 36450 FS ;
    - TAP_136 TAPCELL_ASAP7_75t_L + FIXED ( 21708 36720 N ;
    - TAP_137 TAPCELL_ASAP7_75t_L + FIXED ( 21708 36990 FS ;
    - TAP_138 TAPCELL_ASAP7_75t_L + FIXED ( 21708 37260 N ;
    - TAP_139 TAPCELL_ASAP7_75t_L + FIXED ( 21708 37530 FS ;
    - TAP_140 TAPCELL_ASAP7_75t_L + FIXED ( 21708 37800 N ;
    - TAP_141 TAPCELL_ASAP7_75t_L + FIXED ( 21708 38070 FS ;
    - TAP_142 TAPCELL_ASAP7_75t_L + FIXED ( 21708 38340 N ;
    - TAP_143 TAPCELL_ASAP7_75t_L + FIXED ( 21708 38610 FS ;
    - TAP_144 TAPCELL_ASAP7_75t_L + FIXED ( 21708 38880 N ;
    - TAP_145 TAPCELL_ASAP7_75t_L + FIXED ( 21708 39150 FS ;
    - TAP_146 TAPCELL_ASAP7_75t_L + FIXED ( 21708 39420 N ;
    - TAP_147 TAPCELL_ASAP7_75t_L + FIXED ( 21708 39690 FS ;
    - TAP_148 TAPCELL_ASAP7_75t_L + FIXED ( 21708 39960 N ;
    - TAP_149 TAPCELL_ASAP7_75t_L + FIXED ( 21708 40230 FS ;
    - TAP_150 TAPCELL_ASAP7_75t_L + FIXED ( 21708 40500 N ;
    - TAP_151 TAPCELL_ASAP7_75t_L + FIXED ( 21708 40770 FS ;
    - TAP_152 TAPCELL_ASAP7_75t_L + FIXED ( 21708 41040 N ;
    - TAP_153 TAPCELL_ASAP7_75t_L + FIXED ( 21708 41310 FS ;
    - TAP_154 TAPCELL_ASAP7_75t_L + FIXED ( 21708 41580 N ;
    - TAP_155 TAPCELL_ASAP7_75t_L + FIXED ( 21708 41850 FS ;
    - TAP_156 TAPCELL_ASAP7_75t_L + FIXED ( 21708 42120 N ;
    - TAP_157 TAPCELL_ASAP7_75t_L + FIXED ( 21708 42390 FS ;
    - TAP_158 TAPCELL_ASAP7_75t_L + FIXED ( 21708 42660 N ;
    - TAP_159 TAPCELL_ASAP7_75t_L + FIXED ( 21708 42930 FS ;
    - cell_0 SDFHx1_ASAP7_75t_L + PLACED ( 18556 0 N ;
    - cell_1 SDFHx1_ASAP7_75t_L + PLACED ( 19906 0 N ;
    - cell_2 SDFHx1_ASAP7_75t_L + PLACED ( 18556 270 FS ;
    - cell_3 SDFHx1_ASAP7_75t_L + PLACED ( 19906 270 FS ;
    - cell_4 SDFHx1_ASAP7_75t_L + PLACED ( 18556 540 N ;
    - cell_5 SDFHx1_ASAP7_75t_L + PLACED ( 19906 540 N ;
    - cell_6 NAND2x1_ASAP7_75t_L + PLACED ( 21256 540 N ;
    - cell_7 NAND2x1_ASAP7_75t_L + PLACED ( 18556 810 FS ;
    - cell_8 NAND2x1_ASAP7_75t_SL + PLACED ( 18880 810 FS ;
    - cell_9 NAND2x1_ASAP7_75t_SL + PLACED ( 19204 810 FS ;
    - cell_10 NAND2x1_ASAP7_75t_SL + PLACED ( 19528 810 FS ;
    - cell_11 NAND2x1_ASAP7_75t_SL + PLACED ( 19852 810 FS ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 20176 810 FS ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 20284 810 FS ;
    - FILLER_2 FILLER_ASAP7_75t_SL + PLACED ( 20392 810 FS ;
    - FILLER_3 FILLER_ASAP7_75t_SL + PLACED ( 20500 810 FS ;
    - FILLER_4 FILLER_ASAP7_75t_SL + PLACED ( 20608 810 FS ;
    - FILLER_5 FILLER_ASAP7_75t_SL + PLACED ( 20716 810 FS ;
    - FILLER_6 FILLER_ASAP7_75t_SL + PLACED ( 20824 810 FS ;
    - FILLER_7 FILLER_ASAP7_75t_SL + PLACED ( 20932 810 FS ;
    - FILLER_8 FILLER_ASAP7_75t_SL + PLACED ( 21040 810 FS ;
    - FILLER_9 FILLER_ASAP7_75t_SL + PLACED ( 21148 810 FS ;
    - FILLER_10 FILLER_ASAP7_75t_SL + PLACED ( 21256 810 FS ;
    - FILLER_11 FILLER_ASAP7_75t_SL + PLACED ( 21364 810 FS ;
    - FILLER_12 FILLER_ASAP7_75t_SL + PLACED ( 21472 810 FS ;
    - FILLER_13 FILLER_ASAP7_75t_SL + PLACED ( 21580 810 FS ;
END COMPONENTS
END DESIGN
