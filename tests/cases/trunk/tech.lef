VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
END M5

LAYER V5
  TYPE CUT ;
END V5

LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
  SPACINGTABLE
    PARALLELRUNLENGTH 0.0
    WIDTH 0.0 0.032
    WIDTH 0.033 0.072 ;
END M6

LAYER V6
  TYPE CUT ;
END V6

LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
END M7

# A rule of the LEF's own, whose M6 block must not stand in for the layer
NONDEFAULTRULE double
  LAYER M6
    WIDTH 0.064 ;
  END M6
END double

VIA VIA56 DEFAULT
  LAYER M5 ;
    RECT -0.012 -0.027 0.012 0.027 ;
  LAYER V5 ;
    RECT -0.012 -0.016 0.012 0.016 ;
  LAYER M6 ;
    RECT -0.023 -0.016 0.023 0.016 ;
END VIA56

VIA VIA67 DEFAULT
  LAYER M6 ;
    RECT -0.027 -0.016 0.027 0.016 ;
  LAYER V6 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER M7 ;
    RECT -0.016 -0.027 0.016 0.027 ;
END VIA67

END LIBRARY
