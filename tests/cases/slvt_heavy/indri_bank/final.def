# Bank with two SLVT cells of three, 67%
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN indri_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 132000 142080 ) ;
COMPONENTS 4 ;
  - u_fast0 BUFx2_ASAP7_75t_SL + PLACED ( 10000 10260 ) N ;
  - u_fast1 NAND2xp5_ASAP7_75t_SL + PLACED ( 20000 10260 ) N ;
  - u_slow BUFx2_ASAP7_75t_L + PLACED ( 30000 10260 ) N ;
  - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 540 10260 ) N ;
END COMPONENTS
END DESIGN
