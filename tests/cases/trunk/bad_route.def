VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dedup_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
VIAS 1 ;
    - VIA56_BAR + RECT M5 ( -12 -91 ) ( 12 91 ) + RECT V5 ( -12 -80 ) ( 12 80 ) + RECT M6 ( -12 -80 ) ( 12 80 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - clk_trunk
      + LAYER M6 WIDTH 160 SPACING 96
    ;
END NONDEFAULTRULES
NETS 4 ;
    - clk_core ( PIN clk_core ) ( clk_core_trunk1 A ) + USE CLOCK + NONDEFAULTRULE clk_trunk
      + ROUTED M6 ( 1000 10000 12 ) ( 20000 * 12 )
      NEW M5 ( 1000 10000 ) VIA56_BAR
      NEW M5 ( 20000 10000 ) VIA56_BAR ;
    - clk_core_trunk1 ( clk_core_trunk1 Y ) ( clk_core_trunk2 A ) + USE SIGNAL + NONDEFAULTRULE clk_trunk
      + ROUTED M6 ( 21000 10000 12 ) ( 41000 * 12 )
      NEW M5 ( 21000 10000 ) VIA56_BAR
      NEW M5 ( 41000 10000 ) VIA56_BAR ;
    - clk_core_trunk2 ( clk_core_trunk2 Y ) ( u_hub/u_gate_lookup/u_icg CLK ) + USE SIGNAL + NONDEFAULTRULE clk_trunk
      + ROUTED M6 ( 42000 10000 12 ) ( 50000 )
      NEW M5 ( 42000 10000 ) VIA56_BAR
      NEW M5 ( 50000 10000 ) VIA56_BAR ;
    - net_above ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M6 ( 5000 10192 ) ( 15000 * ) ;
END NETS
END DESIGN
