# Four-port NVMe/TLS transmit image for the LFE5U-85F

This is the FPGA image of a four-port storage NIC on an LFE5U-85F-8BG381. The
host SoC posts NVMe/TCP descriptors and plaintext over a 64-bit bus. For each
of four gigabit ports the image builds the PDUs with CRC32C digests, packs
them into TLS 1.3 records under AES-128-GCM, cuts TCP/IPv4 segments with
their checksums and sends them over RGMII. Received frames go to the host
unchanged.

## Build and test

```sh
make test          # what CI runs (bash .ci/run installs the packages first)
```

`make test` lints the RTL with Verilator, runs the Python tests of the
reference model, the receiver model and the flow scripts, the unit
testbenches, the smoke set of top-level cases against the model and the
receiver on a line-coverage build, checks that the smoke set covers at least
90 % of the RTL's lines, synthesizes the whole image, checks the LPF against
the netlist and the device database, packs it with nextpnr-ecp5
`--pack-only`, and checks that every planted fault in `tests/mutants.tsv` is
caught. It needs Yosys with read_slang, nextpnr-ecp5, Verilator, Icarus and
Python 3 with pytest and cryptography.

| Target | What it does |
|---|---|
| `make lint` | Verilator `-Wall` on `nic_top`, waivers in `flow/lint.vlt`; needs Verilator 5.046 or later and refuses an older one |
| `make pytest` | model, receiver and flow tests |
| `make units` | unit testbenches in `tb/unit`, and the MDIO and flash models against broken waveforms |
| `make sim-smoke` / `make coverage` | smoke cases through model, testbench, comparison and receiver, and their line coverage |
| `make synth` / `make pack` | synthesis, LPF check, `--pack-only` |
| `make mutants` | planted faults of `tests/mutants.tsv` |
| `make sim-full` | the long cases at line rate (outside CI) |
| `make gate-smoke` | one smoke case on the synthesized netlist (outside CI) |
| `make fourstate` | the whole image in Icarus with every register unknown at time zero (outside CI) |
| `make model` | Murphi protocol models (outside CI, needs rumur) |
| `make full` | full-size place and route on four seeds with the crossing and hold checks, each clock against its nominal period and its allowance target, and the reset copy nets (outside CI) |
| `make flash-image` | flash image of golden, update and fallback jump, and its check (outside CI) |
| `make reset-plants` | the planted faults of the reset checks, each of which must be caught (outside CI) |
| `make release` | every target above, with place and route beside the simulations (`flow/release.sh`, which first checks that every tool is on PATH), which rebuilds every result of a release |

One case runs with `bash tb/top/run_case.sh tests/cases/NAME.case`, and a
whole set with `bash tb/top/run_set.sh smoke|full`.
## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design, every ordering rule, resets, unit interfaces, budgets |
| `doc/interface.rst` | pins, host bus, messages, registers, context words, error codes |
| `doc/design_review.rst` | review findings with their fixes and the tests that cover them |
| `doc/pin_plan.rst` | pin and bank plan for the board, with the generated pin table |
| `doc/clocks_resets.rst` | clock and reset plan, with the reset tree, the registers without reset and the clock allowances |
| `doc/crossings.rst` | every clock crossing and the routed-delay check |
| `doc/floorplan.rst` | floorplan and fill |
| `doc/verification.rst`, `doc/model.rst`, `doc/testbench.rst` | test formats, reference model, testbench |
| `doc/protocol_models.rst` | the Murphi models and what they found |
| `runs/` | run records with figures from the tools |

## Status

