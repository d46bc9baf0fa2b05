# Requests that meet: cases written from the interface document

The cases below were written from the interface document (Requests that
meet) and the specification, and run on 2026-12-21. Each run is
`bash tb/top/run_case.sh tests/cases/NAME.case` with `TB_BUILD` set to a
private folder. A run on other RTL gives the changed file in `TB_RTL_FILES`
(the list of `run_case.sh` with that one file replaced), which also leaves out
the shorter drain time-out that none of these cases reaches. The testbench is
that of a57ff6f for every row. Its later changes, up to adfb3d2, touch only the
wording of one log line.

## Header behind a drop write

The first two cases send a descriptor, or the burst of a descriptor the port
has already taken, in the host cycle right after the CONTROL drop write's
data beat. The log of the run at adfb3d2 shows the two cycles, and `+trace`
shows the beats on consecutive 8 ns edges:

```
[71.979 us] down 5 3000001000000004
[71.987 us] down 5 0000000000000001
[71.995 us] port 0: burst header sent in host cycle 8999, right behind the drop write's data beat in cycle 8998
[71.995 us] down 0 20010960000004b0
```

On the parser of e374fbd a header in that cycle still passes the gate. The
refused descriptor was queued and then completed by the drop with its own
sequence number (3, expected 0), and its connection's words 8 and 9 changed
in the context comparison. The burst was taken into staging. Its data never
reached the wire, because the port's reset came first, so only the credit
update shows it: the update sent before the drop counts 137 staging beats
taken where the host had sent 126. That needs the credit check that came
with these cases. Without it the burst case passed on e374fbd (run with the
testbench before the check, not committed), so it depends on the image sending a
credit update before the port's reset, which it did in every run here.

## Results

| Case | RTL of fbc43e8 | Other RTL |
|---|---|---|
| smoke_drop_gate_descriptor | pass, 128 us in 1.4 s | `host_parser.sv` of e374fbd: fail, PORT_DOWN with sequence number 3, connection 1 changed |
| smoke_drop_gate_burst | pass, 130 us in 1.4 s | `host_parser.sv` of e374fbd: fail, credit update takes 137 staging beats of 126 sent |
| smoke_run_end_kinds | pass, 147 us in 1.6 s | `tx_sequencer.sv` with RAW not ending a run: fail, port 0 never finishes, time-out at 1,000 us |
| smoke_busy_commands | pass, 219 us in 2.1 s | `host_regs.sv` starting an MDIO command while busy: fail, one MDIO write reaches the PHY and MDIO_STATUS reads 0 for 0x0A11 |
| | | `host_regs.sv` starting a flash command while busy: fail, the flash sees 3 commands of 2 and WEL reads 0 |
| cx_config_write_racing_close | pass, 88 us in 0.9 s, 5 writes refused (0 to 32 host cycles) and 11 applied (40 to 120) | `host_if.sv` reporting every configuration write as applied: fail, frames carry the MAC of a refused write |

The planted faults were single-line edits of copies in a scratch folder and
are not in the repository. Times are from the smoke set at 8c3523c, whose cases, model and testbench are
those of decdc6d (`TB_BUILD=build/sim bash tb/top/run_set.sh smoke 3`), which passed with 82
cases and the two listed misses that fail as listed. The set was run again at
3e4b1b0, with the same outcome, and `make lint` and `make pytest` (390 tests)
passed there. The five cases take
10.9 s of one core together, model, comparison and receiver included, or
about 4 s of the set's wall time with three jobs.

`smoke_reset_mgmt_first`, listed as a known miss, passed in that set and
also passes on the unchanged tree of fbc43e8, so its outcome does not come
from these changes. It stays listed.

## Not run

The row of an IRQ_CAUSE clear meeting a new cause in the same cycle has no
case, because the testbench can't place a register write on the cycle of an
internal cause. `cx_config_write_racing_close` can't tell a write applied
after the CLOSE from one applied while the connection was still open, since
both show only on the reopened connection's frames.
