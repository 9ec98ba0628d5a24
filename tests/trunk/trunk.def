VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
VIAS 2 ;
    - trunk_via56 + RECT M5 ( -12 -60 ) ( 12 60 ) + RECT V5 ( -12 -40 ) ( 12 40 ) + RECT M6 ( -60 -80 ) ( 60 80 ) ;
    - trunk_via67 + VIARULE M7_M6 + CUTSIZE 32 96 + LAYERS M6 V6 M7 + CUTSPACING 32 0
      + ENCLOSURE 32 32 32 32 + ROWCOL 1 2 ;
END VIAS
NONDEFAULTRULES 3 ;
    - clock_trunk
      + LAYER M5 WIDTH 24
      + LAYER M6 WIDTH 160 SPACING 72
      + LAYER M7 WIDTH 160 SPACING 72
    ;
    - narrow_wire
      + LAYER M6 WIDTH 32 SPACING 32
      + LAYER M7 WIDTH 32
    ;
    - wide_wire
      + LAYER M6 WIDTH 288 SPACING 72
      + LAYER M7 WIDTH 288 SPACING 72
    ;
END NONDEFAULTRULES
COMPONENTS 5 ;
    - clock_entry BUFx12f_ASAP7_75t_R + FIXED ( 1800 4860 ) N ;
    - clock_trunk_0 BUFx12f_ASAP7_75t_R + PLACED ( 39800 7830 ) FS ;
    - clock_tap BUFx4_ASAP7_75t_R + PLACED ( 49800 24840 ) N ;
    - u_driver INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 12000 10800 ) N ;
    - u_block trunk_block + FIXED ( 44000 14848 ) N ;
END COMPONENTS
PINS 2 ;
    - clock_in + NET clock_in + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1000 42 ) N ;
    - data_out + NET data + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -100 ) ( 16 100 )
        + FIXED ( 40000 25252 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 30452 1000 ) ( 30452 29000 )
      NEW M6 288 + SHAPE STRIPE ( 30180 27000 ) ( 30724 27000 )
      NEW M6 0 + SHAPE STRIPE ( 30452 27000 ) VIA67 ;
    - VSS ( * VSS ) ( u_block VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 2000 1000 ) ( 28000 1000 ) ;
END SPECIALNETS
NETS 6 ;
    - clock_in ( PIN clock_in ) ( clock_entry A ) + USE CLOCK
      + ROUTED M4 ( 1000 42 ) ( 2000 * )
      NEW M3 ( 2000 42 ) ( * 4900 ) ;
    - clock_entry_out ( clock_entry Y ) ( clock_trunk_0 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M2 TAPER ( 2000 5000 ) VIA23
      NEW M3 TAPER ( 2000 5000 ) VIA34
      NEW M4 TAPER ( 2000 5000 ) VIA45
      NEW M5 ( 2000 5000 ) trunk_via56
      NEW M6 ( 2000 5000 ) ( 30000 * ) trunk_via67 ( * 20000 )
      NEW M6 ( 12000 5000 ) RECT ( -300 -100 300 80 ) ;
    - clock_trunk_0_out ( clock_trunk_0 Y ) ( clock_tap A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M5 TAPER ( 40000 8000 ) trunk_via56
      NEW M6 ( 40000 8000 ) trunk_via67 ( * 25000 ) trunk_via67 ( 50000 * ) ;
    - data ( u_driver Y ) ( PIN data_out ) + USE SIGNAL
      + ROUTED M6 ( 10000 5168 ) ( 20000 * )
      NEW M6 ( 20000 5168 ) RECT ( -16 -16 200 16 )
      NEW M6 ( 20000 5168 ) VIA67 ( * 9000 ) ;
    - select ( u_driver A ) + USE SIGNAL
      + ROUTED M7 ( 40168 10000 ) ( * 12000 ) VIA67 ;
    - hold ( u_block A ) + USE SIGNAL + NONDEFAULTRULE narrow_wire
      + ROUTED M4 ( 44000 15898 ) ( 43000 * ) ;
END NETS
END DESIGN