Release 1.4 is commit 7a0cc80 (run AA, `make release` in a fresh clone,
every step passed). It holds the fixes of nine faults of release 1.3 that
were seen at the pins: ACK completions held behind a second data
descriptor until the port stopped, one zero-count update for a drop whose
port-up came early, a drop that could end a connection's stream inside a
PDU header or digest, a record reported without the abandoned flag that a
drop then cut, descriptors beyond eight refused at a closed gate without a
completion, a CLOSE that failed after a double-bit error, BAD_KIND
completions under the kind of a record or configuration-write completion,
source MAC zero after an SoC reset, and a `host_rst_n` pulse shorter than a
core clock period that left `hb_ready` low (DR-112 to DR-120,
`runs/release-1.3-faults.md`). Two rules change for the host: at a drop the
open record commits and is reported abandoned, so after RESUME the host
sends every abandoned record again with RETX and goes on from a descriptor
boundary (specification, Resets and port drop), and the drain time-out is
2^22 core cycles (44.74 ms, DR-121).

It also holds the fixes of two faults of those repairs (DR-123 and DR-124,
`runs/repair-faults.md`). A record that ends before a burst mismatch's cut,
in the segment the cut drops, is reported abandoned, where before it was
reported as sent and every later record completion of the port came one
record early. A data descriptor whose last bytes open the next record
completes only once that record commits. The testbench checks the second
rule in every case.

The repairs filled 98 % of the device at first, and runs S to Y did not
route them within a session. The fill was cut back by a one-entry record
report register, comparisons with a constant mapped into LUTs by the
project's own `flow/const_compare.v` (DR-122), six cuts in the transmit
port and, at 7a0cc80, a segmenter whose packing data path no longer
depends on its `room` count (DR-125). That last change fixed the core-clock
misses of run Z's seeds 2 and 3 and took 840 TRELLIS_COMB out. The image
packs into 78,549 TRELLIS_COMB (93.9 %), 49,079 TRELLIS_FF and 203 DP16KD
(`runs/fill-release-1.4.md`). The floorplan keeps the side halves and leaves
each port's two context channels free (`doc/floorplan.rst`).

In run AA all four seeds routed (2.1 to 2.6 hours of router1) and all four
meet the core clock (110.63 / 112.40 / 110.66 / 108.74 MHz against 93.75).
Seeds 1 and 4 meet every clock, hold (131,229 SDF endpoints, also with the
skew allowance), the crossing report (280 groups, 0 violations) and the
reset copy check, so the release rule (the committed seed and one other)
holds. Seeds 2 and 3 miss the host clock (123.82 and 113.47 MHz against
125), and no seed reaches the host clock's allowance target (known issues
below). Seed 1's bitstream packed into 2,003,837 bytes
(`runs/placement-release-1.4-s1.png`, `runs/pnr-full.md` run AA,
`runs/pnr-paths-AA.md`). The figures below come from run AA unless a row
names another run.

Main's RTL is not a release. It differs from 7a0cc80 in `handshake_sync`
only (0877cb5, DR-126): a crossing's word register follows its input while
no word is in flight, so its enable comes from the cell's own two
registers, where before the host lane's reset copy and control in the
centre drove it across half the die. In run AB (`make release` of 0877cb5)
every simulation and netlist step passed, and every seed meets the host
clock (130.17 to 134.10 MHz, run AA 113.47 to 125.98). Seeds 2, 3 and 4 meet
every check and seeds 3 and 4 every allowance, but the committed seed 1
misses the core clock by 0.112 ns (92.77 MHz) on port 1's record ledger, so
the release rule does not hold and release 1.4 stays the released image
(`runs/pnr-full.md`, run AB). Later commits add tests and documents.
Release 1.3 is commit 5edea1b (run R), release 1.2 commit e981825 (run P),
release 1.1 commit 4bf1080 (run N) and release 1.0 commit 0ca342d (run K).

What the host still does itself: the TLS handshake and every key
derivation (RFC 8446, sections 7.1 to 7.3), writing the next key into a
free slot before a switch, releasing the slot once every record of the old
key is acknowledged, retransmit decisions and the range of every RETX,
and, when no slot is free, sealing the KeyUpdate itself by the release 1.2
procedure (drain, RAW frame, CLOSE, new key, OPEN at sequence 0). The host
also counts the records of a key from the due flag and must switch before
the hard stop, which fails the connection.

### Met

