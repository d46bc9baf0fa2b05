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
| `make lint` | Verilator `-Wall` on `nic_top`, waivers in `flow/lint.vlt` |
| `make pytest` | model, receiver and flow tests |
| `make units` | unit testbenches in `tb/unit`, and the MDIO and flash models against broken waveforms |
| `make sim-smoke` / `make coverage` | smoke cases through model, testbench, comparison and receiver, and their line coverage |
| `make synth` / `make pack` | synthesis, LPF check, `--pack-only` |
| `make mutants` | planted faults of `tests/mutants.tsv` |
| `make sim-full` | the long cases at line rate (outside CI) |
| `make gate-smoke` | one smoke case on the synthesized netlist (outside CI) |
| `make fourstate` | the whole image in Icarus with every register unknown at time zero (outside CI) |
| `make model` | Murphi protocol models (outside CI, needs rumur) |
| `make full` | full-size place and route on four seeds with the crossing and hold checks (outside CI) |
| `make flash-image` | flash image of golden, update and fallback jump, and its check (outside CI) |
| `make reset-plants` | the planted faults of the reset checks, each of which must be caught (outside CI) |
| `make release` | every target above, with place and route beside the simulations (`flow/release.sh`), which rebuilds every result of a release |

One case runs with `bash tb/top/run_case.sh tests/cases/NAME.case`, and a
whole set with `bash tb/top/run_set.sh smoke|full`.
## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design, every ordering rule, resets, unit interfaces, budgets |
| `doc/interface.rst` | pins, host bus, messages, registers, context words, error codes |
| `doc/design_review.rst` | review findings with their fixes and the tests that cover them |
| `doc/pin_plan.rst` | pin and bank plan for the board, with the generated pin table |
| `doc/clocks_resets.rst` | clock and reset plan |
| `doc/crossings.rst` | every clock crossing and the routed-delay check |
| `doc/floorplan.rst` | floorplan and fill |
| `doc/verification.rst`, `doc/model.rst`, `doc/testbench.rst` | test formats, reference model, testbench |
| `doc/protocol_models.rst` | the Murphi models and what they found |
| `runs/` | run records with figures from the tools |

## Status

Release 1.0 is commit 0ca342d, and the table below gives its figures from
run K (`make release` of that commit), unless a row names another run.
Main now holds the 802.1Q tag and DSCP change and the fixes of the faults
left open at release 1.0 (RTL of e739dc8). Release 1.1 is not made: its
closure run L (`make release` in a fresh clone of e739dc8,
`runs/pnr-full.md`) met every clock on seed 3 only. Seed 1 misses the core
clock (83.39 MHz) on the context store's arbiter path, and seeds 2 and 4
miss the host clock (120.90 and 123.08 MHz) inside host_if; hold and the
crossing report (252 groups) pass on every seed. In run L the full set
passed 14 of 14, every port at 100.00 % of line rate in the nine untagged
and four tagged line-rate cases (`runs/line-rate.md`); the smoke set passed
103 of 104, with `smoke_handshake_mac` failing its aimed core reset at
stage 2 (a testbench fault, fixed since, and the smoke set passes 104 of 104
at 6e3ab89, `runs/aimed-resets.md`); gate-smoke, fourstate, model (18 runs) and
flash-image passed; reset-plants caught all 22 planted faults but failed
its baseline on `smoke_handshake_mac`. `bash .ci/run` in a fresh clone of
81b3c99 with an empty HOME passed in 838 s, mutants 21 of 21 caught.

### Met

