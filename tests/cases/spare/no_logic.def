VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dedup_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 27000 13500 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 500 BY 1 STEP 54 0 ;

COMPONENTS 8 ;
    - spare_inv_0 INVx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - spare_nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 5562 0 ) N ;
    - spare_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 5778 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - u_sram fakeram7_64x21 + FIXED ( 10800 1080 ) N ;
END COMPONENTS

END DESIGN