| Target | Figure | Source |
|---|---|---|
| The nine faults of release 1.3 | each case fails on the RTL of ea38bea for its fault and passes on b859f5c (run S) and on 7a0cc80 (run AA) | `runs/release-1.3-faults.md` |
| The two faults of those repairs | each case fails on the RTL of 16bf45c for its fault and passes on 7b32df8 and on 7a0cc80 (run AA); the testbench's hold check passed 1,174 holds of the smoke set and 3,988 of the full set on 16bf45c and fails the cases of DR-124 there | `runs/repair-faults.md` |
| Control records and the key switch | close_notify and KeyUpdate sealed in stream order by CONTROL, 64 key slots with SECDED and scrubber coverage, the ordered six-step exchange with its mark, retransmits of the previous generation from the slot, release by ACK and CLOSE, the record limit; their 21 smoke cases and 2 full cases pass | `runs/control-records.md`, run AA |
| Line rate on all four ports, 1,500-byte MTU, 4 KB and 128 KB reads, 1 Gb/s received, untagged, tagged, and with a key switch on every port at once | every port at 100.00 % of the wire in every line-rate case | `make sim-full` in run AA, `runs/line-rate.md` |
| Full set | 47 of 49 pass, the 2 others are listed misses (below) | `make sim-full` in run AA |
| Smoke set against the model and the receiver (CI) | 148 of 148 in run AA; 151 of 151 in CI with the three cases added since | `make sim-smoke` in run AA, and in CI |
| Resets of every domain alone, in mid-traffic, inside every handshake crossing and every step of the key exchange, at 0 and +-100 ppm of the SoC and receive clocks, and `host_rst_n` pulses of 4 and 6 ns | every aimed reset of the smoke set lands in its named stage, window or exchange step; 30 of the 32 clock-corner cases land, 2 are listed misses; every short pulse drops the four ports and `hb_ready` returns | `runs/aimed-resets.md`, `runs/release-1.3-faults.md`, run AA |
| Register values after every reset, with the counters moved first | every host-visible register read after each domain's reset and the lock losses matches the interface document (`smoke_register_resets`, `_pll`, `_ecc`) | run AA |
| Reset checks at every crossing, handshake, reset copy and bus port, and the checks of the argued bounds | no check fires in any case, and each of the 46 planted faults is caught (run AA); with the plants of the new checks 53 of 53 at 464872d | `make reset-plants` in run AA, and in a checkout of 464872d |
| Wait of a port at the context store, at most 22 cycles without key switches and 145 with all four ports switching (specification, Context store) | asserted in every case; the one-cycle-longer plant is caught | `runs/store-wait.md`, run AA |
| Order of the key exchange | asserted in every case; planted swaps and a missing mark are caught | `tb/top/tb_exchange_order.sv`, run AA |
| Rules of the transmit port that its cuts rest on: the hand-over of lost records to `loss_pending`, word 7 written only by ACK and OPEN, each snd_nxt notice with its entry's connection and generation, a release at least four cycles after an ACK that passes data entries | checked in every top-level case, quiet in the smoke and full sets, each of six plants caught | `tb/top/tb_port_rules.sv`, `runs/repair-faults.md` |
| A record completion no later than its landing allows | pushed into the port's completion register within 3, 5 or 7 core cycles of its landing, loss or abandon (derived from the register stages), in every top-level case; the DR-123 fault (lost count held at zero) is caught | `tb/top/tb_bound_checks.sv`, `runs/repair-faults.md` |
| Two behaviours the specification states: a waiting run's segments, and WRONG_PORT ahead of ECC_ERROR | `smoke_segment_wait_tag_end` (frame counts at MSS 117 to 121) and `smoke_ecc_port_field` pass, and the model and receiver predict them | CI |
| Host clock on every seed with the `handshake_sync` change (main's RTL, not a release) | 131.93 / 130.17 / 132.19 / 134.10 MHz against 125; seeds 3 and 4 meet every allowance | run AB, `runs/pnr-full.md` |
| Line coverage of the RTL by the smoke set (at least 90 %) | 96.7 % | `make coverage` in run AA, and in CI |
| Smoke case on the synthesized netlist | `smoke_mixed_ports` passes all four steps on the netlist of 7a0cc80 | `make gate-smoke` in run AA |
| Four-state run after reset | no unknown output bit in 5,000 samples, and the planted unknown is caught | `make fourstate` in run AA |
| Model, receiver and flow scripts | 1,003 tests pass and 1 is an expected failure (run AA); 1,030 and 1 in CI | `make pytest` in run AA, and in CI |
| Planted faults in CI | 26 of 26 caught at 7a0cc80 (run AA); M27 to M30 (the segmenter's masks, `handshake_sync`'s word register, the crossing FIFO's full test) were added after it, and CI catches all 30 | `make mutants` in run AA, and in CI, `tests/mutants.tsv` |
| Protocol models | 32 runs, 0 failed; every planted fault found | `make model` in run AA, `runs/murphi-models.md` |
| Flash image with the fallback jump | built from two stand-in bitstreams and checked | `make flash-image` in run AA, `runs/flash-image.md` |
| Clocks at their nominal period on the committed seed and one other (release rule) | seed 1: core 110.63 MHz (93.75), host 125.16 (125), tx 164.72 (125), mgmt 93.05 (50), slowest receive 161.24 (125); seed 4: core 108.74, host 125.98, tx 143.51, mgmt 116.36, slowest receive 161.60; the core clock is met on all four seeds | `make release` in run AA, `runs/pnr-full.md` |
| Hold and crossings on the routed netlist | every seed: 0 hold violations in 131,229 SDF endpoints, also with the skew allowance, and 280 crossing groups with 0 violations; 51 reset copy nets traced | run AA, `flow/pnr_report.py` summary |
| Bitstream of the committed seed | 2,003,837 bytes, with its placement picture | run AA, `runs/placement-release-1.4-s1.png` |
| Pins and banks | 152 of the 205 user I/O, every one with site and IO_TYPE, checked against the device database and the netlist; the pin and bank plan is generated from the LPF and checked against it | `flow/check_lpf.py`, `flow/pin_table.py`, `doc/pin_plan.rst` |
| Interface timing budgets | RGMII receive, RGMII transmit and host bus worked out with the device timing model's figures from the Project Trellis database, PHY, SoC and board figures marked assumed; each budget has one open term (below) | `doc/specification.rst`, `flow/io_budget.py` |
| Units out of context at a third above their clock | tx_port 129.92 / 133.23 / 125.82 MHz against 125 (2c91b47, RTL unchanged since), segmenter 157.55 / 158.43 / 159.11 (7a0cc80), context store 154.04 / 160.54 / 152.25 and AES-GCM 163.45 / 172.35 / 166.97 (67a9cb2, RTL unchanged since); host_if below (known issues) | `runs/fill-release-1.4.md`, `runs/ooc-segmenter.md` |
| `make lint` states and checks its Verilator version | 5.046 or later required; Debian's 5.032 in /usr/bin is refused with its path | `make lint`, Makefile |
| CI | passed in 20.5 minutes (1,230 s): smoke set 151 of 151, coverage 96.7 %, pytest 1,030 and 1 expected failure, units 17 of 17, mutants 30 of 30, `make synth` with its reset copy and USRMCLK assertions | `bash .ci/run` in a fresh clone of 8c16358 with an empty HOME; later commits change the README and run records only |

### Open and known issues

- Core clock of main's RTL on the committed seed: in run AB seed 1 misses
  it by 0.112 ns (92.77 MHz against 93.75) on port 1's record ledger, from
  the record completion queue's output through the ledger pop into the
  lost count's subtraction and zero test (`lost_any`, 10.78 ns with 8.57 ns
  of routing). The same logic gave run AA's worst core paths (8.90 to 9.20
  ns). Precomputing `lost + records_lost` and choosing its compare with 1 or
  0 by the pop (and the same for `landed_any`) would take the pop off the
  compare; it has not been made or laid out, so main's RTL has no release
  and release 1.4 (run AA) is the released image.