| Target | Figure | Source |
|---|---|---|
| Line rate on all four ports, 1,500-byte MTU, 4 KB and 128 KB reads, 1 Gb/s received | every port at 100.00 % of the wire in all nine line-rate cases, with 25 % host stalls, with every grant at the 256-cycle limit and with 300 ACKs inside one run; the drain time-out case keeps ports 1 to 3 without a long gap | `make sim-full`, `runs/line-rate.md` |
| Smoke set against the model and the receiver (CI) | 83 of 84 cases pass; `smoke_handshake_frames` fails and is a listed miss (below) | `make sim-smoke`, `tests/cases/known_misses.tsv` |
| Resets of every domain alone, in mid-traffic and with a transfer in the first cycle after each, port drop by every cause, the drain time-out, and a reset of either side inside every handshake crossing | in the smoke set above | `doc/testbench.rst`, `runs/drain-handshake-cases.md` |
| Reset checks at every crossing, handshake and bus port | no check fires in any case, and each of the 17 planted faults is caught | `make reset-plants` |
| Line coverage of the RTL by the smoke set (at least 90 %) | 96.6 % (3,105 of 3,215 lines, the listed miss left out) | `make coverage`, `runs/release-checks.md` |
| Smoke case on the synthesized netlist | `smoke_mixed_ports` passes all four steps | `make gate-smoke`, `runs/release-checks.md` |
| Four-state run after reset | no unknown output bit in 5,000 samples from 20 to 40 us, and the planted unknown is caught | `make fourstate` |
| Model, receiver and flow scripts | 394 tests pass | `make pytest` |
| Planted faults in CI | 7 of 7 caught (one in the LPF) | `make mutants`, `tests/mutants.tsv` |
| Protocol models | 18 runs of `make model`, 0 failed, the 7 counterexamples kept as failing variants; the store pipeline model's arbiter was brought to the release's grant a cycle ahead after the release run and checked again (new wait bounds) | `make model` at the release and at 94bda29, `runs/murphi-models.md` |
| Flash image with the fallback jump | built from two stand-in bitstreams and checked | `make flash-image`, `runs/flash-image.md` |
| Hold | 0 hold violations on every seed, from nextpnr (within each clock net) and from `flow/hold_check.py` on the routed SDF (123,608 endpoints) | `make full`, `runs/pnr-full.md` run K, `runs/hold-check.md` |
| Every clock crossing listed, synchronized and within its routed delay bound | 248 crossing groups, 0 violations on every seed | `flow/crossing_report.py` in `make full`, `doc/crossings.rst` |
| Every clock met, hold too, on the committed seed and on at least one of three others, with no allow-fail option | seeds 1 (committed), 2 and 4 meet every clock, hold and the crossing report: core clock 114.06 / 108.60 / 103.22 MHz against 93.75, host clock 127.96 / 131.75 / 132.05 against 125, tx_clk 140.51 to 153.07, receive clocks 152.37 to 177.71, mgmt_clk 122.25 to 135.87; seed 3 misses the host clock (120.77 MHz, below) | `make full`, `runs/pnr-full.md` run K, `runs/placement-release-1.0-s1.png` |
| Bitstream packs | 1,899,042 bytes from seed 1 with `ecppack --compress --bootaddr` | `make full` |
| Pins and banks | 152 of the 205 user I/O, every one with site and IO_TYPE, checked against the device database and the netlist; the pin and bank plan is generated from the LPF and checked against it | `flow/check_lpf.py`, `flow/pin_table.py`, `doc/pin_plan.rst` |
| Interface timing budgets | RGMII receive, RGMII transmit and host bus worked out with the device timing model's figures from the Project Trellis database, PHY, SoC and board figures marked assumed; each budget has one open term (below) | `doc/specification.rst`, `flow/io_budget.py` |
| AES-GCM engine and context store out of context at a third above 125 MHz | AES-GCM 164.07 to 172.95 MHz (an earlier commit), context store 176.58 to 189.65 MHz at 0ca342d, three seeds each | `runs/ooc-aes-gcm.md`, `runs/ooc-ctx-store.md` |
| CI | passed in 7.8 minutes (470 s), smoke set 83 of 84 with the one listed miss | `bash .ci/run` in a fresh clone of d5cba78 with an empty HOME |

### Open and known issues

- Seed 3 of run K misses the host clock (120.77 MHz against 125), from
  port 1's receive FIFO write-pointer synchronizer into its block RAM (8.28
  ns, 6.05 ns routing). The host clock has the least margin of all clocks:
  2.4 % on the committed seed, 5.4 and 5.6 % on seeds 2 and 4. The release
  rule (committed seed and one other) is met.
- `smoke_handshake_frames` fails at the release and is listed in
  `tests/cases/known_misses.tsv`: its tx resets reach the port through a
  drop about 1.84 us after they are asked for and cannot be aimed at the
  frame count handshake, which runs without a pause. Since the context
  store's grant is chosen a cycle ahead, port 0's reset lands between two
  words and none crosses while it is held, so the case no longer tests what
  it names for port 0 (ports 1 to 3 land in stages 1, 1 and 2). The case
  needs a way to aim a reset that comes through a drop.
