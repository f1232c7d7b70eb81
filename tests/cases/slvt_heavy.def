# Bad cell mix for the SLVT share check: two of the three logic cells are SLVT (67%), and the tap beside
# them is not counted. The check must fail on slvt_share.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ibisbill_act ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 120 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - fast_first INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - fast_second INVx1_ASAP7_75t_SL + PLACED ( 2700 2160 ) N ;
    - slow INVx1_ASAP7_75t_L + PLACED ( 3240 2160 ) N ;
    - tap TAPCELL_ASAP7_75t_L + PLACED ( 3780 2160 ) N ;
END COMPONENTS
END DESIGN
