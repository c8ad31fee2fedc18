# Cells of tdf with too many SLVT cells, for the Vt check. Three of the ten
# logic cells are SLVT (30%). The twenty taps and fillers are RVT and would
# bring the share to 10% if they were counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tdf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 30 ;
    - cell_0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - cell_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - cell_2 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - cell_3 AND2x2_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - cell_4 SDFHx1_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - cell_5 TIELOx1_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
    - cell_6 OA21x2_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
    - cell_7 AO21x1_ASAP7_75t_SL + PLACED ( 12420 1080 ) N ;
    - cell_8 NOR2xp33_ASAP7_75t_SL + PLACED ( 14040 1080 ) N ;
    - cell_9 INVx2_ASAP7_75t_SL + PLACED ( 15660 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 1620 3240 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 2160 3240 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + PLACED ( 2700 3240 ) N ;
    - tap_4 TAPCELL_ASAP7_75t_R + PLACED ( 3240 3240 ) N ;
    - tap_5 TAPCELL_ASAP7_75t_R + PLACED ( 3780 3240 ) N ;
    - tap_6 TAPCELL_ASAP7_75t_R + PLACED ( 4320 3240 ) N ;
    - tap_7 TAPCELL_ASAP7_75t_R + PLACED ( 4860 3240 ) N ;
    - tap_8 TAPCELL_ASAP7_75t_R + PLACED ( 5400 3240 ) N ;
    - tap_9 TAPCELL_ASAP7_75t_R + PLACED ( 5940 3240 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 1080 5400 ) N ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 1620 5400 ) N ;
    - fill_2 FILLER_ASAP7_75t_R + PLACED ( 2160 5400 ) N ;
    - fill_3 FILLER_ASAP7_75t_R + PLACED ( 2700 5400 ) N ;
    - fill_4 FILLER_ASAP7_75t_R + PLACED ( 3240 5400 ) N ;
    - fill_5 FILLER_ASAP7_75t_R + PLACED ( 3780 5400 ) N ;
    - fill_6 FILLER_ASAP7_75t_R + PLACED ( 4320 5400 ) N ;
    - fill_7 FILLER_ASAP7_75t_R + PLACED ( 4860 5400 ) N ;
    - fill_8 FILLER_ASAP7_75t_R + PLACED ( 5400 5400 ) N ;
    - fill_9 FILLER_ASAP7_75t_R + PLACED ( 5940 5400 ) N ;
END COMPONENTS
END DESIGN
