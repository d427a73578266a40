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

<img src="runs/pictures/pcs_top_routed.png" alt="pcs_top routed, run 36" width="480">

The picture is the routed top of run 36 (429.4 by 133.9 um die, the flow's
6_final.png scaled down with ImageMagick's `convert -resize 960x319`): the
eight lanes in a row along the south edge, the four ports' staging buffers
upright above them, the switch ports along the north edge and the ring
master at the west end.

## Status

The figures below come from run 36 (runs/18): one `make signoff
SIGNOFF_ARGS=--record` in a clean clone of commit `16e00c9` with an empty
`HOME`, exit status 0. Its `build/` held the stage outputs of run 35, which
built both levels from an empty folder at `2df271c`; by the content of
their inputs the stages up to the top's routed database were up to date,
and the top's ECO and everything after it ran. The RTL is that of commit
`cc0710c` (top) and `318d20a` (lane), the flow that of `16e00c9`. Later
commits change only the records, the documents and `flow/retired`.

**Signed off on run 36**, by the requirements' criterion: the one `make
signoff` gave SIGNOFF PASS at both levels and every own script passed,
with the core clock's skew across the hierarchy at 95.0 ps against
100 ps (`scripts/clock_tree.tcl`). No clock cell of the final databases
drives nothing (the check that ends the top's ECO). `signoff/pending` is
empty. The margins are thin, and the weaknesses found are listed under
Open. Release 1.0 (commit `c0f7d8e`, run 32) has the short core reset
fault and is superseded.

- Lane: **SIGNOFF PASS**, 28 checks (`runs/excerpts/run36_pcs_lane_signoff.txt`);
  release run **SIGNOFF PASS**, 29 checks (`runs/excerpts/run36_pcs_lane_release.txt`).
- Top: **SIGNOFF PASS**, 29 checks (`runs/excerpts/run36_pcs_top_signoff.txt`);
  release run **SIGNOFF PASS**, 30 checks (`runs/excerpts/run36_pcs_top_release.txt`).
- Own scripts (`runs/excerpts/run36_pcs_top_own.txt`): Gray buses, clock tree
  (core_clk skew 95.0 ps), SLVT share, flat timing in both modes at every
  corner, idle power and scan hops pass. `make scan-final` (8 chains of 3,386 to
  3,395 flops through all lanes), `make xcheck` and `make handoff`: pass.
- No clock cell of either level's final database drives nothing
  (`runs/excerpts/run36_cell_loads.txt`).
- `runs/signoff.csv` holds both levels' figures from run 36.

| target | limit | measured | source |
|---|---|---|---|
| lane function, 11 bench runs | pass | pass | `signoff` bench, run 36 |
| top function, 25 bench items | pass | pass | `signoff` bench, run 36 |
| port bench: T1 skew and T3 queue cases, burst patterns | pass | pass, 16 cases fail on the RTL before `961eb69` | `scripts/port_check.sh` |
| capture through both levels' clock controllers | two pulses at each of 26 roots | pass, 12 captures | `scripts/capture_check.sh` |
| `bench_line_rate_pct` | 100 | 100 | `signoff` figures, run 36 |
| `bench_drain_words_per_cycle` | 1.0 | 1 | `signoff` figures, run 36 |
| lane mutants and coverage | 85% / 70%, 90% | pass | `signoff`, run 36 |
| top mutants (all / control) | 85% / 70% | 86.7% / 90% (26 of 30, 18 of 20) | `signoff`, runs 33 to 36 |
| top mutants and coverage | 85% / 70%, 90% | pass | `signoff`, run 36 |
| lane cells (synthesis) | 27,000 (1.5 x planned 18,000) | 8,897 | run 36 |
| top cells (synthesis) | 102,000 (1.5 x planned 68,000) | 48,099 | `signoff` size, run 36 |
| lane outline | die at most 3,125 um2 | 40.176 x 77.760 um, 3,124.1 um2 | `signoff` goals, run 36 |
| lane whole `signoff` run | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks; release run 29 checks | run 36 |
| lane final, SS / TT / FF | setup and hold met | setup +128.7 / +384.7 / +411.0 ps, hold +26.9 / +16.6 / +9.6 ps (func), worst hold +9.4 ps | `signoff` slack, run 33; runs 34 to 36 use the same lane (same figures) |
| lane static IR drop | <= 0.8% | 0.42% (2.62 mV), estimate | `signoff` ir, runs 19 and 28 |
| lane clock slew at TT | <= 60 ps | 46.5 ps | `signoff` clocks, run 19 |
| lane idle standard-cell power | <= 15% of full load | 14.3% (0.467 of 3.266 mW), estimate | `scripts/idle_power.tcl`, run 36 |
| lane utilization, placed | 52 to 60% | 54.4% | `scripts/slvt_share.tcl`, run 36 |
| lane utilization, final | reported | 59.4% | `scripts/slvt_share.tcl`, run 36 |
| top `signoff` checks | every check passes | 29 passed | run 36 |
| top whole `signoff` run | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks; release run 30 checks | run 36 |
| top timing, signoff's extraction, func SS / TT / FF | setup and hold met | setup +6.1 / +162.4 / +224.3 ps, hold +24.4 / +17.4 / +9.0 ps | `signoff` slack, run 36 |
| top timing, shift SS / TT / FF | setup and hold met | setup +317.3 / +487.6 / +579.1 ps, hold +24.3 / +17.4 / +9.0 ps | `signoff` slack, run 36 |
| top flat timing across both netlists, both modes, SS / TT / FF | no negative slack | pass: hold func +21.2 / +15.3 / +6.5 ps, shift +24.3 / +16.6 / +9.0 ps; setup func SS +6.1 ps | `scripts/flat_timing.tcl`, run 36 |
| top slew | <= 320 ps | pass | `signoff` electrical, run 36 |
| top clock slew at TT | <= 60 ps | 45.2 ps | `signoff` clocks, run 36 |
| top routing, DRC, LVS | clean | 0 router markers, pass, pass | `signoff`, run 36 |
| top IR drop | <= 2.2% | 1.83% (11.5 mV), estimate | `signoff` ir, run 36 |
| top power, workload at SS | reported | 155.5 mW, estimate | `signoff` power, run 36 |
| core_clk across the hierarchy, SS, OCV and CRPR | insertion 595 ps, skew 100 ps | insertion 417.7 ps, skew 95.0 ps | `scripts/clock_tree.tcl`, run 36 |
| rx_clk in each lane, SS, OCV and CRPR | insertion 350 ps, skew 80 ps | 242.1 ps, 60.0 ps | `scripts/clock_tree.tcl`, run 36 |
| Gray buses across the top (16) | spread 300 ps, delay under one core cycle | pass, spread up to 53.6 ps, delay up to 149.7 ps | `scripts/gray_buses.tcl`, run 36 |
| whole block idle standard-cell power | <= 15% of full load | 10.4% (5.559 of 53.501 mW), estimate | `scripts/idle_power.tcl`, run 36 |
| SLVT share | <= 28% | 3.3% with the lanes (top alone 3.2%) | `scripts/slvt_share.tcl`, run 36 |
| scan hops reach only scan inputs | every hop | 8 lane hops, 64 top hops | `scripts/scan_hops.tcl`, run 36 |
| top scan chains, final netlists | every chain shifts | pass, 8 chains of 3,386 to 3,395 flops through all lanes, 8 or 9 lockup latches | `make scan-final`, run 36 |
| clock cells without loads, final databases | none | none at either level (1,048 dummy loads of the tree at the top, 176 in the lane, counted apart) | ECO check and `runs/probes/clock_loads_on_db.tcl`, run 36 |

`LOCK_OFFSETS` is 66, the planned value. The lane is far smaller than the
21,000 cells of the estimate (8,897 at synthesis), because the rotating lock
search needs no per-engine offset multiplexer; nothing was added to reach a
size.

## Open

- The core clock's skew across the hierarchy meets its limit by 5.0 ps
  (95.0 ps against 100 ps, run 36), and only since the top's ECO moves the
  outlying registers of the top's own tree. Its search reads a tree that
  drifts from the routed one: a candidate that is tried and taken back
  leaves the nets it touched estimated from the placement, since a
  reconnected pin does not rejoin the net's extracted network. The routed
  parasitics are read again before the trim, so the trim's reading holds
  (run 36: 99.7 ps without credit read there, 95.0 ps with credit after
  routing), but the changes the rounds chose were judged on the drifting
  tree. `runs/probes/eco_trim_trial.tcl` runs the level changes without the
  ECO's earlier steps and chose differently on run 34's routed database
  with the ECO of `503b9a3` (a top spread of 110.0 ps against the ECO's
  104.1 ps).
- The check that ends the top's ECO (`flow/scripts/clock_loads.tcl`) knows
  buffers, inverters and clock gates by their master names (BUF*, INV*,
  ICG*). The kit's clock inverters (CKINVDC*) are not among them; on runs
  35 and 36 they appear only as the tree's dummy loads. It counts the
  tree's dummy loads apart (1,048 at the top, 176 in the lane):
  the tree tool hangs them on leaf nets to balance them, with their outputs
  open. The lane's ECO makes no clock changes and does not run the check;
  run 36's final lane has no clock cell without loads
  (`runs/probes/clock_loads_on_db.tcl`).
- Signal cells that serve no load (`runs/probes/dead_cells.tcl`, run 36's
  final databases): in each lane 8 BUFx2 with their 8 TIELOx1, where
  synthesis ties the `scan_out` ports low through a buffer and the scan
  stitching then drives `scan_out` from the chains, leaving the buffer and
  its tie cell; at the top the same 8 and 8, and 35 repeaters
  (BUFx12f and BUFx16f) in chains that end on a net without loads, already
  so in the placed database. No step of the flow removes them.
- Thin margins on run 36: top setup at SS +6.1 ps in `signoff` and in flat
  timing, from `u_port0.u_input0.overflow_valid_q` to
  `u_port0.u_pool.map_n_q[34]` (run 35: +10.9 ps, at a register-file pin).
  The outlier step keeps setup at 10 ps or its value before, but reads it
  on the tree it estimates (15.3 ps after its changes), not on the routed
  result; where run 36 lost the 4.8 ps against run 35 was not traced. Hold
  at FF +9.0 ps; flat func FF hold +6.5 ps.
- The lanes' timing views read the lanes' launch later than flat timing at
  FF (about 12 ps on run 31). The views carry no derate of their own
  (runs/13), and the flow's and `signoff`'s extractions give the same
  arrivals at a lane output (runs/14); the cause was not found. The top's
  hold repair reads the lanes' arcs at an early derate of 0.88 to cover it.
- The top bench gives the three-cycle core reset in traffic and with every
  lane idle, and the six-cycle rx reset and three-cycle ring reset in traffic
  only; the lane bench gives all three minimum holds in traffic and idle.
  Two further mutants, made by hand on the lane and not part of `signoff`,
  survive the lane bench: a core-gate hold of 4 cycles instead of 16 (the
  realignment keeps `stat_idle` low for about 23 cycles anyway) and no
  core-gate hold on an rx reset.
- A request already inside the synchronizer of a stopped rx domain is still
  taken when that clock returns, with the direction, address and data the
  node holds by then, which after a ring reset can belong to a later access
  (interface specification, Where requests meet). It needs a stopped rx
  clock and a ring reset; the RTL is not changed for it.
- `scripts/idle_power.tcl` stopped once on run 33 in its whole-block part
  while `make handoff` ran beside it (`phy1_data[28] already has an input
  delay with a reference pin`, reading the top's func SDC); run again alone
  it passed. The cause was not found. On runs 34 to 36 it passed on its
  first pass, run by `make signoff`.
- The `signoff run --release` runs of run 36 were made beside its `make
  signoff`, from a second clone on run 36's databases, not by `make
  signoff` itself.
- The top's routing sessions need about 33 GB. Two at once on this 47 GB
  machine end in the out-of-memory killer.
- Four top mutants survive (26 of 30 caught): ring master write data bit 25
  (no register holds it), a register file read enable stuck on, the rx idle
  gate's release count reset on the wrong sense of the flush, and a ring
  reset synchronizer released one edge early, all without an effect at the
  ports that the specification fixes.
- Two additions to the top bench (counter clears on every lane and port, and
  channel skew in the flush run) were chosen after a mutation report that
  quotes RTL names had been seen, so the top bench is not written from the
  specification alone.
- The register files' power is the kit's Liberty power with the
  specification's figure added, as `signoff` counts it (7.7 mW for each
  128x64 file at the workload); the requirements take 2 mW a file. Drop and
  power are designed to the larger figure.
- `runs/probes` holds probe scripts outside the build and CI. Each ran on the
  databases of the run that its header or its record names (runs 25 to 36).
- `flow/retired/trim_branch_sizes.tcl`, the trim's sizing of the lane
  branch that runs 30 to 33 used, is outside the build and CI; it runs at
  commit `5858f37` (`make eco LEVEL=pcs_top`).
- `flow/retired/trim_pads_one_after_the_other.tcl`, the trim of runs 30 to
  35 (the pad ahead of the controller first, then the pads' sizes, each read
  by the controller's arrival), is outside the build and CI; it runs at
  commit `2df271c` (`make eco LEVEL=pcs_top`).

`signoff/pending` is empty: no sign-off check and no own script fails on
run 36.

## Using it

`make test` is the test command, run by CI (`.ci/run`). It runs the lock,
design, bench, coverage and mutant checks of `signoff` at both levels, the
model's tests, the clock controller bench, the port bench, the capture check
through both levels' controllers, a four-state reset check, the lane flow
through placement with its floorplan check and the scan hop check, `signoff
--early` at both levels and the scan shift simulation. It ends with a line
`N passed, N failed`.

| command | what it does |
|---|---|
| `make test` | everything CI runs |
| `make place LEVEL=pcs_lane` | synthesis, floorplan, power grid and placement of the lane |
| `make finish LEVEL=pcs_lane` | the lane through clock tree, routing and GDS |
| `make finish LEVEL=pcs_top` | the top to GDS, on the routed lane's views |
| `make grt`, `make route`, `make eco` | global route and repair, detailed route, hold ECO on the routed database, each a stage of its own |
| `make signoff` | both levels to GDS, then `signoff` on each, the own scripts, the scan shift of the final netlists, the four-state check and the hand-off views (`SIGNOFF_ARGS=--record` records the figures) |
| `make handoff` | GDS, LEF, netlists, SPEF, SDC of each mode and Liberty of each mode and corner of both levels, into `build/handoff` |
| `make bump-sources` | writes `signoff/pcs_top.sources.toml`, the bumps that feed the top's grid in the drop check |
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
