VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN search_reorder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16632 32400 ) ;
ROW ROW_0 asap7sc7p5t 216 0 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 216 270 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 216 540 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 216 810 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 216 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 216 1350 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 216 1620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 216 1890 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 216 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 216 2430 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 216 2700 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 216 2970 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 216 3240 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 216 3510 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 216 3780 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 216 4050 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 216 4320 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 216 4590 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 216 4860 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 216 5130 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 216 5400 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 216 5670 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 216 5940 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 216 6210 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 216 6480 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 216 6750 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 216 7020 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 216 7290 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 216 7560 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 216 7830 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 216 8100 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 216 8370 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 216 8640 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 216 8910 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 216 9180 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 216 9450 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 216 9720 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 216 9990 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 216 10260 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 216 10530 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 216 10800 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 216 11070 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 216 11340 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 216 11610 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 216 11880 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 216 12150 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 216 12420 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 216 12690 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 216 12960 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 216 13230 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 216 13500 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 216 13770 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 216 14040 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 216 14310 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 216 14580 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 216 14850 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 216 15120 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 216 15390 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 216 15660 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 216 15930 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 216 16200 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 216 16470 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 216 16740 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 216 17010 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 216 17280 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 216 17550 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 216 17820 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 216 18090 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 216 18360 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 216 18630 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 216 18900 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 216 19170 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 216 19440 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 216 19710 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 216 19980 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 216 20250 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 216 20520 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 216 20790 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 216 21060 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 216 21330 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 216 21600 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 216 21870 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 216 22140 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 216 22410 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 216 22680 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 216 22950 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 216 23220 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 216 23490 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 216 23760 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 216 24030 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 216 24300 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 216 24570 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 216 24840 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 216 25110 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 216 25380 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 216 25650 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 216 25920 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 216 26190 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 216 26460 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 216 26730 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 216 27000 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 216 27270 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 216 27540 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 216 27810 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 216 28080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 216 28350 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 216 28620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 216 28890 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 216 29160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 216 29430 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 216 29700 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 216 29970 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 216 30240 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 216 30510 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 216 30780 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 216 31050 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 216 31320 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 216 31590 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 216 31860 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 216 32130 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 389 ;
    - u_memory fakeregfile_64x64 + FIXED ( 216 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 16308 0 N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 16308 270 FS ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 16308 540 N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + FIXED ( 16308 810 FS ;
    - TAP_4 TAPCELL_ASAP7_75t_L + FIXED ( 16308 1080 N ;
    - TAP_5 TAPCELL_ASAP7_75t_L + FIXED ( 16308 1350 FS ;
    - TAP_6 TAPCELL_ASAP7_75t_L + FIXED ( 16308 1620 N ;
    - TAP_7 TAPCELL_ASAP7_75t_L + FIXED ( 16308 1890 FS ;
    - TAP_8 TAPCELL_ASAP7_75t_L + FIXED ( 16308 2160 N ;
    - TAP_9 TAPCELL_ASAP7_75t_L + FIXED ( 16308 2430 FS ;
    - TAP_10 TAPCELL_ASAP7_75t_L + FIXED ( 16308 2700 N ;
    - TAP_11 TAPCELL_ASAP7_75t_L + FIXED ( 16308 2970 FS ;
    - TAP_12 TAPCELL_ASAP7_75t_L + FIXED ( 16308 3240 N ;
    - TAP_13 TAPCELL_ASAP7_75t_L + FIXED ( 16308 3510 FS ;
    - TAP_14 TAPCELL_ASAP7_75t_L + FIXED ( 16308 3780 N ;
    - TAP_15 TAPCELL_ASAP7_75t_L + FIXED ( 16308 4050 FS ;
    - TAP_16 TAPCELL_ASAP7_75t_L + FIXED ( 16308 4320 N ;
    - TAP_17 TAPCELL_ASAP7_75t_L + FIXED ( 16308 4590 FS ;
    - TAP_18 TAPCELL_ASAP7_75t_L + FIXED ( 16308 4860 N ;
    - TAP_19 TAPCELL_ASAP7_75t_L + FIXED ( 16308 5130 FS ;
    - TAP_20 TAPCELL_ASAP7_75t_L + FIXED ( 16308 5400 N ;
    - TAP_21 TAPCELL_ASAP7_75t_L + FIXED ( 16308 5670 FS ;
    - TAP_22 TAPCELL_ASAP7_75t_L + FIXED ( 16308 5940 N ;
    - TAP_23 TAPCELL_ASAP7_75t_L + FIXED ( 16308 6210 FS ;
    - TAP_24 TAPCELL_ASAP7_75t_L + FIXED ( 16308 6480 N ;
    - TAP_25 TAPCELL_ASAP7_75t_L + FIXED ( 16308 6750 FS ;
    - TAP_26 TAPCELL_ASAP7_75t_L + FIXED ( 16308 7020 N ;
    - TAP_27 TAPCELL_ASAP7_75t_L + FIXED ( 16308 7290 FS ;
    - TAP_28 TAPCELL_ASAP7_75t_L + FIXED ( 16308 7560 N ;
    - TAP_29 TAPCELL_ASAP7_75t_L + FIXED ( 16308 7830 FS ;
    - TAP_30 TAPCELL_ASAP7_75t_L + FIXED ( 16308 8100 N ;
    - TAP_31 TAPCELL_ASAP7_75t_L + FIXED ( 16308 8370 FS ;
    - TAP_32 TAPCELL_ASAP7_75t_L + FIXED ( 16308 8640 N ;
    - TAP_33 TAPCELL_ASAP7_75t_L + FIXED ( 16308 8910 FS ;
    - TAP_34 TAPCELL_ASAP7_75t_L + FIXED ( 16308 9180 N ;
    - TAP_35 TAPCELL_ASAP7_75t_L + FIXED ( 16308 9450 FS ;
    - TAP_36 TAPCELL_ASAP7_75t_L + FIXED ( 16308 9720 N ;
    - TAP_37 TAPCELL_ASAP7_75t_L + FIXED ( 16308 9990 FS ;
    - TAP_38 TAPCELL_ASAP7_75t_L + FIXED ( 16308 10260 N ;
    - TAP_39 TAPCELL_ASAP7_75t_L + FIXED ( 16308 10530 FS ;
    - TAP_40 TAPCELL_ASAP7_75t_L + FIXED ( 16308 10800 N ;
    - TAP_41 TAPCELL_ASAP7_75t_L + FIXED ( 16308 11070 FS ;
    - TAP_42 TAPCELL_ASAP7_75t_L + FIXED ( 16308 11340 N ;
    - TAP_43 TAPCELL_ASAP7_75t_L + FIXED ( 16308 11610 FS ;
    - TAP_44 TAPCELL_ASAP7_75t_L + FIXED ( 16308 11880 N ;
    - TAP_45 TAPCELL_ASAP7_75t_L + FIXED ( 16308 12150 FS ;
    - TAP_46 TAPCELL_ASAP7_75t_L + FIXED ( 16308 12420 N ;
    - TAP_47 TAPCELL_ASAP7_75t_L + FIXED ( 16308 12690 FS ;
    - TAP_48 TAPCELL_ASAP7_75t_L + FIXED ( 16308 12960 N ;
    - TAP_49 TAPCELL_ASAP7_75t_L + FIXED ( 16308 13230 FS ;
    - TAP_50 TAPCELL_ASAP7_75t_L + FIXED ( 16308 13500 N ;
    - TAP_51 TAPCELL_ASAP7_75t_L + FIXED ( 16308 13770 FS ;
    - TAP_52 TAPCELL_ASAP7_75t_L + FIXED ( 16308 14040 N ;
    - TAP_53 TAPCELL_ASAP7_75t_L + FIXED ( 16308 14310 FS ;
    - TAP_54 TAPCELL_ASAP7_75t_L + FIXED ( 16308 14580 N ;
    - TAP_55 TAPCELL_ASAP7_75t_L + FIXED ( 16308 14850 FS ;
    - TAP_56 TAPCELL_ASAP7_75t_L + FIXED ( 16308 15120 N ;
    - TAP_57 TAPCELL_ASAP7_75t_L + FIXED ( 16308 15390 FS ;
    - TAP_58 TAPCELL_ASAP7_75t_L + FIXED ( 16308 15660 N ;
    - TAP_59 TAPCELL_ASAP7_75t_L + FIXED ( 16308 15930 FS ;
    - TAP_60 TAPCELL_ASAP7_75t_L + FIXED ( 16308 16200 N ;
    - TAP_61 TAPCELL_ASAP7_75t_L + FIXED ( 16308 16470 FS ;
    - TAP_62 TAPCELL_ASAP7_75t_L + FIXED ( 16308 16740 N ;
    - TAP_63 TAPCELL_ASAP7_75t_L + FIXED ( 16308 17010 FS ;
    - TAP_64 TAPCELL_ASAP7_75t_L + FIXED ( 16308 17280 N ;
    - TAP_65 TAPCELL_ASAP7_75t_L + FIXED ( 16308 17550 FS ;
    - TAP_66 TAPCELL_ASAP7_75t_L + FIXED ( 16308 17820 N ;
    - TAP_67 TAPCELL_ASAP7_75t_L + FIXED ( 16308 18090 FS ;
    - TAP_68 TAPCELL_ASAP7_75t_L + FIXED ( 16308 18360 N ;
    - TAP_69 TAPCELL_ASAP7_75t_L + FIXED ( 16308 18630 FS ;
    - TAP_70 TAPCELL_ASAP7_75t_L + FIXED ( 16308 18900 N ;
    - TAP_71 TAPCELL_ASAP7_75t_L + FIXED ( 16308 19170 FS ;
    - TAP_72 TAPCELL_ASAP7_75t_L + FIXED ( 16308 19440 N ;
    - TAP_73 TAPCELL_ASAP7_75t_L + FIXED ( 16308 19710 FS ;
    - TAP_74 TAPCELL_ASAP7_75t_L + FIXED ( 16308 19980 N ;
    - TAP_75 TAPCELL_ASAP7_75t_L + FIXED ( 16308 20250 FS ;
    - TAP_76 TAPCELL_ASAP7_75t_L + FIXED ( 16308 20520 N ;
    - TAP_77 TAPCELL_ASAP7_75t_L + FIXED ( 16308 20790 FS ;
    - TAP_78 TAPCELL_ASAP7_75t_L + FIXED ( 16308 21060 N ;
    - TAP_79 TAPCELL_ASAP7_75t_L + FIXED ( 16308 21330 FS ;
    - TAP_80 TAPCELL_ASAP7_75t_L + FIXED ( 16308 21600 N ;
    - TAP_81 TAPCELL_ASAP7_75t_L + FIXED ( 16308 21870 FS ;
    - TAP_82 TAPCELL_ASAP7_75t_L + FIXED ( 16308 22140 N ;
    - TAP_83 TAPCELL_ASAP7_75t_L + FIXED ( 16308 22410 FS ;
    - TAP_84 TAPCELL_ASAP7_75t_L + FIXED ( 16308 22680 N ;
    - TAP_85 TAPCELL_ASAP7_75t_L + FIXED ( 16308 22950 FS ;
    - TAP_86 TAPCELL_ASAP7_75t_L + FIXED ( 16308 23220 N ;
    - TAP_87 TAPCELL_ASAP7_75t_L + FIXED ( 16308 23490 FS ;
    - TAP_88 TAPCELL_ASAP7_75t_L + FIXED ( 16308 23760 N ;
    - TAP_89 TAPCELL_ASAP7_75t_L + FIXED ( 16308 24030 FS ;
    - TAP_90 TAPCELL_ASAP7_75t_L + FIXED ( 16308 24300 N ;
    - TAP_91 TAPCELL_ASAP7_75t_L + FIXED ( 16308 24570 FS ;
    - TAP_92 TAPCELL_ASAP7_75t_L + FIXED ( 16308 24840 N ;
    - TAP_93 TAPCELL_ASAP7_75t_L + FIXED ( 16308 25110 FS ;
    - TAP_94 TAPCELL_ASAP7_75t_L + FIXED ( 16308 25380 N ;
    - TAP_95 TAPCELL_ASAP7_75t_L + FIXED ( 16308 25650 FS ;
    - TAP_96 TAPCELL_ASAP7_75t_L + FIXED ( 16308 25920 N ;
    - TAP_97 TAPCELL_ASAP7_75t_L + FIXED ( 16308 26190 FS ;
    - TAP_98 TAPCELL_ASAP7_75t_L + FIXED ( 16308 26460 N ;
    - TAP_99 TAPCELL_ASAP7_75t_L + FIXED ( 16308 26730 FS ;
    - TAP_100 TAPCELL_ASAP7_75t_L + FIXED ( 16308 27000 N ;
    - TAP_101 TAPCELL_ASAP7_75t_L + FIXED ( 16308 27270 FS ;
    - TAP_102 TAPCELL_ASAP7_75t_L + FIXED ( 16308 27540 N ;
    - TAP_103 TAPCELL_ASAP7_75t_L + FIXED ( 16308 27810 FS ;
    - TAP_104 TAPCELL_ASAP7_75t_L + FIXED ( 16308 28080 N ;
    - TAP_105 TAPCELL_ASAP7_75t_L + FIXED ( 16308 28350 FS ;
    - TAP_106 TAPCELL_ASAP7_75t_L + FIXED ( 16308 28620 N ;
    - TAP_107 TAPCELL_ASAP7_75t_L + FIXED ( 16308 28890 FS ;
    - TAP_108 TAPCELL_ASAP7_75t_L + FIXED ( 16308 29160 N ;
    - TAP_109 TAPCELL_ASAP7_75t_L + FIXED ( 16308 29430 FS ;
    - TAP_110 TAPCELL_ASAP7_75t_L + FIXED ( 16308 29700 N ;
    - TAP_111 TAPCELL_ASAP7_75t_L + FIXED ( 16308 29970 FS ;
    - TAP_112 TAPCELL_ASAP7_75t_L + FIXED ( 16308 30240 N ;
    - TAP_113 TAPCELL_ASAP7_75t_L + FIXED ( 16308 30510 FS ;
    - TAP_114 TAPCELL_ASAP7_75t_L + FIXED ( 16308 30780 N ;
    - TAP_115 TAPCELL_ASAP7_75t_L + FIXED ( 16308 31050 FS ;
    - TAP_116 TAPCELL_ASAP7_75t_L + FIXED ( 16308 31320 N ;
    - TAP_117 TAPCELL_ASAP7_75t_L + FIXED ( 16308 31590 FS ;
    - TAP_118 TAPCELL_ASAP7_75t_L + FIXED ( 16308 31860 N ;
    - TAP_119 TAPCELL_ASAP7_75t_L + FIXED ( 16308 32130 FS ;
    - cell_0 SDFHx1_ASAP7_75t_L + PLACED ( 10196 0 N ;
    - cell_1 SDFHx1_ASAP7_75t_L + PLACED ( 11546 0 N ;
    - cell_2 SDFHx1_ASAP7_75t_L + PLACED ( 12896 0 N ;
    - cell_3 SDFHx1_ASAP7_75t_L + PLACED ( 14246 0 N ;
    - cell_4 SDFHx1_ASAP7_75t_L + PLACED ( 10196 270 FS ;
    - cell_5 SDFHx1_ASAP7_75t_L + PLACED ( 11546 270 FS ;
    - cell_6 SDFHx1_ASAP7_75t_L + PLACED ( 12896 270 FS ;
    - cell_7 SDFHx1_ASAP7_75t_L + PLACED ( 14246 270 FS ;
    - cell_8 SDFHx1_ASAP7_75t_L + PLACED ( 10196 540 N ;
    - cell_9 SDFHx1_ASAP7_75t_L + PLACED ( 11546 540 N ;
    - cell_10 SDFHx1_ASAP7_75t_L + PLACED ( 12896 540 N ;
    - cell_11 SDFHx1_ASAP7_75t_L + PLACED ( 14246 540 N ;
    - cell_12 SDFHx1_ASAP7_75t_L + PLACED ( 10196 810 FS ;
    - cell_13 SDFHx1_ASAP7_75t_L + PLACED ( 11546 810 FS ;
    - cell_14 SDFHx1_ASAP7_75t_L + PLACED ( 12896 810 FS ;
    - cell_15 SDFHx1_ASAP7_75t_L + PLACED ( 14246 810 FS ;
    - cell_16 SDFHx1_ASAP7_75t_L + PLACED ( 10196 1080 N ;
    - cell_17 SDFHx1_ASAP7_75t_L + PLACED ( 11546 1080 N ;
    - cell_18 SDFHx1_ASAP7_75t_L + PLACED ( 12896 1080 N ;
    - cell_19 SDFHx1_ASAP7_75t_L + PLACED ( 14246 1080 N ;
    - cell_20 SDFHx1_ASAP7_75t_L + PLACED ( 10196 1350 FS ;
    - cell_21 SDFHx1_ASAP7_75t_L + PLACED ( 11546 1350 FS ;
    - cell_22 SDFHx1_ASAP7_75t_L + PLACED ( 12896 1350 FS ;
    - cell_23 SDFHx1_ASAP7_75t_L + PLACED ( 14246 1350 FS ;
    - cell_24 SDFHx1_ASAP7_75t_L + PLACED ( 10196 1620 N ;
    - cell_25 SDFHx1_ASAP7_75t_L + PLACED ( 11546 1620 N ;
    - cell_26 SDFHx1_ASAP7_75t_L + PLACED ( 12896 1620 N ;
    - cell_27 SDFHx1_ASAP7_75t_L + PLACED ( 14246 1620 N ;
    - cell_28 SDFHx1_ASAP7_75t_L + PLACED ( 10196 1890 FS ;
    - cell_29 SDFHx1_ASAP7_75t_L + PLACED ( 11546 1890 FS ;
    - cell_30 SDFHx1_ASAP7_75t_L + PLACED ( 12896 1890 FS ;
    - cell_31 SDFHx1_ASAP7_75t_L + PLACED ( 14246 1890 FS ;
    - cell_32 SDFHx1_ASAP7_75t_L + PLACED ( 10196 2160 N ;
    - cell_33 SDFHx1_ASAP7_75t_L + PLACED ( 11546 2160 N ;
    - cell_34 SDFHx1_ASAP7_75t_L + PLACED ( 12896 2160 N ;
    - cell_35 SDFHx1_ASAP7_75t_L + PLACED ( 14246 2160 N ;
    - cell_36 SDFHx1_ASAP7_75t_L + PLACED ( 10196 2430 FS ;
    - cell_37 SDFHx1_ASAP7_75t_L + PLACED ( 11546 2430 FS ;
    - cell_38 SDFHx1_ASAP7_75t_L + PLACED ( 12896 2430 FS ;
    - cell_39 SDFHx1_ASAP7_75t_L + PLACED ( 14246 2430 FS ;
    - cell_40 SDFHx1_ASAP7_75t_L + PLACED ( 10196 2700 N ;
    - cell_41 SDFHx1_ASAP7_75t_L + PLACED ( 11546 2700 N ;
    - cell_42 SDFHx1_ASAP7_75t_L + PLACED ( 12896 2700 N ;
    - cell_43 SDFHx1_ASAP7_75t_L + PLACED ( 14246 2700 N ;
    - cell_44 SDFHx1_ASAP7_75t_L + PLACED ( 10196 2970 FS ;
    - cell_45 SDFHx1_ASAP7_75t_L + PLACED ( 11546 2970 FS ;
    - cell_46 SDFHx1_ASAP7_75t_L + PLACED ( 12896 2970 FS ;
    - cell_47 SDFHx1_ASAP7_75t_L + PLACED ( 14246 2970 FS ;
    - cell_48 SDFHx1_ASAP7_75t_L + PLACED ( 10196 3240 N ;
    - cell_49 SDFHx1_ASAP7_75t_L + PLACED ( 11546 3240 N ;
    - cell_50 SDFHx1_ASAP7_75t_L + PLACED ( 12896 3240 N ;
    - cell_51 SDFHx1_ASAP7_75t_L + PLACED ( 14246 3240 N ;
    - cell_52 SDFHx1_ASAP7_75t_L + PLACED ( 10196 3510 FS ;
    - cell_53 SDFHx1_ASAP7_75t_L + PLACED ( 11546 3510 FS ;
    - cell_54 SDFHx1_ASAP7_75t_L + PLACED ( 12896 3510 FS ;
    - cell_55 SDFHx1_ASAP7_75t_L + PLACED ( 14246 3510 FS ;
    - cell_56 SDFHx1_ASAP7_75t_L + PLACED ( 10196 3780 N ;
    - cell_57 SDFHx1_ASAP7_75t_L + PLACED ( 11546 3780 N ;
    - cell_58 SDFHx1_ASAP7_75t_L + PLACED ( 12896 3780 N ;
    - cell_59 SDFHx1_ASAP7_75t_L + PLACED ( 14246 3780 N ;
    - cell_60 SDFHx1_ASAP7_75t_L + PLACED ( 10196 4050 FS ;
    - cell_61 SDFHx1_ASAP7_75t_L + PLACED ( 11546 4050 FS ;
    - cell_62 SDFHx1_ASAP7_75t_L + PLACED ( 12896 4050 FS ;
    - cell_63 SDFHx1_ASAP7_75t_L + PLACED ( 14246 4050 FS ;
    - cell_64 SDFHx1_ASAP7_75t_L + PLACED ( 10196 4320 N ;
    - cell_65 SDFHx1_ASAP7_75t_L + PLACED ( 11546 4320 N ;
    - cell_66 SDFHx1_ASAP7_75t_L + PLACED ( 12896 4320 N ;
    - cell_67 SDFHx1_ASAP7_75t_L + PLACED ( 14246 4320 N ;
    - cell_68 SDFHx1_ASAP7_75t_L + PLACED ( 10196 4590 FS ;
    - cell_69 SDFHx1_ASAP7_75t_L + PLACED ( 11546 4590 FS ;
    - cell_70 SDFHx1_ASAP7_75t_L + PLACED ( 12896 4590 FS ;
    - cell_71 SDFHx1_ASAP7_75t_L + PLACED ( 14246 4590 FS ;
    - cell_72 SDFHx1_ASAP7_75t_L + PLACED ( 10196 4860 N ;
    - cell_73 SDFHx1_ASAP7_75t_L + PLACED ( 11546 4860 N ;
    - cell_74 SDFHx1_ASAP7_75t_L + PLACED ( 12896 4860 N ;
    - cell_75 SDFHx1_ASAP7_75t_L + PLACED ( 14246 4860 N ;
    - cell_76 SDFHx1_ASAP7_75t_L + PLACED ( 10196 5130 FS ;
    - cell_77 SDFHx1_ASAP7_75t_L + PLACED ( 11546 5130 FS ;
    - cell_78 SDFHx1_ASAP7_75t_L + PLACED ( 12896 5130 FS ;
    - cell_79 SDFHx1_ASAP7_75t_L + PLACED ( 14246 5130 FS ;
    - cell_80 SDFHx1_ASAP7_75t_L + PLACED ( 10196 5400 N ;
    - cell_81 SDFHx1_ASAP7_75t_L + PLACED ( 11546 5400 N ;
    - cell_82 SDFHx1_ASAP7_75t_L + PLACED ( 12896 5400 N ;
    - cell_83 SDFHx1_ASAP7_75t_L + PLACED ( 14246 5400 N ;
    - cell_84 SDFHx1_ASAP7_75t_L + PLACED ( 10196 5670 FS ;
    - cell_85 SDFHx1_ASAP7_75t_L + PLACED ( 11546 5670 FS ;
    - cell_86 SDFHx1_ASAP7_75t_L + PLACED ( 12896 5670 FS ;
    - cell_87 SDFHx1_ASAP7_75t_L + PLACED ( 14246 5670 FS ;
    - cell_88 SDFHx1_ASAP7_75t_L + PLACED ( 10196 5940 N ;
    - cell_89 SDFHx1_ASAP7_75t_L + PLACED ( 11546 5940 N ;
    - cell_90 SDFHx1_ASAP7_75t_L + PLACED ( 12896 5940 N ;
    - cell_91 SDFHx1_ASAP7_75t_L + PLACED ( 14246 5940 N ;
    - cell_92 SDFHx1_ASAP7_75t_L + PLACED ( 10196 6210 FS ;
    - cell_93 SDFHx1_ASAP7_75t_L + PLACED ( 11546 6210 FS ;
    - cell_94 SDFHx1_ASAP7_75t_L + PLACED ( 12896 6210 FS ;
    - cell_95 SDFHx1_ASAP7_75t_L + PLACED ( 14246 6210 FS ;
    - cell_96 SDFHx1_ASAP7_75t_L + PLACED ( 10196 6480 N ;
    - cell_97 SDFHx1_ASAP7_75t_L + PLACED ( 11546 6480 N ;
    - cell_98 SDFHx1_ASAP7_75t_L + PLACED ( 12896 6480 N ;
    - cell_99 SDFHx1_ASAP7_75t_L + PLACED ( 14246 6480 N ;
    - cell_100 NAND2x1_ASAP7_75t_SL + PLACED ( 15596 6480 N ;
    - cell_101 NAND2x1_ASAP7_75t_SL + PLACED ( 15920 6480 N ;
    - cell_102 NAND2x1_ASAP7_75t_SL + PLACED ( 10196 6750 FS ;
    - cell_103 NAND2x1_ASAP7_75t_SL + PLACED ( 10520 6750 FS ;
    - cell_104 NAND2x1_ASAP7_75t_SL + PLACED ( 10844 6750 FS ;
    - cell_105 NAND2x1_ASAP7_75t_SL + PLACED ( 11168 6750 FS ;
    - cell_106 NAND2x1_ASAP7_75t_SL + PLACED ( 11492 6750 FS ;
    - cell_107 NAND2x1_ASAP7_75t_SL + PLACED ( 11816 6750 FS ;
    - cell_108 NAND2x1_ASAP7_75t_SL + PLACED ( 12140 6750 FS ;
    - cell_109 NAND2x1_ASAP7_75t_SL + PLACED ( 12464 6750 FS ;
    - cell_110 NAND2x1_ASAP7_75t_SL + PLACED ( 12788 6750 FS ;
    - cell_111 NAND2x1_ASAP7_75t_SL + PLACED ( 13112 6750 FS ;
    - cell_112 NAND2x1_ASAP7_75t_SL + PLACED ( 13436 6750 FS ;
    - cell_113 NAND2x1_ASAP7_75t_SL + PLACED ( 13760 6750 FS ;
    - cell_114 NAND2x1_ASAP7_75t_SL + PLACED ( 14084 6750 FS ;
    - cell_115 NAND2x1_ASAP7_75t_SL + PLACED ( 14408 6750 FS ;
    - cell_116 NAND2x1_ASAP7_75t_SL + PLACED ( 14732 6750 FS ;
    - cell_117 NAND2x1_ASAP7_75t_SL + PLACED ( 15056 6750 FS ;
    - cell_118 NAND2x1_ASAP7_75t_SL + PLACED ( 15380 6750 FS ;
    - cell_119 NAND2x1_ASAP7_75t_SL + PLACED ( 15704 6750 FS ;
    - cell_120 NAND2x1_ASAP7_75t_SL + PLACED ( 10196 7020 N ;
    - cell_121 NAND2x1_ASAP7_75t_SL + PLACED ( 10520 7020 N ;
    - cell_122 NAND2x1_ASAP7_75t_SL + PLACED ( 10844 7020 N ;
    - cell_123 NAND2x1_ASAP7_75t_SL + PLACED ( 11168 7020 N ;
    - cell_124 NAND2x1_ASAP7_75t_SL + PLACED ( 11492 7020 N ;
    - cell_125 NAND2x1_ASAP7_75t_SL + PLACED ( 11816 7020 N ;
    - cell_126 NAND2x1_ASAP7_75t_SL + PLACED ( 12140 7020 N ;
    - cell_127 NAND2x1_ASAP7_75t_SL + PLACED ( 12464 7020 N ;
    - cell_128 NAND2x1_ASAP7_75t_SL + PLACED ( 12788 7020 N ;
    - cell_129 NAND2x1_ASAP7_75t_SL + PLACED ( 13112 7020 N ;
    - cell_130 INVx2_ASAP7_75t_L + PLACED ( 13436 7020 N ;
    - cell_131 INVx2_ASAP7_75t_L + PLACED ( 13652 7020 N ;
    - cell_132 INVx2_ASAP7_75t_L + PLACED ( 13868 7020 N ;
    - cell_133 INVx2_ASAP7_75t_L + PLACED ( 14084 7020 N ;
    - cell_134 INVx2_ASAP7_75t_L + PLACED ( 14300 7020 N ;
    - cell_135 INVx2_ASAP7_75t_L + PLACED ( 14516 7020 N ;
    - cell_136 INVx2_ASAP7_75t_L + PLACED ( 14732 7020 N ;
    - cell_137 INVx2_ASAP7_75t_L + PLACED ( 14948 7020 N ;
    - cell_138 INVx2_ASAP7_75t_L + PLACED ( 15164 7020 N ;
    - cell_139 INVx2_ASAP7_75t_L + PLACED ( 15380 7020 N ;
    - cell_140 INVx2_ASAP7_75t_L + PLACED ( 15596 7020 N ;
    - cell_141 INVx2_ASAP7_75t_L + PLACED ( 15812 7020 N ;
    - cell_142 INVx2_ASAP7_75t_L + PLACED ( 16028 7020 N ;
    - cell_143 INVx2_ASAP7_75t_L + PLACED ( 10196 7290 FS ;
    - cell_144 INVx2_ASAP7_75t_L + PLACED ( 10412 7290 FS ;
    - cell_145 INVx2_ASAP7_75t_L + PLACED ( 10628 7290 FS ;
    - cell_146 INVx2_ASAP7_75t_L + PLACED ( 10844 7290 FS ;
    - cell_147 INVx2_ASAP7_75t_L + PLACED ( 11060 7290 FS ;
    - cell_148 INVx2_ASAP7_75t_L + PLACED ( 11276 7290 FS ;
    - cell_149 INVx2_ASAP7_75t_L + PLACED ( 11492 7290 FS ;
    - cell_150 INVx2_ASAP7_75t_L + PLACED ( 11708 7290 FS ;
    - cell_151 INVx2_ASAP7_75t_L + PLACED ( 11924 7290 FS ;
    - cell_152 INVx2_ASAP7_75t_L + PLACED ( 12140 7290 FS ;
    - cell_153 INVx2_ASAP7_75t_L + PLACED ( 12356 7290 FS ;
    - cell_154 INVx2_ASAP7_75t_L + PLACED ( 12572 7290 FS ;
    - cell_155 INVx2_ASAP7_75t_L + PLACED ( 12788 7290 FS ;
    - cell_156 INVx2_ASAP7_75t_L + PLACED ( 13004 7290 FS ;
    - cell_157 INVx2_ASAP7_75t_L + PLACED ( 13220 7290 FS ;
    - cell_158 INVx2_ASAP7_75t_L + PLACED ( 13436 7290 FS ;
    - cell_159 INVx2_ASAP7_75t_L + PLACED ( 13652 7290 FS ;
    - cell_160 INVx2_ASAP7_75t_L + PLACED ( 13868 7290 FS ;
    - cell_161 INVx2_ASAP7_75t_L + PLACED ( 14084 7290 FS ;
    - cell_162 INVx2_ASAP7_75t_L + PLACED ( 14300 7290 FS ;
    - cell_163 INVx2_ASAP7_75t_L + PLACED ( 14516 7290 FS ;
    - cell_164 INVx2_ASAP7_75t_L + PLACED ( 14732 7290 FS ;
    - cell_165 INVx2_ASAP7_75t_L + PLACED ( 14948 7290 FS ;
    - cell_166 INVx2_ASAP7_75t_L + PLACED ( 15164 7290 FS ;
    - cell_167 INVx2_ASAP7_75t_L + PLACED ( 15380 7290 FS ;
    - cell_168 INVx2_ASAP7_75t_L + PLACED ( 15596 7290 FS ;
    - cell_169 INVx2_ASAP7_75t_L + PLACED ( 15812 7290 FS ;
    - cell_170 INVx2_ASAP7_75t_L + PLACED ( 16028 7290 FS ;
    - cell_171 INVx2_ASAP7_75t_L + PLACED ( 10196 7560 N ;
    - cell_172 INVx2_ASAP7_75t_L + PLACED ( 10412 7560 N ;
    - cell_173 INVx2_ASAP7_75t_L + PLACED ( 10628 7560 N ;
    - cell_174 INVx2_ASAP7_75t_L + PLACED ( 10844 7560 N ;
    - cell_175 INVx2_ASAP7_75t_L + PLACED ( 11060 7560 N ;
    - cell_176 INVx2_ASAP7_75t_L + PLACED ( 11276 7560 N ;
    - cell_177 INVx2_ASAP7_75t_L + PLACED ( 11492 7560 N ;
    - cell_178 INVx2_ASAP7_75t_L + PLACED ( 11708 7560 N ;
    - cell_179 INVx2_ASAP7_75t_L + PLACED ( 11924 7560 N ;
    - cell_180 INVx2_ASAP7_75t_L + PLACED ( 12140 7560 N ;
    - cell_181 INVx2_ASAP7_75t_L + PLACED ( 12356 7560 N ;
    - cell_182 INVx2_ASAP7_75t_L + PLACED ( 12572 7560 N ;
    - cell_183 INVx2_ASAP7_75t_L + PLACED ( 12788 7560 N ;
    - cell_184 INVx2_ASAP7_75t_L + PLACED ( 13004 7560 N ;
    - cell_185 INVx2_ASAP7_75t_L + PLACED ( 13220 7560 N ;
    - cell_186 INVx2_ASAP7_75t_L + PLACED ( 13436 7560 N ;
    - cell_187 INVx2_ASAP7_75t_L + PLACED ( 13652 7560 N ;
    - cell_188 INVx2_ASAP7_75t_L + PLACED ( 13868 7560 N ;
    - cell_189 INVx2_ASAP7_75t_L + PLACED ( 14084 7560 N ;
    - cell_190 BUFx2_ASAP7_75t_L + PLACED ( 14300 7560 N ;
    - cell_191 BUFx2_ASAP7_75t_L + PLACED ( 14570 7560 N ;
    - cell_192 BUFx2_ASAP7_75t_L + PLACED ( 14840 7560 N ;
    - cell_193 BUFx2_ASAP7_75t_L + PLACED ( 15110 7560 N ;
    - cell_194 BUFx2_ASAP7_75t_L + PLACED ( 15380 7560 N ;
    - cell_195 BUFx2_ASAP7_75t_L + PLACED ( 15650 7560 N ;
    - cell_196 BUFx2_ASAP7_75t_L + PLACED ( 15920 7560 N ;
    - cell_197 BUFx2_ASAP7_75t_L + PLACED ( 10196 7830 FS ;
    - cell_198 BUFx2_ASAP7_75t_L + PLACED ( 10466 7830 FS ;
    - cell_199 BUFx2_ASAP7_75t_L + PLACED ( 10736 7830 FS ;
    - cell_200 BUFx2_ASAP7_75t_L + PLACED ( 11006 7830 FS ;
    - cell_201 BUFx2_ASAP7_75t_L + PLACED ( 11276 7830 FS ;
    - cell_202 BUFx2_ASAP7_75t_L + PLACED ( 11546 7830 FS ;
    - cell_203 BUFx2_ASAP7_75t_L + PLACED ( 11816 7830 FS ;
    - cell_204 BUFx2_ASAP7_75t_L + PLACED ( 12086 7830 FS ;
    - cell_205 BUFx2_ASAP7_75t_L + PLACED ( 12356 7830 FS ;
    - cell_206 BUFx2_ASAP7_75t_L + PLACED ( 12626 7830 FS ;
    - cell_207 BUFx2_ASAP7_75t_L + PLACED ( 12896 7830 FS ;
    - cell_208 BUFx2_ASAP7_75t_L + PLACED ( 13166 7830 FS ;
    - cell_209 BUFx2_ASAP7_75t_L + PLACED ( 13436 7830 FS ;
    - cell_210 BUFx2_ASAP7_75t_L + PLACED ( 13706 7830 FS ;
    - cell_211 BUFx2_ASAP7_75t_L + PLACED ( 13976 7830 FS ;
    - cell_212 BUFx2_ASAP7_75t_L + PLACED ( 14246 7830 FS ;
    - cell_213 BUFx2_ASAP7_75t_L + PLACED ( 14516 7830 FS ;
    - cell_214 BUFx2_ASAP7_75t_L + PLACED ( 14786 7830 FS ;
    - cell_215 BUFx2_ASAP7_75t_L + PLACED ( 15056 7830 FS ;
    - cell_216 BUFx2_ASAP7_75t_L + PLACED ( 15326 7830 FS ;
    - cell_217 BUFx2_ASAP7_75t_L + PLACED ( 15596 7830 FS ;
    - cell_218 BUFx2_ASAP7_75t_L + PLACED ( 15866 7830 FS ;
    - cell_219 BUFx2_ASAP7_75t_L + PLACED ( 10196 8100 N ;
    - cell_220 BUFx2_ASAP7_75t_L + PLACED ( 10466 8100 N ;
    - cell_221 BUFx2_ASAP7_75t_L + PLACED ( 10736 8100 N ;
    - cell_222 BUFx2_ASAP7_75t_L + PLACED ( 11006 8100 N ;
    - cell_223 BUFx2_ASAP7_75t_L + PLACED ( 11276 8100 N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 11546 8100 N ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 11654 8100 N ;
    - FILLER_2 FILLER_ASAP7_75t_SL + PLACED ( 11762 8100 N ;
    - FILLER_3 FILLER_ASAP7_75t_SL + PLACED ( 11870 8100 N ;
    - FILLER_4 FILLER_ASAP7_75t_SL + PLACED ( 11978 8100 N ;
    - FILLER_5 FILLER_ASAP7_75t_SL + PLACED ( 12086 8100 N ;
    - FILLER_6 FILLER_ASAP7_75t_SL + PLACED ( 12194 8100 N ;
    - FILLER_7 FILLER_ASAP7_75t_SL + PLACED ( 12302 8100 N ;
    - FILLER_8 FILLER_ASAP7_75t_SL + PLACED ( 12410 8100 N ;
    - FILLER_9 FILLER_ASAP7_75t_SL + PLACED ( 12518 8100 N ;
    - FILLER_10 FILLER_ASAP7_75t_SL + PLACED ( 12626 8100 N ;
    - FILLER_11 FILLER_ASAP7_75t_SL + PLACED ( 12734 8100 N ;
    - FILLER_12 FILLER_ASAP7_75t_SL + PLACED ( 12842 8100 N ;
    - FILLER_13 FILLER_ASAP7_75t_SL + PLACED ( 12950 8100 N ;
    - FILLER_14 FILLER_ASAP7_75t_SL + PLACED ( 13058 8100 N ;
    - FILLER_15 FILLER_ASAP7_75t_SL + PLACED ( 13166 8100 N ;
    - FILLER_16 FILLER_ASAP7_75t_SL + PLACED ( 13274 8100 N ;
    - FILLER_17 FILLER_ASAP7_75t_SL + PLACED ( 13382 8100 N ;
    - FILLER_18 FILLER_ASAP7_75t_SL + PLACED ( 13490 8100 N ;
    - FILLER_19 FILLER_ASAP7_75t_SL + PLACED ( 13598 8100 N ;
    - FILLER_20 FILLER_ASAP7_75t_SL + PLACED ( 13706 8100 N ;
    - FILLER_21 FILLER_ASAP7_75t_SL + PLACED ( 13814 8100 N ;
    - FILLER_22 FILLER_ASAP7_75t_SL + PLACED ( 13922 8100 N ;
    - FILLER_23 FILLER_ASAP7_75t_SL + PLACED ( 14030 8100 N ;
    - FILLER_24 FILLER_ASAP7_75t_SL + PLACED ( 14138 8100 N ;
    - FILLER_25 FILLER_ASAP7_75t_SL + PLACED ( 14246 8100 N ;
    - FILLER_26 FILLER_ASAP7_75t_SL + PLACED ( 14354 8100 N ;
    - FILLER_27 FILLER_ASAP7_75t_SL + PLACED ( 14462 8100 N ;
    - FILLER_28 FILLER_ASAP7_75t_SL + PLACED ( 14570 8100 N ;
    - FILLER_29 FILLER_ASAP7_75t_SL + PLACED ( 14678 8100 N ;
    - FILLER_30 FILLER_ASAP7_75t_SL + PLACED ( 14786 8100 N ;
    - FILLER_31 FILLER_ASAP7_75t_SL + PLACED ( 14894 8100 N ;
    - FILLER_32 FILLER_ASAP7_75t_SL + PLACED ( 15002 8100 N ;
    - FILLER_33 FILLER_ASAP7_75t_SL + PLACED ( 15110 8100 N ;
    - FILLER_34 FILLER_ASAP7_75t_SL + PLACED ( 15218 8100 N ;
    - FILLER_35 FILLER_ASAP7_75t_SL + PLACED ( 15326 8100 N ;
    - FILLER_36 FILLER_ASAP7_75t_SL + PLACED ( 15434 8100 N ;
    - FILLER_37 FILLER_ASAP7_75t_SL + PLACED ( 15542 8100 N ;
    - FILLER_38 FILLER_ASAP7_75t_SL + PLACED ( 15650 8100 N ;
    - FILLER_39 FILLER_ASAP7_75t_SL + PLACED ( 15758 8100 N ;
    - FILLER_40 FILLER_ASAP7_75t_SL + PLACED ( 15866 8100 N ;
    - FILLER_41 FILLER_ASAP7_75t_SL + PLACED ( 15974 8100 N ;
    - FILLER_42 FILLER_ASAP7_75t_SL + PLACED ( 16082 8100 N ;
    - FILLER_43 FILLER_ASAP7_75t_SL + PLACED ( 16190 8100 N ;
END COMPONENTS
END DESIGN
