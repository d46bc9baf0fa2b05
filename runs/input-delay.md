# Receive input delay lost in synthesis

Every RXD and RX_CTL input of `rgmii_rx` has a `DELAYG` with
`DEL_MODE = "SCLK_CENTERED"` ahead of its `IDDRX1F`, and the receive budget
(specification, Interface timing) rests on that delay. nextpnr-ecp5 0.11.1
turns the mode into 39 taps, but only when the cell carries no `DEL_VALUE`
of its own. read_slang writes every parameter of a blackbox, defaults
included, so the netlist gave each `DELAYG` the `DEL_VALUE` of 0 from
`flow/ecp5_blackbox.sv`, and nextpnr took it over the mode. Every bitstream
with the input delay in it was built with zero taps on the receive inputs.

Run F shows it. Its netlist (commit 554fa9d) holds 20 `DELAYG` cells, each
with

    {'DEL_MODE': 'SCLK_CENTERED', 'DEL_VALUE': '00000000000000000000000000000000'}

and the routed configuration of seed 1 has `DELAY.DEL_VALUE 0000000` in all
126 I/O logic cells, the receive inputs among them.

The fix is one line in `flow/synth.ys` after `synth_ecp5`, which removes
`DEL_VALUE` from every `DELAYG` whose mode is not `USER_DEFINED`:

    setparam -unset DEL_VALUE t:DELAYG r:DEL_MODE=USER_DEFINED %d

A `USER_DEFINED` delay keeps its value. We fixed the flow and not the
blackbox, because the netlist smoke test feeds the synthesized `DELAYG` to
the simulation model in `tb/models/ecp5_prims.sv`, whose `DEL_VALUE` is an
integer.

`tests/cases/io/input_delay.sv` holds one centered and one user-defined
(5 taps) delay on port 2's receive pins. `flow/tests/test_input_delay.py`
synthesizes it with `flow/synth.ys`, places and routes it and reads the
delay words of the configuration. It runs in `make pytest`.

| Synthesis script | Centered input | User-defined input |
|---|---|---|
| `flow/synth.ys` before the fix | 0000000 | 0000101 |
| `flow/synth.ys` with the fix | 0100111 (39) | 0000101 (5) |

The test also runs the script without the new line and requires the zero,
so it shows that the check can fail.

`make synth pack` of the whole image on the tree of commit cf511ca gave 20
`DELAYG` cells with `DEL_MODE` alone, `flow/check_lpf.py` passed (152 pins,
152 netlist ports) and nextpnr packed every delay with its `IDDRX1F`. The
netlist now writes each delay with `DEL_MODE` alone, and `make gate-smoke`
passed all four steps of `smoke_mixed_ports` on it (90 us simulated). The whole image has not been placed and routed with the
fix, so the 39 taps have been seen in the test design's configuration only.
What 39 taps amount to in time is not in the Trellis database, and the
receive budget stays open on it.
