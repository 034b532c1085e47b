# Paths that the release 1.3 patch makes at the top, one a line: a name, then
# report_checks options (-from, -through, -to) with one pin each. Every
# register input that the patch's cells reach must be the -to of a line.

# DRAIN_DROPPED register (spare_g21_flop)
drain_event    -through spare_g31_nand2_0/A -to spare_g21_flop/D
drain_clear    -through spare_g21_nand2_0/Y -to spare_g21_flop/D
drain_reset    -through spare_g31_nor2_0/A -to spare_g21_flop/D
drain_hold     -from spare_g21_flop/CLK -to spare_g21_flop/D
drain_scan_in  -to spare_g21_flop/SI

# Out of the register
drain_read     -from spare_g21_flop/CLK -to {u_regs/acc_rdata[8]$_DFFE_PP_/D}
drain_scan_out -from spare_g21_flop/CLK -to {u_datapath/u_rebuild/remainder[2][17]$_DFFE_PP_/SI}

# ID version 2
id0_select     -through spare_g21_nor2_1/B -to {u_regs/acc_rdata[0]$_DFFE_PP_/D}
id0_data       -through spare_g21_inv_large/A -to {u_regs/acc_rdata[0]$_DFFE_PP_/D}
id1_select     -through spare_g21_ao22/A1 -to {u_regs/acc_rdata[1]$_DFFE_PP_/D}
id1_data       -through spare_g21_ao22/B1 -to {u_regs/acc_rdata[1]$_DFFE_PP_/D}

# STATUS bit 8
status8_word   -through spare_g31_nor2_1/A -to {u_regs/acc_rdata[8]$_DFFE_PP_/D}
status8_select -through spare_g31_ao22/A2 -to {u_regs/acc_rdata[8]$_DFFE_PP_/D}
status8_data   -through spare_g31_ao22/B1 -to {u_regs/acc_rdata[8]$_DFFE_PP_/D}