- Host clock allowance: with main's RTL seed 2 keeps 0.318 ns against the
  allowance of 0.325 ns (`ecc_crossing.dst_data` into `irq_cause`), so the
  allowance goal is met only on seeds 3 and 4 (run AB). In release 1.4 (run
  AA) seeds 2 and 3 miss the host clock itself (123.82 and 113.47 MHz) and
  the released seed 1 keeps 0.010 ns.
- Units out of context: host_if on its pins reaches 175.01 / 162.95 / 166.67
  MHz against 166 with main's RTL (0877cb5), so seed 2 misses by 0.11 ns on
  the credit path from the upstream's `active` into `credit_urgent`
  (release 1.4's RTL: 166.17 / 172.35 / 161.39, seed 3 missing by 0.17 ns). tx_port keeps
  only 0.05 ns beyond 125 MHz on seed 3 at 2c91b47, and at 7b32df8 it
  missed on seeds 1 and 3 (118.54 and 118.96 MHz); variants of that netlist
  moved by up to 25 MHz on one seed, so a unit's figure alone says little
  about small changes (`runs/fill-release-1.4.md`). In the full image the
  worst core paths of run AA run through each port's ledger of lost
  records (8.90 to 9.20 ns against 10.67).
- Routing takes 2.1 to 3.3 hours a seed at this fill (runs AA and AB), so
  one release run fills most of a working session.
- The host interface's four lane copies of the host reset are still placed
  in the centre and reach loads from the top to the bottom of the die.
- Size: the image packs into 78,549 TRELLIS_COMB (93.9 %), 49,079
  TRELLIS_FF and 203 of 208 block RAMs (7a0cc80, run AA), against the
  requirements' estimate of about 51,000 LUTs and release 1.3's 79,152,
  47,743 and 198. The fixes of release 1.3's faults cost about 2,700
  TRELLIS_COMB and 5 EBRs, most of it in each port's record ledger, run
  queue, record completion queue and parking queue, and the cuts since took
  back about 3,700 (`runs/fill-release-1.4.md`). The control records of
  release 1.3 cost about 5,900 TRELLIS_COMB against the plan's 1,000 to
  2,000 LUTs (DR-107).
- The allowance's PLL jitter, SoC clock jitter and global-network skew
  figures are assumed, because the ECP5 data sheet's sysCLOCK PLL timing
  table and clock skew figures could not be read on this machine (clock and
  reset plan, Clock margins). The receive clock's allowance rests on
  RGMII's shortest cycle of 7.2 ns.
- Two listed misses of the full set: `ppm_handshake_flash_hm_rp` and
  `_hm_rm`. At -100 ppm of the SoC clock the management reset aimed at
  stage 4 of the flash result crossing meets that stage with MDC in a safe
  phase only in the third handshake, so the window check fails
  (`tests/cases/known_misses.tsv`). The other 30 clock-corner cases pass.
- Regions that keep the host interface, each receive side and each TX MAC
  next to their pins did not legalise with nextpnr's static placer (run F2,
  `runs/pnr-full.md`), so the floorplan stays at the side halves. With the
  comparisons in LUTs, the halves legalise only with each port's context
  channels left free; why a channel cell found no legal site inside its
  half was not found (`doc/floorplan.rst`).
