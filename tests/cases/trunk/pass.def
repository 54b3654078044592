VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dedup_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
VIAS 2 ;
    - VIA56_BAR + RECT M5 ( -12 -91 ) ( 12 91 ) + RECT V5 ( -12 -80 ) ( 12 80 ) + RECT M6 ( -12 -80 ) ( 12 80 ) ;
    - via6_7_2x1 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 1 2  ;
END VIAS
NONDEFAULTRULES 1 ;
    - clk_trunk
      + LAYER M5 WIDTH 24
      + LAYER M6 WIDTH 160 SPACING 96
      + LAYER M7 WIDTH 32
    ;
END NONDEFAULTRULES
COMPONENTS 2 ;
    - clk_core_trunk1 BUFx12f_ASAP7_75t_R + PLACED ( 20500 9720 ) N ;
    - clk_core_trunk2 BUFx12f_ASAP7_75t_R + PLACED ( 41500 9720 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 10000 ) N ;
    - hready + NET hready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -100 ) ( 16 100 )
        + FIXED ( 59900 3000 ) E ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 2000 18000 ) ( 58000 18000 )
      NEW M6 0 + SHAPE STRIPE ( 30000 18000 ) via6_7_2x1
      + RECT M6 ( 56000 2000 ) ( 58000 2288 ) ;
END SPECIALNETS
NETS 7 ;
    - clk_core ( PIN clk_core ) ( clk_core_trunk1 A ) + USE CLOCK + NONDEFAULTRULE clk_trunk
      + ROUTED M6 ( 1000 10000 12 ) ( 20000 * 12 )
      NEW M5 ( 1000 10000 ) VIA56_BAR
      NEW M5 ( 20000 10000 ) VIA56_BAR
      NEW M5 TAPER ( 20000 10000 ) RECT ( -12 -91 12 91 )
      NEW M4 TAPER ( 42 10000 ) ( 1000 * ) ;
    - clk_core_trunk1 ( clk_core_trunk1 Y ) ( clk_core_trunk2 A ) + USE SIGNAL + NONDEFAULTRULE clk_trunk
      + ROUTED M6 ( 21000 10000 12 ) ( 41000 * 12 )
      NEW M5 ( 21000 10000 ) VIA56_BAR
      NEW M5 ( 41000 10000 ) VIA56_BAR ;
    - clk_core_trunk2 ( clk_core_trunk2 Y ) ( u_hub/u_gate_lookup/u_icg CLK ) + USE SIGNAL + NONDEFAULTRULE clk_trunk
      + ROUTED M6 ( 42000 10000 ) ( 50000 * )
      NEW M5 ( 42000 10000 ) VIA56
      NEW M6 ( 50000 10000 ) VIA67
      NEW M7 TAPER ( 50000 10000 ) ( * 12000 ) ;
    - net_above ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M6 ( 5000 10192 ) ( 15000 * )
      NEW M5 ( 5000 9500 ) ( * 10192 )
      NEW M5 ( 5000 10192 ) VIA56 ;
    - net_side ( u_c Y ) ( u_d A ) + USE SIGNAL
      + ROUTED M6 ( 25000 10256 ) ( 35000 * ) MASK 1 ( 36000 * ) ;
    - net_below ( u_e Y ) ( u_f A ) + USE SIGNAL
      + ROUTED M5 ( 45000 9000 ) ( * 9808 )
      NEW M5 ( 45000 9808 ) VIA56 ;
    - hready ( PIN hready ) ( u_g Y ) + USE SIGNAL
      + ROUTED M6 ( 58000 3000 ) ( 59900 * ) ;
END NETS
END DESIGN
