# The start of a frozen case: one SRAM and one register.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lfe_stage ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 3 ;
    - u_sram fakeram7_128x64 + FIXED ( 20000 0 ) N ;
    - u_reg.q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _1000_ NAND2xp33_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
END COMPONENTS
NETS 2 ;
    - d ( _1000_ Y ) ( u_reg.q$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 1100 135 ) ( 2100 * ) ;
    - q ( u_reg.q$_DFF_P_ QN ) ( _1000_ A ) + USE SIGNAL
      + ROUTED M2 ( 1000 405 ) ( 2050 * ) ;
END NETS
END DESIGN
