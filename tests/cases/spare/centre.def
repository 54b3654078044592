VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dedup_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16200 2700 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 300 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
    - spare_inv_0 INVx1_ASAP7_75t_R + PLACED ( 5400 270 ) FS ;
    - u_dedup_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 10800 1620 ) N ;
END COMPONENTS

END DESIGN
