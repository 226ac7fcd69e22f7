VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 37 ;
    - spare_i0_inv INVx2_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - spare_i0_buf BUFx2_ASAP7_75t_R + FIXED ( 2376 2160 ) N ;
    - spare_i0_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 2646 2160 ) N ;
    - spare_i0_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 2970 2160 ) N ;
    - spare_i0_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 3294 2160 ) N ;
    - spare_i0_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 3726 2160 ) N ;
    - spare_i0_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 4158 2160 ) N ;
    - spare_i0_oai22 OAI22x1_ASAP7_75t_R + FIXED ( 4698 2160 ) N ;
    - spare_i0_xor2 XOR2x1_ASAP7_75t_R + FIXED ( 5238 2160 ) N ;
    - spare_i0_xnor2 XNOR2x1_ASAP7_75t_R + FIXED ( 5886 2160 ) N ;
    - spare_i0_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 6534 2160 ) N ;
    - spare_i0_tielo TIELOx1_ASAP7_75t_R + FIXED ( 6696 2160 ) N ;
    - spare_i0_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 2160 2430 ) FS ;
    - spare_i0_flop1 SDFHx1_ASAP7_75t_R + FIXED ( 3510 2430 ) FS ;
    - spare_i1_inv INVx2_ASAP7_75t_R + FIXED ( 40014 2160 ) N ;
    - spare_i1_buf BUFx2_ASAP7_75t_R + FIXED ( 40230 2160 ) N ;
    - spare_i1_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 40500 2160 ) N ;
    - spare_i1_nor2 NOR2x1_ASAP7_75t_R + FIXED ( 40824 2160 ) N ;
    - spare_i1_aoi21 AOI21x1_ASAP7_75t_R + FIXED ( 41148 2160 ) N ;
    - spare_i1_oai21 OAI21x1_ASAP7_75t_R + FIXED ( 41580 2160 ) N ;
    - spare_i1_aoi22 AOI22x1_ASAP7_75t_R + FIXED ( 42012 2160 ) N ;
    - spare_i1_oai22 OAI22x1_ASAP7_75t_R + FIXED ( 42552 2160 ) N ;
    - spare_i1_xor2 XOR2x1_ASAP7_75t_R + FIXED ( 43092 2160 ) N ;
    - spare_i1_xnor2 XNOR2x1_ASAP7_75t_R + FIXED ( 43740 2160 ) N ;
    - spare_i1_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 44388 2160 ) N ;
    - spare_i1_tielo TIELOx1_ASAP7_75t_R + FIXED ( 44550 2160 ) N ;
    - spare_i1_flop0 SDFHx1_ASAP7_75t_R + FIXED ( 40014 2430 ) FS ;
    - spare_i1_flop1 SDFHx1_ASAP7_75t_R + FIXED ( 41364 2430 ) FS ;
    - u_input BUFx2_ASAP7_75t_R + PLACED ( 5022 5940 ) N ;
    - u_gate AND2x2_ASAP7_75t_R + PLACED ( 21060 3240 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 19980 1890 ) FS ;
    - u_output BUFx2_ASAP7_75t_R + PLACED ( 46008 6210 ) FS ;
    - u_scan_enable BUFx2_ASAP7_75t_R + PLACED ( 30024 1620 ) N ;
    - TAPCELL_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 2160 ) N ;
    - TAPCELL_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 2430 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 2160 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 2430 ) FS ;
END COMPONENTS
PINS 6 ;
    - a_in + NET a_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -60 -60 ) ( 60 60 )
        + PLACED ( 0 20000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -60 -60 ) ( 60 60 )
        + PLACED ( 30000 40000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -60 -60 ) ( 60 60 )
        + PLACED ( 31000 40000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -60 -60 ) ( 60 60 )
        + PLACED ( 32000 40000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -60 -60 ) ( 60 60 )
        + PLACED ( 33000 40000 ) N ;
    - y_out + NET y_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -60 -60 ) ( 60 60 )
        + PLACED ( 60000 20000 ) N ;
