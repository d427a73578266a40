# Silkmoth-PCS

Silkmoth-PCS is the receive transport PCS of a four-port controller in ASAP7.
Eight lanes of 10.3125 Gb/s arrive from the PHYs as 32-bit words on their
recovered clocks (322.27 MHz). Each lane partition finds the 66-bit block
boundary by testing all 66 header offsets in parallel, descrambles, moves
blocks to the 1.03125 GHz core clock through an elastic buffer of two
32x46 register files, and delineates HEC-checked tunnel packets. The top
deskews and merges the two channels of each port, stages complete packets in
two 128x64 register files per port, and hands them to the switch on four
128-bit valid/ready ports. The lane (`pcs_lane`) is hardened once and placed
eight times; the top (`pcs_top`) holds the lanes, the ports and the register
ring master.

<img src="runs/pictures/pcs_lane_routed.png" alt="pcs_lane routed" width="180">

The picture is the routed lane (37.6 by 75.6 um core): rx logic in the south
half, the two register files in the middle, core logic and output pins to the
north, M5 and M6 straps across.

## Status

**Not signed off.** The RTL is frozen at commit `ad4bbbd` (runs/07). The lane
is routed and streamed to GDS, and its whole `signoff` run gives **SIGNOFF
PASS** (27 checks, runs/06, commit `b2fb418`, figures in `runs/signoff.csv`).
The top has been routed and streamed to GDS once (run 10, route and finish
scripts of commit `cc07501`), but its router left 2,042 markers at the lanes'
M6 edge pins, which stood 0.048 um off the M6 pitch. Its whole `signoff` run
on that GDS ends in SIGNOFF FAIL with 15 checks passed; most failures lie at
those pins or wait for the top's hold ECO (table and runs/09).
The floorplan now puts the lanes on the pitch (runs 11 to 13, through global
route). Lane figures are from commit `b2fb418` unless a row names another
run.

