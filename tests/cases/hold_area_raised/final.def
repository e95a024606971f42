VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 96000 15120 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 180 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 180 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
- u_chain/first_q sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) N ;
- u_chain/second_q sg13g2_sdfrbpq_1 + PLACED ( 24000 3780 ) N ;
- u_chain/third_q sg13g2_sdfrbpq_1 + PLACED ( 43200 3780 ) N ;
- u_chain/fourth_q sg13g2_sdfrbpq_1 + PLACED ( 62400 3780 ) N ;
- hold1 sg13g2_dlygate4sd3_1 + PLACED ( 4800 7560 ) FS ;
- hold2 sg13g2_dlygate4sd3_1 + PLACED ( 14400 7560 ) FS ;
- hold3 sg13g2_dlygate4sd3_1 + PLACED ( 24000 7560 ) FS ;
END COMPONENTS
END DESIGN
