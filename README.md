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

**Not signed off.** Both levels are placed at full size with setup met on
every clock. The lane is routed and streamed to GDS, and a whole `signoff`
run on it passes every check but static IR drop (1.34% against the lane's
0.8%), with its figures recorded in `runs/signoff.csv`. The top has no clock tree or routing yet.
Figures are from commit `5c4f1ae` unless a row names another run.

| target | limit | measured | source |
|---|---|---|---|
| lane function, 10 bench runs | pass | pass | `signoff --only design,bench` |
| top function, 10 bench runs | pass | pass | `signoff --only design,bench` |
| `bench_line_rate_pct` | 100 | 100.0 | top bench, run workload |
| `bench_drain_words_per_cycle` | 1.0 | 1.0 | top bench, run drain |
| lane mutants (all / control) | 85% / 70% | 90% / 100% | `signoff --only mutants` |
| lane coverage (lines / branches) | 90% | 99.1% / 98.4% | `signoff --only coverage` |
| top mutants (all / control) | 85% / 70% | **83.3%** / 90% (miss) | `signoff --only mutants` |
| top coverage | 90% | pass | `signoff --only coverage` |
| lane cells (synthesis) | 63,000 (1.5 x planned) | 8,855 | `build/pcs_lane/1_synth_cells.rpt` |
| top logic cells (synthesis) | 36,000 (1.5 x planned) | 34,186 | `build/pcs_top/1_synth_cells.rpt` |
| lane outline | 2:1 at 54% | 37.6 x 75.6 um, 55.3% placed | `make place LEVEL=pcs_lane` |
| lane core_clk setup, placed, SS, 5% OCV | >= -48 ps | +120.9 ps | runs/02, commit 2c60f27 |
| top core_clk setup, placed, SS, 5% OCV | >= -48 ps | +6.3 ps | runs/04, commit 27cf019 |
| top rx_clk<k> and ring_clk setup, placed | >= -155 ps, -500 ps | +1538.5 ps, +5458.4 ps | runs/04 |
| lane final, extracted, SS / TT / FF | setup and hold met | setup +109.7 / +379.7 / +402.7 ps, hold +23.4 / +14.0 / +6.3 ps | runs/05, `signoff run` whole |
| lane whole `signoff` run | SIGNOFF PASS | 26 checks pass, **ir** fails (SIGNOFF FAIL) | runs/05, `runs/signoff.csv` |
| lane static IR drop | <= 0.8% | **1.34%** VDD, 1.23% VSS (miss) | `signoff` ir, register files at 1 mW (estimate) |
| lane clock budget, nominal | rx 250 ps, core 270 ps, core skew 20 ps | 202.7 ps, 195.4 ps, 19.0 ps | runs/05 |
| lane Gray buses (own script, routed lane of run 05's sixth pass) | spread 300 ps, delay < 970 ps | 46.2 / 63.9 ps, 133.9 / 121.4 ps | `scripts/gray_buses.tcl`, routed lane |
| lane core_clk insertion / skew with OCV | 595 / 100 ps | 245.2 / 53.5 ps | `scripts/clock_tree.tcl`, routed lane |
| lane rx_clk insertion / skew with OCV | 350 / 80 ps | 240.4 / 65.7 ps | `scripts/clock_tree.tcl`, routed lane |
| lane SLVT share | <= 28% | 2.8% | `scripts/slvt_share.tcl`, routed lane |
| lane idle standard-cell power | <= 15% of full load | **20.1%** (miss) | `scripts/idle_power.tcl`, routed lane; register files estimated |
| lane flat timing, both modes, 3 corners | no negative slack | **-0.2 ps** shift hold at FF (miss) | `scripts/flat_timing.tcl`, routed lane |
| top clock tree, Gray buses across the hierarchy, IR drop | specification | not run | needs the top's tree and routing |

`LOCK_OFFSETS` is 66, the planned value. The lane is far smaller than the
21,000 cells of the estimate (8,855 at synthesis, 9,432 placed), because the
rotating lock search needs no per-engine offset multiplexer; nothing was
added to reach a size.

## Open

- The top's clock tree, routing and GDS, and the full `signoff` run at both
  levels with its views (LEF, Liberty, netlist, SPEF, GDS) for hand-off.
- Idle power of the lane is 20.1% of full load against 15%. Most of it is the
  ungated core root branch that holds configuration and counters.
- Static IR drop of the lane is 1.34% against 0.8%, at a register file whose
  rails reach the grid only through the M5 straps.
- Top mutants: 25 of 30 caught against 26; the survivors are listed in
  `signoff/pending`.
- Flat timing across the hierarchy, and the capture of both levels' clock
  controllers together in simulation.
- RTL freeze and the lane outline as a limit.

Every open item stands in `signoff/pending` with its figure.

## Using it

`make test` is the test command, run by CI (`.ci/run`). It runs the lock,
design, bench, coverage and mutant checks of `signoff` at both levels, the
model's tests, the clock controller bench, a four-state reset check, the
lane flow through placement with its floorplan check, `signoff --early` at
both levels and the scan shift simulation. It ends with a line
`N passed, N failed`.

| command | what it does |
|---|---|
| `make test` | everything CI runs, about 25 minutes |
| `make place LEVEL=pcs_lane` | synthesis, floorplan, power grid and placement of the lane |
| `make place LEVEL=pcs_top` | the same for the top, on the lane's placed abstract |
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
