# Bad floorplan for the floorplan check: two stacked transpose macros that abut (no 0.12 um gap), and a
# third whose pin edge faces the core edge. The check must fail on macro_spacing and macro_orientation.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ibisbill_act ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 102600 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1120 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - lower fakeram7_256x32 + FIXED ( 20250 2160 ) FN ;
    - upper fakeram7_256x32 + FIXED ( 20250 44160 ) FN ;
    - walled fakeram7_256x32 + FIXED ( 2160 2430 ) N ;
END COMPONENTS
END DESIGN
