# 802.1Q tags and DSCP: top-level cases

We wrote the cases below from the interface document (Context space, error
table, RAW descriptor) and the specification (Frames, Raw frames, Open, close
and resume) before the tag RTL was at hand. All of them come from
`tests/cases/generate.py`, like every other case, and the cases that were
there before come out of it byte for byte as they were. Every run is
`bash tb/top/run_case.sh tests/cases/NAME.case`, three at a time. The full
cases add `TB_DRAIN_TIMEOUT_BITS=none`, as `run_set.sh full` does.

We ran each case against two images. The first is the release RTL (the
`rtl/` of 0ca342d, at 6e94a53, with the cases of 270041d), which knows
nothing of tags, so every case must fail there. The second is the tag RTL
at 0f6e9c3 (RTL of 49b0990), on which every case must pass.

## Smoke cases

| Case | What it checks | Release RTL | Tag RTL, 0f6e9c3 |
|---|---|---|---|
| tag_mixed_port | untagged, VID 1, 100 (PCP 5, DEI) and 4,094 (PCP 7) on port 0, a TCI written with the tag bit clear, one PDU continued across the others' runs | fail | pass, 137 us in 1.3 s |
| tag_same_tuple_vlans | VID 10, VID 20 and untagged with one 4-tuple, MAC, snd_nxt and TLS sequence on port 0, interleaved, a retransmit, the same 4-tuple on port 1 | fail | pass, 113 us in 1.1 s |
| tag_priority | VID 0 with PCP 6 and a TCI of zero, with retransmits | fail | pass, 75 us in 0.7 s |
| tag_dscp | DSCP 0, 46 and 63, tagged and untagged, first transmission and retransmit | fail | pass, 88 us in 0.8 s |
| tag_ecn_ignored | ECN written as 1, 2 and 3: every TOS byte is DSCP << 2 | fail | pass, 81 us in 0.7 s |
| tag_retransmit | first byte, mid-record, ciphertext into the tag, tag alone, whole record after an ACK | fail | pass, 86 us in 0.8 s |
| tag_short_segments | tagged segments of 1 to 6 bytes (MSS 1 to 6) and retransmit ranges of 1 to 6 bytes, with untagged ones beside them | fail | pass, 129 us in 1.2 s |
| tag_raw_frames | tagged raw frames of 1,515 to 1,518 bytes sent, RAW_UNTAGGED for untagged 1,515 and 1,518 and for TPID 0x88A8 and 0x0081, BAD_LENGTH at 1,519, other connections running | fail | pass, 151 us in 1.4 s |
| tag_rx_full_size | received tagged frames of 1,522 bytes (one with a bad FCS), of 64 bytes with VID 0 and 0xFFF, untagged ones of 1,518 | fail | pass, 76 us in 0.8 s |
| tag_bad_vlan | BAD_VLAN at OPEN, BAD_CONFIG ahead of it, VID 0xFFF with the tag bit clear sent untagged, VID 4,094 sent | fail | pass, 61 us in 0.6 s |
| tag_vlan_write_racing_open | VID 0xFFF in word 4, and the tag bit in word 6, written around an OPEN, then ahead of a RETX | fail | pass, 663 us in 6.2 s |
| tag_mss_write_racing_open | MSS 0 in word 3 written around an OPEN, then ahead of a RETX | fail (time-out) | pass, 537 us in 5.1 s |
| tag_reconfigure | close, new VID, PCP, DEI and DSCP, reopen, then untagged with DSCP 0, stale retransmits refused | fail | pass, 90 us in 0.9 s |
| tag_drop_resume | port drop with a tagged record half sent, RESUME, RETX and the rest of the PDU | fail | pass, 127 us in 1.2 s |
| tag_ecc_before_vlan | double-bit errors in words 3, 4 and 6 give ECC_ERROR at OPEN ahead of BAD_CONFIG and BAD_VLAN, one in word 5 fails the first run | fail | failed in the receiver model (below); passes with the receiver of 9f5875f |
| tag_ecc_before_vlan_new_snd | the same with connection 4 reopened at another snd_nxt | fail | pass, 60 us in 1.0 s |

The two ECC cases were added last and run at b9ca1c5 on the RTL of
49b0990, and on the release RTL in a copy of the worktree.

