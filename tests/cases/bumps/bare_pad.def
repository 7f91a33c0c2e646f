# Bump map check, bad input: the straps stand off the bump columns
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bare_pad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 90000 ) ;
SPECIALNETS 3 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 43700 1000 ) ( 43700 89000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 1600 + SHAPE STRIPE ( 46300 1000 ) ( 46300 89000 ) ;
- VDD_SNS ( * VDD_SNS ) + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 20000 30000 ) ( 20000 60000 ) ;
END SPECIALNETS
END DESIGN