END PINS
NETS 17 ;
    - spare_i0_tie_low ( spare_i0_inv A ) ( spare_i0_buf A ) ( spare_i0_nand2 A ) ( spare_i0_nand2 B )
      ( spare_i0_nor2 A ) ( spare_i0_nor2 B ) ( spare_i0_aoi21 A1 ) ( spare_i0_aoi21 A2 )
      ( spare_i0_aoi21 B ) ( spare_i0_oai21 A1 ) ( spare_i0_oai21 A2 ) ( spare_i0_oai21 B )
      ( spare_i0_aoi22 A1 ) ( spare_i0_aoi22 A2 ) ( spare_i0_aoi22 B1 ) ( spare_i0_aoi22 B2 )
      ( spare_i0_oai22 A1 ) ( spare_i0_oai22 A2 ) ( spare_i0_oai22 B1 ) ( spare_i0_oai22 B2 )
      ( spare_i0_xor2 A ) ( spare_i0_xor2 B ) ( spare_i0_xnor2 A ) ( spare_i0_xnor2 B )
      ( spare_i0_tielo L ) ( spare_i0_flop0 D ) ( spare_i0_flop1 D ) + USE SIGNAL ;
    - clk ( spare_i0_flop0 CLK ) ( spare_i0_flop1 CLK ) ( spare_i1_flop0 CLK ) ( spare_i1_flop1 CLK )
      ( PIN clk ) ( u_flop CLK ) + USE SIGNAL ;
    - scan_en ( spare_i0_flop0 SE ) ( spare_i0_flop1 SE ) ( PIN scan_en ) ( u_flop SE )
      ( u_scan_enable A ) + USE SIGNAL ;
    - spare_i1_tie_low ( spare_i1_inv A ) ( spare_i1_buf A ) ( spare_i1_nand2 A ) ( spare_i1_nand2 B )
      ( spare_i1_nor2 A ) ( spare_i1_nor2 B ) ( spare_i1_aoi21 A1 ) ( spare_i1_aoi21 A2 )
      ( spare_i1_aoi21 B ) ( spare_i1_oai21 A1 ) ( spare_i1_oai21 A2 ) ( spare_i1_oai21 B )
      ( spare_i1_aoi22 A1 ) ( spare_i1_aoi22 A2 ) ( spare_i1_aoi22 B1 ) ( spare_i1_aoi22 B2 )
      ( spare_i1_oai22 A1 ) ( spare_i1_oai22 A2 ) ( spare_i1_oai22 B1 ) ( spare_i1_oai22 B2 )
      ( spare_i1_xor2 A ) ( spare_i1_xor2 B ) ( spare_i1_xnor2 A ) ( spare_i1_xnor2 B )
      ( spare_i1_tielo L ) ( spare_i1_flop0 D ) ( spare_i1_flop1 D ) + USE SIGNAL ;
    - scan_en_buffered ( spare_i1_flop0 SE ) ( spare_i1_flop1 SE ) ( u_scan_enable Y ) + USE SIGNAL ;
    - spare_i1_tie_high ( spare_i1_tiehi H ) + USE SIGNAL ;
    - spare_i1_inv_y ( spare_i1_inv Y ) + USE SIGNAL ;
    - a_in ( PIN a_in ) ( u_input A ) ( u_gate B ) + USE SIGNAL ;
    - a_buffered ( u_input Y ) ( u_gate A ) + USE SIGNAL ;
    - d ( u_gate Y ) ( u_flop D ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_flop SI ) + USE SIGNAL ;
    - u_flop_qn ( u_flop QN ) ( spare_i0_flop0 SI ) ( u_output A ) + USE SIGNAL ;
    - spare_i0_flop0_qn ( spare_i0_flop0 QN ) ( spare_i0_flop1 SI ) + USE SIGNAL ;
