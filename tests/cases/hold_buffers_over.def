# A layout in which two of five logic cells are hold buffers, about a fifth of the cell area.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lfe_stage ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 8 ;
    - u_sram fakeram7_128x64 + FIXED ( 20000 0 ) N ;
    - u_reg.q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _1000_ NAND2xp33_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - _1001_ INVx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - hold12 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4000 0 ) N ;
    - hold13 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 5000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 6000 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
END COMPONENTS
END DESIGN
