# The ECO of release 2.1 on release 2.0's routed layout: spare cells, their connections, and the
# layers that the new connections may use
#
# eco/derive.py compares 2.0's routed netlist with the patched RTL's synthesis and gives each
# changed read-data bit as terms on existing nets. The steps from those terms to these gates are
# in the ECO's run record, and the script checks the result against the resynthesized netlist.

# New gates: spare cell, its inputs by pin, and the new net that its output drives
# An input left on the group's tie-low net is named with it. No gate takes one net on two inputs.
#
# STATUS.COMMIT_READY: the read data of bits 0 and 1 at the STATUS decode give IDLE and
# CORE_READY, and the engine enable's QN gives !ENGINE_ENABLE, so bit 3 becomes
# !AND5 | (bit0 & bit1 & status & !enable).
# INFO.REVISION 1 -> 2: bit 4 loses the INFO term (its OA21 input goes to a constant 1), and
# bit 5 gains it at an input of its AND4, qualified by the read as the other terms are. The
# bit's AND4 output and its flop's D net stay as routed, since their wires reach M4.
set eco_gates {
  spare_50_nand2x1_0 {A u_reg_port._0191_ B u_reg_port._0202_}                 eco_idle_ready_n
  spare_50_nand2x1_1 {A u_reg_port._0160_ B u_reg_port._0124_}                 eco_status_disabled_n
  spare_50_oai22x1_0 {A1 eco_idle_ready_n A2 eco_status_disabled_n B1 u_reg_port._0230_ B2 spare_50_low} eco_commit_ready_bit

  spare_51_invx2_0   {A spare_51_low}                                           eco_high
  spare_51_oai22x1_0 {A1 u_reg_port._0205_ A2 u_reg_port._0189_ B1 u_reg_port._0245_ B2 spare_51_low} eco_info_term_n
  spare_51_invx2_1   {A eco_info_term_n}                                        eco_info_term
}

# Loads that move to a new net: every load of a net but the listed ones, then single pins
set eco_net_moves {}
set eco_pin_moves {
  {u_reg_port.reg_rdata[3]$_SDFF_PP0_/D} eco_commit_ready_bit
  u_reg_port._0925_/C                    eco_info_term
  u_reg_port._0911_/B                    eco_high
}

# Layers of the new connections' wires
# The new wires stay on M2 and M3, so that V3 to M9 hold; M1 changes with every V1 via that lands
# on it.
set eco_bottom_layer M2
set eco_top_layer M3
