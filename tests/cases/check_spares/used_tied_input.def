# written by hand for check_spares, through make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 90000 ) ;
ROW ROW_0 CoreSite 10000 10000 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 13780 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10000 17560 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10000 21340 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10000 25120 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10000 28900 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10000 32680 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10000 36460 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10000 40240 N DO 500 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10000 44020 FS DO 500 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10000 47800 N DO 500 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10000 51580 FS DO 500 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10000 55360 N DO 500 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10000 59140 FS DO 500 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10000 62920 N DO 500 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10000 66700 FS DO 500 BY 1 STEP 480 0 ;
COMPONENTS 53 ;
    - spare_001_cell00 sg13g2_inv_1 + FIXED ( 106000 17560 ) N ;
    - spare_001_cell01 sg13g2_nand2_1 + FIXED ( 107440 17560 ) N ;
    - spare_001_cell02 sg13g2_nor2_1 + FIXED ( 109360 17560 ) N ;
    - spare_001_cell03 sg13g2_a21oi_1 + FIXED ( 111280 17560 ) N ;
    - spare_001_cell04 sg13g2_o21ai_1 + FIXED ( 113680 17560 ) N ;
    - spare_001_cell05 sg13g2_xor2_1 + FIXED ( 116080 17560 ) N ;
    - spare_001_cell06 sg13g2_mux2_1 + FIXED ( 119920 17560 ) N ;
    - spare_001_cell07 sg13g2_buf_1 + FIXED ( 124720 17560 ) N ;
    - spare_001_cell08 sg13g2_sdfrbpq_1 + FIXED ( 106000 21340 ) FS ;
    - spare_001_cell09 sg13g2_sdfrbpq_1 + FIXED ( 122800 21340 ) FS ;
    - spare_001_cell10 sg13g2_slgcp_1 + FIXED ( 106000 25120 ) N ;
    - spare_001_tie0 sg13g2_tielo + FIXED ( 114160 25120 ) N ;
    - spare_001_tie1 sg13g2_tielo + FIXED ( 116080 25120 ) N ;
    - spare_001_tie2 sg13g2_tielo + FIXED ( 118000 25120 ) N ;
    - spare_001_tie3 sg13g2_tielo + FIXED ( 119920 25120 ) N ;
    - spare_002_cell00 sg13g2_inv_1 + FIXED ( 384400 17560 ) N ;
    - spare_002_cell01 sg13g2_nand2_1 + FIXED ( 385840 17560 ) N ;
    - spare_002_cell02 sg13g2_nor2_1 + FIXED ( 387760 17560 ) N ;
    - spare_002_cell03 sg13g2_a21oi_1 + FIXED ( 389680 17560 ) N ;
    - spare_002_cell04 sg13g2_o21ai_1 + FIXED ( 392080 17560 ) N ;
    - spare_002_cell05 sg13g2_xor2_1 + FIXED ( 394480 17560 ) N ;
    - spare_002_cell06 sg13g2_mux2_1 + FIXED ( 398320 17560 ) N ;
    - spare_002_cell07 sg13g2_buf_1 + FIXED ( 403120 17560 ) N ;
    - spare_002_cell08 sg13g2_sdfrbpq_1 + FIXED ( 384400 21340 ) FS ;
    - spare_002_cell09 sg13g2_sdfrbpq_1 + FIXED ( 401200 21340 ) FS ;
    - spare_002_cell10 sg13g2_slgcp_1 + FIXED ( 384400 25120 ) N ;
    - spare_002_tie0 sg13g2_tielo + FIXED ( 392560 25120 ) N ;
    - spare_002_tie1 sg13g2_tielo + FIXED ( 394480 25120 ) N ;
    - spare_002_tie2 sg13g2_tielo + FIXED ( 396400 25120 ) N ;
    - spare_002_tie3 sg13g2_tielo + FIXED ( 398320 25120 ) N ;
    - spare_003_cell00 sg13g2_inv_1 + FIXED ( 106000 55360 ) N ;
    - spare_003_cell01 sg13g2_nand2_1 + FIXED ( 107440 55360 ) N ;
    - spare_003_cell02 sg13g2_nor2_1 + FIXED ( 109360 55360 ) N ;
    - spare_003_cell03 sg13g2_a21oi_1 + FIXED ( 111280 55360 ) N ;
    - spare_003_cell04 sg13g2_o21ai_1 + FIXED ( 113680 55360 ) N ;
    - spare_003_cell05 sg13g2_xor2_1 + FIXED ( 116080 55360 ) N ;
    - spare_003_cell06 sg13g2_mux2_1 + FIXED ( 119920 55360 ) N ;
    - spare_003_cell07 sg13g2_buf_1 + FIXED ( 124720 55360 ) N ;
    - spare_003_cell08 sg13g2_sdfrbpq_1 + FIXED ( 106000 59140 ) FS ;
    - spare_003_cell09 sg13g2_sdfrbpq_1 + FIXED ( 122800 59140 ) FS ;
    - spare_003_cell10 sg13g2_slgcp_1 + FIXED ( 106000 62920 ) N ;
    - spare_003_tie0 sg13g2_tielo + FIXED ( 114160 62920 ) N ;
    - spare_003_tie1 sg13g2_tielo + FIXED ( 116080 62920 ) N ;
    - spare_003_tie2 sg13g2_tielo + FIXED ( 118000 62920 ) N ;
    - spare_003_tie3 sg13g2_tielo + FIXED ( 119920 62920 ) N ;
    - u_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 250000 28900 ) FS ;
    - u_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 269200 28900 ) FS ;
    - u_nand_0 sg13g2_nand2_1 + PLACED ( 288400 28900 ) FS ;
    - u_inv_0 sg13g2_inv_1 + PLACED ( 293200 28900 ) FS ;
    - u_buf_0 sg13g2_buf_4 + PLACED ( 298000 28900 ) FS ;
    - u_tie_0 sg13g2_tielo + PLACED ( 302800 28900 ) FS ;
    - fill_0 sg13g2_fill_2 + PLACED ( 307600 28900 ) FS ;
    - decap_0 sg13g2_decap_4 + PLACED ( 312400 28900 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 22 ;
    - spare_001_low0 ( spare_001_tie0 L_LO ) ( spare_001_cell00 A ) ( spare_001_cell02 A ) ( spare_001_cell02 B ) ( spare_001_cell03 A1 ) ( spare_001_cell03 A2 ) ( spare_001_cell03 B1 ) ( spare_001_cell01 B ) + USE SIGNAL ;
    - spare_001_low1 ( spare_001_tie1 L_LO ) ( spare_001_cell04 A1 ) ( spare_001_cell04 A2 ) ( spare_001_cell04 B1 ) ( spare_001_cell05 A ) ( spare_001_cell05 B ) ( spare_001_cell06 A0 ) ( spare_001_cell06 A1 ) ( spare_001_cell06 S ) + USE SIGNAL ;
    - spare_001_low2 ( spare_001_tie2 L_LO ) ( spare_001_cell07 A ) ( spare_001_cell08 CLK ) ( spare_001_cell08 D ) ( spare_001_cell08 RESET_B ) ( spare_001_cell08 SCD ) ( spare_001_cell08 SCE ) ( spare_001_cell09 CLK ) ( spare_001_cell09 D ) + USE SIGNAL ;
    - spare_001_low3 ( spare_001_tie3 L_LO ) ( spare_001_cell09 RESET_B ) ( spare_001_cell09 SCD ) ( spare_001_cell09 SCE ) ( spare_001_cell10 GATE ) ( spare_001_cell10 SCE ) ( spare_001_cell10 CLK ) + USE SIGNAL ;
    - spare_002_low0 ( spare_002_tie0 L_LO ) ( spare_002_cell00 A ) ( spare_002_cell01 A ) ( spare_002_cell01 B ) ( spare_002_cell02 A ) ( spare_002_cell02 B ) ( spare_002_cell03 A1 ) ( spare_002_cell03 A2 ) ( spare_002_cell03 B1 ) + USE SIGNAL ;
    - spare_002_low1 ( spare_002_tie1 L_LO ) ( spare_002_cell04 A1 ) ( spare_002_cell04 A2 ) ( spare_002_cell04 B1 ) ( spare_002_cell05 A ) ( spare_002_cell05 B ) ( spare_002_cell06 A0 ) ( spare_002_cell06 A1 ) ( spare_002_cell06 S ) + USE SIGNAL ;
    - spare_002_low2 ( spare_002_tie2 L_LO ) ( spare_002_cell07 A ) ( spare_002_cell08 CLK ) ( spare_002_cell08 D ) ( spare_002_cell08 RESET_B ) ( spare_002_cell08 SCD ) ( spare_002_cell08 SCE ) ( spare_002_cell09 CLK ) ( spare_002_cell09 D ) + USE SIGNAL ;
    - spare_002_low3 ( spare_002_tie3 L_LO ) ( spare_002_cell09 RESET_B ) ( spare_002_cell09 SCD ) ( spare_002_cell09 SCE ) ( spare_002_cell10 GATE ) ( spare_002_cell10 SCE ) ( spare_002_cell10 CLK ) + USE SIGNAL ;
    - spare_003_low0 ( spare_003_tie0 L_LO ) ( spare_003_cell00 A ) ( spare_003_cell01 A ) ( spare_003_cell01 B ) ( spare_003_cell02 A ) ( spare_003_cell02 B ) ( spare_003_cell03 A1 ) ( spare_003_cell03 A2 ) ( spare_003_cell03 B1 ) + USE SIGNAL ;
    - spare_003_low1 ( spare_003_tie1 L_LO ) ( spare_003_cell04 A1 ) ( spare_003_cell04 A2 ) ( spare_003_cell04 B1 ) ( spare_003_cell05 A ) ( spare_003_cell05 B ) ( spare_003_cell06 A0 ) ( spare_003_cell06 A1 ) ( spare_003_cell06 S ) + USE SIGNAL ;
    - spare_003_low2 ( spare_003_tie2 L_LO ) ( spare_003_cell07 A ) ( spare_003_cell08 CLK ) ( spare_003_cell08 D ) ( spare_003_cell08 RESET_B ) ( spare_003_cell08 SCD ) ( spare_003_cell08 SCE ) ( spare_003_cell09 CLK ) ( spare_003_cell09 D ) + USE SIGNAL ;
    - spare_003_low3 ( spare_003_tie3 L_LO ) ( spare_003_cell09 RESET_B ) ( spare_003_cell09 SCD ) ( spare_003_cell09 SCE ) ( spare_003_cell10 GATE ) ( spare_003_cell10 SCE ) ( spare_003_cell10 CLK ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_reg_0 CLK ) ( u_reg_1 CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_reg_0 RESET_B ) ( u_reg_1 RESET_B ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_reg_0 SCD ) + USE SIGNAL ;
    - q0 ( u_reg_0 Q ) ( u_reg_1 SCD ) ( u_nand_0 A ) ( spare_001_cell01 A ) + USE SIGNAL ;
    - q1 ( u_reg_1 Q ) ( u_nand_0 B ) + USE SIGNAL ;
    - nand_y ( u_nand_0 Y ) + USE SIGNAL ;
    - inv_y ( u_inv_0 Y ) ( u_buf_0 A ) + USE SIGNAL ;
    - data_out ( u_buf_0 X ) ( PIN data_out ) + USE SIGNAL ;
    - tie_low ( u_tie_0 L_LO ) ( u_reg_0 D ) ( u_reg_0 SCE ) ( u_reg_1 D ) ( u_reg_1 SCE ) + USE SIGNAL ;
    - eco_y ( spare_001_cell01 Y ) ( u_inv_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
