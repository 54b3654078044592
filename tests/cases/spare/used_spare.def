VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dedup_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 2700 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 1000 BY 1 STEP 54 0 ;

COMPONENTS 16 ;
    - spare_inv_0 INVx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - spare_nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 10962 1080 ) N ;
    - spare_tiehi_0 TIEHIx1_ASAP7_75t_R + PLACED ( 11178 1080 ) N ;
    - spare_inv_1 INVx1_ASAP7_75t_R + PLACED ( 43200 1350 ) FS ;
    - spare_nand_1 NAND2xp5_ASAP7_75t_R + PLACED ( 43362 1350 ) FS ;
    - spare_tielo_1 TIELOx1_ASAP7_75t_R + PLACED ( 43578 1350 ) FS ;
    - u_dedup_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_dedup_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 52596 2430 ) FS ;
    - u_hash_0 AO22x1_ASAP7_75t_R + PLACED ( 5400 540 ) N ;
    - u_hash_1 AO22x1_ASAP7_75t_R + PLACED ( 37800 1890 ) FS ;
    - u_hash_2 XOR2xp5_ASAP7_75t_R + PLACED ( 16200 810 ) FS ;
    - u_match_0 OAI22xp5_ASAP7_75t_R + PLACED ( 21600 1620 ) N ;
    - u_match_1 BUFx2_ASAP7_75t_R + PLACED ( 27000 2160 ) N ;
    - u_match_2 AOI21xp5_ASAP7_75t_R + PLACED ( 32400 270 ) FS ;
    - u_drop_0 NOR2xp33_ASAP7_75t_R + PLACED ( 48600 1080 ) N ;
    - u_drop_1 INVx1_ASAP7_75t_R + PLACED ( 2700 2430 ) FS ;
END COMPONENTS

NETS 2 ;
    - spare_1_tie_low ( spare_tielo_1 L ) ( spare_inv_1 A ) ;
    - n_drop ( spare_nand_1 Y ) ( u_drop_0 A ) ;
END NETS

END DESIGN
