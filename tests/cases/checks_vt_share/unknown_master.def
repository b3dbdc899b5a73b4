# ------------------------------------------------------------------------------
# unknown_master.def A master of no Vt
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN unknown_master ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - _001_ NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _002_ inverter_without_vt + PLACED ( 324 0 ) N ;
END COMPONENTS
END DESIGN
