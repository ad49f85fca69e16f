# The ECO of release 1.2 on release 1.1's routed layout: spare cells, their connections, and the
# layers that the changed nets may use
#
# The gates were worked out from the patched RTL's synthesis against 1.1's netlist, by cone and
# by exhaustive simulation of the counters' next state (see the ECO's run record).

# New gates: spare cell, its inputs by pin, and the new net that its output drives
# Each read-data term enters an AND5 input with 170 to 200 ps more slack than the bit's worst
# path, so that no port's worst path is lengthened. Added behind the flop's last gate, it had
# lengthened them, and the timing models then read up to 12.7 ps more than the routed block
# at the integration top.
set eco_gates {
  spare_40_aoi22x1_0 {A1 net331 A2 u_core_sync._0210_ B1 net331 B2 u_core_sync._0032_} eco_descriptor_step_n
  spare_40_invx2_0   {A eco_descriptor_step_n}                                            eco_descriptor_step
  spare_40_oai22x1_0 {A1 u_core_sync._0163_ A2 u_core_sync._0016_ B1 net327 B2 net327}  eco_length_step_n
  spare_40_invx2_1   {A eco_length_step_n}                                                eco_length_step
  spare_40_nor2x1_0  {A u_core_sync._0163_ B u_core_sync._0016_}                         eco_length_full
  spare_40_nand2x1_0 {A eco_length_full B net5137}                                       eco_length_stop_n
  spare_40_nand2x1_1 {A u_core_sync._0122_ B eco_length_stop_n}                          eco_length_hold

  spare_30_nand2x1_0 {A u_reg_port._0083_ B u_reg_port._0084_}                           eco_errors_low
  spare_30_nand2x1_1 {A u_reg_port._0085_ B u_reg_port._0086_}                           eco_errors_high
  spare_30_nor2x1_0  {A u_reg_port._0184_ B u_reg_port._0188_}                           eco_status_word
  spare_30_oai22x1_0 {A1 eco_errors_low A2 eco_errors_high B1 eco_status_word B2 eco_status_word} eco_status_error_n
  spare_30_aoi22x1_0 {A1 u_reg_port._0228_ A2 eco_status_error_n B1 u_reg_port._0228_ B2 u_reg_port._0161_} eco_status_gate_n
  spare_30_invx2_0   {A eco_status_gate_n}                                                eco_status_gate

  spare_20_nand2x1_0 {A u_reg_port._0145_ B u_reg_port._0147_}                           eco_info_low_n
  spare_20_nor2x1_0  {A net6674 B u_reg_port._0184_}                                     eco_info_high
  spare_20_nor2x1_1  {A eco_info_low_n B u_reg_port._0161_}                              eco_info_read_low
  spare_20_nand2x1_1 {A eco_info_high B eco_info_read_low}                               eco_info_read_n
  spare_20_oai22x1_0 {A1 eco_info_read_n A2 net6676 B1 u_reg_port._0243_ B2 u_reg_port._0243_} eco_info_gate_n
  spare_20_invx2_0   {A eco_info_gate_n}                                                  eco_info_gate
}

# Loads that move to a new net: every load of a net but the listed ones, then single pins
set eco_net_moves {
  net331             {spare_40_aoi22x1_0/A1 spare_40_aoi22x1_0/B1}   eco_descriptor_step
  net327             {spare_40_oai22x1_0/B1 spare_40_oai22x1_0/B2}   eco_length_step
  u_core_sync._0121_ {u_core_sync._0513_/A}                          eco_length_hold
}
set eco_pin_moves {
  u_reg_port._0895_/A eco_status_gate
  u_reg_port._0911_/C eco_info_gate
}

# Layers of the changed nets' new wires. Their old wires reach M5 on net331, net327 and
# u_reg_port._0184_, so M5 and V4 change in any case, and V5 to M9 are held. M1 changes with every
# V1 via that lands on it.
set eco_bottom_layer M2
set eco_top_layer M5
