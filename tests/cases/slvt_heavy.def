# deliberate test bug: four of the ten cells of this block are SLVT (40%),
# so scripts/slvt_share.tcl must fail on it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 11 ;
- tap0 TAPCELL_ASAP7_75t_L ;
- u0 INVx1_ASAP7_75t_SL ;
- u1 NAND2xp5_ASAP7_75t_SL ;
- u2 BUFx2_ASAP7_75t_SL ;
- u3 DFFHQNx1_ASAP7_75t_SL ;
- u4 INVx1_ASAP7_75t_L ;
- u5 NAND2xp5_ASAP7_75t_L ;
- u6 BUFx2_ASAP7_75t_L ;
- u7 DFFHQNx1_ASAP7_75t_L ;
- u8 NOR2xp33_ASAP7_75t_L ;
- u9 AND2x2_ASAP7_75t_L ;
END COMPONENTS
END DESIGN
