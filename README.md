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

<img src="runs/pictures/pcs_top_routed.png" alt="pcs_top routed, run 33" width="480">

The picture is the routed top of run 33 (429.4 by 133.9 um die, scaled down
from the flow's 6_final.png): the eight lanes in a row along the south edge,
the four ports' staging buffers upright above them, the switch ports along
the north edge and the ring master at the west end.

## Status

**Not signed off.** The figures below come from run 33 (runs/15), built from
an empty `build/` in a clean clone: the lane and the top from the RTL of
commit `318d20a`, which mends the elastic buffer's realignment after a short
core reset, with the flow of commit `27600df`, and the checks on commit
`191a5f4`. Release 1.0 (commit `c0f7d8e`, run 32) has the short core reset
fault and is superseded. `signoff` passes at both levels, and so does every
own script but one target of the specification:

- core_clk skew across the hierarchy, **123.0 ps against 100 ps** (run 33,
  `scripts/clock_tree.tcl`, pending row `clock_tree`; best figure 102.3 ps,
  run 30).

Run 33 ran its steps as separate commands, not as one `make signoff`: the
lane's and the top's builds (`make signoff-build`, restarted twice after the
flow fixes of `8655ede` and `27600df`), then `make signoff-lane` and `make
signoff-top` with `SIGNOFF_ARGS=--record`, `make own-checks`, `make
scan-final`, `make xcheck` and `make handoff`. Later commits change only the
plan figure that `scripts/slvt_share.tcl` prints (54.5%), the
records and documents. The RTL is that of commit `cc0710c` (top) and
`318d20a` (lane).

- Lane: **SIGNOFF PASS**, 28 checks (`runs/excerpts/run33_pcs_lane_signoff.txt`).
- Top: **SIGNOFF PASS**, 29 checks (`runs/excerpts/run33_pcs_top_signoff.txt`).
- Own scripts (`runs/excerpts/run33_pcs_top_own.txt`): flat timing passes
  in both modes at every corner; the Gray buses, SLVT share and scan hops
  pass; idle power passes on a rerun alone (Open); the core clock's skew
  fails. `make scan-final`, `make
  xcheck` and `make handoff`: pass.
- `runs/signoff.csv` holds both levels' figures from run 33.
- The `signoff run --release` runs were not repeated on run 33.

Closed: every `signoff` check at both levels, and every own script but the
skew. What stays open is listed under Open below.

| target | limit | measured | source |
|---|---|---|---|
| lane function, 11 bench runs | pass | pass | `signoff` bench, run 33 |
| top function, 25 bench items | pass | pass | `signoff` bench, run 33 |
| port bench: T1 skew and T3 queue cases, burst patterns | pass | pass, 16 cases fail on the RTL before `961eb69` | `scripts/port_check.sh` |
| capture through both levels' clock controllers | two pulses at each of 26 roots | pass, 12 captures | `scripts/capture_check.sh` |
| `bench_line_rate_pct` | 100 | 100 | `signoff` figures, run 33 |
| `bench_drain_words_per_cycle` | 1.0 | 1 | `signoff` figures, run 33 |
| lane mutants and coverage | 85% / 70%, 90% | pass | `signoff`, run 33 |
| top mutants (all / control) | 85% / 70% | 86.7% / 90% (26 of 30, 18 of 20) | `signoff --only mutants` on `191a5f4` and `signoff`, run 33 |
| top mutants and coverage | 85% / 70%, 90% | pass | `signoff`, run 33 |
| lane cells (synthesis) | 27,000 (1.5 x planned 18,000) | 8,897 | run 33 |
| top cells (synthesis) | 102,000 (1.5 x planned 68,000) | 48,099 | `signoff` size, run 33 |
| lane outline | die at most 3,125 um2 | 40.176 x 77.760 um, 3,124.1 um2 | `signoff` goals, run 33 |
| lane whole `signoff` run | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks | run 33 |
| lane final, SS / TT / FF | setup and hold met | setup +128.7 / +384.7 / +411.0 ps, hold +26.9 / +16.6 / +9.6 ps (func), worst hold +9.4 ps | `signoff` slack, run 33 |
| lane static IR drop | <= 0.8% | 0.42% (2.62 mV), estimate | `signoff` ir, runs 19 and 28 |
| lane clock slew at TT | <= 60 ps | 46.5 ps | `signoff` clocks, run 19 |
| lane idle standard-cell power | <= 15% of full load | 14.3% (0.467 of 3.266 mW), estimate | `scripts/idle_power.tcl`, run 33 |
| lane utilization, placed | 52 to 60% | 54.4% | `scripts/slvt_share.tcl`, run 33 |
| lane utilization, final | reported | 59.4% | `scripts/slvt_share.tcl`, run 33 |
| top `signoff` checks | every check passes | 29 passed | run 33 |
| top whole `signoff` run | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks | run 33 |
| top timing, signoff's extraction, func SS / TT / FF | setup and hold met | setup +21.7 / +161.5 / +226.7 ps, hold +29.8 / +19.2 / +11.5 ps (register-file pin, estimate) | `signoff` slack, run 33 |
| top timing, shift SS / TT / FF | setup and hold met | setup +316.7 / +487.3 / +567.1 ps, hold +29.8 / +19.2 / +11.5 ps | `signoff` slack, run 33 |
| top flat timing across both netlists, both modes, SS / TT / FF | no negative slack | pass: hold func +11.4 / +8.6 / +3.6 ps, shift +25.2 / +16.6 / +9.4 ps; setup func SS +21.7 ps | `scripts/flat_timing.tcl`, run 33 |
| top slew | <= 320 ps | pass | `signoff` electrical, run 33 |
| top clock slew at TT | <= 60 ps | 24.7 ps | `signoff` clocks, run 29 |
| top routing, DRC, LVS | clean | 0 router markers, pass, pass | `signoff`, run 33 |
| top IR drop | <= 2.2% | 1.83% (11.5 mV), estimate | `signoff` ir, run 33 |
| top power, workload at SS | reported | 155.4 mW, estimate | `signoff` power, run 33 |
| core_clk across the hierarchy, SS, OCV and CRPR | insertion 595 ps, skew 100 ps | insertion 435.9 ps, **skew 123.0 ps** (run 32: 106.3 ps, run 30: 102.3 ps) | `scripts/clock_tree.tcl`, run 33 |
| rx_clk in each lane, SS, OCV and CRPR | insertion 350 ps, skew 80 ps | 242.2 ps, 60.0 ps | `scripts/clock_tree.tcl`, run 33 |
| Gray buses across the top (16) | spread 300 ps, delay under one core cycle | pass, spread up to 53.6 ps, delay up to 149.7 ps | `scripts/gray_buses.tcl`, run 33 |
| whole block idle standard-cell power | <= 15% of full load | 10.4% (5.562 of 53.481 mW), estimate; the first pass stopped on an SDC error, the rerun alone passed | `scripts/idle_power.tcl`, run 33 |
| SLVT share | <= 28% | 3.3% with the lanes (top alone 3.2%) | `scripts/slvt_share.tcl`, run 33 |
| scan hops reach only scan inputs | every hop | 8 lane hops, 64 top hops | `scripts/scan_hops.tcl`, run 33 |
| top scan chains, final netlists | every chain shifts | pass, 8 chains of 3,386 to 3,395 flops through all lanes, 8 or 9 lockup latches | `make scan-final`, run 33 |

`LOCK_OFFSETS` is 66, the planned value. The lane is far smaller than the
21,000 cells of the estimate (8,897 at synthesis), because the rotating lock
search needs no per-engine offset multiplexer; nothing was added to reach a
size.

## Open

- core_clk skew across the hierarchy, 123.0 ps against 100 ps (run 33; runs
  31 and 32 read 106.3 ps, run 30 102.3 ps). The top's ECO trims the core
  clock on the routed database (a pad ahead of the top's controller and the
  lane branch's sizes); on run 33 the trim left a worst cross pairing of
  115.3 ps without credit, and the 2,130 cells of the hold repair and the
  routing of every net after it moved the skew further. The latest sink is
  now a lane's register-file read clock, the earliest a top register of port
  2's record queue. The attempts stand in the pending row.
- Thin margins on run 33: flat func FF hold +3.6 ps; hold at FF +11.5 ps on
  a register-file pin (an estimate on the typical-only view).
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
  it passed. The cause was not found.
- `make signoff` was not run as one command on run 33; its steps ran one by
  one (Status). Run 32 timed the whole command at 4 hours 41 minutes.
- The `signoff run --release` runs were not repeated on run 33.
- The top's routing sessions need about 31 GB. Two at once on this 47 GB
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
  databases of the run that its header names (runs 25 to 32, commits up to
  `c0f7d8e`) and was not run on run 33.

Every open item of a sign-off check stands in `signoff/pending` with its
figure.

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