- Interface timing: each budget has one term the device timing model does
  not hold (the primary clock insertion delay against the DELAYG's centered
  delay for RGMII receive, the transmit clock skew across a port's I/O cells,
  the host clock at the I/O cells), and states the range in which it closes.
  The figures are the Project Trellis timing model's, not the data sheet's,
  and the routed SDF gives the pads fixed delays. Signal integrity at the
  default drive has not been simulated. What else the place-and-route runs
  do not check is listed in `runs/pnr-full.md` (Not checked in runs K to R).
- The device's own fallback from a bad update to the golden image needs a
  board and has not been run. The PROGRAMN pulse of 20 us is an assumed
  figure. The flash image uses stand-in bitstreams.
- Key slots: 64 serve the 1,024 connections only while switches are rare
  and their old records are acknowledged soon; a host that finds every slot
  bound seals the KeyUpdate itself by the release 1.2 procedure. A slot
  loaded again with a key the host has used before is accepted, because the
  image can't know. `SLOT_BINDING` is a copy that lags the slot by up to
  2 us, and after a core reset it can show slot 0 for about 0.25 us.
- The sequencer waits for the store's report of an exchange with no time-out
  (a drop waits for it too); the store always answers, so this holds unless
  the store's answer is lost, which only a lock loss does, and a lock loss
  resets the sequencer too.
