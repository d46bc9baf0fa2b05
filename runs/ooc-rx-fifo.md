# Receive FIFO: the host clock path of run K, seed 3

Seed 3 of run K (`runs/pnr-full.md`, commit 0ca342d) missed the host clock
at 120.77 MHz on port 1's receive FIFO, from the write-pointer synchronizer
into the FIFO's block RAM, 8.28 ns with 6.05 ns of routing. The same path was
the worst host path of seed 4, which met the clock. The placed design of that
run was not kept, so we read the path from the RTL and from the synthesized
netlist of `rx_fifo` alone.

## Cause

At 0ca342d the read side decoded the synchronized gray write pointer into
binary, compared it with the read pointer for `empty`, and formed `issue`
from `empty` in the same cycle. `issue` is the clock enable of both EBRs
(CEB) and also steps `read_pointer`, `read_gray`, `words_left`, `header_read`
and `fetched`. So the endpoint of the routed path is an EBR enable, and its
start is the second stage of `sync_write_pointer`.

We counted the cells on that cone in the netlist of `synth_ecp5 -top
rx_fifo` (yosys 0.69) with a short walk over the JSON netlist, from the
synchronizer's flip-flops through LUT4, PFUMX, L6MUX21 and CCU2C cells to
the first flip-flop or EBR port:

| Start | End | Cells at 0ca342d | Cells at a4a9346 |
|---|---|---|---|
| `sync_write_pointer.second` | EBR CEB, `read_pointer` and `read_gray` CE, `fetched`, `header_read`, `words_left` | 8 | none, the cone ends at `waiting` |
| `sync_write_pointer.second` | `waiting` (D) | not present | 6 |
| `held`, `fetched`, `header_read`, `waiting` | EBR CEB | 5 to 6 | 3 |

Eight cells is a clock-to-out, seven LUT or mux levels and the EBR's enable
setup, which fits the 2.23 ns of logic in the routed path. The routing is
what those eight nets cost once the cone is spread between the
synchronizer, the pointer flip-flops and two EBRs, and each net of the cone
was a chance for a long route.

## Fix

Commit a4a9346 keeps whether a committed word waits in a register,
`waiting`, in the same way as `async_fifo` does. It compares the gray codes
as they are, so the decode goes, and it compares the synchronized write
pointer with both the read pointer and the read pointer after a read in this
cycle (`read_gray_step`, a register), so `issue` only picks one of two
compares. `issue` now starts from flip-flops only, and the synchronizer
feeds one flip-flop. A message is seen one host cycle later than before. The
specification's "Queues and buffers" derives both bounds again. The writer's
view of the read pointer is unchanged, and the reader can still not pass a
commit, so the FIFO's size stays 4 KB.

## Out-of-context runs

`flow/ooc.sh rx_fifo OUT 166 SEED rtl/mac/rx_fifo.sv rtl/mac/crossing_reset.sv
rtl/mac/mac_sync.sv`, yosys 0.69 and nextpnr-ecp5 0.11.1, the three seeds of
each commit side by side. Every run exited with status 0. Before is commit
f0611b1, whose receive FIFO is that of 0ca342d.

| Commit | Seed | host_clk (MHz) | rx_clk (MHz) | Worst host_clk path |
|---|---|---|---|---|
| f0611b1 | 1 | 176.80 | 203.25 | EBR DOB into `hold[1]`, 5.66 ns |
| f0611b1 | 2 | 180.77 | 202.39 | EBR DOB into `hold[1]`, 5.53 ns |
| f0611b1 | 3 | 177.27 | 198.69 | EBR DOB into `hold[0]`, 5.64 ns |
| a4a9346 | 1 | 181.06 | 207.77 | EBR DOA into `hold[1]`, 5.52 ns |
| a4a9346 | 2 | 180.44 | 201.01 | EBR DOB into `hold[1]`, 5.54 ns |
| a4a9346 | 3 | 177.46 | 199.44 | EBR DOB into `hold[0]`, 5.64 ns |

The cell count went from 728 to 707 TRELLIS_COMB and from 455 to 467
TRELLIS_FF, with 2 DP16KD in both.

Out of context the unit is small and compact, so the synchronizer-to-EBR
path does not show at all, before or after. Every seed is limited by the
EBR's own output delay into the hold queue:

    Info:   clk-to-q  4.26  4.26 Source memory.0.0.DOB13
    Info:      setup  0.00  5.64 Source hold[0]_TRELLIS_FF_Q_31.DI
    Info: 4.44 ns logic, 1.21 ns routing

These runs therefore show that the change costs nothing out of context, not
that it closes run K's path. That rests on the cell counts above.

## Not checked

- The full image with this change on the seeds of run K. Only seeds 1 and 3
  were started, see below.
- The EBR's 4.26 ns clock-to-out into the hold queue leaves 3.7 ns at
  125 MHz for the route to the queue. In the full image that route is the
  next candidate if the placer pulls the queue away from the EBR.
- The crossing report on an out-of-context netlist.
