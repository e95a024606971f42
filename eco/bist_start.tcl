# release 1.2: BIST start taken after any core reset, and a start word that
# trst_n cannot change during a transfer
# reconnections on release 1.1's routed top, as instance, pin and net; a net
# that does not exist yet is created

set eco_spare_cells {spare_05_ao21 spare_05_tiehi}

set eco_connections {
  {u_ctrl/u_bist_seq/u_req_sync/stage1_q$_DFF_PP1_} RESET_B spare_05_high
  {u_ctrl/u_bist_seq/u_req_sync/stage2_q$_DFF_PP1_} RESET_B spare_05_high
  {u_ctrl/u_bist_seq/armed_q$_DFFE_PP0P_} RESET_B spare_05_high
  {u_ctrl/u_bist_seq/armed_q$_DFFE_PP0P_} D eco_armed_next
  spare_05_ao21 A1 _13220_
  spare_05_ao21 A2 _01236_
  spare_05_ao21 X eco_armed_next
  {u_ctrl/u_tap/run_q$_DFFE_PN0P_} RESET_B spare_05_high
  {u_ctrl/u_tap/bg_q[0]$_DFFE_PN0P_} RESET_B spare_05_high
  {u_ctrl/u_tap/bg_q[1]$_DFFE_PN0P_} RESET_B spare_05_high
  {u_ctrl/u_tap/sel_q[0]$_DFFE_PN0P_} RESET_B spare_05_high
  {u_ctrl/u_tap/sel_q[1]$_DFFE_PN0P_} RESET_B spare_05_high
  {u_ctrl/u_tap/sel_q[2]$_DFFE_PN0P_} RESET_B spare_05_high
  {u_ctrl/u_tap/sel_q[3]$_DFFE_PN0P_} RESET_B spare_05_high
}
