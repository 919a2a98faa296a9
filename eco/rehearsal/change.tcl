# Gates of the hold-wait flag on release 2.1's routed database, mapped onto spares by
# flow/eco_spares.py. Nets of the database are named as its netlist names them:
#   u_swap.slot_valid[0], u_swap.slot_valid[1], u_swap.sending  the swap engine's buffer state
#   u_regs.swap_hold                                            SWAP_HOLD
#   _025747_                                                    not a write of CTRL (exec, write, ready, address 0x0004)
#   _014773_                                                    address 0x0014 (STATUS)
#   _024891_                                                    address 0x0000 (ID)
#   _047859_, _033946_                                          read value bits 3 and 0 ahead of the answer register
# Each was found by evaluating its cone over the registers that feed it, and flow/eco_spares.py
# checks that every one exists.

# Row waiting, beside the swap engine: the majority of (empty 0, empty 1, sending), inverted
make_net {hold_wait_empty0}
make_net {hold_wait_empty1}
make_net {hold_wait_both_full}
make_net {hold_wait_not_both_full}
make_net {hold_wait_row_waiting}
make_instance {hold_wait_inv0} sg13g2_inv_1
connect_pin {u_swap.slot_valid\[0\]} {hold_wait_inv0/A}
connect_pin {hold_wait_empty0} {hold_wait_inv0/Y}
make_instance {hold_wait_inv1} sg13g2_inv_1
connect_pin {u_swap.slot_valid\[1\]} {hold_wait_inv1/A}
connect_pin {hold_wait_empty1} {hold_wait_inv1/Y}
make_instance {hold_wait_nor} sg13g2_nor2_1
connect_pin {hold_wait_empty0} {hold_wait_nor/A}
connect_pin {hold_wait_empty1} {hold_wait_nor/B}
connect_pin {hold_wait_both_full} {hold_wait_nor/Y}
make_instance {hold_wait_inv2} sg13g2_inv_1
connect_pin {hold_wait_both_full} {hold_wait_inv2/A}
connect_pin {hold_wait_not_both_full} {hold_wait_inv2/Y}
make_instance {hold_wait_majority} sg13g2_a22oi_1
connect_pin {hold_wait_empty0} {hold_wait_majority/A1}
connect_pin {hold_wait_empty1} {hold_wait_majority/A2}
connect_pin {u_swap.sending} {hold_wait_majority/B1}
connect_pin {hold_wait_not_both_full} {hold_wait_majority/B2}
connect_pin {hold_wait_row_waiting} {hold_wait_majority/Y}

# The flag, in the register file: cleared by a write of CTRL, else set or held
make_net {hold_wait_set_or_held_n}
make_net {hold_wait_next}
make_net {hold_wait_flag}
make_instance {hold_wait_a21oi} sg13g2_a21oi_1
connect_pin {u_regs.swap_hold} {hold_wait_a21oi/A1}
connect_pin {hold_wait_row_waiting} {hold_wait_a21oi/A2}
connect_pin {hold_wait_flag} {hold_wait_a21oi/B1}
connect_pin {hold_wait_set_or_held_n} {hold_wait_a21oi/Y}
make_instance {hold_wait_clear} sg13g2_nor2b_1
connect_pin {hold_wait_set_or_held_n} {hold_wait_clear/A}
connect_pin {_025747_} {hold_wait_clear/B_N}
connect_pin {hold_wait_next} {hold_wait_clear/Y}
make_instance {u_regs.hold_waited} sg13g2_sdfrbpq_1
connect_pin {hold_wait_next} {u_regs.hold_waited/D}
connect_pin {hold_wait_flag} {u_regs.hold_waited/Q}

# STATUS bit 3
make_net {hold_wait_status_n}
make_net {hold_wait_read3_n}
make_net {hold_wait_read3}
make_instance {hold_wait_status} sg13g2_nand2_1
connect_pin {_014773_} {hold_wait_status/A}
connect_pin {hold_wait_flag} {hold_wait_status/B}
connect_pin {hold_wait_status_n} {hold_wait_status/Y}
make_instance {hold_wait_inv3} sg13g2_inv_1
connect_pin {_047859_} {hold_wait_inv3/A}
connect_pin {hold_wait_read3_n} {hold_wait_inv3/Y}
make_instance {hold_wait_read3} sg13g2_nand2_1
connect_pin {hold_wait_read3_n} {hold_wait_read3/A}
connect_pin {hold_wait_status_n} {hold_wait_read3/B}
connect_pin {hold_wait_read3} {hold_wait_read3/Y}
connect_pin {hold_wait_read3} {_105393_/B1}

# ID bit 0
make_net {hold_wait_read0_n}
make_net {hold_wait_read0}
make_instance {hold_wait_id} sg13g2_nor2_1
connect_pin {_033946_} {hold_wait_id/A}
connect_pin {_024891_} {hold_wait_id/B}
connect_pin {hold_wait_read0_n} {hold_wait_id/Y}
make_instance {hold_wait_inv4} sg13g2_inv_1
connect_pin {hold_wait_read0_n} {hold_wait_inv4/A}
connect_pin {hold_wait_read0} {hold_wait_inv4/Y}
connect_pin {hold_wait_read0} {_089039_/A1}
