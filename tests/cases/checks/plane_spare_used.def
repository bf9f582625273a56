VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbar_plane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 603072 163080 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2160 32400 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2160 34560 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2160 36720 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 2160 38880 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 2160 41040 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 2160 43200 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 2160 45360 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 2160 47520 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 2160 49680 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 2160 51840 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 2160 54000 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 2160 56160 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 2160 58320 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 2160 60480 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 2160 62640 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 2160 64800 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 2160 66960 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 2160 69120 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 2160 71280 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 2160 73440 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 2160 75600 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 2160 77760 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 2160 79920 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 2160 82080 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 2160 84240 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 2160 86400 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 2160 88560 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 2160 90720 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 2160 92880 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 2160 95040 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 2160 97200 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 2160 99360 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_368 asap7sc7p5t 2160 101520 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_376 asap7sc7p5t 2160 103680 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_384 asap7sc7p5t 2160 105840 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_392 asap7sc7p5t 2160 108000 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t 2160 110160 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_408 asap7sc7p5t 2160 112320 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_416 asap7sc7p5t 2160 114480 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_424 asap7sc7p5t 2160 116640 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_432 asap7sc7p5t 2160 118800 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_440 asap7sc7p5t 2160 120960 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_448 asap7sc7p5t 2160 123120 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_456 asap7sc7p5t 2160 125280 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_464 asap7sc7p5t 2160 127440 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_472 asap7sc7p5t 2160 129600 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_480 asap7sc7p5t 2160 131760 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_488 asap7sc7p5t 2160 133920 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_496 asap7sc7p5t 2160 136080 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_504 asap7sc7p5t 2160 138240 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_512 asap7sc7p5t 2160 140400 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_520 asap7sc7p5t 2160 142560 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_528 asap7sc7p5t 2160 144720 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_536 asap7sc7p5t 2160 146880 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_544 asap7sc7p5t 2160 149040 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_552 asap7sc7p5t 2160 151200 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_560 asap7sc7p5t 2160 153360 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_568 asap7sc7p5t 2160 155520 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_576 asap7sc7p5t 2160 157680 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_584 asap7sc7p5t 2160 159840 N DO 11088 BY 1 STEP 54 0 ;
ROW ROW_587 asap7sc7p5t 2160 160650 FS DO 11088 BY 1 STEP 54 0 ;
COMPONENTS 30 ;
    - u_part0 xbar_part + FIXED ( 2160 57240 ) N ;
    - u_part1 xbar_part + FIXED ( 153360 57240 ) N ;
    - u_part2 xbar_part + FIXED ( 304560 57240 ) N ;
    - u_part3 xbar_part + FIXED ( 455760 57240 ) N ;
    - g_input\[0\].u_table.u_sram.u_mem fakeram7_256x32 + FIXED ( 244936 12960 ) FN ;
    - g_input\[1\].u_table.u_sram.u_mem fakeram7_256x32 + FIXED ( 259776 12960 ) N ;
    - g_input\[2\].u_table.u_sram.u_mem fakeram7_256x32 + FIXED ( 274936 12960 ) FN ;
    - g_input\[3\].u_table.u_sram.u_mem fakeram7_256x32 + FIXED ( 289776 12960 ) N ;
    - g_input\[4\].u_table.u_sram.u_mem fakeram7_256x32 + FIXED ( 304936 12960 ) FN ;
    - g_input\[5\].u_table.u_sram.u_mem fakeram7_256x32 + FIXED ( 319776 12960 ) N ;
    - g_input\[6\].u_table.u_sram.u_mem fakeram7_256x32 + FIXED ( 334936 12960 ) FN ;
    - g_input\[7\].u_table.u_sram.u_mem fakeram7_256x32 + FIXED ( 349776 12960 ) N ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 281536 2160 ) N ;
    - u_reg_clk_buf BUFx4_ASAP7_75t_R + PLACED ( 283696 2160 ) N ;
    - g_output\[0\].u_lane.u_flop SDFHx1_ASAP7_75t_R + PLACED ( 285856 2160 ) N ;
    - g_output\[1\].u_lane.u_flop SDFHx1_ASAP7_75t_R + PLACED ( 288016 2160 ) N ;
    - g_output\[2\].u_lane.u_flop SDFHx1_ASAP7_75t_R + PLACED ( 290176 2160 ) N ;
    - g_output\[3\].u_lane.u_flop SDFHx1_ASAP7_75t_R + PLACED ( 292336 2160 ) N ;
    - u_reg_port.u_first SDFHx1_ASAP7_75t_R + PLACED ( 294496 2160 ) N ;
    - u_reg_port.u_second SDFHx1_ASAP7_75t_R + PLACED ( 296656 2160 ) N ;
    - spare_regport_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 294840 4320 ) N ;
    - spare_regport_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 295164 4320 ) N ;
    - spare_regport_flop SDFHx1_ASAP7_75t_R + FIXED ( 295488 4320 ) N ;
    - spare_regport_tielo TIELOx1_ASAP7_75t_R + FIXED ( 296838 4320 ) N ;
    - spare_regport_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 297000 4320 ) N ;
    - spare_egress0_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 285930 4320 ) N ;
    - spare_egress0_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 286254 4320 ) N ;
    - spare_egress0_flop SDFHx1_ASAP7_75t_R + FIXED ( 286578 4320 ) N ;
    - spare_egress0_tielo TIELOx1_ASAP7_75t_R + FIXED ( 287928 4320 ) N ;
    - spare_egress0_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 288090 4320 ) N ;