On the release RTL every case fails the comparison and the receiver, most
of them first at byte 12 of a frame (EtherType 0x08 where 0x81 was
expected). The ECC cases fail first on an OPEN's status (0 where
ECC_ERROR was expected), because the release OPEN reads neither word 4 nor
word 6. In
tag_rx_full_size that is the transmit side alone: the release RTL already
passed the tagged received frames unchanged.

tag_ecc_before_vlan fails on the tag RTL in the receiver model alone. The
image and the model agree on every completion and frame. Connection 4 is
opened, its first run fails with ECC_ERROR and sends nothing, and it is
reopened with the same key, TLS sequence and snd_nxt. Its second
incarnation's frames then fit the first one byte for byte, and the receiver
places them there:

    error: conn 4 (open at line 17): PDU at content offset 0 (type 7) was never submitted
    error: conn 4 (open at line 28): PDU of line 31: never arrived

The record completion of that record names key generation 2, which would
tell the two apart. The case was listed in `tests/cases/known_misses.tsv`
until the receiver of commit 9f5875f placed a record by the key generation
of its completions; it passed in the smoke set of run L (e739dc8). And tag_ecc_before_vlan_new_snd runs the same checks with a reopen at
another snd_nxt. Two faults planted in `tx_sequencer.sv` make
tag_ecc_before_vlan_new_snd fail the comparison: an OPEN that ignores an
error in word 4 (which fails tag_ecc_before_vlan's comparison too), and an
OPEN that checks all eleven words, so that word 5 fails it.

tag_mss_write_racing_open on the release RTL shows the hazard that the
run-start check was added for. The write landed after the OPEN had read word
3 at an offset of 22 host cycles, the OPEN passed, and the segmenter never
finished the run with MSS 0:

    timeout at 1000.000 us, 1 faults
    nicmodel: ... the capture has no completion for configuration write 60, which races an OPEN of connection 6

## Writes racing an OPEN

A racing write can land before the OPEN reads its words, after that read
but before the OPEN's write-back, or be refused. The case can't choose, so
each round leaves its PDU open (200 bytes announced, 100 sent, then CLOSE).
A refused write gives a partial record under the old configuration, and the
other two outcomes send nothing, so `deliver=0` holds in all three. The
table gives what the capture reported on the tag RTL, by host cycles from
sending the OPEN to sending the write. It was the same at 1c15af1 (RTL of
e89638a) and at 0f6e9c3.

| Sweep | OPEN refused | Run refused at its start | Write refused |
|---|---|---|---|
| word 4, VID 0xFFF, then START | -3 to 24 (BAD_VLAN) | 25 to 69 (BAD_VLAN) | 70 to 100 |
| word 6, tag bit over VID 0xFFF, then START | -2 to 30 | 32 to 70 | 72 to 100 |
| word 4, VID 0xFFF, then RETX | 10 to 22 | 24 to 68 | 70 to 90 |
| word 3, MSS 0, then START | -3 to 21 (BAD_CONFIG) | 22 to 69 (BAD_CONFIG) | 70 to 100 |
| word 3, MSS 0, then RETX | 10 to 20 | 22 to 68 | 70 to 90 |

In every round the image and the model agree. The RETX sweeps were added
after we planted a fault that drops the check at a RETX's start (edit of
`checks_config` in `tx_sequencer.sv`). The first version of both cases
(97c898f) passed with it, and the second (2012886) fails, with VID 0xFFF on
the wire in one case and a time-out in the other.

## Line rate with every connection tagged

The tagged line-rate cases open a rate window on every port a few reads
into the case and close it a few reads before the end. Any gap above the
minimum in the window fails the case. We tried the window first on the
release RTL with the tags taken out: it passed over 89 of 120 frames a
port, and it failed once a wait of 40,000 host cycles was put into the
control stream inside it:

    F 0 line rate not kept: 99 frames, longest gap 19070 byte times

