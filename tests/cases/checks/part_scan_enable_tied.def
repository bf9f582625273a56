VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbar_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 145152 103680 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 30240 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 32400 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 0 34560 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 0 36720 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 0 38880 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 0 41040 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 0 43200 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 0 45360 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 0 47520 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 0 49680 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 0 51840 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 0 54000 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 0 56160 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 0 58320 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 0 60480 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 0 62640 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 0 64800 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 0 66960 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 0 69120 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 0 71280 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 0 73440 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 0 75600 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 0 77760 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 0 79920 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 0 82080 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 0 84240 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 0 86400 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 0 88560 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 0 90720 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 0 92880 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 0 95040 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 0 97200 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_368 asap7sc7p5t 0 99360 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_376 asap7sc7p5t 0 101520 N DO 2688 BY 1 STEP 54 0 ;
ROW ROW_383 asap7sc7p5t 0 103410 FS DO 2688 BY 1 STEP 54 0 ;
COMPONENTS 74 ;
    - gen_input\[0\].gen_output\[0\].u_crosspoint.u_sram.u_mem fakeregfile_64x64 + FIXED ( 0 47520 ) FN ;
    - gen_input\[0\].gen_output\[1\].u_crosspoint.u_sram.u_mem fakeregfile_64x64 + FIXED ( 27928 47520 ) N ;
    - gen_input\[1\].gen_output\[0\].u_crosspoint.u_sram.u_mem fakeregfile_64x64 + FIXED ( 36288 47520 ) FN ;
    - gen_input\[1\].gen_output\[1\].u_crosspoint.u_sram.u_mem fakeregfile_64x64 + FIXED ( 64216 47520 ) N ;
    - gen_input\[2\].gen_output\[0\].u_crosspoint.u_sram.u_mem fakeregfile_64x64 + FIXED ( 72576 47520 ) FN ;
    - gen_input\[2\].gen_output\[1\].u_crosspoint.u_sram.u_mem fakeregfile_64x64 + FIXED ( 100504 47520 ) N ;
    - gen_input\[3\].gen_output\[0\].u_crosspoint.u_sram.u_mem fakeregfile_64x64 + FIXED ( 108864 47520 ) FN ;
    - gen_input\[3\].gen_output\[1\].u_crosspoint.u_sram.u_mem fakeregfile_64x64 + FIXED ( 136792 47520 ) N ;
    - gen_input\[4\].gen_output\[0\].u_crosspoint.u_sram.u_mem fakeregfile_64x64 + FIXED ( 0 75600 ) FN ;
    - gen_input\[4\].gen_output\[1\].u_crosspoint.u_sram.u_mem fakeregfile_64x64 + FIXED ( 27928 75600 ) N ;
    - gen_input\[5\].gen_output\[0\].u_crosspoint.u_sram.u_mem fakeregfile_64x64 + FIXED ( 36288 75600 ) FN ;
    - gen_input\[5\].gen_output\[1\].u_crosspoint.u_sram.u_mem fakeregfile_64x64 + FIXED ( 64216 75600 ) N ;
    - gen_input\[6\].gen_output\[0\].u_crosspoint.u_sram.u_mem fakeregfile_64x64 + FIXED ( 72576 75600 ) FN ;
    - gen_input\[6\].gen_output\[1\].u_crosspoint.u_sram.u_mem fakeregfile_64x64 + FIXED ( 100504 75600 ) N ;
    - gen_input\[7\].gen_output\[0\].u_crosspoint.u_sram.u_mem fakeregfile_64x64 + FIXED ( 108864 75600 ) FN ;
    - gen_input\[7\].gen_output\[1\].u_crosspoint.u_sram.u_mem fakeregfile_64x64 + FIXED ( 136792 75600 ) N ;
    - u_logic_0 CHECKS_LOGIC + PLACED ( 216 4320 ) N ;
    - u_logic_1 CHECKS_LOGIC + PLACED ( 23976 4320 ) N ;
    - u_logic_2 CHECKS_LOGIC + PLACED ( 47736 4320 ) N ;
    - u_logic_3 CHECKS_LOGIC + PLACED ( 71496 4320 ) N ;
    - u_logic_4 CHECKS_LOGIC + PLACED ( 95256 4320 ) N ;
    - u_logic_5 CHECKS_LOGIC + PLACED ( 119016 4320 ) N ;
    - u_logic_6 CHECKS_LOGIC + PLACED ( 216 8640 ) N ;
    - u_logic_7 CHECKS_LOGIC + PLACED ( 23976 8640 ) N ;
    - u_logic_8 CHECKS_LOGIC + PLACED ( 47736 8640 ) N ;
    - u_logic_9 CHECKS_LOGIC + PLACED ( 71496 8640 ) N ;
    - u_logic_10 CHECKS_LOGIC + PLACED ( 95256 8640 ) N ;
    - u_logic_11 CHECKS_LOGIC + PLACED ( 119016 8640 ) N ;
    - u_logic_12 CHECKS_LOGIC + PLACED ( 216 12960 ) N ;
    - u_logic_13 CHECKS_LOGIC + PLACED ( 23976 12960 ) N ;
    - u_logic_14 CHECKS_LOGIC + PLACED ( 47736 12960 ) N ;
    - u_logic_15 CHECKS_LOGIC + PLACED ( 71496 12960 ) N ;
    - u_logic_16 CHECKS_LOGIC + PLACED ( 95256 12960 ) N ;
    - u_logic_17 CHECKS_LOGIC + PLACED ( 119016 12960 ) N ;
    - u_logic_18 CHECKS_LOGIC + PLACED ( 216 17280 ) N ;
    - u_logic_19 CHECKS_LOGIC + PLACED ( 23976 17280 ) N ;
    - u_logic_20 CHECKS_LOGIC + PLACED ( 47736 17280 ) N ;
    - u_logic_21 CHECKS_LOGIC + PLACED ( 71496 17280 ) N ;
    - u_logic_22 CHECKS_LOGIC + PLACED ( 95256 17280 ) N ;
    - u_logic_23 CHECKS_LOGIC + PLACED ( 119016 17280 ) N ;
    - u_logic_24 CHECKS_LOGIC + PLACED ( 216 21600 ) N ;
    - u_logic_25 CHECKS_LOGIC + PLACED ( 23976 21600 ) N ;
    - u_logic_26 CHECKS_LOGIC + PLACED ( 47736 21600 ) N ;
    - u_logic_27 CHECKS_LOGIC + PLACED ( 71496 21600 ) N ;
    - u_logic_28 CHECKS_LOGIC + PLACED ( 95256 21600 ) N ;
    - u_logic_29 CHECKS_LOGIC + PLACED ( 119016 21600 ) N ;
    - u_logic_30 CHECKS_LOGIC + PLACED ( 216 25920 ) N ;
    - u_logic_31 CHECKS_LOGIC + PLACED ( 23976 25920 ) N ;
    - u_logic_32 CHECKS_LOGIC + PLACED ( 47736 25920 ) N ;
    - u_logic_33 CHECKS_LOGIC + PLACED ( 71496 25920 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
    - u_se_buf BUFx2_ASAP7_75t_R + PLACED ( 22160 0 ) N ;
    - u_scan_buf BUFx2_ASAP7_75t_R + PLACED ( 24320 0 ) N ;
    - u_tie TIELOx1_ASAP7_75t_R + PLACED ( 26480 0 ) N ;
    - gen_lane\[0\].u_first SDFHx1_ASAP7_75t_R + PLACED ( 28640 0 ) N ;
    - gen_lane\[0\].u_second SDFHx1_ASAP7_75t_R + PLACED ( 30800 0 ) N ;
    - gen_lane\[1\].u_first SDFHx1_ASAP7_75t_R + PLACED ( 32960 0 ) N ;
    - gen_lane\[1\].u_second SDFHx1_ASAP7_75t_R + PLACED ( 35120 0 ) N ;
    - u_scan_inv_a INVx1_ASAP7_75t_R + PLACED ( 37280 0 ) N ;
    - u_scan_inv_b INVx1_ASAP7_75t_R + PLACED ( 39440 0 ) N ;
    - gen_lane\[2\].u_first SDFHx1_ASAP7_75t_R + PLACED ( 41600 0 ) N ;
    - gen_lane\[2\].u_second SDFHx1_ASAP7_75t_R + PLACED ( 43760 0 ) N ;
    - gen_lane\[3\].u_first SDFHx1_ASAP7_75t_R + PLACED ( 45920 0 ) N ;
    - gen_lane\[3\].u_second SDFHx1_ASAP7_75t_SL + PLACED ( 48080 0 ) N ;
    - spare_lane0_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 28620 2160 ) N ;
    - spare_lane0_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 28944 2160 ) N ;
    - spare_lane0_flop SDFHx1_ASAP7_75t_R + FIXED ( 29268 2160 ) N ;
    - spare_lane0_tielo TIELOx1_ASAP7_75t_R + FIXED ( 30618 2160 ) N ;
    - spare_lane0_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 30780 2160 ) N ;
    - spare_lane3_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 46440 2160 ) N ;
    - spare_lane3_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 46764 2160 ) N ;
    - spare_lane3_flop SDFHx1_ASAP7_75t_R + FIXED ( 47088 2160 ) N ;
    - spare_lane3_tielo TIELOx1_ASAP7_75t_R + FIXED ( 48438 2160 ) N ;
    - spare_lane3_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 48600 2160 ) N ;
