VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cherkasy_reg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 120000 ) ;
ROW ROW_0 CoreSite 9600 11340 FS DO 585 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 15120 N DO 585 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 9600 18900 FS DO 585 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 9600 22680 N DO 585 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 9600 26460 FS DO 585 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 9600 30240 N DO 585 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 9600 34020 FS DO 585 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 9600 37800 N DO 585 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 9600 41580 FS DO 585 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 9600 45360 N DO 585 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 9600 49140 FS DO 585 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 9600 52920 N DO 585 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 9600 56700 FS DO 585 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 9600 60480 N DO 585 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 9600 64260 FS DO 585 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 9600 68040 N DO 585 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 9600 71820 FS DO 585 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 9600 75600 N DO 585 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 9600 79380 FS DO 585 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 9600 83160 N DO 585 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 9600 86940 FS DO 585 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 9600 90720 N DO 585 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 9600 94500 FS DO 585 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 9600 98280 N DO 585 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 9600 102060 FS DO 585 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 9600 105840 N DO 585 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 9600 109620 FS DO 585 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 9600 113400 N DO 585 BY 1 STEP 480 0 ;
REGIONS 1 ;
    - density_eco ( 150240 64260 ) ( 200160 94500 ) ;
END REGIONS
COMPONENTS 70 ;
    - spare_00_00_inv_0 sg13g2_inv_1 + PLACED ( 19200 11340 ) FS ;
    - spare_00_00_inv_1 sg13g2_inv_1 + PLACED ( 20640 11340 ) FS ;
    - spare_00_00_nand2_0 sg13g2_nand2_1 + PLACED ( 22080 11340 ) FS ;
    - spare_00_00_nor2_0 sg13g2_nor2_1 + PLACED ( 25920 11340 ) FS ;
    - spare_00_00_a21oi_0 sg13g2_a21oi_1 + PLACED ( 27840 11340 ) FS ;
    - spare_00_00_o21ai_0 sg13g2_o21ai_1 + PLACED ( 30240 11340 ) FS ;
    - spare_00_00_mux2_0 sg13g2_mux2_1 + PLACED ( 19200 15120 ) N ;
    - spare_00_00_xor2_0 sg13g2_xor2_1 + PLACED ( 24000 15120 ) N ;
    - spare_00_00_buf_0 sg13g2_buf_2 + PLACED ( 27840 15120 ) N ;
    - spare_00_00_diode_0 sg13g2_antennanp + PLACED ( 30240 15120 ) N ;
    - spare_00_00_tie_0 sg13g2_tielo + PLACED ( 31680 15120 ) N ;
    - spare_00_00_tie_1 sg13g2_tielo + PLACED ( 33600 15120 ) N ;
    - spare_00_00_tie_2 sg13g2_tielo + PLACED ( 35520 15120 ) N ;
    - spare_01_00_inv_0 sg13g2_inv_1 + PLACED ( 119040 11340 ) FS ;
    - spare_01_00_inv_1 sg13g2_inv_1 + PLACED ( 120480 11340 ) FS ;
    - spare_01_00_nand2_0 sg13g2_nand2_1 + PLACED ( 121920 11340 ) FS ;
    - spare_01_00_nor2_0 sg13g2_nor2_1 + PLACED ( 125760 11340 ) FS ;
    - spare_01_00_a21oi_0 sg13g2_a21oi_1 + PLACED ( 127680 11340 ) FS ;
    - spare_01_00_o21ai_0 sg13g2_o21ai_1 + PLACED ( 130080 11340 ) FS ;
    - spare_01_00_mux2_0 sg13g2_mux2_1 + PLACED ( 119040 15120 ) N ;
    - spare_01_00_xor2_0 sg13g2_xor2_1 + PLACED ( 123840 15120 ) N ;
    - spare_01_00_buf_0 sg13g2_buf_2 + PLACED ( 127680 15120 ) N ;
    - spare_01_00_diode_0 sg13g2_antennanp + PLACED ( 130080 15120 ) N ;
    - spare_01_00_tie_0 sg13g2_tielo + PLACED ( 131520 15120 ) N ;
    - spare_01_00_tie_1 sg13g2_tielo + PLACED ( 133440 15120 ) N ;
    - spare_01_00_tie_2 sg13g2_tielo + PLACED ( 135360 15120 ) N ;
    - spare_02_00_inv_0 sg13g2_inv_1 + PLACED ( 219360 11340 ) FS ;
    - spare_02_00_inv_1 sg13g2_inv_1 + PLACED ( 220800 11340 ) FS ;
    - spare_02_00_nand2_0 sg13g2_nand2_1 + PLACED ( 222240 11340 ) FS ;
    - spare_02_00_nor2_0 sg13g2_nor2_1 + PLACED ( 226080 11340 ) FS ;
    - spare_02_00_a21oi_0 sg13g2_a21oi_1 + PLACED ( 228000 11340 ) FS ;
    - spare_02_00_o21ai_0 sg13g2_o21ai_1 + PLACED ( 230400 11340 ) FS ;
    - spare_02_00_mux2_0 sg13g2_mux2_1 + PLACED ( 219360 15120 ) N ;
    - spare_02_00_xor2_0 sg13g2_xor2_1 + PLACED ( 224160 15120 ) N ;
    - spare_02_00_buf_0 sg13g2_buf_2 + PLACED ( 228000 15120 ) N ;
    - spare_02_00_diode_0 sg13g2_antennanp + PLACED ( 230400 15120 ) N ;
    - spare_02_00_tie_0 sg13g2_tielo + PLACED ( 231840 15120 ) N ;
    - spare_02_00_tie_1 sg13g2_tielo + PLACED ( 233760 15120 ) N ;
    - spare_02_00_tie_2 sg13g2_tielo + PLACED ( 235680 15120 ) N ;
    - u_register_file.u_revision_code.pair\[0\].high sg13g2_tiehi + PLACED ( 60000 60480 ) FS ;
    - u_register_file.u_revision_code.pair\[0\].low sg13g2_tielo + PLACED ( 61920 60480 ) FS ;
    - u_register_file.u_revision_code.pair\[1\].high sg13g2_tiehi + PLACED ( 64320 60480 ) FS ;
    - u_register_file.u_revision_code.pair\[1\].low sg13g2_tielo + PLACED ( 66240 60480 ) FS ;
    - u_register_file.u_revision_code.pair\[2\].high sg13g2_tiehi + PLACED ( 68640 60480 ) FS ;
    - u_register_file.u_revision_code.pair\[2\].low sg13g2_tielo + PLACED ( 70560 60480 ) FS ;
    - u_register_file.u_revision_code.pair\[3\].high sg13g2_tiehi + PLACED ( 72960 60480 ) FS ;
    - u_register_file.u_revision_code.pair\[3\].low sg13g2_tielo + PLACED ( 74880 60480 ) FS ;
    - u_register_file.u_revision_code.pair\[4\].high sg13g2_tiehi + PLACED ( 60000 64260 ) N ;
    - u_register_file.u_revision_code.pair\[4\].low sg13g2_tielo + PLACED ( 61920 64260 ) N ;
    - u_register_file.u_revision_code.pair\[5\].high sg13g2_tiehi + PLACED ( 64320 64260 ) N ;
    - u_register_file.u_revision_code.pair\[5\].low sg13g2_tielo + PLACED ( 66240 64260 ) N ;
    - u_register_file.u_revision_code.pair\[6\].high sg13g2_tiehi + PLACED ( 68640 64260 ) N ;
    - u_register_file.u_revision_code.pair\[6\].low sg13g2_tielo + PLACED ( 70560 64260 ) N ;
    - u_register_file.u_revision_code.pair\[7\].high sg13g2_tiehi + PLACED ( 72960 64260 ) N ;
    - u_register_file.u_revision_code.pair\[7\].low sg13g2_tielo + PLACED ( 74880 64260 ) N ;
    - u_register_file.read_0 sg13g2_nand2_1 + PLACED ( 80160 60480 ) FS ;
    - u_register_file.read_1 sg13g2_nand2_1 + PLACED ( 82080 60480 ) FS ;
    - u_register_file.read_2 sg13g2_nand2_1 + PLACED ( 84000 60480 ) FS ;
    - u_register_file.read_3 sg13g2_nand2_1 + PLACED ( 85920 60480 ) FS ;
    - u_register_file.read_4 sg13g2_nand2_1 + PLACED ( 87840 60480 ) FS ;
    - u_register_file.read_5 sg13g2_nand2_1 + PLACED ( 89760 60480 ) FS ;
    - u_register_file.read_6 sg13g2_nand2_1 + PLACED ( 91680 60480 ) FS ;
    - u_register_file.read_7 sg13g2_nand2_1 + PLACED ( 93600 60480 ) FS ;
    - u_register_file.select_buffer sg13g2_buf_2 + PLACED ( 82080 64260 ) N ;
    - u_logic.stage_0 sg13g2_inv_1 + PLACED ( 60000 30240 ) N ;
    - u_logic.stage_1 sg13g2_nand2_1 + PLACED ( 150240 41580 ) N ;
    - u_logic.stage_2 sg13g2_buf_2 + PLACED ( 249600 37800 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 9600 11340 ) FS ;
    - FILLER_0_2 sg13g2_fill_2 + SOURCE DIST + PLACED ( 290400 56700 ) N ;
    - u_store.u_macro test_sram + FIXED ( 230400 71820 ) N ;
