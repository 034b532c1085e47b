# Spare-cell connections of the carrier partition's metal-only ECO
#
# flow/scripts/metal_eco.tcl applies the lines in order to the final
# database, and make carrier-metal-eco routes the nets they change:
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
