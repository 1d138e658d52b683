# =============================================================================
# kalisz.def  Top with a wide quadrant channel and spine
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kalisz ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 382500 195000 ) ;
ROW ROW_0 asap7sc7p5t 305000 50220 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 305000 50490 FS DO 1200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 305000 50760 N DO 1200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 305000 51030 FS DO 1200 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_l1 l1_cache + FIXED ( 3000 3000 ) N ;
    - u_quad0 quadrant + FIXED ( 3000 116280 ) N ;
    - u_quad1 quadrant + FIXED ( 96588 116280 ) N ;
    - u_quad2 quadrant + FIXED ( 198176 116280 ) N ;
    - u_quad3 quadrant + FIXED ( 291764 116280 ) N ;
    - top_cell_0 BUFx2_ASAP7_75t_SL + PLACED ( 310000 50220 ) N ;
    - top_cell_1 BUFx2_ASAP7_75t_R + PLACED ( 311620 50220 ) N ;
    - top_cell_2 INVx1_ASAP7_75t_R + PLACED ( 313240 50220 ) N ;
    - top_cell_3 INVx1_ASAP7_75t_R + PLACED ( 314860 50220 ) N ;
    - top_cell_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 316480 50220 ) N ;
END COMPONENTS
END DESIGN
