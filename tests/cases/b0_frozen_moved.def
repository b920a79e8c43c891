# The same case after an ECO that moved the SRAM by 1 um and added a register.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lfe_stage ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 5 ;
    - u_sram fakeram7_128x64 + FIXED ( 21000 0 ) N ;
    - u_reg.q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_reg.copy$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - _1000_ NAND2xp33_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - hold14 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3000 0 ) N ;
END COMPONENTS
NETS 3 ;
    - d ( hold14 Y ) ( u_reg.q$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 1100 135 ) ( 3100 * ) ;
    - hold_net ( _1000_ Y ) ( hold14 A ) + USE SIGNAL
      + ROUTED M2 ( 2100 135 ) ( 3050 * ) ;
    - q ( u_reg.q$_DFF_P_ QN ) ( _1000_ A ) + USE SIGNAL
      + ROUTED M2 ( 1000 405 ) ( 2050 * ) ;
END NETS
END DESIGN