- One requester of the context store is served at most every other cycle
  since DR-45. The full set keeps every port at line rate, but a port's
  wait at the store's arbiter has no checked bound with four ports; the
  two-port pipeline model's bounds went from 4 and 13 to 6 and 16 cycles.
- tx_port reaches 123.12, 130.14 and 127.19 MHz out of context (seeds 1 to
  3, commit 0ca342d), against the 125 MHz that leaves a third of margin at
  93.75 MHz (`runs/ooc-long-paths.md`); the full image has 6 to 22 % to
  spare on the core clock. host_if reaches 158.23, 154.44 and 150.90 MHz
  against about 166 MHz, with the credit counts into the update age counter
  and a completion FIFO's full flag as the worst paths (`runs/ooc-host-if.md`).
- Size: the image packs into 71,977 TRELLIS_COMB (86 %) and 196 of 208
  block RAMs against the requirements' estimate of about 51,000 LUTs. The
  LUT-RAM queues now hold each entry once and the retransmit window is
  worked out once, but the host interface's output registers, the receive
  stream slices, the drain time-out and the command tags added more than
  that saved (71,211 in run F, 73,085 in run G, 73,878 in run I, 72,602 in run J and
  71,977 at the release; the causes of the last two drops were not looked
  into). The sequencer's
  copy of the descriptor stays, because reading the queue's head instead
  cost line rate. The causes by part are in `doc/floorplan.rst`. The 12 free
  block RAMs are the margin we keep for the 802.1Q and DSCP change.
- Regions that keep the host interface, each receive side and each TX MAC
  next to their pins did not legalise with nextpnr's static placer (run F2,
  `runs/pnr-full.md`), so the floorplan stays at the side halves.
- Interface timing: each budget has one term the device timing model does
  not hold (the primary clock insertion delay against the DELAYG's centered
  delay for RGMII receive, the transmit clock skew across a port's I/O cells,
  the host clock at the I/O cells), and states the range in which it closes.
  The figures are the Project Trellis timing model's, not the data sheet's,
  and the routed SDF gives the pads fixed delays, so the routed figures do
  not include them. Signal integrity at the default drive has not been
  simulated.
- The device's own fallback from a bad update to the golden image needs a
  board and has not been run. The PROGRAMN pulse of 20 us is an assumed
  figure. The flash image uses stand-in bitstreams.
- A page program started in the few host cycles between a management reset
  and the return of the word count to zero now ends aborted after a 640 ns
  wait for its first word. `smoke_flash_command_after_mgmt_reset` places a
  start in that window with a delay measured on the present RTL, and fails
  if the start lands outside it (`runs/fault-cases.md`).
- After a bus reset the image sends credit updates with the old counts for
  about 0.2 us before `hb_ready` rises. The interface document does not
  forbid it, but a host that uses them would be misled.
- `flow/floorplan.py` does not stop when a renamed instance leaves a side
  without cells; the cell count it prints is the only check.
- Weaknesses of the tests, each written down where it lives: the drop-window
  cases (`cx_drop_at_tag_delays`) and several handshake cases hit their
  window only with the present timing (management resets aligned to MDC,
  core and tx resets that come through a drop, `smoke_handshake_ecc` passed
  only from e2820f2 on); `smoke_drop_gate_burst` catches an open gate only
  through a credit update; `cx_config_write_racing_close` cannot see a write
  applied while the connection was still open; the ledger's claim that a
  held commit never costs a cycle and the drain bound are argued, not
  asserted; the packer's hold of a retransmit window cannot act today and is
  untested; the 2-bit command tag rests on an argued bound of three
  commands; no case reads ECC_COUNT for a word that the scrubber may
  reach while the ports keep the store busy, and neither field is driven
  to saturation; rows of the interface document's "Requests that meet" without
  a case are marked there; the netlist smoke test runs one case without the
  reset checks; the four-state run drives no traffic; `smoke_phy_silent` runs one
  silence of one PHY, and a silence across a management reset is not run at
  the top level.