END COMPONENTS
NETS 20 ;
    - spare_00_00_tie_0 ( spare_00_00_tie_0 L_LO ) ( spare_00_00_inv_0 A ) ( spare_00_00_inv_1 A ) ( spare_00_00_nand2_0 A ) ( spare_00_00_nand2_0 B ) ( spare_00_00_nor2_0 A ) ( spare_00_00_nor2_0 B ) + USE SIGNAL ;
    - spare_00_00_tie_1 ( spare_00_00_tie_1 L_LO ) ( spare_00_00_a21oi_0 A1 ) ( spare_00_00_a21oi_0 A2 ) ( spare_00_00_a21oi_0 B1 ) ( spare_00_00_o21ai_0 A1 ) ( spare_00_00_o21ai_0 A2 ) ( spare_00_00_o21ai_0 B1 ) ( spare_00_00_mux2_0 A0 ) ( spare_00_00_mux2_0 A1 ) + USE SIGNAL ;
    - spare_00_00_tie_2 ( spare_00_00_tie_2 L_LO ) ( spare_00_00_mux2_0 S ) ( spare_00_00_xor2_0 A ) ( spare_00_00_xor2_0 B ) ( spare_00_00_buf_0 A ) + USE SIGNAL ;
    - spare_01_00_tie_0 ( spare_01_00_tie_0 L_LO ) ( spare_01_00_inv_0 A ) ( spare_01_00_inv_1 A ) ( spare_01_00_nand2_0 A ) ( spare_01_00_nand2_0 B ) ( spare_01_00_nor2_0 A ) ( spare_01_00_nor2_0 B ) + USE SIGNAL ;
    - spare_01_00_tie_1 ( spare_01_00_tie_1 L_LO ) ( spare_01_00_a21oi_0 A1 ) ( spare_01_00_a21oi_0 A2 ) ( spare_01_00_a21oi_0 B1 ) ( spare_01_00_o21ai_0 A1 ) ( spare_01_00_o21ai_0 A2 ) ( spare_01_00_o21ai_0 B1 ) ( spare_01_00_mux2_0 A0 ) ( spare_01_00_mux2_0 A1 ) + USE SIGNAL ;
    - spare_01_00_tie_2 ( spare_01_00_tie_2 L_LO ) ( spare_01_00_mux2_0 S ) ( spare_01_00_xor2_0 A ) ( spare_01_00_xor2_0 B ) ( spare_01_00_buf_0 A ) + USE SIGNAL ;
    - spare_02_00_tie_0 ( spare_02_00_tie_0 L_LO ) ( spare_02_00_inv_0 A ) ( spare_02_00_inv_1 A ) ( spare_02_00_nand2_0 A ) ( spare_02_00_nand2_0 B ) ( spare_02_00_nor2_0 A ) ( spare_02_00_nor2_0 B ) + USE SIGNAL ;
    - spare_02_00_tie_1 ( spare_02_00_tie_1 L_LO ) ( spare_02_00_a21oi_0 A1 ) ( spare_02_00_a21oi_0 A2 ) ( spare_02_00_a21oi_0 B1 ) ( spare_02_00_o21ai_0 A1 ) ( spare_02_00_o21ai_0 A2 ) ( spare_02_00_o21ai_0 B1 ) ( spare_02_00_mux2_0 A0 ) ( spare_02_00_mux2_0 A1 ) + USE SIGNAL ;
    - spare_02_00_tie_2 ( spare_02_00_tie_2 L_LO ) ( spare_02_00_mux2_0 S ) ( spare_02_00_xor2_0 A ) ( spare_02_00_xor2_0 B ) ( spare_02_00_buf_0 A ) + USE SIGNAL ;
    - u_register_file.revision\[0\] ( u_register_file.u_revision_code.pair\[0\].low L_LO ) ( u_register_file.read_0 A ) + USE SIGNAL ;
    - u_register_file.revision\[1\] ( u_register_file.u_revision_code.pair\[1\].high L_HI ) ( u_register_file.read_1 A ) + USE SIGNAL ;
    - u_register_file.revision\[2\] ( u_register_file.u_revision_code.pair\[2\].low L_LO ) ( u_register_file.read_2 A ) + USE SIGNAL ;
    - u_register_file.revision\[3\] ( u_register_file.u_revision_code.pair\[3\].low L_LO ) ( u_register_file.read_3 A ) + USE SIGNAL ;
    - u_register_file.revision\[4\] ( u_register_file.u_revision_code.pair\[4\].low L_LO ) ( u_register_file.read_4 A ) + USE SIGNAL ;
    - u_register_file.revision\[5\] ( u_register_file.u_revision_code.pair\[5\].low L_LO ) ( u_register_file.read_5 A ) + USE SIGNAL ;
    - u_register_file.revision\[6\] ( u_register_file.u_revision_code.pair\[6\].low L_LO ) ( u_register_file.read_6 A ) + USE SIGNAL ;
    - u_register_file.revision\[7\] ( u_register_file.u_revision_code.pair\[7\].low L_LO ) ( u_register_file.read_7 A ) + USE SIGNAL ;
    - u_register_file.id_select ( u_register_file.select_buffer X ) ( u_register_file.read_0 B ) ( u_register_file.read_1 B ) ( u_register_file.read_2 B ) ( u_register_file.read_3 B ) ( u_register_file.read_4 B ) ( u_register_file.read_5 B ) ( u_register_file.read_6 B ) ( u_register_file.read_7 B ) + USE SIGNAL ;
    - u_logic.net_0 ( u_logic.stage_0 Y ) ( u_logic.stage_1 A ) + USE SIGNAL ;
    - u_logic.net_1 ( u_logic.stage_1 Y ) ( u_logic.stage_2 A ) ( u_register_file.select_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
