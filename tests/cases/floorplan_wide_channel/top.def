VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN muang_mpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 290000 177800 ) ;
COMPONENTS 4 ;
- u_part0 CASE_PART + FIXED ( 10000 107800 ) N ;
- u_part1 CASE_PART + FIXED ( 190000 107800 ) N ;
- u_part2 CASE_PART + FIXED ( 10000 10000 ) FS ;
- u_part3 CASE_PART + FIXED ( 130000 10000 ) FS ;
END COMPONENTS
PINS 1 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 88900 ) N ;
END PINS
NETS 1 ;
- clk_core ( PIN clk_core ) ( u_part0 clk_core ) ( u_part1 clk_core ) ( u_part2 clk_core ) ( u_part3 clk_core ) ;
END NETS
END DESIGN