- Near the record limit (within 16,383 records) a data descriptor's exact
  limit check takes one record per cycle, up to 4,128 cycles at a maximum
  record length of 1; far from it the check is one registered compare.
- A core reset clears the core-side copies of `RECORD_LIMIT`, so a record
  completion in the first microsecond after it compares with zero while the
  ports are still held; no record completes then.
- The slot bank's x36 DP16KD wiring was checked against Yosys's own
  mapping and the project's cell model, not against the vendor's
  simulation library or silicon (`runs/ooc-ctx-store.md`).
- Once ECC_COUNT's uncorrectable field has saturated, later uncorrectable
  errors set no IRQ_CAUSE bit (interface document, ECC_COUNT).
- `make model` needs rumur, which `.ci/run` does not install because the
  models run outside CI; `make release` checks every tool before its first
  step and records their versions.
- After a drop, a data completion whose builder result was already queued
  loses its digests with the data path's reset, which the model does not
  predict; the comparison accepts zero digests for completions in a drop's
  window. A double-bit error in word 9's key generation or slot fields
  carries into the connection after CLOSE, and a slot whose field was hit
  stays bound (interface document, Error codes). With word 3 or 9
  unreadable, a CLOSE posted to the wrong port closes the connection instead
  of failing with WRONG_PORT.
- The interface gives no rule for an SoC reset during the host's grant; the
  testbench host drives the bus in the cycle it pulls `host_rst_n` low, and
  `smoke_soc_reset_source_mac` places its resets outside grants.
