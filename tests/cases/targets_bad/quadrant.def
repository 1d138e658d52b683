# =============================================================================
# quadrant.def  Quadrant under its utilization, mostly SLVT
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quadrant ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 22140 12960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 36 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - cell_1 BUFx2_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
    - cell_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - cell_3 INVx1_ASAP7_75t_SL + PLACED ( 5940 1080 ) N ;
    - cell_4 BUFx2_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
    - cell_5 DFFHQNx1_ASAP7_75t_SL + PLACED ( 9180 1080 ) N ;
    - cell_6 INVx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - cell_7 BUFx2_ASAP7_75t_R + PLACED ( 12420 1080 ) N ;
    - cell_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
    - cell_9 INVx1_ASAP7_75t_R + PLACED ( 15660 1080 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - fill_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 1134 1350 ) FS ;
    - fill_2 FILLERxp5_ASAP7_75t_SL + PLACED ( 1188 1350 ) FS ;
    - fill_3 FILLERxp5_ASAP7_75t_SL + PLACED ( 1242 1350 ) FS ;
    - fill_4 FILLERxp5_ASAP7_75t_SL + PLACED ( 1296 1350 ) FS ;
    - fill_5 FILLERxp5_ASAP7_75t_SL + PLACED ( 1350 1350 ) FS ;
    - fill_6 FILLERxp5_ASAP7_75t_SL + PLACED ( 1404 1350 ) FS ;
    - fill_7 FILLERxp5_ASAP7_75t_SL + PLACED ( 1458 1350 ) FS ;
    - fill_8 FILLERxp5_ASAP7_75t_SL + PLACED ( 1512 1350 ) FS ;
    - fill_9 FILLERxp5_ASAP7_75t_SL + PLACED ( 1566 1350 ) FS ;
    - fill_10 FILLERxp5_ASAP7_75t_SL + PLACED ( 1620 1350 ) FS ;
    - fill_11 FILLERxp5_ASAP7_75t_SL + PLACED ( 1674 1350 ) FS ;
    - fill_12 FILLERxp5_ASAP7_75t_SL + PLACED ( 1728 1350 ) FS ;
    - fill_13 FILLERxp5_ASAP7_75t_SL + PLACED ( 1782 1350 ) FS ;
    - fill_14 FILLERxp5_ASAP7_75t_SL + PLACED ( 1836 1350 ) FS ;
    - fill_15 FILLERxp5_ASAP7_75t_SL + PLACED ( 1890 1350 ) FS ;
    - fill_16 FILLERxp5_ASAP7_75t_SL + PLACED ( 1944 1350 ) FS ;
    - fill_17 FILLERxp5_ASAP7_75t_SL + PLACED ( 1998 1350 ) FS ;
    - fill_18 FILLERxp5_ASAP7_75t_SL + PLACED ( 2052 1350 ) FS ;
    - fill_19 FILLERxp5_ASAP7_75t_SL + PLACED ( 2106 1350 ) FS ;
    - decap_0 DECAPx1_ASAP7_75t_SL + PLACED ( 3240 1350 ) FS ;
    - decap_1 DECAPx1_ASAP7_75t_SL + PLACED ( 3564 1350 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1620 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 6480 1620 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 11880 1620 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 17280 1620 ) N ;
END COMPONENTS
END DESIGN
