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

Figures below name the commit and the run record they come from. All runs
were made on 2026-12-21. The RTL of this release is commit 1a1776d; later
commits change only documents and run records. Most figures come from
ea1be58, whose RTL differs from 1a1776d only in the register that now drives
the drop sequencer's dropping level. The full place and route ran on 554fa9d,
which also lacks the sequencer's handling of a failing ACK and the MDIO
master's idle frame after a reset.

### Met

| Target | Figure | Source |
|---|---|---|
| Line rate on all four ports, 1,500-byte MTU, 4 KB and 128 KB reads | every port at 100.00 % of the wire in all nine long cases, compared byte for byte and through the receiver | `runs/line-rate.md`, full set at 554fa9d, ea1be58 and 1a1776d |
| ... while 1 Gb/s of received traffic flows, with 25 % host stalls, or every grant at the 256-cycle limit | 1.08 Gb/s received, transmit at 100.00 % on every port in each | `runs/line-rate.md`, ea1be58 |
| ... with 300 ACKs inside one 128 KB run | 100.00 %, no held completion | `runs/line-rate.md`, ea1be58 |
| Smoke set against the model and the receiver (CI) | 65 of 65 cases pass, none listed as a miss: port drop by command, link, MDIO link and receive clock, every domain reset alone with a transfer in the first cycle after it, PLL loss of lock, link flap with RESUME and RETX, failing ACKs inside a run, parity errors both ways, MDIO, flash, reboot | `make sim-smoke` at ea1be58 and 1a1776d |
| Reset checks at the crossings and bus ports (all but the two four-phase crossings of the MDIO and flash registers, listed below) | no check fires in any case; each of the 13 planted faults is caught, and the 2,049-beat staging fill passes | `make reset-plants` at ea1be58, `doc/testbench.rst` |
| Line coverage of the RTL by the smoke set | 96.3 % (2,967 of 3,080 lines) | `make coverage`, `runs/release-checks.md`, 1a1776d |
| Smoke case on the synthesized netlist | `smoke_mixed_ports` passes all four steps | `make gate-smoke`, `runs/release-checks.md`, ea1be58 and 1a1776d |
| Four-state run after reset | no unknown output bit from 20 to 40 us, and the planted unknown is caught | `make fourstate`, `runs/release-checks.md`, ea1be58 and 1a1776d |
| Retransmit of 1,460 bytes from the middle of a record (DR-09) | port free after 2,890 core cycles with 92 cipher blocks, against 11,209 and 1,024 for a full re-encryption | `runs/retransmit-ctr-skip.md`, 00d0174 against d523221 |
| Retransmit of a record of 16,384 content bytes (DR-33) | `smoke_retransmit_mid_16k` passes through a one-beat register in front of the staging RAM | `doc/design_review.rst`, ea1be58 |
| Model, receiver and flow scripts | 213 model tests, 38 receiver tests and 87 flow tests pass; the receiver accepted the model's frames for all 65 cases then committed (8b01ce4) | `make pytest` at be0ce0c |
| Core clock 93.75 MHz in the full image | met on all four seeds, 101.47 to 103.94 MHz | `runs/pnr-full.md` run F at 554fa9d |
| tx_clk 125 MHz | met on all four seeds, 155.42 to 166.25 MHz | `runs/pnr-full.md` run F |
| Receive clocks 125 MHz, management clock 50 MHz | every receive clock met on seeds 1 and 2 (130.46 to 152.95 MHz); mgmt_clk met on every seed | `runs/pnr-full.md` run F |
| Bitstream packs | 1,895,258 bytes from seed 1 with `ecppack --compress --bootaddr` | `runs/pnr-full.md` run F |
| Hold | nextpnr-ecp5 checks hold only within one clock net and reports no violation; `flow/hold_check.py` on the routed SDF finds none, 0 of 126,127 endpoints on every seed of run F | `runs/hold-check.md`, `runs/pnr-full.md` |
| Every clock crossing within its routed delay bound | 244 crossing groups on every seed of run F, every gray bus and synchronizer within its delay bound; the structure check failed on four synchronizers, see below | `flow/crossing_report.py` in `make full` |
| AES-GCM engine and context store out of context at a third above 125 MHz | 164.07 to 172.95 and 162.44 to 176.99 MHz, three seeds each | `runs/ooc-aes-gcm.md`, `runs/ooc-ctx-store.md` |
| Receive FIFO, TX MAC, staging FIFO and upstream arbiter out of context at 166 MHz | 174.52 to 222.57 MHz, three seeds each | `runs/ooc-long-paths.md` |
| Pins and banks | 152 pins, every one with site and IO_TYPE, checked against the device database and the netlist | `flow/check_lpf.py`, `make synth` |
| Flash image with the fallback jump | built from two stand-in bitstreams and checked; three damaged images fail the check | `make flash-image`, `runs/flash-image.md` |
| Protocol models | 18 runs of `make model` pass, 7 counterexamples kept as failing variants | `runs/murphi-models.md` |
| Planted faults in CI | 7 of 7 caught (one in the LPF) | `make mutants`, `tests/mutants.tsv` |
| CI | passed in 12 minutes | `bash .ci/run` in a fresh clone of be0ce0c (and of face6a0 and 554fa9d) with an empty HOME |

