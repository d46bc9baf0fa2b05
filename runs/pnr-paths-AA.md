# Worst path of each clock, run AA (release 1.4, commit 7a0cc80)

Made by `flow/path_cells.py build/full/report_s1.json ... report_s4.json` from run AA's reports; cell names lose their mapping suffixes, and a cell that spans two tiles appears twice.

| Seed | Clock | Delay (ns) | Routing (ns) | Cells between | Path, cell (x,y) by cell |
|---|---|---|---|---|---|
| 1 | rgmii_rxc[3] | 5.77 | 4.48 | 3 | lane[3].receive.mac.first_byte (102,32) -> lane[3].receive.mac.byte_valid (92,16) -> lane[3].receive.mac.byte_valid (92,15) -> lane[3].receive.mac.byte_valid (92,14) -> lane[3].receive.mac.fcs_checker.state (92,14) |
| 1 | rgmii_rxc[2] | 6.06 | 4.75 | 3 | lane[2].receive.mac.byte_data (114,29) -> lane[2].receive.mac.byte_valid (79,26) -> lane[2].receive.mac.byte_valid (79,28) -> lane[2].receive.mac.byte_valid (78,28) -> lane[2].receive.mac.fcs_checker.state (78,28) |
| 1 | rgmii_rxc[1] | 5.44 | 4.13 | 3 | lane[1].receive.mac.first_byte (24,31) -> lane[1].receive.mac.byte_valid (42,15) -> lane[1].receive.mac.byte_valid (41,15) -> lane[1].receive.mac.byte_valid (41,12) -> lane[1].receive.mac.fcs_checker.state (40,12) |
| 1 | rgmii_rxc[0] | 6.20 | 4.91 | 3 | lane[0].receive.mac.byte_data (45,53) -> lane[0].receive.mac.byte_valid (46,19) -> lane[0].receive.mac.byte_valid (46,18) -> lane[0].receive.mac.byte_valid (44,17) -> lane[0].receive.mac.fcs_checker.state (44,17) |
| 1 | mgmt_clk | 10.75 | 8.37 | 6 | management_block.flash_controller.length (50,60) -> management_block.flash_held (50,59) -> management_block.flash_held (50,56) -> management_block.flash_held (39,45) -> management_block.flash_controller.pending (62,69) -> management_block.flash_words.waiting (52,64) -> management_block.flash_controller.shift_out (55,59) -> management_block.flash_controller.shift_out (56,60) |
| 1 | tx_clk | 6.07 | 4.20 | 4 | lane[0].back_end.mac.count (23,86) -> lane[0].back_end.mac.at_last (24,87) -> lane[0].back_end.mac.at_last (27,87) -> lane[0].back_end.mac.at_last (26,87) -> lane[0].back_end.mac.padding (27,87) -> lane[0].back_end.mac.padding (26,86) |
| 1 | host_clock | 7.99 | 7.06 | 3 | reset_tree.host_lane[0].host_lane_copy.rst (57,51) -> host_interface.lane[0].bring_up (57,29) -> host_interface.lane[0].mac_crossing.ack_seen (57,38) -> host_interface.lane[0].mac_crossing.ack_seen (38,77) -> host_interface.lane[0].mac_crossing.held (61,74) |
| 1 | core_clk | 9.04 | 6.85 | 5 | lane[1].transmit.record_completion_queue.pop_data (8,45) -> lane[1].transmit.ledger_pop (47,45) -> lane[1].transmit.ledger_pop (47,37) -> lane[1].transmit.lost_next (47,65) -> lane[1].transmit.lost_next (47,68) -> lane[1].transmit.lost_next (48,68) -> lane[1].transmit.lost_any (47,68) |
| 2 | rgmii_rxc[3] | 5.77 | 3.55 | 4 | lane[3].receive.fifo.write_pointer (99,20) -> lane[3].receive.fifo.fill_pointer_next (97,20) -> lane[3].receive.fifo.write_enable (96,21) -> lane[3].receive.fifo.write_enable (97,21) -> lane[3].receive.fifo.word_room (102,21) -> lane[3].receive.fifo.word_room (101,21) |
| 2 | rgmii_rxc[2] | 5.82 | 4.52 | 3 | lane[2].receive.mac.byte_data (90,29) -> lane[2].receive.mac.byte_valid (86,16) -> lane[2].receive.mac.byte_valid (86,14) -> lane[2].receive.mac.byte_valid (86,13) -> lane[2].receive.mac.fcs_checker.state (86,13) |
| 2 | rgmii_rxc[1] | 6.32 | 5.10 | 2 | reset_tree.domain[1].rx_copy.rst (49,63) -> lane[1].receive.pins.error (6,25) -> lane[1].receive.mac.first_byte (6,25) -> lane[1].receive.mac.first_byte (10,21) |
| 2 | rgmii_rxc[0] | 5.58 | 4.29 | 3 | lane[0].receive.mac.byte_data (31,32) -> lane[0].receive.mac.byte_valid (34,17) -> lane[0].receive.mac.byte_valid (33,17) -> lane[0].receive.mac.byte_valid (37,17) -> lane[0].receive.mac.fcs_checker.state (37,17) |
| 2 | mgmt_clk | 8.68 | 6.03 | 7 | management_block.flash_controller.length (46,59) -> management_block.flash_held (46,60) -> management_block.flash_held (45,62) -> management_block.flash_held (44,62) -> management_block.flash_controller.pending (42,65) -> management_block.flash_words.waiting (49,56) -> management_block.flash_words.waiting (50,59) -> management_block.flash_controller.shift_out (48,56) -> management_block.flash_controller.shift_out (48,55) |
| 2 | tx_clk | 6.73 | 4.57 | 5 | lane[2].back_end.buffer.read_pointer (99,52) -> lane[2].back_end.buffer.lengths.0.1 (118,54) -> lane[2].back_end.mac.last_index (119,55) -> lane[2].back_end.mac.last_index (118,55) -> lane[2].back_end.mac.last_index (118,56) -> lane[2].back_end.mac.last_index (119,56) -> lane[2].back_end.mac.last_index (120,56) |
| 2 | host_clock | 8.08 | 7.32 | 2 | host_interface.parser.reg_write (77,17) -> host_interface.registers.mdio_side[0].command_hit (60,54) -> host_interface.registers.mdio_side[0].start (53,71) -> host_interface.registers.mdio_reading (75,36) |
| 2 | core_clk | 8.90 | 6.75 | 5 | lane[3].transmit.record_completion_queue.pop_data (96,57) -> lane[3].transmit.ledger_pop (87,69) -> lane[3].transmit.ledger_pop (87,59) -> lane[3].transmit.lost_next (85,85) -> lane[3].transmit.lost_next (88,85) -> lane[3].transmit.lost_next (89,85) -> lane[3].transmit.lost_any (90,85) |
| 3 | rgmii_rxc[3] | 5.98 | 4.67 | 4 | lane[3].receive.mac.first_byte (113,37) -> lane[3].receive.mac.byte_valid (94,7) -> lane[3].receive.mac.byte_valid (94,6) -> lane[3].receive.mac.byte_valid (94,7) -> lane[3].receive.mac.byte_valid (95,5) -> lane[3].receive.mac.fcs_checker.state (95,5) |
| 3 | rgmii_rxc[2] | 5.57 | 3.37 | 4 | lane[2].receive.fifo.fill_pointer (87,17) -> lane[2].receive.fifo.fill_pointer_next (85,14) -> lane[2].receive.mac.frame_end (85,13) -> lane[2].receive.mac.frame_end (86,13) -> lane[2].receive.fifo.word_room (89,18) -> lane[2].receive.fifo.word_room (87,17) |
| 3 | rgmii_rxc[1] | 5.77 | 3.93 | 4 | lane[1].receive.fifo.sync_read_pointer.second (36,19) -> lane[1].receive.fifo.read_pointer_rx (36,19) -> lane[1].receive.fifo.read_pointer_rx (37,19) -> lane[1].receive.fifo.read_pointer_rx (34,18) -> lane[1].receive.fifo.read_pointer_rx (33,18) -> lane[1].receive.fifo.read_pointer_rx (34,18) |
| 3 | rgmii_rxc[0] | 6.25 | 5.30 | 2 | reset_tree.domain[0].rx_copy.rst (55,40) -> reset_tree.domain[0].rx_copy.rst (9,25) -> lane[0].receive.fifo.fill_start (13,25) -> lane[0].receive.fifo.word_room (38,26) |
| 3 | mgmt_clk | 7.98 | 5.51 | 6 | management_block.flash_controller.length (50,55) -> management_block.flash_held (50,56) -> management_block.flash_held (50,57) -> management_block.flash_held (49,56) -> management_block.flash_controller.pending (48,53) -> management_block.flash_words.waiting (53,54) -> management_block.flash_controller.shift_out (52,51) -> management_block.flash_controller.shift_out (52,50) |
| 3 | tx_clk | 6.07 | 1.80 | 0 | lane[0].back_end.buffer.memory.0.3 (10,70) -> lane[0].back_end.buffer.read_data (33,65) |
| 3 | host_clock | 8.81 | 7.88 | 3 | host_interface.lane[2].bring_up (69,11) -> host_interface.lane[2].bring_up (73,29) -> host_interface.lane[2].mac_crossing.ack_seen (73,47) -> host_interface.lane[2].mac_crossing.ack_seen (85,78) -> host_interface.lane[2].mac_crossing.held (44,89) |
| 3 | core_clk | 9.04 | 6.06 | 10 | lane[0].back_end.segmenter.offset (9,45) -> lane[0].transmit.update_queue.slot_free (8,47) -> lane[0].transmit.update_queue.slot_free (9,47) -> lane[0].transmit.update_queue.slot_free (10,47) -> lane[0].transmit.update_queue.slot_free (11,47) -> lane[0].transmit.update_queue.slot_free (12,47) -> $nextpnr (12,47) -> lane[0].transmit.update_queue.slot_free (7,47) -> lane[0].back_end.segmenter.update_due (7,45) -> lane[0].transmit.update_queue.slot_free (8,48) -> lane[0].transmit.update_queue.load (6,47) -> lane[0].transmit.update_queue.block_memory.memory.0.2 (6,82) |
| 4 | rgmii_rxc[3] | 5.48 | 3.63 | 5 | lane[3].receive.fifo.length (102,21) -> lane[3].receive.mac.frame_end (104,21) -> lane[3].receive.mac.frame_end (103,23) -> lane[3].receive.fifo.write_data (103,23) -> lane[3].receive.fifo.write_data (104,23) -> lane[3].receive.fifo.write_data (86,23) -> lane[3].receive.fifo.memory.0.1 (84,22) |
| 4 | rgmii_rxc[2] | 6.19 | 4.71 | 2 | lane[2].receive.mac.first_byte (98,37) -> lane[2].receive.mac.byte_valid (91,5) -> lane[2].receive.mac.byte_valid (90,3) -> lane[2].receive.mac.fcs_checker.state (90,3) |
| 4 | rgmii_rxc[1] | 5.79 | 3.95 | 4 | lane[1].receive.fifo.sync_read_pointer.second (32,24) -> lane[1].receive.fifo.read_pointer_rx (32,24) -> lane[1].receive.fifo.read_pointer_rx (30,21) -> lane[1].receive.fifo.read_pointer_rx (29,21) -> lane[1].receive.fifo.read_pointer_rx (30,21) -> lane[1].receive.fifo.read_pointer_rx (31,21) |
| 4 | rgmii_rxc[0] | 5.37 | 3.54 | 2 | lane[0].receive.fifo.sync_read_pointer.second (47,26) -> lane[0].receive.fifo.read_pointer_rx (47,26) -> lane[0].receive.fifo.read_pointer_rx (48,28) -> lane[0].receive.fifo.read_pointer_rx (46,27) |
| 4 | mgmt_clk | 8.59 | 6.00 | 6 | management_block.flash_controller.length (66,53) -> management_block.flash_held (66,54) -> management_block.flash_held (64,53) -> management_block.flash_held (63,53) -> management_block.flash_controller.pending (61,60) -> management_block.flash_words.waiting (72,55) -> management_block.flash_controller.shift_out (70,50) -> management_block.flash_controller.shift_out (67,50) |
| 4 | tx_clk | 6.97 | 4.81 | 5 | lane[0].back_end.buffer.read_pointer (21,50) -> lane[0].back_end.buffer.lengths.0.1 (4,49) -> lane[0].back_end.mac.last_index (3,50) -> lane[0].back_end.mac.last_index (4,49) -> lane[0].back_end.mac.last_index (3,50) -> lane[0].back_end.mac.last_index (2,51) -> lane[0].back_end.mac.last_index (3,51) |
| 4 | host_clock | 7.94 | 7.00 | 3 | reset_tree.host_lane[1].host_lane_copy.rst (68,50) -> host_interface.lane[1].bring_up (53,35) -> host_interface.lane[1].mac_crossing.ack_seen (53,35) -> host_interface.lane[1].mac_crossing.ack_seen (43,77) -> host_interface.lane[1].mac_crossing.held (24,62) |
| 4 | core_clk | 9.20 | 7.05 | 4 | lane[3].transmit.lost_any (78,69) -> lane[3].transmit.ledger_pop (80,36) -> lane[3].transmit.ledger_pop (80,35) -> lane[3].transmit.lost_next (78,68) -> lane[3].transmit.lost_next (77,69) -> lane[3].transmit.lost_any (78,69) |
