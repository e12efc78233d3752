VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rfi_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 720000 ) ;

ROW ROW_0 CoreSite 1920 3780 N DO 3121 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1920 7560 FS DO 3121 BY 1 STEP 480 0 ;

COMPONENTS 4 ;
- u_s1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1920 575000 ) N ;
- u_s2.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 780000 575000 ) N ;
- u_tile_h.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1920 3780 ) N ;
- u_tile_v.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 480000 3780 ) FS ;
END COMPONENTS

PINS 3 ;
- smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -200 ) ( 100 200 ) + PLACED ( 1200000 720000 ) S ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER TopMetal1 ( -2000 0 ) ( 2000 720000 ) + FIXED ( 100000 0 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + LAYER TopMetal1 ( -2000 0 ) ( 2000 720000 ) + FIXED ( 140000 0 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 100000 0 ) ( 100000 720000 )
  NEW TopMetal1 4000 + SHAPE STRIPE ( 900000 0 ) ( 900000 720000 ) ;
- VSS ( PIN VSS ) + USE GROUND
  + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 140000 0 ) ( 140000 720000 )
  NEW TopMetal1 4000 + SHAPE STRIPE ( 940000 0 ) ( 940000 720000 ) ;
END SPECIALNETS

NETS 1 ;
- smp_valid ( PIN smp_valid ) ;
END NETS

END DESIGN
