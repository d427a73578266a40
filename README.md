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

<img src="runs/pictures/pcs_lane_placed.png" alt="pcs_lane placed" width="180">

The picture is the placed lane (`make place LEVEL=pcs_lane`): rx logic in the
south half, the two register files in the middle, core logic and output pins
to the north.

## Status

**Not signed off.** The design has been taken through placement at both
levels. Clock tree, routing, GDS and the full `signoff` run are not done
yet; the table says which figures exist and which run made them.
Figures are from commit `9f7b550` unless a row names another.

| target | limit | measured | source |
|---|---|---|---|
| lane function, 10 bench runs | pass | pass | `signoff --only design,bench` |
| top function, 8 bench runs | pass | pass | `signoff --only design,bench` |
| `bench_line_rate_pct` | 100 | 100.0 | top bench, run workload |
| `bench_drain_words_per_cycle` | 1.0 | 1.0 | top bench, run drain |
| lane mutants (all / control) | 85% / 70% | 90% / 100% | `signoff --only mutants` |
| lane coverage (lines / branches) | 90% | 99.1% / 98.4% | `signoff --only coverage` |
| top mutants | 85% / 70% | open | see below |
| top coverage | 90% | pass | `signoff --only coverage` |
| lane cells (synthesis) | 63,000 (1.5 x planned) | 8,855 | `build/pcs_lane/1_synth_cells.rpt` |
| top logic cells (synthesis) | 36,000 (1.5 x planned) | 34,186 | `build/pcs_top/1_synth_cells.rpt` |
| lane outline | 2:1 at 54% | 37.6 x 75.6 um, 55.3% placed | `make place LEVEL=pcs_lane` |
| lane core_clk setup, placed, SS, 5% OCV | >= -48 ps | +120.9 ps | runs/02 |
| top core_clk setup, placed, SS, 5% OCV | >= -48 ps | +6.3 ps | runs/04, commit 27cf019 |
| top rx_clk<k> and ring_clk setup, placed | >= -155 ps, -500 ps | +1538.5 ps, +5458.4 ps | runs/04 |
| SLVT share, lane synthesis | <= 28% | 7.7% | `1_synth_cells.rpt` (estimate before repair) |
| insertion, skew, Gray buses, IR drop, idle power | specification | not run | needs the clock tree and routing |

`LOCK_OFFSETS` is 66, the planned value. The lane is far smaller than the
21,000 cells of the estimate (8,855 at synthesis, 9,432 placed), because the
rotating lock search needs no per-engine offset multiplexer; nothing was
added to reach a size.

## Open

- Clock tree, routing, GDS and the full `signoff` run at both levels.
- Own scripts on routed data: flat timing, clock insertion and skew, Gray
  bus spread, idle power, IR drop.
- Top mutants, scored once the top bench passed.
- RTL freeze and the lane outline as a limit.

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
- `runs/`: the table of runs and a record of each run that decided
  something.