END COMPONENTS
PINS 29 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 251424 42 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 255744 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 260064 42 ) N ;
    - reg_rst_n + NET reg_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 264384 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 268704 42 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 273024 42 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 277344 42 ) N ;
    - in_valid[0] + NET in_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 281664 42 ) N ;
    - in_hdr[0] + NET in_hdr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 285984 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 290304 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 294624 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 298944 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 303264 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 307584 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 321552 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 325872 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 330192 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 334512 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 338832 42 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 343152 42 ) N ;
    - in_credit[63] + NET in_credit[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 347472 42 ) N ;
    - in_data[511] + NET in_data[511] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 351792 42 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50016 42 ) N ;
    - out_data[64] + NET out_data[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 100008 42 ) N ;
    - out_data[128] + NET out_data[128] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 200016 42 ) N ;
    - out_hdr[48] + NET out_hdr[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 250020 42 ) N ;
    - out_valid[4] + NET out_valid[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 400032 42 ) N ;
    - out_credit[7] + NET out_credit[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 500040 42 ) N ;
    - out_crc[112] + NET out_crc[112] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 550044 42 ) N ;
END PINS
NETS 56 ;
    - clk ( u_part0 clk ) ( u_part1 clk ) ( u_part2 clk ) ( u_part3 clk ) ( u_gate CLK ) ( PIN clk ) + USE SIGNAL ;
    - scan_en ( u_part0 scan_en ) ( u_part1 scan_en ) ( u_part2 scan_en ) ( u_part3 scan_en ) ( u_gate SE ) ( g_output\[0\].u_lane.u_flop SE ) ( g_output\[1\].u_lane.u_flop SE ) ( g_output\[2\].u_lane.u_flop SE ) ( g_output\[3\].u_lane.u_flop SE ) ( u_reg_port.u_first SE ) ( u_reg_port.u_second SE ) ( PIN scan_en ) + USE SIGNAL ;
    - gate_enable ( u_gate ENA ) + USE SIGNAL ;
    - clk_gated ( u_gate GCLK ) ( g_output\[0\].u_lane.u_flop CLK ) ( g_output\[1\].u_lane.u_flop CLK ) ( g_output\[2\].u_lane.u_flop CLK ) ( g_output\[3\].u_lane.u_flop CLK ) + USE SIGNAL ;
    - reg_clk ( u_reg_clk_buf A ) ( PIN reg_clk ) + USE SIGNAL ;
    - reg_clk_buf ( u_reg_clk_buf Y ) ( u_reg_port.u_first CLK ) ( u_reg_port.u_second CLK ) + USE SIGNAL ;
    - scan_in[0] ( g_output\[0\].u_lane.u_flop SI ) ( PIN scan_in[0] ) + USE SIGNAL ;
    - in_valid[0] ( g_output\[0\].u_lane.u_flop D ) ( PIN in_valid[0] ) + USE SIGNAL ;
    - chain0_0 ( g_output\[0\].u_lane.u_flop QN ) ( u_part0 scan_in[0] ) + USE SIGNAL ;
    - chain0_1 ( u_part0 scan_out[0] ) ( u_part1 scan_in[0] ) + USE SIGNAL ;
    - chain0_2 ( u_part1 scan_out[0] ) ( u_part2 scan_in[0] ) + USE SIGNAL ;
    - chain0_3 ( u_part2 scan_out[0] ) ( u_part3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_part3 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( g_output\[1\].u_lane.u_flop SI ) ( PIN scan_in[1] ) + USE SIGNAL ;
    - d1 ( g_output\[1\].u_lane.u_flop D ) + USE SIGNAL ;
    - chain1_0 ( g_output\[1\].u_lane.u_flop QN ) ( u_part0 scan_in[1] ) + USE SIGNAL ;
    - chain1_1 ( u_part0 scan_out[1] ) ( u_part1 scan_in[1] ) + USE SIGNAL ;
    - chain1_2 ( u_part1 scan_out[1] ) ( u_part2 scan_in[1] ) + USE SIGNAL ;
    - chain1_3 ( u_part2 scan_out[1] ) ( u_part3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( u_part3 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( g_output\[2\].u_lane.u_flop SI ) ( PIN scan_in[2] ) + USE SIGNAL ;
    - d2 ( g_output\[2\].u_lane.u_flop D ) + USE SIGNAL ;
    - chain2_0 ( g_output\[2\].u_lane.u_flop QN ) ( u_part0 scan_in[2] ) + USE SIGNAL ;
    - chain2_1 ( u_part0 scan_out[2] ) ( u_part1 scan_in[2] ) + USE SIGNAL ;
    - chain2_2 ( u_part1 scan_out[2] ) ( u_part2 scan_in[2] ) + USE SIGNAL ;
    - chain2_3 ( u_part2 scan_out[2] ) ( u_part3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( u_part3 scan_out[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( g_output\[3\].u_lane.u_flop SI ) ( PIN scan_in[3] ) + USE SIGNAL ;
    - d3 ( g_output\[3\].u_lane.u_flop D ) + USE SIGNAL ;
    - chain3_0 ( g_output\[3\].u_lane.u_flop QN ) ( u_part0 scan_in[3] ) + USE SIGNAL ;
    - chain3_1 ( u_part0 scan_out[3] ) ( u_part1 scan_in[3] ) + USE SIGNAL ;
    - chain3_2 ( u_part1 scan_out[3] ) ( u_part2 scan_in[3] ) + USE SIGNAL ;
    - chain3_3 ( u_part2 scan_out[3] ) ( u_part3 scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( u_part3 scan_out[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( u_reg_port.u_first SI ) ( PIN scan_in[4] ) + USE SIGNAL ;
    - reg_0 ( u_reg_port.u_first QN ) ( u_reg_port.u_second SI ) ( u_reg_port.u_second D ) + USE SIGNAL ;
    - reg_req ( u_reg_port.u_first D ) ( PIN reg_req ) + USE SIGNAL ;
    - scan_out[4] ( u_reg_port.u_second QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( spare_regport_nor2 A ) + USE SIGNAL ;
    - reg_rst_n ( PIN reg_rst_n ) + USE SIGNAL ;
    - in_data[0] ( PIN in_data[0] ) + USE SIGNAL ;
    - in_hdr[0] ( PIN in_hdr[0] ) + USE SIGNAL ;
    - reg_ack ( PIN reg_ack ) + USE SIGNAL ;
    - in_credit[63] ( PIN in_credit[63] ) + USE SIGNAL ;
    - in_data[511] ( PIN in_data[511] ) + USE SIGNAL ;
    - out_data[0] ( PIN out_data[0] ) + USE SIGNAL ;
    - out_data[64] ( PIN out_data[64] ) + USE SIGNAL ;
    - out_data[128] ( PIN out_data[128] ) + USE SIGNAL ;
    - out_hdr[48] ( PIN out_hdr[48] ) + USE SIGNAL ;
    - out_valid[4] ( PIN out_valid[4] ) + USE SIGNAL ;
    - out_credit[7] ( PIN out_credit[7] ) + USE SIGNAL ;
    - out_crc[112] ( PIN out_crc[112] ) + USE SIGNAL ;
    - spare_regport_hi ( spare_regport_nand2 A ) ( spare_regport_nand2 B ) ( spare_regport_tiehi H ) + USE SIGNAL ;
    - spare_regport_lo ( spare_regport_nor2 B ) ( spare_regport_flop D ) ( spare_regport_flop SI ) ( spare_regport_flop SE ) ( spare_regport_flop CLK ) ( spare_regport_tielo L ) + USE SIGNAL ;
    - spare_egress0_hi ( spare_egress0_nand2 A ) ( spare_egress0_nand2 B ) ( spare_egress0_tiehi H ) + USE SIGNAL ;
    - spare_egress0_lo ( spare_egress0_nor2 A ) ( spare_egress0_nor2 B ) ( spare_egress0_flop D ) ( spare_egress0_flop SI ) ( spare_egress0_flop SE ) ( spare_egress0_flop CLK ) ( spare_egress0_tielo L ) + USE SIGNAL ;
END NETS
END DESIGN
