VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dedup_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
NONDEFAULTRULES 1 ;
    - clk_trunk
      + LAYER M5 WIDTH 24
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32
    ;
END NONDEFAULTRULES
NETS 4 ;
    - clk_core ( PIN clk_core ) ( clk_core_trunk1 A ) + USE CLOCK + NONDEFAULTRULE clk_trunk
      + ROUTED M6 TAPER ( 1000 10000 ) ( 20000 * )
      NEW M5 TAPER ( 1000 10000 ) VIA56
      NEW M5 TAPER ( 20000 10000 ) VIA56
      NEW M4 TAPER ( 42 10000 ) ( 1000 * ) ;
    - clk_core_trunk1 ( clk_core_trunk1 Y ) ( clk_core_trunk2 A ) + USE SIGNAL + NONDEFAULTRULE clk_trunk
      + ROUTED M6 TAPER ( 21000 10000 ) ( 41000 * )
      NEW M5 ( 21000 10000 ) VIA56
      NEW M5 ( 41000 10000 ) VIA56 ;
    - clk_core_trunk2 ( clk_core_trunk2 Y ) ( u_hub/u_gate_lookup/u_icg CLK ) + USE SIGNAL + NONDEFAULTRULE clk_trunk
      + ROUTED M6 TAPER ( 42000 10000 ) ( 50000 * )
      NEW M5 ( 42000 10000 ) VIA56
      NEW M6 TAPER ( 50000 10000 ) VIA67 ;
    - net_above ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M6 ( 5000 10064 ) ( 15000 * ) ;
END NETS
END DESIGN