### Open and known issues

- Timing of the full image: no seed meets every clock, so the release rule
  (the committed seed and one other) is not met. In run F (commit 554fa9d,
  seeds 1 to 4) the host clock missed on every seed (108.17 to 114.63 MHz
  against 125) and port 3's receive clock on seeds 3 and 4 (117.43 and
  120.06 MHz); everything else met. The host clock's worst paths run from the
  upstream arbiter's choice into the crossing FIFOs' registered waiting flags
  and, on seed 1, through the port-drop gate into the parser; the next fixes
  are a one-entry output register on those FIFOs and a registered gate
  (`runs/pnr-full.md`). Routing takes about 70 minutes a seed at 85 % fill.
- The crossing report of run F failed on every seed on one structure: the
  four port-drop synchronizers into the host clock took a decode of the drop
  sequencer's state, which can glitch. Commit 1a1776d takes that level from
  a register. The commits after 554fa9d (a failing ACK no longer ends a run,
  the MDIO idle frame after a reset, this fix) have not been placed and
  routed.
- tx_port reaches 117.80, 113.33 and 110.01 MHz out of context (seeds 1 to
  3, 554fa9d's front end at fa7a513), against the 125 MHz that leaves a
  third of margin at 93.75 MHz. The worst paths now start in the sequencer:
  its state through the job and pack pushes into the ledger's write pointer,
  and its descriptor checks into the failure code. Registering the checks
  broke the link-flap case's context answers and was taken back; the next
  fix is a registered ledger push with one entry more of margin
  (`runs/ooc-long-paths.md`).
- The host interface reaches 134.59 to 140.00 MHz out of context, above
  125 MHz but short of a third above it; its worst paths are in the
  upstream arbiter's completion select and the completion FIFOs
  (`runs/size-front-end.md`).
- Size: the image packs into about 71,000 TRELLIS_COMB (85 %) and 196 of 208
  block RAMs against the requirements' estimate of about 51,000 LUTs. The
  causes by part are in `doc/floorplan.rst`; the largest left are the
  sequencer (2,600 LUTs a port, with a second copy of every descriptor), the
  packer, the LUT-RAM queues that hold their width twice in flip-flops, the
  retransmit window computed in both the builder and the packer, and the
  host interface's completion select. The 12 free block RAMs are exactly the
  margin we keep.
- The RGMII receive, RGMII transmit and host bus budgets
  (specification, Interface timing) have their PHY, SoC and board figures
  marked assumed, and the device figures of the ECP5 and ECP5-5G Family Data
  Sheet, External Switching Characteristics, could not be read here: no
  reference we can reach holds that table. Each budget states the bound the
  data sheet figure must meet instead (for example a centered GDDRX1 input
  setup and hold of at most 0.9 ns each), and the receive inputs have the
  centered-mode input delay that bound assumes.
- The device's own fallback from a bad update to the golden image, and its
  reading of the jump in the last sector, need a board and have not been
  run. The PROGRAMN pulse of 20 us is an assumed figure, because the
  device's minimum pulse width was not found.
- The drain time-out (2^21 core cycles, 22.37 ms, specification, Drain
  time-out) is built. A host that stops taking completions now loses the
  port's outstanding completions instead of holding the port out of reset.
  It has run in the unit test of the drop sequencer at 2^8 cycles (commit
  f8d1684) and at the top level in `smoke_drain_timeout` (2^16) and
  `full_drain_timeout` (2^21, the reset 22,370.8 us after the drop), with the
  other three ports at line rate (`runs/drain-handshake-cases.md`). The RTL
  with it has not been placed and routed.
- Two smoke cases are listed misses (`tests/cases/known_misses.tsv`): an
  MDIO write cut by a management reset leaves MDIO_STATUS unchanged, so the
  host can't see that it was lost, and a management reset in a high phase of
  MDC ends that phase after 80 ns, below the 160 ns of IEEE 802.3 clause 22.
- Weaknesses of the tests, each written down where it lives: the drop-window
  cases (`cx_drop_at_tag_delays`) hit their window only with the present
  pipeline timing; the resets placed inside a handshake's stage reach
  stages 2 to 4 of an MDIO or flash command only through an alignment to
  MDC that holds for the present clock phases, and a core or tx reset can't
  be placed at a stage at all; a PHY that stops
  answering MDIO leaves its last link state; the netlist smoke test runs one
  case without the reset checks; the four-state run drives no traffic; the
  four-phase crossings of the MDIO and flash registers have no reset check.
