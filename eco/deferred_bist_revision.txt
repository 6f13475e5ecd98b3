# SELF-TEST WAITS FOR THE DECODER
# The scheduler's pending bits (true polarity from their inverters) give the groups idle, and
# busy comes inverted from busy_reg beside the register port, repeated at its source.
# lat_pack's reserved count (QN nets, and r2 from its inverter) is not zero while words wait for the port.
create_net eco_groups_idle_01
create_net eco_groups_idle_23
create_net eco_groups_idle
create_net eco_busy_n
create_net eco_busy_or_draining
create_net eco_reserved_01
create_net eco_buffered
create_net eco_buffered_far
create_net eco_decoding
disconnect spare_41_nor21 A
connect spare_41_nor21 A _27831_
disconnect spare_41_nor21 B
connect spare_41_nor21 B _26961_
connect spare_41_nor21 Y eco_groups_idle_01
disconnect spare_34_nor21 A
connect spare_34_nor21 A _26966_
disconnect spare_34_nor21 B
connect spare_34_nor21 B _26968_
connect spare_34_nor21 Y eco_groups_idle_23
disconnect spare_41_and21 A
connect spare_41_and21 A eco_groups_idle_01
disconnect spare_41_and21 B
connect spare_41_and21 B eco_groups_idle_23
connect spare_41_and21 Y eco_groups_idle
disconnect spare_10_buf2 A
connect spare_10_buf2 A _00959_
connect spare_10_buf2 Y eco_busy_n
disconnect spare_41_nand21 A
connect spare_41_nand21 A eco_groups_idle
disconnect spare_41_nand21 B
connect spare_41_nand21 B eco_busy_n
connect spare_41_nand21 Y eco_busy_or_draining
disconnect spare_42_nand21 A
connect spare_42_nand21 A _04162_
disconnect spare_42_nand21 B
connect spare_42_nand21 B _04163_
connect spare_42_nand21 Y eco_reserved_01
disconnect spare_42_or21 A
connect spare_42_or21 A eco_reserved_01
disconnect spare_42_or21 B
connect spare_42_or21 B _27099_
connect spare_42_or21 Y eco_buffered
disconnect spare_42_buf2 A
connect spare_42_buf2 A eco_buffered
connect spare_42_buf2 Y eco_buffered_far
disconnect spare_37_or21 A
connect spare_37_or21 A eco_busy_or_draining
disconnect spare_37_or21 B
connect spare_37_or21 B eco_buffered_far
connect spare_37_or21 Y eco_decoding

# WAITING BIT
# Stored inverted in a spare flop: D = !(rst_n & (edge | waiting & decoding)), QN = waiting.
# net8350 is a buffered copy of the core reset beside the sequencer.
create_net eco_waiting_set
create_net eco_waiting_d
disconnect spare_37_ao221 A1
connect spare_37_ao221 A1 scan_qn_58376
disconnect spare_37_ao221 A2
connect spare_37_ao221 A2 eco_decoding
disconnect spare_37_ao221 B1
connect spare_37_ao221 B1 u_mbist.run_seen
disconnect spare_37_ao221 B2
connect spare_37_ao221 B2 _01026_
connect spare_37_ao221 Y eco_waiting_set
disconnect spare_37_nand21 A
connect spare_37_nand21 A net8350
disconnect spare_37_nand21 B
connect spare_37_nand21 B eco_waiting_set
connect spare_37_nand21 Y eco_waiting_d
disconnect spare_37_sdfh1 D
connect spare_37_sdfh1 D eco_waiting_d

# RUN START
# start = waiting & !decoding replaces the request edge on both pins of the sequencer's four start gates.
create_net eco_quiet
create_net eco_bist_start
disconnect spare_37_inv1 A
connect spare_37_inv1 A eco_decoding
connect spare_37_inv1 Y eco_quiet
disconnect spare_37_and21 A
connect spare_37_and21 A scan_qn_58376
disconnect spare_37_and21 B
connect spare_37_and21 B eco_quiet
connect spare_37_and21 Y eco_bist_start
disconnect _66112_ A1
connect _66112_ A1 eco_bist_start
disconnect _66112_ A2
connect _66112_ A2 eco_bist_start
disconnect _66172_ A1
connect _66172_ A1 eco_bist_start
disconnect _66172_ A2
connect _66172_ A2 eco_bist_start
disconnect _92584_ B1
connect _92584_ B1 eco_bist_start
disconnect _92584_ B2
connect _92584_ B2 eco_bist_start
disconnect _93480_ A1
connect _93480_ A1 eco_bist_start
disconnect _93480_ A2
connect _93480_ A2 eco_bist_start

# DONE FALLS AT THE REQUEST
# done_reg's clear (net6895, reset or start) takes the request edge as well.
create_net eco_done_clear
disconnect spare_37_ao211 A1
connect spare_37_ao211 A1 u_mbist.run_seen
disconnect spare_37_ao211 A2
connect spare_37_ao211 A2 _01026_
disconnect spare_37_ao211 B
connect spare_37_ao211 B net6895
connect spare_37_ao211 Y eco_done_clear
disconnect _92972_ A
connect _92972_ A eco_done_clear

# NEW TILES WAIT
# ctx_fetch's dec_enable term (_68996_/B1 takes !dec_enable on net7819) becomes !(dec_enable & !waiting).
create_net eco_waiting_far
create_net eco_fetch_enable_n
disconnect spare_37_buf2 A
connect spare_37_buf2 A scan_qn_58376
connect spare_37_buf2 Y eco_waiting_far
disconnect spare_39_or21 A
connect spare_39_or21 A net7819
disconnect spare_39_or21 B
connect spare_39_or21 B eco_waiting_far
connect spare_39_or21 Y eco_fetch_enable_n
disconnect _68996_ B1
connect _68996_ B1 eco_fetch_enable_n

# IDCODE 0x21ADC001
# _47758_ is capture with IDCODE current: bit 28 is forced low and bit 29 high on it.
create_net eco_idcode28_n
create_net eco_idcode28_d
create_net eco_idcode29_d
disconnect spare_6_inv1 A
connect spare_6_inv1 A _13397_
connect spare_6_inv1 Y eco_idcode28_n
disconnect spare_6_nor21 A
connect spare_6_nor21 A _47758_
disconnect spare_6_nor21 B
connect spare_6_nor21 B eco_idcode28_n
connect spare_6_nor21 Y eco_idcode28_d
disconnect spare_6_or21 A
connect spare_6_or21 A _13396_
disconnect spare_6_or21 B
connect spare_6_or21 B _47758_
connect spare_6_or21 Y eco_idcode29_d
disconnect u_jtag_tap.dr_shift\[28\]_reg D
connect u_jtag_tap.dr_shift\[28\]_reg D eco_idcode28_d
disconnect u_jtag_tap.dr_shift\[29\]_reg D
connect u_jtag_tap.dr_shift\[29\]_reg D eco_idcode29_d

# ID 0x4C440002
# Bit 0 is cleared for address 0 (_29115_: address 0 to 2, _28176_: address bits 1:0 zero),
# and bit 1's address-1 gate takes !held_addr[1] (_05293_), so that it is set for address 0 too.
create_net eco_id_bit0_off
disconnect spare_5_ao211 A1
connect spare_5_ao211 A1 _29115_
disconnect spare_5_ao211 A2
connect spare_5_ao211 A2 _28176_
disconnect spare_5_ao211 B
connect spare_5_ao211 B _29113_
connect spare_5_ao211 Y eco_id_bit0_off
disconnect _69742_ C
connect _69742_ C eco_id_bit0_off
disconnect _69734_ D
connect _69734_ D _05293_
