# Spare-cell connections of the top level's metal-only ECO
#
# flow/scripts/metal_eco.tcl applies the lines in order to the final
# database, and make top-metal-eco routes the nets they change:
#
#   use SPARE           take a spare cell (spare_g<N>_<function>) off dont_touch
#   connect INST/PIN NET  move the pin onto NET, which is created if it is new
#   disconnect INST/PIN   leave the pin open
#   reroute NET           route an unchanged net again, for a pin that the
#                         router can no longer reach beside the new wires
#
# A pin of a spare that no use line names is refused. Every net that loses
# or gains a pin loses its wires and is routed again; every other wire stays.
# For example, the loads of u_x/_12_ (a NAND2) move to a spare NAND2 with the
# same inputs:
#
#   use spare_g7_nand2_0
#   disconnect u_x/_12_/Y
#   connect spare_g7_nand2_0/Y u_x/_12_y
#   connect spare_g7_nand2_0/A u_x/a
#   connect spare_g7_nand2_0/B u_x/b

# Release 1.3: ID version 2 and STATUS.DRAIN_DROPPED
#
# The new register is group 21's flop, on the ungated clk leaf of its
# neighbours. It has no reset pin and only QN, so it stores the bit itself
# and the core reset enters its D:
#
#   drain_dropped_next = rst_n & (event_pulse[4] | (drain_dropped & ~(status_select & acc_wdata[8])))
#
# The read terms join the data ahead of each acc_rdata register's enable mux,
# and each carries top_hit through u_regs/_1002_ (stage[2] & top_hit), so a
# partition's read on the same word is not changed:
#
#   acc_rdata[0].D = old & ~(stage[2] & top_hit & word == 0)
#   acc_rdata[1].D = old |  (stage[2] & top_hit & word == 0)
#   acc_rdata[8].D = old |  (stage[2] & top_hit & word == 1 & drain_dropped)
#
# Existing nets read, from the frozen netlist (release 1.2's final database):
#   u_regs/_0278_          event_pulse[4] inverted (its QN)
#   u_regs/_2916_          status_select
#   acc_wdata\[8\]         acc_wdata[8]
#   u_regs/_0814_          core reset, active high
#   u_regs/_1002_          stage[2] & top_hit
#   u_regs/_0779_          ~acc_addr[2] & ~acc_addr[3]
#   u_regs/_1222_          acc_addr[7:4] != 0
#   u_regs/_1663_          word != 1 (acc_addr[7:2])
#   u_regs/_0526_, _0525_, _0518_   old D of acc_rdata[0], [1], [8]
#
# Used spares and the farthest cell that each one joins (the driver of each
# input net, every load of its output net), between lower-left corners in
# release 1.2's placement:
#
#   spare               joins                                    um
#   spare_g21_flop      spare_g31_nor2_1 (QN)                  22.5
#   spare_g21_inv_small spare_g21_nand2_1                       1.9
#   spare_g21_nand2_0   u_ahb_bridge/_474_ (acc_wdata[8])      26.9
#   spare_g21_nand2_1   spare_g31_nand2_0                      21.5
#   spare_g31_nand2_0   spare_g21_nand2_1                      21.5
#   spare_g31_inv_small spare_g31_nor2_0                        0.6
#   spare_g31_nor2_0    spare_g21_flop                         22.2
#   spare_g31_nand2_1   spare_g21_nor2_0                       25.7
#   spare_g21_nor2_0    spare_g31_nand2_1                      25.7
#   spare_g21_ao22      u_regs/_4281_ (old D of acc_rdata[1])  10.5
#   spare_g21_inv_large u_regs/_4305_ (old D of acc_rdata[0])   5.7
#   spare_g21_nor2_1    acc_rdata[0]                            6.3
#   spare_g31_nor2_1    u_regs/_4105_ (word != 1)              23.2
#   spare_g31_ao22      u_regs/_4088_ (old D of acc_rdata[8])  16.7

