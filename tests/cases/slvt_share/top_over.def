VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN altay_rtr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 632448 181980 ) ;
COMPONENTS 19 ;
- u_tile_0 altay_tile ;
- u_tile_1 altay_tile ;
- u_tile_2 altay_tile ;
- u_tile_3 altay_tile ;
- u_tile_4 altay_tile ;
- u_tile_5 altay_tile ;
- u_tile_6 altay_tile ;
- u_tile_7 altay_tile ;
- u_flop0 DFFHQNx1_ASAP7_75t_R ;
- u_flop1 DFFHQNx2_ASAP7_75t_R ;
- u_inv0 INVx1_ASAP7_75t_SL ;
- u_nand0 NAND2xp5_ASAP7_75t_R ;
- u_nand1 NAND2xp5_ASAP7_75t_L ;
- u_buf0 BUFx2_ASAP7_75t_R ;
- u_buf1 BUFx4_ASAP7_75t_R ;
- u_buf2 BUFx4_ASAP7_75t_L ;
- u_aoi0 AOI21xp5_ASAP7_75t_R ;
- u_tie0 TIEHIx1_ASAP7_75t_R ;
- tap0 TAPCELL_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
