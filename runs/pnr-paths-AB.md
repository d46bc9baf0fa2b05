# Worst path of each clock, run AB (commit 0877cb5)

Made by `flow/path_cells.py build/full/report_s1.json ... report_s4.json` from run AB's reports; cell names lose their mapping suffixes, and a cell that spans two tiles appears twice.

| Seed | Clock | Delay (ns) | Routing (ns) | Cells between | Path, cell (x,y) by cell |
|---|---|---|---|---|---|
| 1 | rgmii_rxc[3] | 6.18 | 4.71 | 5 | lane[3].receive.fifo.byte_index (83,18) -> lane[3].receive.fifo.assembled (88,21) -> lane[3].receive.fifo.in_frame (92,20) -> lane[3].receive.fifo.write_enable (92,20) -> lane[3].receive.fifo.write_enable (87,17) -> lane[3].receive.fifo.write_enable (87,15) -> lane[3].receive.fifo.fill_pointer (87,13) |
| 1 | rgmii_rxc[2] | 5.27 | 3.52 | 3 | lane[2].receive.fifo.finishing (110,27) -> lane[2].receive.fifo.discard (104,24) -> lane[2].receive.fifo.write_pointer_next (104,24) -> lane[2].receive.fifo.header_room (102,23) -> lane[2].receive.fifo.header_room (103,23) |
| 1 | rgmii_rxc[1] | 6.34 | 5.04 | 3 | lane[1].receive.mac.first_byte (33,49) -> lane[1].receive.mac.byte_valid (37,7) -> lane[1].receive.mac.byte_valid (38,7) -> lane[1].receive.mac.byte_valid (39,6) -> lane[1].receive.mac.fcs_checker.state (39,6) |
| 1 | rgmii_rxc[0] | 6.10 | 4.26 | 3 | lane[0].receive.fifo.sync_read_pointer.second (34,9) -> lane[0].receive.fifo.read_pointer_rx (34,9) -> lane[0].receive.fifo.read_pointer_rx (37,9) -> lane[0].receive.fifo.read_pointer_rx (34,7) -> lane[0].receive.fifo.read_pointer_rx (33,7) |
| 1 | mgmt_clk | 7.71 | 5.53 | 6 | management_block.flash_controller.byte_total (47,63) -> management_block.flash_controller.queue_lost (47,64) -> management_block.flash_controller.queue_lost (48,64) -> management_block.flash_controller.queue_lost (48,65) -> management_block.flash_controller.queue_lost (51,60) -> management_block.flash_words.ram.lutram.memory.0.2_DO (53,57) -> management_block.flash_controller.queue_lost (51,59) -> management_block.flash_controller.word (56,56) |
| 1 | tx_clk | 5.99 | 3.83 | 4 | lane[3].back_end.buffer.read_pointer (90,87) -> lane[3].back_end.buffer.lengths.0.2 (92,88) -> lane[3].back_end.mac.last_index (93,88) -> lane[3].back_end.mac.last_index (93,87) -> lane[3].back_end.mac.last_index (94,88) -> lane[3].back_end.mac.last_index (95,88) |
| 1 | host_clock | 7.58 | 6.27 | 5 | host_interface.upstream.winner (65,7) -> host_interface.done_slot (62,7) -> host_interface.lane[2].refused_mode (62,19) -> host_interface.upstream.winner_header (62,19) -> host_interface.registers.read_queue.0.15_DO_3 (67,33) -> host_interface.registers.read_queue.0.0_DO (63,38) -> host_interface.upstream.chosen_payload (63,37) |
| 1 | core_clk | 10.78 | 8.57 | 6 | lane[1].transmit.record_completion_queue.pop_data (23,44) -> lane[1].transmit.ledger_pop (45,60) -> lane[1].transmit.ledger_pop (45,32) -> lane[1].transmit.lost_next (48,66) -> lane[1].transmit.lost_next (48,67) -> lane[1].transmit.lost_next (48,68) -> lane[1].transmit.lost_any (48,67) -> lane[1].transmit.lost_any (48,66) |
| 2 | rgmii_rxc[3] | 5.64 | 3.49 | 4 | lane[3].receive.fifo.fill_pointer (80,20) -> lane[3].receive.fifo.fill_pointer_next (79,19) -> lane[3].receive.fifo.write_enable (78,18) -> lane[3].receive.fifo.write_enable (79,18) -> lane[3].receive.fifo.word_room (80,21) -> lane[3].receive.fifo.word_room (79,21) |
| 2 | rgmii_rxc[2] | 5.65 | 3.77 | 5 | lane[2].receive.fifo.length (119,21) -> lane[2].receive.mac.frame_end (116,21) -> lane[2].receive.mac.frame_end (113,24) -> lane[2].receive.fifo.write_data (113,24) -> lane[2].receive.fifo.write_data (114,24) -> lane[2].receive.fifo.write_data (111,24) -> lane[2].receive.fifo.memory.0.1 (111,22) |
| 2 | rgmii_rxc[1] | 5.55 | 4.08 | 4 | lane[1].receive.mac.first_byte (14,27) -> lane[1].receive.mac.byte_valid (25,19) -> lane[1].receive.mac.byte_valid (27,18) -> lane[1].receive.mac.byte_valid (27,17) -> lane[1].receive.mac.byte_valid (25,18) -> lane[1].receive.mac.fcs_checker.state (25,18) |
| 2 | rgmii_rxc[0] | 5.91 | 4.07 | 4 | lane[0].receive.fifo.sync_read_pointer.second (49,12) -> lane[0].receive.fifo.read_pointer_rx (49,12) -> lane[0].receive.fifo.read_pointer_rx (46,12) -> lane[0].receive.fifo.read_pointer_rx (50,12) -> lane[0].receive.fifo.read_pointer_rx (47,12) -> lane[0].receive.fifo.read_pointer_rx (46,12) |
| 2 | mgmt_clk | 7.54 | 5.33 | 5 | management_block.flash_controller.byte_total (50,71) -> management_block.flash_controller.queue_lost (50,73) -> management_block.flash_controller.queue_lost (51,71) -> management_block.flash_controller.queue_lost (51,67) -> management_block.flash_words.ram.lutram.memory.0.2_DO (50,59) -> management_block.flash_words.ram.lutram.memory.0.3_DO_3 (48,55) -> management_block.flash_controller.word (48,56) |
| 2 | tx_clk | 6.43 | 2.17 | 0 | lane[0].back_end.buffer.memory.0.1 (13,82) -> lane[0].back_end.buffer.read_data (36,93) |
| 2 | host_clock | 7.68 | 6.03 | 3 | host_interface.ecc_crossing.dst_data (52,93) -> host_interface.registers.counters_settled (75,55) -> host_interface.registers.counters_settled (71,52) -> host_interface.registers.counters_settled (66,52) -> host_interface.registers.irq_cause (66,52) |
| 2 | core_clk | 9.31 | 7.66 | 5 | host_interface.lane[2].staging.prefetch.hold_data[0] (90,28) -> lane[2].transmit.builder.stage_header (106,25) -> lane[2].transmit.builder.stage_header (105,24) -> lane[2].transmit.builder.stage_header (105,25) -> lane[2].transmit.builder.stage_header (110,27) -> lane[2].transmit.builder.burst_rest (106,16) -> lane[2].transmit.builder.burst_rest (106,15) |
| 3 | rgmii_rxc[3] | 5.50 | 3.66 | 3 | lane[3].receive.fifo.sync_read_pointer.second (89,14) -> lane[3].receive.fifo.read_pointer_rx (89,13) -> lane[3].receive.fifo.read_pointer_rx (88,13) -> lane[3].receive.fifo.read_pointer_rx (87,13) -> lane[3].receive.fifo.read_pointer_rx (87,14) |
| 3 | rgmii_rxc[2] | 5.45 | 3.61 | 2 | lane[2].receive.fifo.sync_read_pointer.second (96,16) -> lane[2].receive.fifo.read_pointer_rx (96,15) -> lane[2].receive.fifo.read_pointer_rx (98,16) -> lane[2].receive.fifo.read_pointer_rx (95,18) |
| 3 | rgmii_rxc[1] | 6.71 | 5.23 | 3 | lane[1].receive.mac.byte_data (7,26) -> lane[1].receive.mac.byte_valid (43,24) -> lane[1].receive.mac.byte_valid (42,23) -> lane[1].receive.mac.byte_valid (41,23) -> lane[1].receive.mac.fcs_checker.state (41,23) |
| 3 | rgmii_rxc[0] | 6.62 | 5.14 | 2 | lane[0].receive.mac.byte_data (15,50) -> lane[0].receive.mac.byte_valid (36,31) -> lane[0].receive.mac.byte_valid (38,31) -> lane[0].receive.mac.fcs_checker.state (38,31) |
| 3 | mgmt_clk | 8.18 | 6.60 | 3 | management_block.mdio_side[1].master.position (70,81) -> management_block.mdio_side[1].master.mdio_out (70,80) -> management_block.mdio_side[1].master.start_poll (70,83) -> management_block.mdio_side[1].master.frame_start (72,81) -> management_block.mdio_side[1].master.received (48,13) |
| 3 | tx_clk | 6.64 | 4.48 | 5 | lane[0].back_end.buffer.read_pointer (28,52) -> lane[0].back_end.buffer.lengths.0.2 (12,59) -> lane[0].back_end.mac.last_index (10,60) -> lane[0].back_end.mac.last_index (10,59) -> lane[0].back_end.mac.last_index (11,59) -> lane[0].back_end.mac.last_index (11,60) -> lane[0].back_end.mac.last_index (12,60) |
| 3 | host_clock | 7.57 | 6.34 | 3 | host_interface.parser.reg_write (61,17) -> host_interface.registers.target_flash_command (61,49) -> host_interface.registers.flash_start (54,57) -> host_interface.registers.flash_invalid (24,61) -> host_interface.registers.flash_invalid (24,88) |
| 3 | core_clk | 8.68 | 7.01 | 5 | lane[1].transmit.sequencer.check_flags (47,77) -> lane[1].transmit.sequencer.check_hits (47,72) -> lane[1].transmit.sequencer.check_hits (45,72) -> lane[1].transmit.sequencer.check_hits (45,75) -> lane[1].transmit.sequencer.limit_loaded (41,75) -> lane[1].transmit.sequencer.limit_loaded (33,73) -> lane[1].transmit.sequencer.limit_room (32,63) |
| 4 | rgmii_rxc[3] | 5.76 | 4.29 | 5 | lane[3].receive.fifo.byte_index (114,23) -> lane[3].receive.fifo.assembled (114,23) -> lane[3].receive.fifo.assembled (113,21) -> lane[3].receive.fifo.in_frame (113,21) -> lane[3].receive.fifo.write_enable (113,21) -> lane[3].receive.fifo.write_enable (97,13) -> lane[3].receive.fifo.fill_pointer (98,15) |
| 4 | rgmii_rxc[2] | 5.49 | 4.20 | 4 | lane[2].receive.mac.byte_data (74,21) -> lane[2].receive.mac.byte_valid (85,18) -> lane[2].receive.mac.byte_valid (84,17) -> lane[2].receive.mac.byte_valid (83,16) -> lane[2].receive.mac.byte_valid (82,15) -> lane[2].receive.mac.fcs_checker.state (82,15) |
| 4 | rgmii_rxc[1] | 6.00 | 4.52 | 3 | lane[1].receive.mac.first_byte (18,25) -> lane[1].receive.mac.byte_valid (33,18) -> lane[1].receive.mac.byte_valid (33,15) -> lane[1].receive.mac.byte_valid (32,16) -> lane[1].receive.mac.fcs_checker.state (32,16) |
| 4 | rgmii_rxc[0] | 5.80 | 4.51 | 4 | lane[0].receive.mac.first_byte (14,29) -> lane[0].receive.mac.byte_valid (45,18) -> lane[0].receive.mac.byte_valid (45,19) -> lane[0].receive.mac.byte_valid (44,20) -> lane[0].receive.mac.byte_valid (43,20) -> lane[0].receive.mac.fcs_checker.state (43,20) |
| 4 | mgmt_clk | 7.40 | 5.06 | 7 | management_block.flash_controller.opcode (47,54) -> management_block.flash_controller.invalid (48,54) -> management_block.flash_words.ram.lutram.memory.0.30_DO (47,54) -> management_block.flash_words.ram.lutram.memory.0.30_DO (46,53) -> management_block.flash_words.ram.lutram.memory.0.30_DO (47,53) -> $nextpnr (47,53) -> management_block.flash_words.ram.lutram.memory.0.30_DO (61,61) -> management_block.flash_controller.filled (50,60) -> management_block.flash_controller.filled (50,59) |
| 4 | tx_clk | 6.05 | 1.79 | 0 | lane[0].back_end.buffer.memory.0.0 (10,70) -> lane[0].back_end.buffer.read_data (26,56) |
| 4 | host_clock | 7.46 | 5.98 | 3 | host_interface.ecc_crossing.dst_data (89,73) -> host_interface.registers.counters_settled (76,54) -> host_interface.registers.counters_settled (75,53) -> host_interface.registers.counters_settled (68,52) -> host_interface.registers.irq_cause (68,52) |
| 4 | core_clk | 8.98 | 6.91 | 6 | lane[1].transmit.packer.fill (9,63) -> lane[1].transmit.packer.gather_open (9,64) -> lane[1].transmit.packer.gather_open (9,67) -> lane[1].transmit.packer.in_offset (12,67) -> lane[1].transmit.packer.in_offset (15,67) -> lane[1].transmit.packer.in_offset (17,83) -> lane[1].transmit.packer.place_bytes (18,86) -> lane[1].transmit.packer.place_bytes (18,89) |