| Case | Commit | Simulated | Wall | Frames a port | Byte times, port 0 | Wire use | Frames in the window |
|---|---|---|---|---|---|---|---|
| full_4k_reads | 2012886 | 1,459 us | 14.3 s | 120 | 176,480 | 100.00 % | no window |
| full_tagged_4k_reads | 0f6e9c3 | 1,463 us | 14.6 s | 120 | 176,960 | 100.00 % | 89 |
| full_128k_continuations | 2012886 | 4,516 us | 43.9 s | 360 | 553,400 | 100.00 % | no window |
| full_tagged_128k_continuations | 0f6e9c3 | 4,528 us | 44.4 s | 360 | 554,840 | 100.00 % | 312 to 313 |
| full_128k_pdus | 2012886 | 4,554 us | 44.1 s | 364 | 557,680 | 100.00 % | no window |
| full_tagged_128k_pdus | 0f6e9c3 | 4,566 us | 44.5 s | 364 | 559,136 | 100.00 % | 315 to 316 |
| full_rx_1g | 2012886 | 2,163 us | 21.3 s | 180 | 264,720 | 100.00 % | no window |
| full_tagged_rx_1g | 0f6e9c3 | 2,169 us | 21.8 s | 180 | 265,440 | 100.00 % | 151 to 152 |

Each tagged frame adds exactly 4 byte times (480 over 120 frames of
port 0). Every port gave the same figures. full_tagged_rx_1g receives
285,600 bytes of tagged frames while the ports send for 2,123 us, 1.08 Gb/s
in aggregate, and every received frame matched the model. The tagged cases
gave the same figures at 2012886 (RTL of e89638a), where
`bash tb/top/run_set.sh full 3` also passed all 14 long cases in 222 s.

    wire port 0: 120 frames, 176960 byte times in 1415.584 us, 100.00 % of line rate
    [1137.213 us] port 0 kept line rate over 89 frames

## Planted faults

The rows M14 to M21 of `tests/mutants.tsv` sit in files that no CI check
covers yet. We applied each to a copy of the worktree at 1c15af1 and ran
the 14 smoke cases then in the repository. Every row is caught.

| Row | Fault | Cases that fail |
|---|---|---|
| M14 | VID compared with 0x7FF | tag_bad_vlan, tag_vlan_write_racing_open |
| M15 | VID check inverted | all 14 |
| M16 | configuration check on every kind but OPEN | tag_bad_vlan and both racing-write cases |
| M17 | configuration check on every kind but RETX | both racing-write cases |
| M18 | TPID compared with 0x9100 | tag_raw_frames |
| M19 | TPID check on every job but RAW | tag_raw_frames, tag_retransmit, tag_drop_resume |
| M20 | BAD_VLAN code 0x20 | tag_bad_vlan, tag_vlan_write_racing_open |
| M21 | RAW_UNTAGGED code 0x31 | tag_raw_frames |

## Smoke set and coverage

`TB_COVERAGE=1 TB_BUILD=build/cov bash tb/top/run_set.sh smoke 3` at
2012886 passed 97 cases with the one listed miss in 170 s. The 14 tag cases
took 32.5 s of the set's 270.3 s of simulation. `flow/line_coverage.py`
then gave 96.6 % of the RTL's lines (3,161 of 3,271). No line of the tag
logic in `segmenter.sv`, `tx_sequencer.sv` or `pdu_builder.sv` is left
unrun.

The same run at b67dd95 (RTL of 49b0990), with the two ECC cases, passed 98
cases with two listed misses (smoke_handshake_frames and
tag_ecc_before_vlan) in 189 s, at 96.6 % of the lines (3,164 of 3,274).

## Not checked

* The racing-write cases pass whichever outcome each round gets. They do not
  require the run-start window to be hit, so an RTL whose OPEN reads and
  writes back in one step would pass them without running that check. The
  table above is the only record that it ran.
* A RAW burst that disagrees with its descriptor and is also an untagged
  frame above 1,514 bytes must give BURST_MISMATCH. The case format gives
  RAW lines no `burst=`, so no case covers this order.
* The receiver model's check of tag_ecc_before_vlan is lost to the listed
  miss. Its twin with another snd_nxt carries it.
* The rate windows leave out the first four to eight reads and the last
  three to eight of each case. Those show only in the wire use, which is
  printed and not checked.
* A raw frame's own TCI is not checked by the image (VID 0xFFF in a raw
  frame is sent, as tag_raw_frames expects). That is our reading of "sent
  unchanged".
* Nothing here was run on the synthesized netlist or in the four-state run.
