VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN altay_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 147744 38880 ) ;
COMPONENTS 12 ;
- u_flop0 DFFHQNx1_ASAP7_75t_L ;
- u_flop1 SDFHx1_ASAP7_75t_R ;
- u_inv0 INVx1_ASAP7_75t_SL ;
- u_inv1 INVx2_ASAP7_75t_SL ;
- u_nand0 NAND2x1_ASAP7_75t_SL ;
- u_nand1 NAND2xp5_ASAP7_75t_R ;
- u_buf0 BUFx2_ASAP7_75t_SL ;
- u_buf1 BUFx4_ASAP7_75t_R ;
- u_aoi0 AOI21xp5_ASAP7_75t_L ;
- u_tie0 TIELOx1_ASAP7_75t_R ;
- tap0 TAPCELL_ASAP7_75t_R ;
- fill0 DECAPx1_ASAP7_75t_SL ;
END COMPONENTS
END DESIGN