- Weaknesses of the tests, each written down where it lives:
  - The cases of the repairs' faults (`runs/repair-faults.md`): a record
    completion is timed against its record's landing only up to the port's
    completion output register (bounds of 3, 5 and 7 core cycles derived
    from the register stages), not at the host; the last cycle of the first
    two bounds has not been observed. Only one report of lost records occurs
    in the smoke and full sets and no run waits for one, so the hand-over
    check's run and segment conditions have fired only on a plant; it takes
    the port's own `head_lost` as the report. The notice check compares a
    notice with its entry as the sequencer pushed it. The release-order
    check's plant is a testbench force, not an RTL change.
  - The cases of release 1.3's faults (`runs/release-1.3-faults.md`): the
    receiver's check of records reported without the abandoned flag skips
    connections that a PLL lock loss reaches after their OPEN and those
    whose key generation another instance shares (a limit of how the
    receiver places completions); on the real captures the narrowed rule
    reports nothing the stream walk did not already compare. The ACK limit
    of 1,000 host cycles rests on one measurement; the reset times of
    `smoke_soc_reset_source_mac` were chosen on ea38bea so that the zero MAC
    shows, and nothing checks that they still land in a run. The interface
    gives no outcome for a 129th descriptor at a closed gate, which only a
    host beyond its credit can send, and the RTL drops it without a
    completion. `smoke_link_loss_refused_full` relies on the port taking
    exactly 22 ACKs before the gate closes. Only the completion FIFO's
    parameters have a unit testbench; the top-level reset check counts the
    other side's reset of a crossing FIFO from its second sampling edge,
    stricter than the clock and reset plan, and has not fired in any case.
  - The frame-count check of `frames` lines samples when the next
    descriptor starts on the host bus, not when the port takes it, and
    `smoke_segment_wait_tag_end` checks one wait a connection, ended by a
    CONT that both commits the next record and ends the run. The model and
    receiver read only word 3's port field as read after a double-bit
    error; the other checks ranked before ECC_ERROR use the stored values.
  - The receiver predicts the record-limit status only where its lower and
    upper bounds on the record number agree and follows the completion
    otherwise; it checks the due flag only where every RECORD_LIMIT value
    that may be in force gives the same answer; after a reset into an
    exchange it checks the first completion that reports a generation; it
    pairs OPEN and RETX completions after a host reset by order alone and
    finds the reset by the port's first zero-count credit update; it
    matches a KeyUpdate to its record completion by the descriptor sequence
    number modulo 256. The "traffic upd" step of the key derivation has no
    published figure in RFC 8448, so only its label layout is checked.
  - The model refuses a case whose last descriptor is a handshake CONTROL
    without flush or switch, as it refuses any run without an end; one
    specification test expects that CONTROL's completion and is an
    expected failure (`model/tests/test_spec_control.py`).
  - The testbench finds steps 2 and 3 of an exchange by the order of its
    writes, so an aimed case must name a slot whose number differs from the
    connection's; nothing checks where the drops of `smoke_switch_drop` land;
    the line-rate window's place around the switches is argued from how far
    the control stream runs ahead, not measured.
  - The store's 145-cycle bound rests on the derivation, and the unit sweep
    covers the arrangements around a port's own exchange; the sets reach 57.
  - The sequencer's check of a slot's binding for a RETX of the previous
    generation, the second guard after a cut switch, is reached by no case.
  - The key switch protocol model leaves out queues, runs, segments, ECC,
    the configuration stamps, cuts inside steps 3 and 4, a second cut and
    more than two connections or slots (`doc/protocol_models.rst`).
  - The hb_irq check samples at the host clock edge and can report a false
    fault when a lock loss lands in the same time step; the PLL register
    case keeps hb_irq low at its lock losses to avoid it. Only one port's
    drain time-out and poll-loss fields are moved before the resets, and
    MDIO_STATUS of side 0 and PORT_COUNT bits 31:0 stay zero there.
  - The argued bounds are checked in every case, but the sets stay far from
    them: longest legitimate drain 2,833 core cycles (run R) against 2^21, at most 2
    commands in flight, closest commits 7 cycles apart. Parts of the command
    check have no plant (`runs/bound-checks.md`).
  - `cx_drop_at_tag_delays` places its drops by waits (offsets -3 to +1,
    each checked), not by measurement; the extra drops of an aimed reset
    are safe only on idle ports; a silent PHY across `mgmt_reset_mdc` is not
    modelled; the PLL reference clock is exact in the testbench
    (`runs/aimed-resets.md`).
  - The receiver leaves unpredicted the completions that a drop or reset of
    their port may reach and OPENs after a store reset, a lost completion
    or an injected ECC error; it does not check the digests in C0 or an
    ACK's exact snd_nxt, nor SLOT_BINDING, which the comparison with the
    model checks (`runs/receiver-predictions.md`). It restates the model's
    rule for racing writes (`runs/racing-writes.md`).
  - Registered crossing outputs keep their value while a clock is stopped,
    and only reset nets and the outputs they gate directly are checked
    then. The specification gives no reset value for PORT_COUNT bits 31:0.
  - The credit-update check does not by itself catch a copy that asserts
    late in `smoke_credit_after_reset`; the reset copy check does
    (`runs/reset-tree.md`). The later rise of `hb_ready` after a bus reset
    is derived, not measured.
  - The `eth_fcs` and `inet_checksum` unit testbenches check a clean sum
    after a cut frame instead of a reset, since those accumulators lost
    their reset; no case tests the flash program's shortest gap of 2 host
    cycles between the last word and the command.
  - The netlist smoke test runs one case without the reset, bound and
    register checks; the four-state run drives no traffic; several plants
    are testbench forces, and Verilator keeps one forced expression per
    signal.
