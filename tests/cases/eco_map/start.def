VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cherkasy_reg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700000 200000 ) ;
ROW ROW_0 CoreSite 9600 18900 N DO 1437 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 34020 N DO 1437 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 9600 49140 N DO 1437 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 9600 64260 N DO 1437 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 9600 79380 N DO 1437 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 9600 94500 N DO 1437 BY 1 STEP 480 0 ;
COMPONENTS 38 ;
    - spare_00_00_inv_0 sg13g2_inv_1 + PLACED ( 19200 18900 ) N ;
    - spare_00_00_inv_1 sg13g2_inv_1 + PLACED ( 20640 18900 ) N ;
    - spare_00_00_nand2_0 sg13g2_nand2_1 + PLACED ( 22080 18900 ) N ;
    - spare_00_00_nand2_1 sg13g2_nand2_1 + PLACED ( 24000 18900 ) N ;
    - spare_00_00_buf_0 sg13g2_buf_2 + PLACED ( 25920 18900 ) N ;
    - spare_00_00_diode_0 sg13g2_antennanp + PLACED ( 28320 18900 ) N ;
    - spare_00_00_tie_0 sg13g2_tielo + PLACED ( 29760 18900 ) N ;
    - spare_00_00_tie_1 sg13g2_tielo + PLACED ( 31680 18900 ) N ;
    - spare_01_00_inv_0 sg13g2_inv_1 + PLACED ( 219840 18900 ) N ;
    - spare_01_00_inv_1 sg13g2_inv_1 + PLACED ( 221280 18900 ) N ;
    - spare_01_00_nand2_0 sg13g2_nand2_1 + PLACED ( 222720 18900 ) N ;
    - spare_01_00_nand2_1 sg13g2_nand2_1 + PLACED ( 224640 18900 ) N ;
    - spare_01_00_buf_0 sg13g2_buf_2 + PLACED ( 226560 18900 ) N ;
    - spare_01_00_diode_0 sg13g2_antennanp + PLACED ( 228960 18900 ) N ;
    - spare_01_00_tie_0 sg13g2_tielo + PLACED ( 230400 18900 ) N ;
    - spare_01_00_tie_1 sg13g2_tielo + PLACED ( 232320 18900 ) N ;
    - spare_03_00_inv_0 sg13g2_inv_1 + PLACED ( 619680 18900 ) N ;
    - spare_03_00_inv_1 sg13g2_inv_1 + PLACED ( 621120 18900 ) N ;
    - spare_03_00_nand2_0 sg13g2_nand2_1 + PLACED ( 622560 18900 ) N ;
    - spare_03_00_nand2_1 sg13g2_nand2_1 + PLACED ( 624480 18900 ) N ;
    - spare_03_00_buf_0 sg13g2_buf_2 + PLACED ( 626400 18900 ) N ;
    - spare_03_00_diode_0 sg13g2_antennanp + PLACED ( 628800 18900 ) N ;
    - spare_03_00_tie_0 sg13g2_tielo + PLACED ( 630240 18900 ) N ;
    - spare_03_00_tie_1 sg13g2_tielo + PLACED ( 632160 18900 ) N ;
    - spare_03_00_xor2_0 sg13g2_xor2_1 + PLACED ( 634080 18900 ) N ;
    - u_core.count_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 30240 49140 ) N ;
    - u_core.count_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 50400 49140 ) N ;
    - u_core.flag_reg sg13g2_sdfrbpq_1 + PLACED ( 40320 60480 ) N ;
    - u_core.old_gate sg13g2_nand2_1 + PLACED ( 45120 56700 ) N ;
    - u_core.enable_buffer sg13g2_buf_2 + PLACED ( 300000 60480 ) N ;
    - u_core.load_0 sg13g2_inv_1 + PLACED ( 280320 71820 ) N ;
    - u_core.load_1 sg13g2_inv_1 + PLACED ( 286080 71820 ) N ;
    - u_core.load_2 sg13g2_inv_1 + PLACED ( 291840 71820 ) N ;
    - u_core.load_3 sg13g2_inv_1 + PLACED ( 297600 71820 ) N ;
    - u_core.load_4 sg13g2_inv_1 + PLACED ( 303360 71820 ) N ;
    - u_core.load_5 sg13g2_inv_1 + PLACED ( 309120 71820 ) N ;
    - u_core.load_6 sg13g2_inv_1 + PLACED ( 314880 71820 ) N ;
    - u_core.load_7 sg13g2_inv_1 + PLACED ( 320640 71820 ) N ;
END COMPONENTS
NETS 11 ;
    - spare_00_00_tie_0 ( spare_00_00_tie_0 L_LO ) ( spare_00_00_inv_0 A ) ( spare_00_00_inv_1 A ) ( spare_00_00_nand2_0 A ) ( spare_00_00_nand2_0 B ) ( spare_00_00_nand2_1 A ) ( spare_00_00_nand2_1 B ) + USE SIGNAL ;
    - spare_00_00_tie_1 ( spare_00_00_tie_1 L_LO ) ( spare_00_00_buf_0 A ) + USE SIGNAL ;
    - spare_01_00_tie_0 ( spare_01_00_tie_0 L_LO ) ( spare_01_00_inv_0 A ) ( spare_01_00_inv_1 A ) ( spare_01_00_nand2_0 A ) ( spare_01_00_nand2_0 B ) ( spare_01_00_nand2_1 A ) ( spare_01_00_nand2_1 B ) + USE SIGNAL ;
    - spare_01_00_tie_1 ( spare_01_00_tie_1 L_LO ) ( spare_01_00_buf_0 A ) + USE SIGNAL ;
    - spare_03_00_tie_0 ( spare_03_00_tie_0 L_LO ) ( spare_03_00_inv_0 A ) ( spare_03_00_inv_1 A ) ( spare_03_00_nand2_0 A ) ( spare_03_00_nand2_0 B ) ( spare_03_00_nand2_1 A ) ( spare_03_00_nand2_1 B ) + USE SIGNAL ;
    - spare_03_00_tie_1 ( spare_03_00_tie_1 L_LO ) ( spare_03_00_buf_0 A ) ( spare_03_00_xor2_0 A ) ( spare_03_00_xor2_0 B ) + USE SIGNAL ;
    - u_core.count\[0\] ( u_core.count_reg\[0\] Q ) ( u_core.old_gate A ) + USE SIGNAL ;
    - u_core.count\[1\] ( u_core.count_reg\[1\] Q ) ( u_core.old_gate B ) + USE SIGNAL ;
    - u_core.flag_next ( u_core.old_gate Y ) ( u_core.flag_reg D ) + USE SIGNAL ;
    - u_core.flag ( u_core.flag_reg Q ) ( u_core.enable_buffer A ) + USE SIGNAL ;
    - u_core.enable ( u_core.enable_buffer X ) ( u_core.load_0 A ) ( u_core.load_1 A ) ( u_core.load_2 A ) ( u_core.load_3 A ) ( u_core.load_4 A ) ( u_core.load_5 A ) ( u_core.load_6 A ) ( u_core.load_7 A ) + USE SIGNAL ;
END NETS
END DESIGN
