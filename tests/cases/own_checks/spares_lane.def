VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wfe_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110808 137970 ) ;
ROW ROW_44 asap7sc7p5t 540 12420 N DO 2032 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 540 12690 FS DO 2032 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
    - PHY_EDGE_ROW_44_Left_815 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 12420 ) N ;
    - FILLER_44_130 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 7020 12420 ) N ;
    - _27110_ INVx1_ASAP7_75t_L + PLACED ( 2808 7020 ) FN ;
    - u_result.res_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3078 12150 ) S ;
    - spare_g00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 4320 12420 ) N ;
    - spare_g00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 4644 12420 ) N ;
    - spare_g00_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 4968 12420 ) N ;
    - spare_g00_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 5292 12420 ) N ;
    - spare_g00_inv_0 INVx1_ASAP7_75t_L + FIXED ( 5616 12420 ) N ;
    - spare_g00_inv_1 INVx1_ASAP7_75t_L + FIXED ( 5778 12420 ) N ;
    - spare_g00_aoi22_0 AOI22x1_ASAP7_75t_L + FIXED ( 5940 12420 ) N ;
    - spare_g00_oai22_0 OAI22x1_ASAP7_75t_L + FIXED ( 6480 12420 ) N ;
    - spare_g00_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 4320 12690 ) FS ;
    - spare_g00_xor2_0 XOR2x2_ASAP7_75t_L + FIXED ( 5670 12690 ) FS ;
    - spare_g00_ao22_0 AO22x1_ASAP7_75t_L + FIXED ( 6264 12690 ) FS ;
    - spare_g00_ao32_0 AO32x1_ASAP7_75t_L + FIXED ( 6750 12690 ) FS ;
    - spare_g00_buf4_0 BUFx4_ASAP7_75t_L + FIXED ( 7182 12690 ) FS ;
    - spare_g00_buf2_0 BUFx2_ASAP7_75t_L + FIXED ( 7560 12690 ) FS ;
    - spare_g00_hold_0 HB1xp67_ASAP7_75t_L + FIXED ( 7830 12690 ) FS ;
    - spare_g00_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 8046 12690 ) FS ;
    - spare_g00_tiehi_0 TIEHIx1_ASAP7_75t_L + FIXED ( 8208 12690 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - _00001_ ( _27110_ A ) ( u_result.res_data\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _00002_ ( _27110_ Y ) ( u_result.res_data\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_result.res_data\[0\]$_DFF_P_ CLK ) ( spare_g00_flop_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_result.res_data\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_result.res_data\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_g00_tie ( spare_g00_tielo_0 L ) ( spare_g00_nand2_0 A ) ( spare_g00_nand2_0 B ) ( spare_g00_nand2_1 A )
      ( spare_g00_nand2_1 B ) ( spare_g00_nor2_0 A ) ( spare_g00_nor2_0 B ) ( spare_g00_nor2_1 A ) ( spare_g00_nor2_1 B )
      ( spare_g00_inv_0 A ) ( spare_g00_inv_1 A ) ( spare_g00_aoi22_0 A1 ) ( spare_g00_aoi22_0 A2 ) ( spare_g00_aoi22_0 B1 )
      ( spare_g00_aoi22_0 B2 ) ( spare_g00_oai22_0 A1 ) ( spare_g00_oai22_0 A2 ) ( spare_g00_oai22_0 B1 ) ( spare_g00_oai22_0 B2 )
      ( spare_g00_flop_0 D ) ( spare_g00_flop_0 SE ) ( spare_g00_flop_0 SI ) ( spare_g00_xor2_0 A ) ( spare_g00_xor2_0 B )
      ( spare_g00_ao22_0 A1 ) ( spare_g00_ao22_0 A2 ) ( spare_g00_ao22_0 B1 ) ( spare_g00_ao22_0 B2 ) ( spare_g00_ao32_0 A1 )
      ( spare_g00_ao32_0 A2 ) ( spare_g00_ao32_0 A3 ) ( spare_g00_ao32_0 B1 ) ( spare_g00_ao32_0 B2 ) ( spare_g00_buf4_0 A )
      ( spare_g00_buf2_0 A ) ( spare_g00_hold_0 A ) + USE SIGNAL ;
    - spare_g00_high ( spare_g00_tiehi_0 H ) + USE SIGNAL ;
END NETS
END DESIGN
