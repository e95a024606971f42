VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mpc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 139680 94500 ) ;
ROW ROW_0 CoreSite 4800 7560 N DO 271 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 11340 FS DO 271 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 15120 N DO 271 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 18900 FS DO 271 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 22680 N DO 271 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 26460 FS DO 271 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 30240 N DO 271 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 34020 FS DO 271 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 37800 N DO 271 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 41580 FS DO 271 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 4800 45360 N DO 271 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 4800 49140 FS DO 271 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 4800 52920 N DO 271 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 4800 56700 FS DO 271 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 4800 60480 N DO 271 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 4800 64260 FS DO 271 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 4800 68040 N DO 271 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 4800 71820 FS DO 271 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 4800 75600 N DO 271 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 4800 79380 FS DO 271 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 4800 83160 N DO 271 BY 1 STEP 480 0 ;
REGIONS 1 ;
- strip0 ( 9600 21580 ) ( 129600 41580 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 9 ;
- u_mem/u_macro CASE_RAM + FIXED ( 9600 41580 ) FS ;
- u_chain0/first_q sg13g2_sdfrbpq_1 + PLACED ( 20160 7560 ) N ;
- u_chain0/second_q sg13g2_sdfrbpq_1 + PLACED ( 40320 7560 ) N ;
- g_scan[0].u_lockup sg13g2_dllrq_1 + PLACED ( 60000 15120 ) N ;
- g_scan[0].u_gate sg13g2_and2_1 + PLACED ( 70080 15120 ) N ;
- u_chain1/first_q sg13g2_sdfrbpq_1 + PLACED ( 60480 11340 ) FS ;
- u_chain1/second_q sg13g2_sdfrbpq_1 + PLACED ( 80640 11340 ) FS ;
- g_scan[1].u_lockup sg13g2_dllrq_1 + PLACED ( 80160 15120 ) N ;
- g_scan[1].u_gate sg13g2_and2_1 + PLACED ( 90240 15120 ) N ;
END COMPONENTS
PINS 7 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 50000 0 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 55000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 60000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 65000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 70000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 75000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 80000 0 ) N ;
END PINS
NETS 13 ;
- clk_core ( PIN clk_core ) ( u_chain0/first_q CLK ) ( u_chain0/second_q CLK ) ( u_chain1/first_q CLK ) ( u_chain1/second_q CLK ) ( g_scan[0].u_lockup GATE_N ) ( g_scan[1].u_lockup GATE_N ) ;
- test_mode ( PIN test_mode ) ( g_scan[0].u_gate B ) ( g_scan[1].u_gate B ) ;
- scan_en ( PIN scan_en ) ( u_chain0/first_q SCE ) ( u_chain0/second_q SCE ) ( u_chain1/first_q SCE ) ( u_chain1/second_q SCE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_chain0/first_q SCD ) ;
- chain0_first ( u_chain0/first_q Q ) ( u_chain0/second_q SCD ) ;
- chain0_second ( u_chain0/second_q Q ) ( g_scan[0].u_lockup D ) ;
- chain0_latch ( g_scan[0].u_lockup Q ) ( g_scan[0].u_gate A ) ;
- scan_out[0] ( PIN scan_out[0] ) ( g_scan[0].u_gate X ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_chain1/first_q SCD ) ;
- chain1_first ( u_chain1/first_q Q ) ( u_chain1/second_q SCD ) ;
- chain1_second ( u_chain1/second_q Q ) ( g_scan[1].u_lockup D ) ;
- chain1_latch ( g_scan[1].u_lockup Q ) ( g_scan[1].u_gate A ) ;
- scan_out[1] ( PIN scan_out[1] ) ( g_scan[1].u_gate X ) ;
END NETS
GROUPS 1 ;
- strip0 g_scan[0].u_lockup + REGION strip0 ;
END GROUPS
END DESIGN
