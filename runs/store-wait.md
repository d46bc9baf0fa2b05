# Wait of a port at the context store's arbiter

Since DR-45 the store's arbiter chooses its grant a cycle ahead and leaves the
requester just granted out of the next choice, so one requester is served at
most every other cycle. The full set kept every port at line rate, but
nothing bounded a port's wait with four ports and the configuration path
requesting. The specification's Context store section now derives the bound
as 21 cycles: one for each of the other three ports, nine for a
configuration write and nine for the scrubber's read-correct-write. The
testbench checks it with `tb_store_wait`, bound into `ctx_store` (testbench
document, Wait at the context store), on every cycle of every port's wait
and logs the largest wait of each port at the end of the case.

## Largest wait seen

| Set | Commit | Run | Cases | Result | Port 0 | Port 1 | Port 2 | Port 3 |
|---|---|---|---|---|---|---|---|---|
| full | 10ed966 | `bash tb/top/run_set.sh full 2`, `TB_BUILD=/var/cache/nic-tbaim/full` | 10 | 10 passed | 11 | 11 | 11 | 11 |
| full | e4ef7e0 | the same, `TB_BUILD=/var/cache/nic-tbaim/final` | 10 | 10 passed, waits identical to 10ed966 | 11 | 11 | 11 | 11 |
| full | 08d9abe | `bash tb/top/run_set.sh full 3`, `TB_BUILD=/var/cache/nic-tbaim/last` | 10 | 10 passed, waits identical to 10ed966 | 11 | 11 | 11 | 11 |
| smoke | e4ef7e0 | `bash tb/top/run_set.sh smoke 2`, `TB_BUILD=/var/cache/nic-tbaim/final` | 84 | 84 passed | 11 | 11 | 11 | 9 |
| smoke | fff9fb6 | the same, `TB_BUILD=/var/cache/nic-tbaim/last` | 84 | 84 passed | 11 | 11 | 11 | 9 |

Every set ran from a clean export of its commit, the first ones with two jobs
instead of three, to stay within the machine's share of parallel heavy jobs
while other runs were going. The grants
counted over the smoke set were 11,715, 3,635, 2,800 and 2,473 for ports 0
to 3. In the full set the largest waits come from the line-rate cases, for
example

    full_4k_reads: store wait: port 3 largest 11 cycles over 590 grants, bound 21
    full_rx_1g_grant_limit: store wait: port 3 largest 2 cycles over 855 grants, bound 21

and in the smoke set from `smoke_config_refused` and `smoke_rx_traffic`
(ports 0 to 2). No case came within 10 cycles of the bound, so the worst
arrangement the derivation assumes (all four other requesters and the
scrubber ahead of one port) never occurred in either set.

## The check biting

The plant `store_wait` of `tb/top/tb_reset_checks_plants.sh` hides port 0's
request from the arbiter for 22 cycles from the first cycle of a wait in
`smoke_mixed_ports`, after port 0's twentieth grant. Its wait becomes 22
cycles, one above the bound, and the check fires in the cycle it passes it:

    store_wait: port 0 hidden from the arbiter from 9.796 to 10.020 us
    [10.025 us] F - store wait: tb_top.dut.context_store.store_wait: port 0 not granted after 22 cycles, the bound is 21

The same case without the plant passes with a largest wait of 3 cycles on
ports 0 to 2 and 4 on port 3. The whole plant script at e4ef7e0 caught all
21 plants with every baseline quiet.

## Not checked

* The bound is derived by hand from the RTL's arbiter and lock lengths. The
  store pipeline model has two ports and its own shorter pipeline, so it
  confirms neither the figure nor the arithmetic for four ports.
* The sets never come near the bound, so a change that lengthened only the
  worst case (for example a lock one cycle longer) would pass them while the
  bound still held for the loads they make. Only the plant shows the check
  failing.
* An injection through ECC_INJECT widens the allowance of a wait by nine
  cycles. No case places an injection inside a wait near the bound.
* The check is built with the reset checks, so the netlist smoke test and
  runs with `TB_FORCE_NETS=none` do not have it.
