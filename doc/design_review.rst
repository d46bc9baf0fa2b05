Design review
=============

The plan was reviewed against the product requirements before design work
began, by working concrete cases through it (DR-01 to DR-12). A second
review of the plan added DR-13 to DR-18, and the writing of the
specification, the protocol models and the tests added the rest. Each row gives the
failing case, its severity, the fix now in the specification or the reason
for none, and the tests and runs that cover it with their state. A case
named there is in ``tests/cases/`` and passes, or is a listed miss of
``tests/cases/known_misses.tsv``, at RTL commit d523221 for DR-01 to DR-45
and at e739dc8 for the rows up to DR-62, which the review of the 802.1Q and
DSCP change (DR-46 to DR-50) and the faults left open at release 1.0 added.
DR-63 to DR-94 come from the review of the reset tree and clock margins
(DR-85 to DR-88 and the allowance row DR-63), the checks that replaced
release 1.1's argued bounds and untested cases, and the faults found on the
way, and their cases pass at the release 1.2 commit. DR-95 to DR-99 are the
five serious faults that the review of the control records and key update
found in its plan, DR-100 to DR-105 the faults that writing their
specification found, and DR-106 to DR-111 those that the protocol model, the
unit timing runs and the register cases found while they were built.
DR-112 to DR-121 are the faults of release 1.3 seen at the pins and the
time-out that their fixes moved, and their cases pass at b859f5c (run S);
DR-122 is the fill that their fixes added, and DR-123 and DR-124 are two
faults of those fixes seen at the pins, whose cases pass at 7b32df8. DR-125 is
the core-clock path that the layout of those fixes missed, and DR-126 the
host-clock paths that fell short of the target or its allowance in that
layout. A message or
pipeline model run is one of ``formal/murphi/run.sh``, with its result in
``runs/murphi-models.md``, and other runs are records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - An SoC reset with the staging write pointer at 1,620 and the read
       pointer at 1,500 clears the host side alone. The gray pointer jumps to
       zero and the core sees 2,596 entries of stale plaintext. A port drop
       that reaches the core 2 to 3 cycles before the host side refuses lets
       beats into a queue in reset and leaks credits.
     - serious
     - Crossing FIFOs reset as a unit by handshake. The host side refuses
       from the next burst header before the port reset. Credits restart at
       zero with an update.
     - ``smoke_reset_host``, ``smoke_reset_host_mid_burst``,
       ``smoke_reset_core``, ``smoke_reset_tx`` to ``smoke_reset_tx_3``,
       ``smoke_reset_rx`` to ``smoke_reset_rx_3``, ``smoke_drop_first``,
       ``smoke_link_loss_first`` and ``smoke_clock_loss_first`` (pass at
       f72dee2, each with a transfer in the first cycle after the reset or
       the port's return). ``smoke_drop_mid_burst``,
       ``smoke_clock_loss_mid_burst`` and ``smoke_reset_mgmt`` (pass at
       f72dee2, no transfer placed). ``smoke_reset_mgmt_first`` (a listed
       miss at f72dee2, where the MDIO frame placed after the reset started
       while the PHY was still clocking the cut poll; passes since the master
       keeps MDIO idle for a frame after a reset)
   * - DR-02
     - A key written while connection 5 has queued descriptors, then an open
       at sequence 0, encrypts two plaintexts under (K2, 5). A retransmit of a
       record sent under K1, posted after a re-key, reuses a nonce under K2.
     - serious
     - Configuration only while closed. OPEN and CLOSE are in-order
       descriptors, OPEN increments the key generation, and a retransmit of
       another generation is refused.
     - Message model runs ``connection_one_port`` and
       ``connection_two_ports`` (pass) and ``config_unlocked`` (fails as
       intended). ``smoke_config_refused``, ``smoke_retransmit`` (stale
       generation) and ``smoke_reopen_busy`` (re-key) pass
   * - DR-03
     - A correction of word 7 found at cycle t lands at t+3 and overwrites a
       host write granted at t+1. On words 8 or 9 that brings back an old
       sequence number and reuses a nonce.
     - serious
     - Reads correct on the fly. Only the scrubber writes a correction, as a
       read-correct-write that grants nothing else until its write.
     - Pipeline model run ``ctx_pipeline`` (pass) and ``scrub_unlocked``
       (fails as expected). ``smoke_ecc`` and ``cx_scrub_race`` pass
   * - DR-04
     - 512 CapsuleResp descriptors of 28 bytes fill the descriptor queue below
       the maximum record with no flush. Nothing commits and the port stops.
     - serious
     - A record also commits at N = 32 contributing descriptors, below the
       queue depth of 128. Descriptors never wait for data credit.
     - Message model run ``connection_one_port`` (no deadlock) and
       ``commit_count_above_depth`` (deadlocks as expected).
       ``smoke_n_descriptors`` and ``smoke_n_descriptors_full_fifo`` pass
   * - DR-05
     - A descriptor says 4,096 bytes and its burst carries 4,000, after the
       record committed and two segments left. The builder reads the next
       connection's plaintext or waits forever.
     - serious
     - The builder never reads past a burst. The record is abandoned as in
       DR-15, the connection fails with its own code, the burst is skipped by
       its header and the port goes on.
     - ``smoke_burst_mismatch`` and ``cx_mismatch_mid_run`` pass
   * - DR-06
     - An ack update written over the register bus during a 128 KB run lands
       in segment 37 or 38 depending on arbitration and crossing latency, so
       one posting order gives two wire streams.
     - serious
     - ACK descriptors, in order, that do not end a run, applied by the wire
       offset rule of DR-19. The port owns word 7.
     - ``smoke_acks`` and ``full_acks_in_128k_run`` (300 ACKs spread over
       a 128 KB run) pass
   * - DR-07
     - A 4 KB read ends in a flushed CapsuleResp, but the last segment waits
       for a run end that never comes.
     - serious
     - A flush ends the run and closes the last segment. The next run of the
       connection reads its context after the previous run's write-backs, in
       the same in-order channel.
     - ``smoke_single_read_flush`` and ``cx_back_to_back_runs`` pass.
       Pipeline model run ``ctx_pipeline`` (pass) and
       ``reads_overtake_writes`` (fails as expected)
   * - DR-08
     - Register writes for a reused slot wait behind 48 context writes from
       other ports while the open descriptor reaches the store in 8 cycles.
       Record 0 of the new connection uses the old key and IV.
     - serious
     - The host front end stamps each descriptor with the count of accepted
       configuration writes, and the port waits for the store to finish that
       many before it reads a run's context.
     - Message model run ``connection_one_port`` (pass).
       ``smoke_reopen_busy`` passes
   * - DR-09
     - One lost segment makes the host repost a 16,385-byte record. Full
       re-encryption takes 115 us for 12 us of wire time.
     - moderate
     - A range that ends before the tag starts CTR at its first block, stops
       after its last block and skips GHASH. The builder drops the plaintext
       outside those blocks a staging beat per cycle. A range that reaches
       the tag is encrypted in full.
     - ``smoke_retransmit`` (first byte, mid-record, last data byte, tag
       only), ``smoke_retransmit_windows``, ``smoke_retransmit_mid_16376`` and
       ``full_retransmit_mix`` pass; cipher cycles in
       ``runs/retransmit-ctr-skip.md``. ``smoke_retransmit_mid_16k`` passes
       from commit bfa3057 on (DR-33)
   * - DR-10
     - The address fields need 144 bits, and 166 with the 802.1Q tag and
       DSCP, in two words of 128.
     - serious
     - Eleven words per connection in 44 EBRs, with the bit table in the
       interface document. This moves the context store from the
       requirements' estimate of 40 RAMs to 44.
     - ``runs/ooc-ctx-store.md`` (44 DP16KD). The model and the
       receiver decode the interface's bit table separately, and every
       passing case checks both against the RTL
   * - DR-11
     - One port is about 11,000 LUTs, so two per lower quadrant need 22,000
       of about 21,000.
     - serious
     - Each side runs top to bottom, with the cipher rounds and staging
       above and packer, GHASH, segmenter and MAC below.
     - ``doc/floorplan.rst``, ``runs/pnr-full.md`` run D and
       ``runs/pnr-full.md``
   * - DR-12
     - A context read through EBRs without output registers, a 10:1 word
       select, syndrome and correction takes 10.8 ns against 10.67 ns.
     - moderate
     - EBR output registers on, and one register stage each for word select,
       ECC decode and correction.
     - ``runs/ooc-ctx-store.md`` (162.44 to 176.99 MHz on three seeds)
       and ``runs/pnr-full.md`` run D
   * - DR-13
     - After a link flap, connection A is in the port-down state. Only CLOSE
       and OPEN clear it, OPEN changes the key generation, so the lost
       records can't be retransmitted. Opening at the next sequence number
       with new data reuses a nonce.
     - serious
     - RESUME takes a port-down connection back to open with its sequence
       number, snd_nxt and key generation kept. Every committed record gets
       a completion, abandoned ones included.
     - ``smoke_drop_mid_record``, ``smoke_drop_mid_burst`` (listed
       misses until the port drop was built, pass since)
   * - DR-14
     - An SoC reset after 200 of 512 beats of A's burst leaves a burst marked
       4,096 bytes holding 1,600 in the staging FIFO. The host's next burst
       after the restart, for B, fills it, and B's data goes to A's peer
       under A's key.
     - serious
     - An SoC reset drops all four ports with the two-sided handshake,
       flushing every queue, before credits are sent and bursts accepted.
     - ``smoke_reset_host_mid_burst`` (a listed miss until the port
       drop was built, passes since)
   * - DR-15
     - With data digests off, a C2HData burst 8 bytes short is filled with
       zeros and closed with a valid tag. The initiator accepts the read
       with 8 wrong bytes.
     - serious
     - No valid tag is ever sent for data the host did not supply. The
       run's wire stream is cut where the failing descriptor's bytes begin,
       the open segment is dropped and the connection fails.
     - ``smoke_burst_short_nodigest`` passes
   * - DR-16
     - Gray pointers bounded only by the destination period (10.67 ns) can
       skew by more than the host clock's 8 ns period. A core edge then
       samples 010, which reads as 3 with two words written.
     - serious
     - Each gray-coded bus is bounded by the smaller of the two periods, and
       the skew between its bits by the source period. The routed crossing
       report checks both pointer directions.
     - Crossing report of ``runs/pnr-full.md`` run D: gray buses within
       their bounds, four port-up synchronizers fail. Their fix (16d672b)
       has not been placed and routed
   * - DR-17
     - The store refuses a configuration write to an open connection but
       does not count it. Every later descriptor waits for a count the
       store never reaches, and all four ports stop.
     - serious
     - The store counts every finished configuration write, refused ones
       included, and the front end and store counts reset together.
     - Message model run ``connection_one_port`` (pass).
       ``smoke_config_refused`` passes
   * - DR-18
     - The update image is half written when power fails. A reboot through
       PROGRAMN loads the bad update, and nothing in flash points back to the
       golden image, so the board stays dead.
     - serious
     - The flash image carries a jump to the golden image at the device's
       fallback location in the last sector, written with the golden image
       and write-protected with it. The flash controller refuses writes there.
     - ``flow/check_flash_image.py`` in ``make flash-image`` and its
       tests, and ``smoke_flash_golden_refused``. The device's fallback
       itself has not been run, because it needs a board.
   * - DR-19
     - The plan applies an ACK to the first segment the connection opens
       after it. When segments are opened as data arrives, that depends on
       how far the cipher has got, so one order still gives two streams.
     - moderate
     - The ACK applies to segments whose payload starts at or after the wire
       offset just past the data bytes taken before it, which depends on
       descriptors alone.
     - ``smoke_acks`` passes, and so does the acknowledgment-offset test
       in ``model/tests/test_model_port.py``
   * - DR-20
     - RESUME after an abandoned run needs the PDU state at the end of the
       last committed record, but the running data digest there covers data
       the image never read.
     - moderate
     - RESUME carries the PDU state (CRC register and data bytes left) from
       the host, which holds the data.
     - ``smoke_drop_mid_record`` (a listed miss until the port drop was
       built, passes since)
   * - DR-21
     - A record completion is issued at commit and a descriptor completion
       when its data is done, so their order depends on timing.
     - moderate
     - The interface declares that order free and keeps each kind in order.
     - The comparison of every case, which matches completions per
       kind. Every passing case covers it
   * - DR-22
     - A configuration write posted after an OPEN for the same connection is
       applied or refused depending on timing, and the plan completes only
       refused writes, so the host can't tell.
     - moderate
     - Every configuration write gets a completion with its outcome.
     - ``cx_key_write_racing_open`` passes under either outcome (54
       writes applied, 17 refused), and ``model/tests/test_model_race.py``
       fails a refused completion over a record under the new key.
       ``smoke_config_refused`` passes
   * - DR-23
     - A parity error in a header beat corrupts the length that frames every
       later burst, so the image would lose burst boundaries for good.
     - moderate
     - A parity error is fatal for the bus interface until the SoC reset.
       One that the host sees on an image beat is fatal too, and the host
       resets the bus.
     - ``smoke_parity_errors`` passes: a bad host beat drops
       ``hb_ready`` and raises ``hb_irq`` within 64 cycles, and a bad image
       beat is dropped by the host, which resets the bus
   * - DR-24
     - With the S-boxes in logic as planned, the whole image synthesizes to
       80,322 TRELLIS_COMB of 83,640 (96 %), which leaves the placer no room
       to close 93.75 MHz. The sixteen table S-boxes of one engine take
       2,259 LUT4 and 1,820 wide-function muxes.
     - serious
     - Each engine reads its S-boxes from eight dual-read DP16KD ROMs whose
       address register is the half-round stage register, so the cipher
       keeps ten cycles per block. The image drops to 70,718 TRELLIS_COMB
       (84 %) for 32 more EBR (180 of 208).
     - ``runs/ooc-aes-gcm.md`` run 6, the ``aes_gcm`` unit test
       (``make units``, passes) and ``runs/pnr-full.md`` run D
   * - DR-25
     - A run that posts a START without flush, then 24 ACKs of its own
       connection each followed by a 16-byte CONT, with a 400-byte maximum
       record: every ACK queues an update for the segmenter, which takes one
       only when it opens a segment at or past its offset. No segment opens
       until the first record commits, which needs descriptors behind the
       blocked ACK, so the port stops.
     - serious
     - ACKs with no data between them are merged, since they share an
       offset, and updates have their own queue of 64. At most one update
       per data descriptor belongs to the open record, which commits by
       N = 32, so the queue can't fill with updates that wait for it.
     - ``smoke_reopen_busy`` passes
   * - DR-26
     - The port waits for the configuration stamp only at a run's first
       descriptor. An OPEN overtakes a key write, the write is then refused,
       and the new generation runs on the old key (message model).
     - serious
     - Every descriptor waits for its stamp. The RTL loads context, and so
       waits, for every descriptor.
     - Message model run ``stamp_on_runs_only`` (fails as expected).
       ``cx_key_before_open`` passes
   * - DR-27
     - A port reset clears the port's context channel with a write-back in
       it. The sequence number is not advanced, and a later record reuses
       it with another plaintext (message model, 1,443,382 states).
     - serious
     - The drop drains the channel and writes pending failures before the
       reset (specification, Resets and port drop). Built as specified.
     - Message model runs ``reset_clears_channel`` and
       ``reset_clears_channel_nonce`` (fail as expected).
       ``cx_drop_after_commit``, ``cx_drop_after_commit_delays`` and
       ``cx_drop_at_tag_delays`` pass
   * - DR-28
     - ACKs do not count toward N. One data descriptor without flush and a
       queue of ACKs behind it never commit and stop the port (message
       model). In the RTL, whose sequencer takes ACKs at once, the same
       case holds ACK completions until the run ends, so after 128 of them
       the completion queue is full and the port stops too.
     - moderate
     - ACK completions are never held. An ACK taken while the completion of
       the run's latest data descriptor waits for the run's end completes
       ahead of it (specification, Completions). ACKs still do not count
       toward N, because the sequencer takes them at once and the queue
       drains. The message model fixed it by counting ACKs toward N, which
       the RTL does not do.
     - Message model run ``ack_outside_commit`` (deadlocks as expected),
       model unit test, ``cx_acks_fill_queue``, ``full_acks_in_128k_run``
       and ``full_acks_300_between_two_descriptors``
   * - DR-29
     - The builder writes the failed state itself after a burst mismatch,
       and the next write-back of the sequencer sets the connection open
       again (message model).
     - serious
     - Only the sequencer writes word 9. It learns of the mismatch from the
       builder and fails the connection when the run ends.
     - Message model run ``builder_writes_failure`` (fails as
       intended). ``smoke_burst_mismatch`` and ``cx_mismatch_mid_run``
       pass
   * - DR-30
     - The host side reopens a dropped port's gate when the reset ends, and
       a stale burst pairs with another connection's descriptor (message
       model).
     - serious
     - The gate stays closed until the host's port-up command.
     - Message model run ``gate_opens_at_release`` (fails as expected).
       ``cx_stale_burst_after_drop`` (a listed miss until the port drop
       was built, passes since)
   * - DR-31
     - A descriptor posted on the wrong port fails its connection, so that
       connection's words get a second writer (message model).
     - serious
     - WRONG_PORT changes no context, as the interface's error table says.
     - Message model run ``wrong_port_fails`` (fails as expected).
       ``cx_wrong_port_descriptor`` passes
   * - DR-32
     - A context read reply arrives after its port's reset and is taken as
       the answer to a later read (pipeline model).
     - serious
     - The port's reset is held until its reads are back. Built as
       specified.
     - Pipeline model run ``reset_ignores_replies`` (fails as expected).
       ``cx_drop_with_read_in_flight`` passes
   * - DR-33
     - A 128 KB read loses one segment of a record that holds the maximum
       of 16,384 content bytes. The RETX burst of that record is 2,048
       payload beats and a header beat, 2,049 in all, but the host may have
       at most 2,048 staging beats outstanding. The host can never send it,
       and the port waits for the burst forever.
     - serious
     - Every staging beat passes a register in front of the RAM that keeps it
       while the RAM is full, and the host limit is 2,049 beats. Credits
       count beats that have left the RAM, so the RAM and the register can't
       both be full when a beat arrives.
     - ``smoke_retransmit_mid_16k`` and ``smoke_retransmit_mid_16376``
       pass at commit bfa3057. The testbench's staging check fires on a beat that meets a
       full RAM and a full register (plant ``staging_overrun``), and plant
       ``staging_full`` fills both exactly and passes
   * - DR-34
     - A host that stops granting the bus after a link loss on port 2 never
       takes the port's PORT_DOWN completions. The drain never ends, so the
       port is never reset and never comes back, and the lost link's reset
       is held off for good.
     - serious
     - The drain has a time-out of 2^22 core cycles (44.74 ms), twice the
       longest drain of a host at the interface's grant limit. The port's
       context channel stops, and the reset follows 64 cycles after it is
       empty. The completions still owed are lost, the host learns of it
       from ``DRAIN_TIMEOUTS`` and ``IRQ_CAUSE``, and it treats the port's
       outstanding descriptors and their connections as failed.
     - Unit test ``resets`` passes at f8d1684 (time-out at 2^8, a drain
       just inside it, the channel stop). With the channel condition
       removed from the sequencer it fails. ``smoke_drain_timeout`` is
       written with the top-level cases and was not run here
   * - DR-35
     - An SoC reset clears the request toggle of ``inject_crossing`` while
       the last injection's toggle is high. The core sees the toggle change
       and applies that injection a second time, which flips the same two
       bits back.
     - moderate
     - The toggles of ``handshake_sync`` are cleared only by the power reset
       of each side, so a reset of one side never moves the handshake. The
       injection crossing waits for the store's own reset, and
       ``ECC_INJECTED`` counts every injection that reaches the store.
     - Unit test ``crossings`` passes at f8d1684 on four seeds and fails on
       the cells of ffc1251 (9,049 toggle words taken, 7,857 delivered).
       Plant ``handshake_twice``. ``smoke_handshake_inject``,
       ``smoke_handshake_ecc``, ``smoke_handshake_frames`` and
       ``smoke_handshake_mac`` are written with the top-level cases and were
       not run here
   * - DR-36
     - A management reset in the few cycles after the MDIO master took a
       write, while the host side still holds its request, clears the
       acknowledgment and the request synchronizer. After the release the
       management side sees the request again and sends the write a second
       time. An SoC reset during a read clears busy, and the host's next
       read gets the old read's result and data.
     - moderate
     - ``four_phase_sync`` clears its handshake only on the power resets,
       takes a command only when the unit behind it is idle and never
       acknowledges in reset. MDIO and flash commands carry a 2-bit tag
       that their result returns, and the register file accepts only the
       result of its last launch.
     - Unit test ``crossings`` as above (5,306 four-phase words taken and
       4,001 delivered on the old cell). Plants ``four_phase``,
       ``four_phase_deliver`` and ``four_phase_twice``.
       ``smoke_handshake_mdio`` and ``smoke_handshake_flash`` are written
       with the top-level cases and were not run here
   * - DR-37
     - A handshake word shown to the destination in the cycle in which the
       destination's reset begins is acknowledged, but the unit behind it
       takes its reset branch at that edge and never sees the word (414
       words in the first run of the unit test ``crossings``).
     - moderate
     - A word counts as taken only at the edge that ends its valid cycle
       with the destination out of reset, and is shown again after the
       release otherwise.
     - Unit test ``crossings`` passes at f8d1684
   * - DR-38
     - A command written in the first cycle after a management reset meets
       busy still set by the command that the reset cut, because the
       no-answer result leaves only after the release, and the write is
       refused without a trace (``smoke_reset_mgmt_first`` with the result
       register before its fix, not committed).
     - moderate
     - The no-answer result is loaded while the management reset is held
       and leaves at once, so busy has cleared before the release. The
       flash controller's aborted result leaves the same way from 2959258.
     - ``smoke_reset_mgmt_first`` passes at c237dbc, f8d1684 and 2959258
   * - DR-39
     - A management reset in a high phase of MDC ends that phase after 20 to
       100 ns, below the 160 ns minimum of IEEE 802.3 clause 22, because
       the MDIO master cleared its MDC register in the reset. The existing
       management reset cases passed only because their resets fell in a
       low phase.
     - moderate
     - MDC is left out of the reset and its phase counter stops at zero in
       reset, so a high phase lasts at least a whole bit cell and a low one
       at least half.
     - ``smoke_mgmt_reset_mdc_phases`` and ``smoke_reset_mgmt_mdc_high``
       pass at 2b828da and later
   * - DR-40
     - A descriptor or burst header sent in the bus cycle right after a
       CONTROL write with a drop bit passes the port's gate, because the
       register file's dropping level rises a cycle after the write. An OPEN
       sent there was carried out in a testbench copy.
     - moderate
     - The parser shuts the gate from the write's drop bits itself, for the
       cycle before the dropping level takes over.
     - ``smoke_drop_gate_descriptor`` and ``smoke_drop_gate_burst`` pass,
       and fail on the parser before fbc43e8 (``runs/gate-header-cases.md``)
   * - DR-41
     - Program words queued for the flash and then a management reset: the
       reset empties the word queue, but the host side keeps its count, so
       the next command waits in the controller for words that never come
       and ``FLASH_STATUS`` stays busy until an SoC reset.
     - moderate
     - The count follows the word queue's write side and returns to zero
       while the queue is reset. A command started in the few host cycles
       before that is a known issue.
     - ``smoke_flash_words_mgmt_reset`` passes (its expectation now the
       specified one: the words are lost and the next command runs)
   * - DR-42
     - An MDIO write cut by a management reset leaves ``MDIO_STATUS``
       unchanged, because the register file took the no-answer result only
       for a read, so the host cannot see that the write was lost.
     - minor
     - Every result sets or clears the no-answer bit, and a cut write also
       loads data 0xFFFF.
     - ``smoke_handshake_mdio_write_cut`` passes
   * - DR-43
     - Every DELAYG in SCLK_CENTERED mode reached the bitstream with zero
       taps, so the receive inputs had none of the delay their budget
       assumes. read_slang gives each blackbox parameter a value, and
       nextpnr-ecp5 takes an explicit DEL_VALUE over the mode's tap count.
     - serious
     - The synthesis script removes DEL_VALUE from every DELAYG whose mode
       is not USER_DEFINED.
     - ``flow/tests/test_input_delay.py`` reads 39 taps after the fix and 0
       without it (``runs/input-delay.md``)
   * - DR-44
     - With its reset taken out for DR-39, the MDC register came up high
       in the synthesized netlist, and the PHY model saw MDC rise 72 ns
       after MDIO changed, before any frame.
     - minor
     - The register starts low from the bitstream (an initial value, which
       synthesis turns into the flip-flop's REGSET).
     - ``make gate-smoke`` failed at 2e43fcf and passes at 675724f and
       e2820f2 (``runs/release-checks.md``)
   * - DR-45
     - The context store's round-robin choice and the select of the granted
       request's connection and word ran in one cycle, from the last grant
       through the choice, the port channel's ready and the issue mux: 10.96
       to 12.50 ns against the core clock's 10.67 ns on all four seeds of
       run J, the longest core-clock path once the PDU builder's compare was
       registered.
     - moderate
     - The choice is made a cycle ahead from registered requests; the
       requester granted in a cycle is left out of the next choice, so one
       requester is served at most every other cycle and different ones back
       to back (specification, Context store).
     - the full set keeps every port at 100.00 % of line rate and the smoke
       set passes but for the listed miss ``smoke_handshake_frames``, whose
       tx reset now lands between two words; the store pipeline model with
       the new arbiter passes with bounds of 6 and 16 cycles
       (``runs/murphi-models.md``); run K meets the core clock on all four
       seeds (100.13 to 114.06 MHz, ``runs/pnr-full.md``)
   * - DR-46
     - 802.1Q and DSCP change: a connection opened with ECN 2 in its
       context would send ECT. A CE mark makes the peer set ECE until a
       data segment carries CWR, which the segmenter never sets, so the
       host's window is cut every round trip, and retransmits would carry
       ECT, which RFC 3168 forbids.
     - serious
     - ECN stays reserved and ignored; every segment leaves Not-ECT.
     - ``tag_ecn_ignored``
   * - DR-47
     - 802.1Q and DSCP change: with a pad-to-64 rule for tagged frames, a
       tagged 1-byte segment is committed at 59 bytes, the MAC pads to 60
       while the rule expects 64, and committing 64 would send 4 stale
       bytes of the slot.
     - moderate
     - Every frame keeps the 60-byte padding rule, which IEEE 802.3 allows
       behind a tag (42 bytes of client data).
     - ``tag_short_segments`` (1 to 6 payload bytes, first transmissions
       and retransmit ranges)
   * - DR-48
     - 802.1Q and DSCP change: a write of VID 0xFFF racing an OPEN lands
       after the OPEN read word 4. The OPEN passes on the old VID, later
       runs send VID 0xFFF, and the model, told the write was applied first,
       expects the OPEN refused. MSS and record length have the same window.
     - serious
     - The configuration checks run at OPEN and again on the words loaded
       at every run start, after the ECC check; the model places an applied
       racing write before or after the OPEN's read from the OPEN's status.
     - ``tag_vlan_write_racing_open``, ``tag_mss_write_racing_open``
   * - DR-49
     - 802.1Q and DSCP change: with the RAW limit raised to 1,518 bytes, an
       untagged raw frame of 1,518 bytes leaves as a 1,522-byte untagged
       frame, 4 bytes over the IEEE 802.3 limit.
     - moderate
     - A raw frame longer than 1,514 bytes must carry TPID 0x8100 at bytes
       12 and 13, or it fails with RAW_UNTAGGED and never reaches the wire.
     - ``tag_raw_frames``
   * - DR-50
     - 802.1Q and DSCP change: connections on VID 10 and VID 20 of one port
       with the same 4-tuple, interleaved. A receiver keyed by 4-tuple takes
       them for successive incarnations of one connection and fails a
       correct image.
     - moderate (test)
     - The receiver keys its streams by port, VLAN (or none) and 4-tuple.
     - ``tag_same_tuple_vlans``; ``receiver/tests/test_receiver_tags.py``
       fails the correct stream with the 4-tuple key patched back in
   * - DR-51
     - The tx and core resets of the handshake cases reach their port through
       a drop about 1.1 to 1.84 us after they are asked for, so they could
       not be aimed at a named stage: since DR-45 port 0's tx reset in
       ``smoke_handshake_frames`` landed between two words and the case no
       longer tested what it names, and other cases hit their window only
       with the timing of the day.
     - moderate (test)
     - The testbench measures the drop-to-reset delay, records the
       handshake's repeating stage pattern and drops again from a core edge
       whose delay ends inside the named stage; every such case fails when
       its reset is not seen in the named stage or window
       (``doc/testbench.rst``).
     - ``smoke_handshake_frames``, ``smoke_handshake_ecc``,
       ``smoke_handshake_inject``, ``smoke_mgmt_reset_mdc_phases`` and
       ``cx_drop_at_tag_delays`` pass at e739dc8; ``smoke_handshake_mac``
       was a listed miss there (its stage 2 aim failed, DR-61) and passes
       from 6e3ab89 on; plants
       ``aim_wrong_stage``, ``aim_wrong_stage_core`` and ``reset_unheld``
       are caught (``runs/aimed-resets.md``)
   * - DR-52
     - A bus reset during traffic: each port sent a credit update with the
       counts of its queues from before the reset, about 2 us before
       ``hb_ready`` rose (``smoke_reset_host``), because the flag of updates
       sent was cleared by the reset while the queues were reset only at the
       end of each port's drain.
     - moderate
     - No credit update begins from the reset until ``hb_ready`` is high;
       then each port sends one at once with its current counts (interface
       document, Credits).
     - ``smoke_credit_after_reset`` fails on the release 1.0 RTL and passes
       at e739dc8; plant ``credit_early`` is caught
       (``runs/fault-cases.md``)
   * - DR-53
     - A flash page program started between a management reset and the
       return of the word count to zero carried the old count, selected the
       flash and waited for words the reset had emptied, until an SoC reset.
     - moderate
     - A page program waits with CSN high for its first word, at most 32
       management cycles, and ends with the aborted bit if none comes; the
       flash sees nothing (interface document, Flash).
     - ``smoke_flash_command_after_mgmt_reset`` fails on the release 1.0
       RTL and passes at e739dc8, its start checked to land in the window;
       ``tb/unit/flash_spi``
   * - DR-54
     - A PHY that stops answering MDIO left its port's last link state: the
       pull-up reads all ones, the polls went unanswered and the port never
       dropped, while its receive clock can keep running.
     - moderate
     - Three missed polls in a row take the polled link down and start the
       link-loss drop; an answered poll reading the link up brings it back;
       ``POLL_LOSSES`` counts each such loss (interface document, Link
       polling, with the 159 to 548 us bound).
     - ``smoke_phy_silent`` fails on the release 1.0 RTL (time-out) and
       passes at e739dc8, the other ports at line rate and their contexts
       unchanged; ``tb/unit/mdio_master``, ``tb/unit/host_regs``
   * - DR-55
     - Since DR-45 one requester of the context store is served at most every
       other cycle, and a port's wait with four ports, the configuration
       path and the scrubber requesting had no checked bound.
     - minor
     - Bound derived in the specification (Context store): 21 cycles from
       the arbiter's request, 24 from the port's own request. A testbench
       assertion bound into the store fails any case above it.
     - largest wait 11 cycles on every port in the full set and the smoke
       set; plant ``store_wait`` (a 22-cycle wait) is caught
       (``runs/store-wait.md``); the two-port Murphi model does not cover
       four ports (``doc/protocol_models.rst``)
   * - DR-56
     - ECC_COUNT counted one injected single-bit error three times, because
       every read that found the error counted it and the error stays in the
       array until it is rewritten; the uncorrectable field had the same
       fault.
     - minor
     - Both fields count the scrubber's findings only: a single-bit error
       once, at the write-back that removes it, a double-bit error once per
       visit (interface document, Registers).
     - ``smoke_ecc_count`` reads 1, 2, 2 on the release 1.0 RTL and 0, 1, 1
       at e739dc8, as the model predicts
   * - DR-57
     - Run K seed 3 missed the host clock on a receive FIFO's write-pointer
       synchronizer into its block RAM enable (8.28 ns, 6.05 routing, eight
       cells); with that registered, the host reset register reaching port
       1's hold queue through the FIFO's ready took its place (110.64 MHz).
     - moderate
     - A registered waiting flag from a gray compare drives the RAM enable
       (FIFO bounds derived again), and each port's FIFO ready is gated by
       its own copy of the host reset.
     - run L: no receive FIFO path among the worst host paths on any seed;
       the host clock still missed on seeds 2 and 4 inside host_if. Run M
       (4df690b, CONTROL flag at the header, upstream receive port
       registered): seeds 1 and 4 meet it (130.46 and 132.00 MHz), seeds
       2 and 3 miss it on host reset nets routed across the die (124.02
       and 122.73 MHz, ``runs/pnr-full.md``), open
   * - DR-58
     - Found by the tag cases: a write of MSS 0 applied after an OPEN read
       its words hung the release 1.0 segmenter with MSS 0, the hazard DR-48
       names.
     - serious
     - The run-start configuration check of DR-48.
     - ``tag_mss_write_racing_open`` (``runs/tag-cases.md``)
   * - DR-59
     - Found by the tag cases: a connection whose first run failed with
       ECC_ERROR and sent nothing, reopened with the same key, TLS sequence
       and snd_nxt, had its second opening's frames put into the first by
       the receiver model, which failed a correct image.
     - minor (test)
     - A group of frames that begins a record goes to the opening whose
       record completions name that record, by key generation.
     - ``tag_ecc_before_vlan`` passes; a receiver test fails on the old
       code
   * - DR-60
     - Run L seed 1: the context store's arbiter path from ``grant_next``
       through the ports' channel ready and valid back into the round-robin
       choice, 11.99 ns against 10.67 ns, because the pointer still counts
       the grant of the current cycle.
     - moderate
     - The round-robin pointer is a register of its own (``last_pick``)
       that moves with every choice, so the channels' valid bits reach the
       next choice only through the request (4df690b).
     - run M: no core path of any seed in the arbiter, core clock 105.62 /
       96.52 / 103.75 / 111.33 MHz; largest store wait 11 cycles over the
       full set (``runs/pnr-full.md``)
   * - DR-61
     - ``smoke_handshake_mac`` at e739dc8: the core reset aimed at stage 2
       of mac 3 landed in stage 0 on a drop whose delay matched its
       measurement. The stage pattern's period was taken as the poll saw
       it (64.05 ns for 64.00), and folding a landing 283 periods ahead
       moved it by 8 ns; the search also tried only the phase just
       measured, while each drop restarts the handshake on other core
       edges.
     - moderate (test)
     - The period is rounded to whole tx cycles, and the search tries every
       core edge of every measured phase against the pattern recorded after
       the latest drop.
     - ``smoke_handshake_mac`` lands in stage 2 on its fourth drop and
       passes; the smoke set passes 104 of 104 and the plant script catches
       22 of 22 (``runs/aimed-resets.md``)
   * - DR-62
     - The tag cases' racing rounds marked every START after a racing write
       ``deliver=0``, so the receiver model expected nothing from a run that
       the image sent on the old VID or MSS after refusing the write, and it
       counted an OPEN that a racing write had failed as an incarnation.
     - minor (test)
     - The receiver places each racing write from the capture's completions
       by the rule of the verification document, expects the run's PDUs
       under the words in force, and checks the raced OPEN's status and key
       generation.
     - ``tag_vlan_write_racing_open`` (87 runs checked, 41 before) and
       ``tag_mss_write_racing_open`` (72, 41 before); a capture with one
       such run removed fails (``runs/racing-writes.md``)
   * - DR-63
     - Run N's routed SDFs against each clock's allowance for jitter and
       global-network skew (clock and reset plan, Clock margins): seed 2
       misses the core clock by 0.027 ns (``ws_valid`` into ``ws_last``),
       the host clock by 0.388 ns and ``rx_clk[3]`` by 0.311 ns, seed 3 the
       host clock by 0.473 ns, and seed 4, which meets the release rule,
       misses ``rx_clk[3]`` by 0.019 ns. Besides the reset nets, the
       upstream's ``winner`` (seed 2) and port 0's ``gate_open`` (seed 3)
       into ``chosen_payload`` are below the host clock's 0.325 ns. No check
       charged any allowance before, so every seed that met the nominal
       period passed.
     - moderate
     - Allowances derived term by term, with each figure's source or the
       reason it is assumed, in ``constraints/clock_allowances.tsv``. A setup
       check of the routed SDF lists every endpoint below its clock's
       allowance, the SDF hold check takes the skew allowance as its margin,
       and the place-and-route report prints each clock's nominal figure,
       target with the allowance and both margins and lists a seed that
       meets the rule but misses the goal. The release rule is unchanged.
     - ``flow/tests/test_setup_check.py`` (a planted endpoint below the
       allowance and one below zero caught, nextpnr's own figure matched),
       ``flow/tests/test_pnr_report.py``; run N's four seeds, SDF and
       nextpnr within 0.001 ns (``runs/allowance-paths.md``). The goal is
       missed on run N until the reset copies and the path cuts are routed.
   * - DR-64
     - ``flow/floorplan.py`` with ports 2 and 3 renamed (``side[2]``,
       ``side[3]``) constrains no cell to the right half, prints a count of
       zero and lets nextpnr place the ports anywhere.
     - minor (flow)
     - The pre-place script raises an error, which stops nextpnr, when a
       port or its receive pins match no cell or a side gets no cells. The
       constraints on run N's cells are unchanged (95,299).
     - ``flow/tests/test_floorplan.py``, with nextpnr on ``lanes_renamed``
       exiting with the error and on ``lanes`` placing
       (``runs/allowance-paths.md``)
   * - DR-65
     - ``make release`` on a machine without rumur (run M) failed only at
       the model step, after the place and route and the simulations had
       run.
     - minor (flow)
     - ``flow/release.sh`` checks every step's tools, yosys's read_slang
       and Python's pytest and cryptography before the first step and names
       the missing one.
     - ``flow/tests/test_release_tools.py``; a PATH without rumur stops at
       once with "missing before the first step: rumur"
       (``runs/allowance-paths.md``)
   * - DR-66
     - Run N, seed 2: the packer's ``ws_valid`` ran through the whole emit
       decision (``dead``, ``abandon_due``, the range test) into the clock
       enable of ``ws_last`` and the other output data registers, 0.31 ns
       of slack on the core clock, below the allowance the next release
       sets.
     - moderate
     - The output data registers load whenever the stage can take a beat,
       because their old contents are gone by then, and only ``ws_valid``,
       ``dead`` and ``abandon_due`` wait for the decision.
     - Smoke set 105 of 105 at b6219e9; ``tx_port`` out of context 135.59 /
       132.19 / 134.97 MHz against 131.53 / 127.11 / 126.36 before
       (``runs/ooc-tx-port.md``). The full image was not placed with it.
   * - DR-67
     - Run N, seed 1 (committed): the parser's ``reg_write`` crossed the die
       into the flash word queue's LUT RAM write enable in the management
       block, 0.34 ns of slack on the host clock.
     - moderate
     - ``host_regs`` registers the program word and its valid before the
       queue. Register writes come at most every other cycle, so the word
       count is up to date for the next write.
     - Smoke set 105 of 105 at b6219e9, the flash cases among them
       (``smoke_flash_update``, ``smoke_flash_words_mgmt_reset``). The full
       image was not placed with it.
   * - DR-68
     - ``host_if`` out of context reached 163.93 / 157.16 / 155.79 MHz
       against about 166, its worst paths the arbiter's start decision
       from ``bus_state`` into a receive slice's 65 data enables.
     - moderate
     - The send state has a flag of its own, so the launch is one LUT of
       four flip-flops, and each receive pop is formed from registers and
       its own port's valid.
     - ``runs/ooc-host-if.md``: 159.69 / 169.98 / 157.04 MHz at b6219e9, the
       start decision through ``bus_state`` gone from every seed; 166 MHz
       on three seeds not reached (listed there with the remaining paths).
   * - DR-69
     - Data registers qualified by a valid flag with a reset also carried
       the reset, which lengthens the reset nets and the clock-enable terms
       that the next release's reset tree must drive.
     - minor
     - The GHASH, FCS and internet checksum accumulators, the RGMII
       receive data, the packer's output data, the upstream's receive port
       and the flash program word have no reset. The clock and reset plan
       lists every data register without reset with its qualifying flag,
       and the ones that keep a reset with the reason.
     - ``make fourstate`` passes at b6219e9 (no unknown output bit after
       reset, the planted unknown caught); the ``eth_fcs`` and
       ``inet_checksum`` unit testbenches check a clean sum after a cut
       frame instead of after a reset; ``make units`` passes 13 of 13 and
       ``make mutants`` catches 21 of 21 at b6219e9; 433 fewer flip-flops
       with a synchronous reset in the image (``runs/run-n-paths.md``).
   * - DR-70
     - An aimed core or tx reset drops its ports two to four times (mac 3
       took four at 4df690b), while the model applied one drop per event.
       A port that still held work at an extra drop would lose it without
       the model's knowledge, and only an argument kept the predictions
       equal.
     - minor (test)
     - The testbench writes each aimed event's drop count into the capture,
       and the model's second pass applies that many drops. The check that
       the ports are idle before the event stays.
     - every aimed case: 2 aimed resets and 6 drops in
       ``smoke_handshake_mac``; model tests of the count and of a capture
       that does not match the case (``runs/aimed-resets.md``)
   * - DR-71
     - The aimed resets were run at 0, +-40 and -80 ppm of the SoC clock
       only, and the interface document gave the SoC clock no tolerance.
     - minor (test)
     - ``host_clk`` is specified at 125 MHz +-100 ppm. The eight handshake
       cases run again in four corners of +-100 ppm on the SoC clock and
       +-100 ppm on each receive clock, in the full set.
     - the 32 ``ppm_handshake_*`` cases, every aimed reset landing in its
       stage (``runs/aimed-resets.md``)
   * - DR-72
     - Nine of the 13 drops of ``cx_drop_at_tag_delays`` met no record
       completion, and the window check passed once any three of them met
       one before, in and after their arrival.
     - minor (test)
     - Every drop counted by ``tb tag_window`` must meet a completion
       within the window, and the case's waits put all 13 there.
     - ``cx_drop_at_tag_delays`` (offsets -3 to +1), plant ``tag_hidden``
       (``runs/aimed-resets.md``)
   * - DR-73
     - ``smoke_drop_gate_burst`` saw an open gate only through a credit
       update that counted the refused burst, and
       ``cx_config_write_racing_close`` only through the MAC on the
       reopened connection's frames, which can't show a write applied
       while the connection was still open.
     - minor (test)
     - A gate check in ``host_parser`` fails any header of a port taken
       after its drop write until the port is back, and the end of a case
       fails if a message sent behind a drop write was not refused there.
       A configuration order check in ``ctx_store`` compares every
       configuration write's outcome with the testbench's copy of word 9.
     - ``smoke_drop_gate_burst``, ``smoke_drop_gate_descriptor``,
       ``cx_config_write_racing_close``, plants ``gate_open`` and
       ``config_while_open`` (``runs/direct-checks.md``)
   * - DR-74
     - A PHY silent across a management reset, and both PHYs of one MDIO
       bus silent at once, were not run at the top level. The testbench's
       host also could not follow the return and second drop of a port
       whose silent PHY outlasts a management reset.
     - minor (test)
     - The host takes the return after the reset as the start of the
       second drop. Two smoke cases cover both situations.
     - ``smoke_phy_silent_mgmt_reset``, ``smoke_phy_silent_pair``
       (``runs/direct-checks.md``)
   * - DR-75
     - The ledger's push lands a cycle after its commit, and the sequencer
       holds a commit that comes while a push is still on its way in. That
       this never costs a cycle rested on commits being at least five
       cycles apart, which nothing checked.
     - minor (test)
     - ``tb_ledger_hold``, bound into ``tx_sequencer``, fails a case in
       which a commit is held by the late push alone.
     - smoke set 105 of 105 and full set 15 of 15 at b29bf0c: 0 cycles
       held over 3,442 commits, closest commits 7 cycles apart; plant
       ``ledger_late`` caught (``runs/bound-checks.md``)
   * - DR-76
     - A legitimate drain that came near the drain time-out would reset a
       port with completions lost. The derivation (at most 11.1 ms against
       22.37 ms) was checked against no drain, and no case drained a port
       with its completion queue full at the grant limit.
     - minor (test)
     - ``tb_drain_bound``, bound into ``resets``, fails a case in which a
       drain with the bus granted throughout ends by the time-out or lasts
       2^20 core cycles or more. The full case ``full_drain_grant_limit``
       drops a port with 120 ACK completions queued at the grant limit.
     - longest drain with the bus granted 548 core cycles in the smoke set
       and 2,833 in the full set at b29bf0c; plant ``drain_stuck``
       caught (``runs/bound-checks.md``)
   * - DR-77
     - Four MDIO or flash commands of one side in flight would let a stale
       result carry the last launch's tag and clear busy with another
       command's result. The bound of three was argued only. Writing the
       check showed that a management reset sends its result even for a
       command already answered, so results outnumber launches.
     - minor (test)
     - The specification gives the argument (one command in each crossing
       and in the master). ``tb_command_flight``, bound into
       ``management``, follows each result to the command it names and
       fails a case with more than three in flight.
     - at most 2 in flight over 164 launches and 254 results in the smoke
       set at b29bf0c, none in the full set; plant ``command_pileup``
       caught (``runs/bound-checks.md``)
   * - DR-78
     - The packer held a retransmit's window until the builder took it,
       but the sequencer's wait for an idle builder at every run end keeps
       the next record away until then, so the hold could never act and
       no case reached it.
     - minor
     - The hold is removed from ``record_packer`` (9efa204).
       ``tb_window_hold`` fails a case in which a record reaches the
       packer while a window is untaken.
     - smoke set 105 of 105 and full set 15 of 15 at b29bf0c, wire stream
       unchanged, 153 windows taken, the next record at least 98 cycles
       after a take; plant ``window_overrun`` caught
       (``runs/bound-checks.md``)
   * - DR-79
     - ``smoke_retransmit`` with the snd_nxt of the first START's completion
       one byte past its records, or with the STALE_GENERATION of the RETX
       of line 23 reported as BAD_RANGE: the receiver model passed both,
       because it read no snd_nxt and took every RETX status from its
       completion. After a drop it also followed any OPEN completion that
       differed from its reading.
     - minor (test)
     - The receiver predicts the status of every START, CONT, ACK, CLOSE,
       RAW and RETX, checks the key generation and snd_nxt of the
       completions against the records on the wire, checks every record
       completion's TLS sequence number and length against the wire record
       at its TCP sequence, checks every descriptor sequence number on a
       port that no drop has reached, and predicts an OPEN after a drop of
       its port.
       Descriptors that a drop or reset can reach are counted as not
       predicted.
     - ``receiver/tests/test_receiver_captures.py`` (edited captures of
       ``smoke_retransmit`` and ``smoke_tls_close_notify``); the smoke set
       passes with 2,364 descriptor and 154 RETX statuses predicted and
       1,367 record completions checked (``runs/receiver-predictions.md``)
   * - DR-80
     - A TLS 1.3 session closed with CLOSE alone ends without the
       close_notify that RFC 8446, section 6.1 requires, and a connection
       that reaches 2^24.5 full-size records under one key breaks the limit
       of RFC 8446, section 5.5. The image builds application data only, and
       neither the interface nor a case said how the host sends these
       records.
     - moderate
     - The interface document gives the host's procedure (Records the host
       seals): drain, snd_nxt and the next TLS sequence number from the
       completions, the record sealed in software and sent as a RAW frame on
       the connection's port, then CLOSE, and for a KeyUpdate the new key
       and an OPEN at TLS sequence 0 with snd_nxt carried on. A RETX of the
       old key fails the connection, so the host resends those bytes itself.
       The image has no guard against data posted behind the host's record,
       which would reuse that record's nonce; only the procedure prevents it.
     - ``smoke_tls_close_notify``, ``smoke_tls_close_notify_tagged``,
       ``smoke_tls_key_update``; the receiver
       opens the host's records and fails a close_notify sealed under the
       wrong sequence number (``runs/receiver-predictions.md``)
   * - DR-81
     - The interface document gave no reset value for most registers, so
       nothing checked them after a reset. ``smoke_register_resets`` read
       CFG_ACCEPTED as zero after a core reset while the model expected the
       28 writes before it: the image restarts the write stamp with the
       store's count of finished writes, as the clock and reset plan
       requires, and the model kept it.
     - minor (specification, model)
     - A reset-value table in the interface document (Registers, Reset
       values), with PORT_COUNT bits 31:0 named as given no reset. The
       model restarts CFG_ACCEPTED at a core reset.
     - ``smoke_register_resets`` (board, SoC, core, management, every
       transmit and receive reset, 396 reads) and
       ``smoke_register_resets_pll`` (both lock losses, 99 reads) pass with
       the register check in the smoke set at b969078; plant
       ``register_value`` is caught (``make reset-plants`` at b969078, 27
       of 27 plants caught). From 5d1c276 both cases count a poll loss, a
       drain time-out and both ``ECC_COUNT`` fields before the resets, the
       check fails a case in which one of the three is zero before every
       reset of a kind, and plants ``drain_timeouts_soc``,
       ``poll_losses_mgmt`` and ``ecc_count_tx`` are caught (``make
       reset-plants`` at 896f751, 44 of 44 plants caught).
       ``smoke_register_resets_ecc`` (an SoC reset with an uncorrectable
       count) failed at 5d1c276, because the count's return to zero at the
       store's reset set IRQ_CAUSE bit 1; it passes since the bit is set
       only by a change to a nonzero count
   * - DR-82
     - Stopped clock never asserts a copy: a reset copy that asserts only on
       a clock edge leaves the receive FIFO's receive side out of reset for
       as long as a lost receive clock stays stopped, and a crossing cell
       out of reset after a PLL lock loss until its clock runs.
     - serious (check)
     - A watcher bound into every crossing cell expects its resets and the
       outputs they gate at their reset values 10 ps after the cause, before
       any clock edge, so copies that feed a cell are checked without being
       named.
     - ``smoke_clock_loss_first``, ``smoke_clock_loss_mid_record``,
       ``smoke_clock_loss_mid_burst`` (the receive FIFO of port 3) and
       ``smoke_pll_loss_core``, ``smoke_pll_loss_host`` (43 cells) pass in
       the smoke set at b969078;
       plants ``stopped_copy_rx`` and ``stopped_copy_pll`` are caught
   * - DR-83
     - An IRQ_CAUSE write of ones in the host cycle in which a new cause of
       the same bit arrives had no case, so a write that wins over the cause
       and loses an interrupt would go unseen.
     - minor (test)
     - A watcher in ``host_regs`` counts such meetings and checks that the
       bit is set in the next cycle, and ``tb irq_meets`` fails a case that
       meets none.
     - ``smoke_irq_cause_meets`` passes with four meetings (the port-down
       cause of each of four drops) in the smoke set at b969078; plant
       ``irq_cause_meet`` is caught
   * - DR-84
     - Five rows of the interface document's requests that meet had no
       case. A receive reset landing on a received-frame message on the bus
       was never recorded, and the comparison would have failed a message
       that the image finishes with zero beats as the interface requires.
     - minor (test)
     - ``smoke_rx_reset_on_bus`` lands receive resets on the message of a
       1,518-byte frame and counts the landings (``tb rx_cuts``). The
       comparison accepts a cut frame in a receive reset's window. The
       IRQ_CAUSE row is DR-83. The PORT_MAC write during a run and both
       reboot rows say why no case can reach them.
     - ``smoke_rx_reset_on_bus`` passes with three landings in the smoke
       set at b969078; plant
       ``cut_uncounted`` is caught; the comparison's test of a cut
       frame fails a nonzero beat after the cut and a cut outside a window
   * - DR-85
     - Every copy of one synchronized reset has the same input, clock and
       initial value, so opt_merge folds the copies into one flip-flop (the
       72 output-enable copies of the host bus already come out as one), and
       release 1.1's long reset nets return with one more cycle of latency.
     - serious
     - ``reset_copy`` carries ``keep`` and ``reset_copy`` on its always
       block, which is where they reach the ``TRELLIS_FF`` cell, and the
       synthesis step of the Makefile asserts 51 copy cells.
     - ``make synth`` passes the count; with ``keep`` removed the same
       assertion fails with 27 cells (``runs/reset-tree.md``). The copy-net
       table of a closure run is not made yet.
   * - DR-86
     - A copy per function drives the same loads as the net it replaces
       (seed 2 of run N: ``port_host_rst[1]`` from (18,88) to (61,7),
       5.66 ns), so it is placed the same way and only a cycle is added.
     - serious
     - Copies by floorplan region: per port one for its lane logic and one
       for its queues in the host clock and one per core region (front,
       cipher, packer, back), one each for the host interface's central
       logic, the management block's host side and the context store. The
       drop flag behind ``tx_port``'s flush resets is kept once per region
       too.
     - Partly open. A placement of seed 2 puts the queue and core copies
       next to their loads, but the host interface's lane copies sit
       together in the centre with loads from row 8 to row 92, because the
       host interface is not constrained. The routed delays are not
       measured yet. The smoke set passes with the tree
       (``runs/reset-tree.md``).
   * - DR-87
     - A copy that asserts only at a clock edge lets the upstream arbiter
       choose a credit update at the first edge after ``host_rst_n`` falls,
       which reaches the pins in the fourth host cycle, and a check bound to
       the copy would move with it.
     - serious
     - Every copy asserts asynchronously from its synchronizer's cause. The
       testbench takes the bus interface's reset at ``host_rst_n`` and its
       synchronizer, and checks that every copy is high 0.1 ns after its
       cause rises.
     - ``smoke_credit_after_reset`` passes with the checks measured from
       ``host_rst_n``; plant ``copy_synchronous`` is caught by the copy
       check. The credit check itself does not see that plant in this
       case, because the reset comes while the host owns the bus.
   * - DR-88
     - A plain flip-flop copy asserts only on a clock edge, so after a lost
       receive clock or PLL lock its domain's outputs to the other side of a
       crossing keep their last value.
     - serious
     - As DR-87, asynchronous assertion in every copy.
     - Plant ``copy_stopped_clock`` (port 3's receive copy held low until
       a receive clock edge) is caught in ``smoke_clock_loss_first`` 2.1 us
       after the clock stopped, while it is still stopped.
   * - DR-89
     - The specification bounded a port's wait at the context store at 21
       cycles, and the derivation missed one. A request that arrives with
       nothing chosen spends its first cycle on a bare choice, and a
       scrubber visit that falls due while another port is granted blocks
       that cycle's choice and costs nine cycles. With the three other ports
       and a configuration write ahead, the wait is 22 cycles. The loads of
       the sets never came within 10 cycles of either figure.
     - minor
     - The specification derives 22 cycles (25 from an empty channel) and
       names the arrangement that reaches it, and ``tb_store_wait`` checks
       22. The RTL is unchanged.
     - ``smoke_store_wait_bound`` aims two waits at the arrangement, 22
       cycles and 31 with an injection, and fails at 21 with the old bound;
       the search bench reaches 22 in five of eight random runs and never 23;
       plants ``store_wait`` (23 cycles) and ``store_aim_off`` are caught
       (``runs/store-wait.md``)
   * - DR-90
     - Nothing compared ``hb_irq`` with IRQ_CAUSE and IRQ_ENABLE. Only the
       parity case looked at the pin, once, after its bad beat.
     - minor (test)
     - ``tb_irq_check`` compares the pin on every host cycle of every case
       with the two registers two cycles earlier, as the interface document
       now gives it.
     - every case; ``smoke_ecc_count_saturation`` and
       ``smoke_parity_errors`` raise the pin; plant ``irq_never`` is caught
       (``runs/ecc-count-cases.md``)
   * - DR-91
     - No case took ECC_COUNT to saturation or read it while the ports kept
       the store busy. Once the uncorrectable field has saturated it no
       longer changes, so a later uncorrectable error sets no IRQ_CAUSE bit,
       while the model compared the unsaturated counts when it predicted
       that bit.
     - minor
     - The interface document states that a saturated field raises no
       interrupt, and the model compares the saturated count when it
       predicts IRQ_CAUSE bit 1. A case can preload both fields
       (``ecc_preload``).
     - ``smoke_ecc_count_saturation``: both fields held at 2^32 - 1 through
       further finds, IRQ_CAUSE bit 1 clear after a find at saturation,
       ECC_COUNT read among four ports' descriptors; the same case fails
       against an RTL copy without the saturation (``runs/ecc-count-cases.md``)
   * - DR-92
     - The receive gate (``receive_gate_rst[p]``) was set asynchronously
       only by the host cause. After a receive reset or a lost receive
       clock it followed one host clock edge later, unlike every copy of
       the reset tree, so the receive FIFO's ready stayed high in between.
     - minor
     - The gate is set by ``host_cause`` or ``rx_cause[p]`` and is released
       as before, from the host and receive-host synchronizer outputs.
     - The stopped clock check watches the receive FIFO's ready at a
       receive clock loss as well as at a lock loss. Plant
       ``stopped_gate_rx`` (port 3's gate held low until the next host
       edge) is caught in ``smoke_clock_loss_first``; the receive reset
       and clock loss cases pass.
   * - DR-93
     - host_if out of context missed 166 MHz on every seed at the reset
       tree's merge (161.47, 160.77 and 163.51 MHz). The completion offers
       that the arbiter's ``any_offer`` and start read were two or three
       LUT levels of lane state (gate, refused queue, FIFO reader state).
     - minor
     - Each lane registers its refused-queue mode, its refused offer and
       the FIFO-side mode from the gate's next state, and forms the empty
       flag from two compares picked by the pop. The completion FIFO's
       valid leaves out ``rd_open``, which holds whenever its output
       register is set, and the fixed pops leave out ``chosen_is_rx``.
       Function and wire stream are unchanged.
     - ``flow/ooc_host.sh OUT 166 SEED`` gives 171.73, 168.66 and 172.12
       MHz on seeds 1 to 3 and 170.53 on seed 4, but seed 5 still misses at
       151.45 MHz on the start into the beat registers' reset
       (``runs/ooc-host-if.md``); smoke set; simulation checks of the new
       registers against the terms they replace; mutants M22 and M23.
   * - DR-94
     - Run P's crossing report failed the receive gate's copy of every port
       (8 violations a seed): the copy is set by ``host_cause ||
       rx_cause[p]`` and loads the OR of both synchronizers' outputs, and
       the report took the port's drop register and the lost-clock flag
       behind that reset for unsynchronized paths.
     - minor (flow)
     - ``flow/crossing_report.py`` takes a register that loads the OR of
       reset synchronizer outputs of its own clock as a reset crossing when
       every cause of its reset is a cause of one of those synchronizers.
     - ``flow/tests/test_crossing_report.py`` on the placed ``gate_copy``
       design passes, and its variant with a cause no synchronizer sees
       fails; run P's four routed netlists give 260 groups and 0 violations
       (``runs/pnr-full.md``, run P)
   * - DR-95
     - Switch in the middle of a run: START, switching CONTROL, CONT, CONT
       on one connection. The sequencer runs ahead and commits the record
       after the KeyUpdate with the run's cached key; the store then
       installs the new key and sequence 0 and the next commit writes words
       8 and 9 back over it, or the cipher keeps the old key for sequence 0
       and reuses record 0's nonce.
     - serious
     - A switching CONTROL ends its run, and the exchange is the KeyUpdate
       record's commit write-back, so words 8 and 9 keep one writer and the
       next run loads the new key (specification, Key switch).
     - ``smoke_control_key_update`` (data descriptors directly behind the
       switch in one burst; the receiver checks every record's key and
       sequence number)
   * - DR-96
     - KeyUpdate sent without the switch: a port drop between the
       KeyUpdate's seal and the exchange, or a slot refused or corrupted
       only at the exchange. The peer moves to the new key and the image
       keeps sealing under the old one.
     - serious
     - The slot is checked when the CONTROL is taken, before anything is
       committed. The switch is the KeyUpdate's commit, and the sequencer
       hands the record to the packer only after the store reports the
       exchange complete, so a KeyUpdate on the wire always has its switch
       behind it. A drop after the commit abandons the record, which the
       host retransmits as a record of the previous generation.
     - ``smoke_slot_errors``, ``smoke_switch_drop``
   * - DR-97
     - Slot release overtakes a RETX: a RETX of a previous-generation record
       waits behind a 128 KB run (about 1.1 ms) while a register write
       releases the slot, and the RETX then fails with STALE_GENERATION.
     - serious
     - The slot is released in queue order by the release flag of an ACK,
       and by CLOSE. No register releases a slot.
     - ``smoke_control_retx_behind_run``, ``smoke_control_release``
   * - DR-98
     - Exchange not atomic: a lock loss after word 8 is written with 0 and
       before the key words leaves the old key at sequence 0, a nonce
       reuse. Other cuts leave the new key with the old IV or a half-written
       slot.
     - serious
     - Fixed write order of six steps with a switching mark in word 9
       written first and cleared last; a load that finds the mark fails
       with EXCHANGE_CUT (specification, Key switch, with what a cut after
       each step leaves).
     - ``smoke_exchange_cut``, ``smoke_exchange_lock_loss``; the exchange
       order check of every case (``tb_exchange_order.sv``) and its plant;
       the context protocol model's exchange and its planted faults
       (``runs/murphi-models.md``)
   * - DR-99
     - Alert state lost on a drop: close_notify posted, the link drops with
       the last records abandoned; RETX is refused until RESUME, which the
       alert rule forbade, and a RESUME that set the state to open would let
       a later START follow the close_notify.
     - serious
     - An alert-sent bit in word 9 survives a drop and RESUME. RESUME is
       allowed after an alert; START, CONT and CONTROL fail with
       ALERT_SENT while it is set.
     - ``smoke_alert_drop``
   * - DR-100
     - Two connections take one key: with the connection's key words
       written from the slot before the slot is marked bound, a cut in
       between leaves the new key both in the failed connection and in a
       slot that is still loaded, and another connection's switch takes it
       at sequence 0 too.
     - serious
     - The exchange writes the slot's word 3 as bound (step 2) before it
       copies the new key anywhere (step 4). It also reads the slot again
       inside its locked step and fails without writing when the slot is
       no longer loaded, so two ports naming one slot, or a write racing the
       switch, never share a key.
     - ``smoke_slot_two_ports``, ``smoke_slot_write_racing_switch``; the
       context protocol model's planted fault with step 2 after step 4
   * - DR-101
     - Release of another connection's slot: after a switch cut between
       steps 1 and 2, word 9 names a slot that was never bound to the
       connection. Its CLOSE would empty a slot that another connection
       has bound since, and that connection's RETX of the previous
       generation would find no key.
     - serious
     - A release empties a slot only when its word 3 names the releasing
       connection, and otherwise clears word 9's slot fields alone.
     - ``smoke_exchange_cut``; the context protocol model's planted fault
       without the binding check
   * - DR-102
     - Exchange cut by an SoC or core reset: the plan took every store reset
       as a cut. As built, those resets drop every port first and reset the
       store's pipeline only while all four ports are held, and a port can't
       drain while its sequencer waits for the exchange's report.
     - minor
     - Only a loss of PLL lock cuts the exchange. An SoC or core reset finds
       it complete, and the KeyUpdate is abandoned with the drop. The
       sequencer's copy of word 9 still carries the mark until the report,
       so no port write can clear the mark of an exchange that has not
       reported.
     - ``smoke_exchange_cut`` (core resets aimed at steps 0 to 6 find the
       switch complete), ``smoke_exchange_lock_loss`` (lock losses at every
       step)
   * - DR-103
     - A close_notify that ends no run: the alert's last segment waits for
       the run's end, and no data descriptor can follow an alert to end it.
     - minor
     - An alert, a switching CONTROL and a CONTROL with the flush flag end
       their run.
     - ``smoke_control_close_notify``, ``smoke_control_in_run``
   * - DR-104
     - Record limit found too late: a descriptor of 4,096 bytes at M = 1
       commits thousands of records, and the limit reached in the middle
       of it can't be undone because earlier records of the same
       descriptor are committed.
     - minor
     - The sequencer decides at the take whether any byte would land in a
       record with sequence number 23,726,566 or more, and fails the whole
       descriptor before anything of it is committed.
     - ``smoke_record_limit``
   * - DR-105
     - A CONTROL whose completion is PORT_DOWN although its switch
       happened: a drop that finds the CONTROL's burst still in the data path
       completes it like a data descriptor, after its commit.
     - minor
     - Specified: the KeyUpdate's record completion and the RESUME's
       generation tell the host whether the switch happened, and the model
       and the receiver follow them.
     - ``smoke_switch_drop``
   * - DR-106
     - A spent key loaded again: slot 0 bound with the old key K1 after a
       switch, the host writes words 0 to 2 of a new key (refused, the slot
       is bound), the ACK releases the slot, and the host's word 3 write is
       accepted, which loads K1 with the new IV bytes; the next switch
       into the slot seals sequence 0 under K1 a second time. Found by the
       key switch protocol model (``word3_loads_any``).
     - serious
     - Slot word 3 keeps a written bit for each of words 0 to 2, cleared
       when the slot is loaded, bound or released, and a word 3 write loads
       the slot only with all three set (interface, Key slots).
     - ``formal/murphi/key_switch.m`` (``word3_loads_any`` fails on the
       earlier rule, the passing runs use the new one); the store's unit
       testbench loads a released slot with word 3 alone (refused, and
       accepted by the earlier RTL); ``smoke_slot_write_racing_switch``
   * - DR-107
     - The plan's one EBR for the slots: an EBR port is 36 bits wide, so a
       72-bit slot word would be written in two halves, and a lock loss
       between them would leave half a word, which the exchange's cut
       analysis rules out.
     - minor
     - Two EBRs in x36 mode, read and written a whole word a cycle (198 of
       208 EBR).
     - ``make synth`` (block RAM count); the store's unit testbench
   * - DR-108
     - The store's wait bound of 22 cycles no longer holds: an exchange
       holds the store for 26 to 30 cycles and a release for 9.
     - minor
     - Bound derived again with all four ports switching at once: 145
       cycles (specification, Context store), asserted in every case by
       the store wait check, with a plant one cycle longer.
     - ``tb_store_wait.sv`` in every case, plant ``store_lock_long``; the
       store's unit testbench reaches 145 at every scrubber phase
   * - DR-109
     - The pinned out-of-context run of host_if left the three power
       resets of its wrapper unconnected, so synthesis removed every
       handshake cell and the earlier figures (171.73 / 168.66 / 172.12
       MHz) were too high.
     - minor (flow)
     - The wrapper connects them; host_if is timed again with its
       handshake crossings.
     - ``runs/ooc-host-if.md``
   * - DR-110
     - An SoC reset with the uncorrectable ECC_COUNT field nonzero left
       IRQ_CAUSE bit 1 set: the store's reset returns the count to zero
       1.1 us after the SoC reset, after the register file's settle
       window, and the change was taken as a new error.
     - minor
     - Bit 1 is set only by a change of the count to a value other than
       zero.
     - ``smoke_register_resets_ecc``
   * - DR-111
     - The record limit's promise that every record completion sent 1 us
       after a RECORD_LIMIT write uses the new value can't be met, because
       a completion can wait in its queue while the host holds the bus.
     - minor
     - The interface promises the new value for every record that takes a
       byte from a descriptor sent 1 us or more after the write.
     - bound check of the record limit's crossing in every case (plant
       ``limit_stuck``)
   * - DR-112
     - A START and a CONT without flush, then ACKs: the completion unit
       parked only one data entry, so the CONT's entry stayed at the queue
       head, every ACK behind it waited, and after 128 descriptors the port
       stopped for good.
     - serious
     - Data entries wait in a parking queue of 32 (an open record holds at
       most 31 of them). An ACK entry carries how many the open record held
       when it was taken and leaves once no more are parked.
     - ``smoke_acks_held_data``; the completion unit's testbench with 400
       ACKs behind a held START and CONT
   * - DR-113
     - A port-up written before the drop report left opened the gate at
       once, so the report took the gate as open and no second zero-count
       update came. A host that waits for it waits for ever.
     - serious
     - A port-up opens the gate only after the drop report has left, so
       the second update always follows.
     - ``smoke_drop_early_port_up`` (port-up 2 to 201 host cycles after
       the drop write)
   * - DR-114
     - A drop discarded the run's open record, so the committed stream
       could end inside a PDU header or data digest, where no descriptor
       can go on and the connection can only be closed.
     - serious
     - The drop ends the run like any run end: the open record commits
       at the end of the last descriptor taken and is reported abandoned,
       and the host sends it again with RETX after RESUME
       (specification, Resets and port drop).
     - ``smoke_drop_cut_in_header`` (header cut and data digest cut)
   * - DR-115
     - A record completion left when the record left the cipher, while its
       tail could still wait in the segmenter's open segment, which a drop
       discards. The record was reported without the abandoned flag and
       never reached the wire.
     - serious
     - A record completion waits until the segment that holds the record's
       last wire byte is committed to the segment buffer. One segment can
       end 64 short records, so the ledger holds 128 records in one EBR a
       port, with a 16-entry queue of run fields.
     - ``smoke_drop_sealed_record`` (record that fills M exactly, then a
       KeyUpdate)
   * - DR-116
     - Only eight descriptors refused at a closed gate were kept per port,
       while a host that can't foresee a link loss may post its whole
       credit of 128 into the closed gate. The rest got no completion and
       the port never came back.
     - serious
     - 128 refused entries a port, in one block RAM shared by the four
       ports. They are completed after the port's queues have been reset,
       so they are not part of the drain.
     - ``smoke_link_loss_refused_acks`` (60 ACKs, link loss 600 ns after
       the first leaves)
   * - DR-117
     - CLOSE failed with ECC_ERROR after a double-bit error in word 3 or 9,
       and nothing the host could post closed or rewrote the connection.
     - serious
     - CLOSE is never failed with ECC_ERROR. It writes word 9 back closed
       with valid check bits, and configuration writes are accepted after
       it.
     - ``smoke_close_after_ecc``
   * - DR-118
     - A descriptor of kind 14 or 15 completed with BAD_KIND under the kind
       of a configuration-write or record completion, and one refused at a
       closed gate completed with PORT_DOWN under it.
     - minor
     - Every descriptor completion of kind 0 or 10 to 15 carries kind 0.
     - ``smoke_bad_kind_values``, ``smoke_bad_descriptors``
   * - DR-119
     - An SoC reset cleared PORT_MAC and the core got zero at once, while
       the port went on framing its run, so a frame could leave with source
       MAC zero. RECORD_LIMIT had the same cause.
     - minor
     - The segmenter takes the MAC at the run's entry, and both host-to-core
       crossings hold their value from an SoC reset until the port's queues
       have been reset.
     - ``smoke_soc_reset_source_mac``; the segmenter's testbench with the
       address changed under a run
   * - DR-120
     - A ``host_rst_n`` pulse between two core clock edges reset the host
       domain but was never seen by the core, so no port dropped, no gate
       opened again and ``hb_ready`` stayed low.
     - serious
     - The core's SoC cause is taken from a host-domain register that the
       pin sets and that holds for three host edges after it
       (clock and reset plan, SoC reset pulse).
     - ``smoke_host_reset_pulses`` (4 ns and 6 ns); the resets unit
       testbench at eleven points of a core period
   * - DR-121
     - With the ledger of DR-115 a port can owe 400 messages at a drop,
       15.0 ms at the grant limit, and the drain time-out of 2^21 core
       cycles no longer left its factor of two.
     - minor
     - The time-out is 2^22 core cycles (44.74 ms).
     - ``full_drain_timeout``, ``full_drain_grant_limit``
   * - DR-122
     - The fixes of DR-112 to DR-121 took the image from 79,152 to 82,306
       TRELLIS_COMB (98 %), and router1 had not routed it on any seed after
       three hours (run S), nor router2 (run T).
     - serious
     - The record report passes through a register of one entry instead of
       a two-entry slice, and synthesis maps comparisons with a constant
       into LUTs with the project's own ``flow/const_compare.v`` (Yosys's
       ``-cmp2softlogic`` map is wrong for a constant on the left), because
       every carry chain also takes an added carry cell: 80,616 TRELLIS_COMB
       (96 %) at 1c66b15. The floorplan leaves each port's two context
       channels out of its side half, because the static placer's
       legalisation did not end inside the halves with this netlist (runs U
       and W).
     - ``runs/fill-release-1.4.md``, ``flow/tests/test_const_compare.py``;
       the smoke set and the netlist smoke test; place and route in
       ``runs/pnr-full.md``
   * - DR-123
     - A burst mismatch whose cut drops the segment that holds the end of an
       earlier record (M = 64, MSS 100, the cut at wire byte 197 inside the
       segment of bytes 100 to 199): that record was reported without the
       abandoned flag, and every later record completion of the port took
       the landing of the record after it, the last one never coming.
     - serious
     - The segmenter counts the record ends in the segment that the cut
       drops, and the port reports those records abandoned in ledger order
       after the landed ones. The segmenter starts no run until they have
       been reported (specification, Burst mismatch, step 2).
     - ``smoke_mismatch_drops_record_end``; the model's abandoned flag and
       the receiver's check of records reported without it
   * - DR-124
     - A CONT whose last 2 bytes opened the next record completed once the
       next data descriptor was taken and the builder had passed its bytes,
       before that record committed and ahead of ACKs taken after it.
     - serious
     - The sequencer counts a descriptor as released at a commit only when
       none of its bytes are left to place.
     - ``smoke_straddle_commit_held``, ``smoke_straddle_commit_held_long``;
       the testbench's hold check in every case
   * - DR-125
     - In the full image at 94.9 % (run Z) seeds 2 and 3 missed the core
       clock (89.46 and 82.45 MHz) on one path of port 0's segmenter, from
       the segment's ``room`` count through ``take_count`` and the beat's
       byte mask into the packed word, the buffer's write data and the TCP
       sum's input register. Two of its cells, a wide-mux cluster, were
       legalised 35 to 45 tiles from the rest of the path.
     - serious
     - The beat's bytes are no longer masked by ``take_count``. The packer
       keeps its first ``pack_fill`` bytes and takes the beat's after them,
       a word is written only when its four bytes are valid, and the FLUSH
       write masks the last word to ``pack_fill`` bytes, so ``room`` no
       longer reaches the data bits (``runs/ooc-segmenter.md``).
     - the segmenter's unit testbench, which drives random bytes past the
       count of every beat; mutants M27 and M28 (either mask left out is
       caught); the smoke set; place and route in ``runs/pnr-full.md``
       (run AA)
   * - DR-126
     - In the full image of release 1.4 (run AA) seeds 2 and 3 missed the
       host clock (123.82 and 113.47 MHz against 125) and seeds 1 and 4
       kept 0.010 and 0.062 ns. Most host paths below the allowance, and
       the worst of seeds 1, 3 and 4, ended at the enable of the 48
       ``held`` registers of a port's MAC crossing: from the host lane's
       reset copy or the lane's ``bring_up`` and ``reset_seen`` in the
       centre, through ``copies_open`` and the handshake's
       ``src_valid && src_ready``, to registers near the port's core
       logic, with 7.0 to 7.9 ns of routing in 8 ns.
     - minor
     - ``handshake_sync``'s ``held`` follows ``src_data`` while no word is
       in flight (``ack_seen == request``) and stops at the edge that
       toggles the request, so its enable comes from the cell's own two
       registers. The destination copies ``held`` only between seeing that
       toggle and toggling its acknowledgment, so what it copies is the
       word taken, as before (clock domain crossings, Register handshakes).
     - the crossings unit testbench, which changes the input in every idle
       cycle and checks ``held`` in every cycle of a handshake; the cell's
       own check in every top-level case; mutant M29; place and route in
       ``runs/pnr-full.md`` (run AB: every seed meets the host clock, 130.17
       to 134.10 MHz)
