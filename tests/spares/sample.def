VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 20250 ) ;
COMPONENTS 25 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 216 5130 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 216 10260 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 7128 5130 ) FS ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 7236 5130 ) FS ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 40014 10260 ) N ;
    - g_spare\[0\].u_group.g_ff\[0\].u_ff SDFHx1_ASAP7_75t_R + FIXED ( 4968 5130 ) FS ;
    - g_spare\[0\].u_group.u_inv INVx1_ASAP7_75t_R + FIXED ( 6642 5130 ) FS ;
    - g_spare\[0\].u_group.u_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 6318 5130 ) FS ;
    - g_spare\[0\].u_group.u_tie_hi TIEHIx1_ASAP7_75t_R + FIXED ( 6966 5130 ) FS ;
    - g_spare\[0\].u_group.u_tie_lo TIELOx1_ASAP7_75t_R + FIXED ( 6804 5130 ) FS ;
    - g_spare\[1\].u_group.g_ff\[0\].u_ff SDFHx1_ASAP7_75t_R + FIXED ( 59994 5130 ) FS ;
    - g_spare\[1\].u_group.u_inv INVx1_ASAP7_75t_R + FIXED ( 61668 5130 ) FS ;
    - g_spare\[1\].u_group.u_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 61344 5130 ) FS ;
    - g_spare\[1\].u_group.u_tie_hi TIEHIx1_ASAP7_75t_R + FIXED ( 61992 5130 ) FS ;
    - g_spare\[1\].u_group.u_tie_lo TIELOx1_ASAP7_75t_R + FIXED ( 61830 5130 ) FS ;
    - hold_0 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 10260 ) N ;
    - port_buffer_data_in BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1620 15120 ) N ;
    - port_buffer_scan_en BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 540 540 ) N ;
    - port_buffer_scan_in BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 10260 ) N ;
    - r_first SDFHx1_ASAP7_75t_R + PLACED ( 2160 10260 ) N ;
    - r_last SDFHx1_ASAP7_75t_R + PLACED ( 74952 15120 ) N ;
    - r_middle SDFHx1_ASAP7_75t_R + PLACED ( 24984 10260 ) N ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 76356 15120 ) N ;
    - u_invert INVx1_ASAP7_75t_R + PLACED ( 70200 15120 ) N ;
    - u_logic NAND2xp5_ASAP7_75t_R + PLACED ( 27000 10260 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -18 -70 ) ( 18 70 )
        + PLACED ( 40000 70 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -18 -70 ) ( 18 70 )
        + PLACED ( 1620 70 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -18 -70 ) ( 18 70 )
        + PLACED ( 77000 20180 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -18 -70 ) ( 18 70 )
        + PLACED ( 540 70 ) N ;
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -18 -70 ) ( 18 70 )
        + PLACED ( 1080 70 ) N ;
    - scan_out\[0\] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -18 -70 ) ( 18 70 )
        + PLACED ( 76356 20180 ) N ;
END PINS
NETS 25 ;
    - clknet_0_core_clk ( r_middle CLK ) ( r_last CLK ) ( r_first CLK ) ( g_spare\[1\].u_group.g_ff\[0\].u_ff CLK ) ( g_spare\[0\].u_group.g_ff\[0\].u_ff CLK )
      ( clkbuf_0_core_clk Y ) + USE CLOCK ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( port_buffer_data_in A ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( r_last QN ) ( scan_out_buffer_0 A ) ( u_logic B ) + USE SIGNAL ;
    - net_data_in ( port_buffer_data_in Y ) ( r_first D ) + USE SIGNAL ;
    - net_first ( r_first QN ) ( hold_0 A ) ( u_logic A ) + USE SIGNAL ;
    - net_hold ( hold_0 Y ) ( g_spare\[0\].u_group.g_ff\[0\].u_ff SI ) + USE SIGNAL ;
    - net_inv_0 ( g_spare\[0\].u_group.u_inv Y ) + USE SIGNAL ;
    - net_nand2_0 ( g_spare\[0\].u_group.u_nand2 Y ) + USE SIGNAL ;
    - net_inv_1 ( g_spare\[1\].u_group.u_inv Y ) + USE SIGNAL ;
    - net_nand2_1 ( g_spare\[1\].u_group.u_nand2 Y ) + USE SIGNAL ;
    - net_invert ( u_invert Y ) ( r_last D ) + USE SIGNAL ;
    - net_logic ( u_logic Y ) ( r_middle D ) + USE SIGNAL ;
    - net_middle ( r_middle QN ) ( g_spare\[1\].u_group.g_ff\[0\].u_ff SI ) ( u_invert A ) + USE SIGNAL ;
    - net_scan_en ( port_buffer_scan_en Y ) ( r_middle SE ) ( r_last SE ) ( r_first SE ) ( g_spare\[1\].u_group.g_ff\[0\].u_ff SE )
      ( g_spare\[0\].u_group.g_ff\[0\].u_ff SE ) + USE SIGNAL ;
    - net_scan_in ( port_buffer_scan_in Y ) ( r_first SI ) + USE SIGNAL ;
    - net_spare_0 ( g_spare\[0\].u_group.g_ff\[0\].u_ff QN ) ( r_middle SI ) + USE SIGNAL ;
    - net_spare_1 ( g_spare\[1\].u_group.g_ff\[0\].u_ff QN ) ( r_last SI ) + USE SIGNAL ;
    - net_tie_hi_0 ( g_spare\[0\].u_group.u_tie_hi H ) + USE SIGNAL ;
    - net_tie_hi_1 ( g_spare\[1\].u_group.u_tie_hi H ) + USE SIGNAL ;
    - net_tie_lo_0 ( g_spare\[0\].u_group.u_tie_lo L ) ( g_spare\[0\].u_group.u_nand2 B ) ( g_spare\[0\].u_group.u_nand2 A ) ( g_spare\[0\].u_group.u_inv A )
      ( g_spare\[0\].u_group.g_ff\[0\].u_ff D ) + USE SIGNAL ;
    - net_tie_lo_1 ( g_spare\[1\].u_group.u_tie_lo L ) ( g_spare\[1\].u_group.u_nand2 B ) ( g_spare\[1\].u_group.u_nand2 A ) ( g_spare\[1\].u_group.u_inv A )
      ( g_spare\[1\].u_group.g_ff\[0\].u_ff D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( port_buffer_scan_en A ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in\[0\] ) ( port_buffer_scan_in A ) + USE SIGNAL ;
    - scan_out\[0\] ( PIN scan_out\[0\] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