| target | limit | measured | source |
|---|---|---|---|
| lane function, 10 bench runs | pass | pass | `signoff` bench |
| top function, bench runs | pass | pass, 25 items, runs 155 s in all | `signoff` bench in the whole run, commit `693a325` |
| capture through both levels' clock controllers | two pulses at each of 26 roots | pass, 12 captures | `scripts/capture_check.sh` |
| `bench_line_rate_pct` | 100 | 100.0 | top bench, run workload |
| `bench_drain_words_per_cycle` | 1.0 | 1.0 | top bench, run drain |
| lane mutants (all / control) | 85% / 70% | 90% / 95% | `signoff` mutants |
| lane coverage (lines / branches) | 90% | pass | `signoff` coverage |
| top mutants (all / control) | 85% / 70% | **83%** / 90% (miss) | `signoff --only mutants`, 25 of 30, commit `693a325` |
| top coverage | 90% | pass | `signoff --only coverage` |
| lane cells (synthesis) | 63,000 (1.5 x planned) | 8,962 | `build/pcs_lane/1_synth_cells.rpt` |
| top logic cells (synthesis) | 36,000 (1.5 x planned) | 34,186 | `build/pcs_top/1_synth_cells.rpt` |
| lane outline, frozen netlist | 2:1 at 54% | 37.584 x 75.600 um core, 2,841.4 um2, 53.9% | runs/07 |
| lane whole `signoff` run | SIGNOFF PASS | **SIGNOFF PASS** | runs/06 |
| lane final, extracted, SS / TT / FF | setup and hold met | setup +118.9 / +378.4 / +404.2 ps, hold +19.6 / +14.0 / +7.9 ps | `signoff` slack, both modes |
| lane static IR drop | <= 0.8% | 0.70% (4.39 mV) | `signoff` ir, register files estimated |
| lane flat timing, both modes, 3 corners | no negative slack | pass, worst hold +7.9 ps at FF | `scripts/flat_timing.tcl`, lane alone |
| lane idle standard-cell power | <= 15% of full load | 14.3% (0.462 of 3.244 mW) | `scripts/idle_power.tcl`; register files estimated |
| lane clock insertion, nominal (TT) | rx 250 ps, core 270 ps | rx 145.1 ps mean, core 145.0 ps mean, 26.4 ps spread | `build/pcs_lane/7_finish_clocks.rpt` |
| lane SLVT share | <= 28% | 3.5% (351 of 10,029 cells) | `scripts/slvt_share.tcl` |
| top SLVT share, with the eight lanes | <= 28% | 3.4% (4,316 of 125,387 cells) | `scripts/slvt_share.tcl`, run 10 |
| lane utilization, placed / final | 54% planned, 52 to 60% | 54.1% / 59.1% | `scripts/slvt_share.tcl` |
| top scan chains, placed top with the final lanes | every chain shifts | pass, 8 chains of 3,114 to 3,123 flops | `scripts/scan_shift.py --level pcs_top` |
| top core_clk setup, placed, SS, 5% OCV | >= -48 ps | +19.6 ps | runs/08, commit `2295101` |
| top after the tree, SS / FF | setup and hold met | setup +5.2 / +228.3 ps, hold +8.5 / +7.4 ps | runs/08, 3,125 hold buffers |
| top core_clk insertion at its registers, SS, flow's estimate | 595 ps with OCV | 439 to 502 ps, mean 454 ps | `5_cts_clocks.rpt`, runs/08 |
| top after global route and repair, SS / FF | setup and hold met | setup +10.1 / +196.6 ps, **hold -48.9 / -33.2 ps** | runs/08, commit `4e471c0` |
| top detailed routing | no marker | **2,042 markers**, all but 12 at the lanes' M6 edge pins | run 10, runs/09 |
| top final, flow's extraction, SS / TT / FF | setup and hold met | setup +11.4 / +151.5 / +202.3 ps, **hold -41.6 / -34.9 / -33.5 ps** | run 10, `7_finish_corners.rpt` |
| top whole `signoff` run, commit `693a325` | SIGNOFF PASS | **SIGNOFF FAIL**, 15 passed; failed equiv, rtl, electrical, clocks, exceptions, slack, routing, lvs, drc (6 M6 bends), power and ir (stopped on a limit, `tool:` rows), record; structure and crossings mended since; mutants open | runs/09 |
| top func mode, signoff's extraction | setup and hold met | setup met at SS, TT, FF; **hold -6.3 ps at FF** (3 endpoints) | `signoff` slack, run 10 |
| top shift mode, signoff's extraction | met | **setup -4.65 ns, hold -241 ps at SS** on the lanes' functional views; flat timing meets setup in shift | `signoff` slack, run 10 |
| top with the lanes on the M6 pitch, global route, SS / FF | setup and hold met | setup +10.0 / +182.4 ps, **hold -21.2 / -20.6 ps**, no overflow | run 13, runs/09 |
| Gray buses across the top (16) | spread 300 ps, delay under one core cycle | pass, worst spread 57.9 ps, worst delay 165.4 ps | `scripts/gray_buses.tcl`, run 10 |
| core_clk and rx_clk across the hierarchy, SS, OCV and CRPR | core_clk 595 ps, skew 100 ps; rx_clk 350 ps, skew 80 ps | core_clk 591.8 ps, **skew 214.1 ps** (a lane's lockup latch latest); rx_clk 242.1 ps, skew 51.5 ps in every lane | `scripts/clock_tree.tcl`, run 10 |
| top flat timing, both modes, SS / TT / FF | no negative slack | setup met everywhere (worst +11.4 ps, func SS); **hold -19.2 ps func FF, -58.0 ps shift FF** (no hold ECO) | `scripts/flat_timing.tcl`, run 10 |

`LOCK_OFFSETS` is 66, the planned value. The lane is far smaller than the
21,000 cells of the estimate (8,962 at synthesis), because the rotating lock
search needs no per-engine offset multiplexer; nothing was added to reach a
size.

## Open

- The top with the lanes on the M6 pitch: detailed routing (started, not
  finished when these figures were taken), the hold ECO stage on the routed
  database, GDS and a whole `signoff` run that ends. The hold ECO stage
  (`flow/scripts/eco.tcl`) has run on a trial of the lane only.
- The failures of run 10's whole `signoff` run stand in `signoff/pending`,
  among them 232 registers whose next states differ between the RTL and the
  netlists (gate-level simulation passes), clock slew at 60 register pins,
  and two func-mode exceptions that match no path.
- `tool:` the top's power and drop checks stop because the specification's
  limits list `fakeregfile_32x46` for the top, where it sits only inside the
  lanes. Power and drop are measured at the lane level only (idle power
  14.3%, drop 0.70%).
- Shift mode at the top misses setup by up to 4.65 ns on the lanes' PHY
  inputs and hold by up to 241 ps where a chain leaves a lane. The cause
  has not been read from the paths yet.
- The equivalence check finds the 64 lane scan inputs connected differently
  from the synthesised netlist, since the top's chains are stitched by
  placement; the configuration does not yet describe that.
- Top mutants: 25 of 30 caught against 26; the survivors are listed in
  `signoff/pending`.
- Two additions to the top bench (counter clears on every lane and port, and
  channel skew in the flush run) were chosen after a mutation report that
  quotes RTL names had been seen, so the top bench is not written from the
  specification alone.
- Weaknesses found and not resolved: the top bench's far end ends some marker
  periods on an odd packet count; back-to-back lock windows with about 19
  words of loss of signal between them gave more `LOCK_LOSS_COUNT` counts
  than windows; the specification does not say whether the record after a
  held packet counts as queued when a bonded channel breaks, and the bench
  accepts either outcome.

Every open item stands in `signoff/pending` with its figure.

## Using it

`make test` is the test command, run by CI (`.ci/run`). It runs the lock,
design, bench, coverage and mutant checks of `signoff` at both levels, the
model's tests, the clock controller bench, the capture check through both
levels' controllers, a four-state reset check, the
lane flow through placement with its floorplan check, `signoff --early` at
both levels and the scan shift simulation. It ends with a line
`N passed, N failed`.

| command | what it does |
|---|---|
| `make test` | everything CI runs |
| `make place LEVEL=pcs_lane` | synthesis, floorplan, power grid and placement of the lane |
| `make finish LEVEL=pcs_lane` | the lane through clock tree, routing and GDS |
| `make finish LEVEL=pcs_top` | the top to GDS, on the routed lane's views |
| `make grt`, `make route`, `make eco` | global route and repair, detailed route, hold ECO on the routed database, each a stage of its own |
| `make signoff` | both levels to GDS, then `signoff` on each and the own scripts |
| `make model` | the Murphi model of the bonded merge, about four minutes, outside CI |
| `make scan-shift LEVEL=pcs_lane` | shifts a pattern through every scan chain |
| `make xcheck` | four-state reset check of the top in Icarus |

Tools needed: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
ORFS ASAP7 platform in `$FLOW_HOME`, Python 3 with pytest, and Rumur for
`make model`. `build/` may be a link to a cache folder; every stage reruns
only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the design, its formats, rates, watermarks,
  floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/design_review.rst`: review findings and the runs that cover them.
- `doc/merge_model.rst`: the Murphi model of the bonded merge.
- `doc/integration.rst`: clocks, resets, budgets and power for chip integration.
- `runs/`: the table of runs and a record of each run that decided
  something.