# Register: group 21's flop
use spare_g21_flop
use spare_g21_inv_small
use spare_g21_nand2_0
use spare_g21_nand2_1
use spare_g31_nand2_0
use spare_g31_inv_small
use spare_g31_nor2_0
connect spare_g21_flop/QN u_regs/drain_dropped_n
connect spare_g21_inv_small/A u_regs/drain_dropped_n
connect spare_g21_inv_small/Y u_regs/drain_dropped
connect spare_g21_nand2_0/A u_regs/_2916_
connect spare_g21_nand2_0/B acc_wdata\[8\]
connect spare_g21_nand2_0/Y u_regs/drain_clear_n
connect spare_g21_nand2_1/A u_regs/drain_dropped
connect spare_g21_nand2_1/B u_regs/drain_clear_n
connect spare_g21_nand2_1/Y u_regs/drain_hold_n
connect spare_g31_nand2_0/A u_regs/_0278_
connect spare_g31_nand2_0/B u_regs/drain_hold_n
connect spare_g31_nand2_0/Y u_regs/drain_keep
connect spare_g31_inv_small/A u_regs/drain_keep
connect spare_g31_inv_small/Y u_regs/drain_keep_n
connect spare_g31_nor2_0/A u_regs/_0814_
connect spare_g31_nor2_0/B u_regs/drain_keep_n
connect spare_g31_nor2_0/Y u_regs/drain_dropped_next
connect spare_g21_flop/D u_regs/drain_dropped_next

# Scan: between remainder[2][16] and [17] of chain 2, on the same leaf
connect spare_g21_flop/SE net4913
connect spare_g21_flop/SI u_datapath/u_rebuild/_00035_
connect u_datapath/u_rebuild/remainder\[2\]\[17\]$_DFFE_PP_/SI u_regs/drain_dropped_n

# ID: version 2 (bit 0 cleared, bit 1 set)
use spare_g31_nand2_1
use spare_g21_nor2_0
use spare_g21_ao22
use spare_g21_inv_large
use spare_g21_nor2_1
connect spare_g31_nand2_1/A u_regs/_1002_
connect spare_g31_nand2_1/B u_regs/_0779_
connect spare_g31_nand2_1/Y u_regs/id_select_n
connect spare_g21_nor2_0/A u_regs/id_select_n
connect spare_g21_nor2_0/B u_regs/_1222_
connect spare_g21_nor2_0/Y u_regs/id_select
connect u_regs/acc_rdata\[1\]$_DFFE_PP_/D u_regs/rdata1_next
connect spare_g21_ao22/A1 u_regs/id_select
connect spare_g21_ao22/A2 u_regs/id_select
connect spare_g21_ao22/B1 u_regs/_0525_
connect spare_g21_ao22/B2 u_regs/_0525_
connect spare_g21_ao22/Y u_regs/rdata1_next
connect u_regs/acc_rdata\[0\]$_DFFE_PP_/D u_regs/rdata0_next
connect spare_g21_inv_large/A u_regs/_0526_
connect spare_g21_inv_large/Y u_regs/rdata0_next_n
connect spare_g21_nor2_1/A u_regs/rdata0_next_n
connect spare_g21_nor2_1/B u_regs/id_select
connect spare_g21_nor2_1/Y u_regs/rdata0_next

# STATUS bit 8
use spare_g31_nor2_1
use spare_g31_ao22
connect spare_g31_nor2_1/A u_regs/_1663_
connect spare_g31_nor2_1/B u_regs/drain_dropped_n
connect spare_g31_nor2_1/Y u_regs/status_drain_term
connect u_regs/acc_rdata\[8\]$_DFFE_PP_/D u_regs/rdata8_next
connect spare_g31_ao22/A1 u_regs/status_drain_term
connect spare_g31_ao22/A2 u_regs/_1002_
connect spare_g31_ao22/B1 u_regs/_0518_
connect spare_g31_ao22/B2 u_regs/_0518_
connect spare_g31_ao22/Y u_regs/rdata8_next

# The router found no access point for u_regs/cfg_hash_seed[30]'s SE pin
# (DRT-1231) beside the new wires of u_regs/_1002_ and _0779_, so its net is
# routed again too.
reroute net4997