END COMPONENTS
PINS 18 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60048 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 60912 19 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 61776 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 62640 19 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 63504 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 64368 19 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 65232 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 66096 19 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 66960 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 67824 19 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 68688 42 ) N ;
    - ib_data[0] + NET ib_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9072 42 ) N ;
    - ib_data[64] + NET ib_data[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 45360 42 ) N ;
    - ib_data[128] + NET ib_data[128] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 81648 42 ) N ;
    - ib_data[192] + NET ib_data[192] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 117936 42 ) N ;
    - ib_valid[0] + NET ib_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9504 42 ) N ;
    - ob_valid[0] + NET ob_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 70200 42 ) N ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + FIXED ( 72576 30000 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M6 RECT ( 0 69120 ) ( 145152 103680 ) ;
    - PLACEMENT + PARTIAL 50 RECT ( 9360 47520 ) ( 26928 103680 ) ;
END BLOCKAGES
NETS 32 ;
    - clk ( u_gate CLK ) ( gen_lane\[2\].u_first CLK ) ( gen_lane\[2\].u_second CLK ) ( gen_lane\[3\].u_first CLK ) ( gen_lane\[3\].u_second CLK ) ( PIN clk ) + USE SIGNAL ;
    - clk_enable ( u_gate ENA ) + USE SIGNAL ;
    - scan_en ( u_gate SE ) ( u_se_buf A ) ( gen_lane\[0\].u_first SE ) ( PIN scan_en ) + USE SIGNAL ;
    - clk_gated ( u_gate GCLK ) ( gen_lane\[0\].u_first CLK ) ( gen_lane\[0\].u_second CLK ) ( gen_lane\[1\].u_first CLK ) ( gen_lane\[1\].u_second CLK ) + USE SIGNAL ;
    - scan_en_buf ( u_se_buf Y ) ( gen_lane\[0\].u_second SE ) ( gen_lane\[1\].u_first SE ) ( gen_lane\[1\].u_second SE ) ( gen_lane\[2\].u_second SE ) ( gen_lane\[3\].u_first SE ) ( gen_lane\[3\].u_second SE ) + USE SIGNAL ;
    - scan_in[0] ( u_scan_buf A ) ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_in_0_buf ( u_scan_buf Y ) ( gen_lane\[0\].u_first SI ) + USE SIGNAL ;
    - tie_lo ( u_tie L ) ( gen_lane\[2\].u_first SE ) + USE SIGNAL ;
    - ib_data[0] ( gen_lane\[0\].u_first D ) ( PIN ib_data[0] ) + USE SIGNAL ;
    - q0a ( gen_lane\[0\].u_first QN ) ( gen_lane\[0\].u_second D ) ( gen_lane\[0\].u_second SI ) + USE SIGNAL ;
    - scan_out[0] ( gen_lane\[0\].u_second QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - ib_data[64] ( gen_lane\[1\].u_first D ) ( PIN ib_data[64] ) + USE SIGNAL ;
    - q1a ( gen_lane\[1\].u_first QN ) ( gen_lane\[1\].u_second D ) ( u_scan_inv_a A ) + USE SIGNAL ;
    - scan_in[1] ( gen_lane\[1\].u_first SI ) ( PIN scan_in[1] ) + USE SIGNAL ;
    - q1a_n ( u_scan_inv_a Y ) ( u_scan_inv_b A ) + USE SIGNAL ;
    - q1a_p ( u_scan_inv_b Y ) ( gen_lane\[1\].u_second SI ) + USE SIGNAL ;
    - scan_out[1] ( gen_lane\[1\].u_second QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - ib_data[128] ( gen_lane\[2\].u_first D ) ( PIN ib_data[128] ) + USE SIGNAL ;
    - q2a ( gen_lane\[2\].u_first QN ) ( gen_lane\[2\].u_second D ) ( gen_lane\[2\].u_second SI ) + USE SIGNAL ;
    - scan_in[2] ( gen_lane\[2\].u_first SI ) ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( gen_lane\[2\].u_second QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - ib_data[192] ( gen_lane\[3\].u_first D ) ( PIN ib_data[192] ) + USE SIGNAL ;
    - q3a ( gen_lane\[3\].u_first QN ) ( gen_lane\[3\].u_second D ) ( gen_lane\[3\].u_second SI ) + USE SIGNAL ;
    - scan_in[3] ( gen_lane\[3\].u_first SI ) ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( gen_lane\[3\].u_second QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - ib_valid[0] ( PIN ib_valid[0] ) + USE SIGNAL ;
    - ob_valid[0] ( PIN ob_valid[0] ) + USE SIGNAL ;
    - spare_lane0_hi ( spare_lane0_nand2 A ) ( spare_lane0_nand2 B ) ( spare_lane0_tiehi H ) + USE SIGNAL ;
    - spare_lane0_lo ( spare_lane0_nor2 A ) ( spare_lane0_nor2 B ) ( spare_lane0_flop D ) ( spare_lane0_flop SI ) ( spare_lane0_flop SE ) ( spare_lane0_flop CLK ) ( spare_lane0_tielo L ) + USE SIGNAL ;
    - spare_lane3_hi ( spare_lane3_nand2 A ) ( spare_lane3_nand2 B ) ( spare_lane3_tiehi H ) + USE SIGNAL ;
    - spare_lane3_lo ( spare_lane3_nor2 A ) ( spare_lane3_nor2 B ) ( spare_lane3_flop D ) ( spare_lane3_flop SI ) ( spare_lane3_flop SE ) ( spare_lane3_flop CLK ) ( spare_lane3_tielo L ) + USE SIGNAL ;
END NETS
END DESIGN
