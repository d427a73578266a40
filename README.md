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

<img src="runs/pictures/pcs_top_routed.png" alt="pcs_top routed, run 32" width="480">

The picture is the routed top of run 32 (429.4 by 133.9 um die, scaled down
from the flow's 6_final.png, which is byte-identical to run 31's): the eight
lanes in a row along the south edge, the four ports' staging buffers upright
above them, the switch ports along the north edge and the ring master at the
west end.

## Status

**Release 1.0, not signed off.** Release 1.0 rests on commit `c0f7d8e`
and its run 32: one uninterrupted `make signoff SIGNOFF_ARGS=--record`
from a clean clone with an empty `build/` and an empty `HOME` (runs/14).
`signoff` passes at both levels, and so do its release runs (`signoff run
--release`: lane 29 checks, top 30).
The design is **not signed off**, because one target of the
specification is missed in the project's own script:

- core_clk skew across the hierarchy, **106.3 ps against 100 ps** (run 32,
  `scripts/clock_tree.tcl`, pending row `clock_tree`; best figure 102.3 ps,
  run 30).

`make signoff` therefore exits with a failure on that one script, and on
nothing else. Figures below come from run 32 unless a row names another run;
later commits change only the records and documents. The RTL is that of
commit `cc0710c` (top) and `3f73a7d` (lane).

- Lane: **SIGNOFF PASS**, 28 checks (`runs/excerpts/run32_pcs_lane_signoff.txt`);
  release run **SIGNOFF PASS**, 29 checks (`runs/excerpts/run32_pcs_lane_release.txt`).
- Top: **SIGNOFF PASS**, 29 checks (`runs/excerpts/run32_pcs_top_signoff.txt`);
  release run **SIGNOFF PASS**, 30 checks (`runs/excerpts/run32_pcs_top_release.txt`).
- Own scripts (`runs/excerpts/run32_pcs_top_own.txt`): flat timing passes
  in both modes at every corner; the Gray buses, SLVT share, idle power and
  scan hops pass; the core clock's skew fails. `make scan-final`, `make
  xcheck` and `make handoff`: pass.
- `runs/signoff.csv` holds both levels' figures from run 32.

Closed: every `signoff` check and release bar at both levels, and every
own script but the skew. What stays open is listed under Open below.

| target | limit | measured | source |
|---|---|---|---|
| lane function, 10 bench runs | pass | pass | `signoff` bench, run 28 |
| top function, 25 bench items | pass | pass | `signoff` bench, run 28 |
| port bench: T1 skew and T3 queue cases, burst patterns | pass | pass, 16 cases fail on the RTL before `961eb69` | `scripts/port_check.sh` |
| capture through both levels' clock controllers | two pulses at each of 26 roots | pass, 12 captures | `scripts/capture_check.sh` |
| `bench_line_rate_pct` | 100 | 100 | `signoff` figures, run 28 |
| `bench_drain_words_per_cycle` | 1.0 | 1 | `signoff` figures, run 28 |
| lane mutants and coverage | 85% / 70%, 90% | pass | `signoff`, run 28 |
| top mutants (all / control) | 85% / 70% | 86.7% / 90% (26 of 30, 18 of 20) | `signoff --only mutants`, commit `cc0710c` |
| top mutants and coverage | 85% / 70%, 90% | pass | `signoff`, run 28 |
| lane cells (synthesis) | 27,000 (1.5 x planned 18,000) | 8,974 | run 28 |
| top cells (synthesis) | 102,000 (1.5 x planned 68,000) | 48,099 | `signoff` size, run 28 |
| lane outline | die at most 3,125 um2 | 40.176 x 77.760 um, 3,124.1 um2 | run 28 |
| lane whole `signoff` run | SIGNOFF PASS | **SIGNOFF PASS**; release run **SIGNOFF PASS**, 29 checks | runs 28, 30, 31 and 32 |
| lane final, SS / TT / FF | setup and hold met | setup +97.4 / +374.1 / +408.1 ps, hold +26.8 / +17.0 / +9.9 ps (func), FF hold +9.9 ps in shift | `signoff` slack, runs 19 and 28 |
| lane static IR drop | <= 0.8% | 0.42% (2.62 mV), estimate | `signoff` ir, runs 19 and 28 |
| lane clock slew at TT | <= 60 ps | 46.5 ps | `signoff` clocks, run 19 |
| lane idle standard-cell power | <= 15% of full load | 14.3% (0.465 of 3.251 mW), estimate | `scripts/idle_power.tcl`, run 28 |
| lane utilization, placed | 52 to 60% | 55.3% | `scripts/slvt_share.tcl`, run 32 |
| lane utilization, final | reported | 60.3% | `scripts/slvt_share.tcl`, run 32 |
| top `signoff` checks | every check passes | 29 passed | run 32 |
| top whole `signoff` run | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks; release run **SIGNOFF PASS**, 30 checks | run 32 |
| top timing, signoff's extraction, func SS / TT / FF | setup and hold met | setup +2.8 (register-file pin, estimate) / +165.8 / +225.0 ps, hold +30.7 / +19.5 / +10.2 ps | `signoff` slack, run 32 |
| top timing, shift SS / TT / FF | setup and hold met | setup +313.9 / +486.2 / +550.6 ps, hold +30.7 / +19.5 / +4.7 ps | `signoff` slack, run 32 |
| top flat timing across both netlists, both modes, SS / TT / FF | no negative slack | pass: hold func +9.1 / +5.5 / +0.9 ps, shift +24.6 / +16.0 / +8.5 ps; setup func SS +2.8 ps (run 30: hold -4.3 ps func FF) | `scripts/flat_timing.tcl`, run 32 |
| top slew | <= 320 ps | pass | `signoff` electrical, run 32 |
| top clock slew at TT | <= 60 ps | 24.7 ps | `signoff` clocks, run 29 |
| top routing, DRC, LVS | clean | 0 router markers, pass, pass | `signoff`, run 32 |
| top IR drop | <= 2.2% | 1.83% (11.5 mV), estimate | `signoff` ir, run 32 |
| top power, workload at SS | reported | 155.4 mW, estimate | `signoff` power, run 32 |
| core_clk across the hierarchy, SS, OCV and CRPR | insertion 595 ps, skew 100 ps | insertion 438.6 ps, **skew 106.3 ps** (run 30: 102.3 ps, run 29: 125.4 ps) | `scripts/clock_tree.tcl`, run 32 |
| rx_clk in each lane, SS, OCV and CRPR | insertion 350 ps, skew 80 ps | 241.2 ps, 61.6 ps | `scripts/clock_tree.tcl`, run 32 |
| Gray buses across the top (16) | spread 300 ps, delay under one core cycle | pass, spread up to 76.9 ps, delay up to 148.9 ps | `scripts/gray_buses.tcl`, run 32 |
| whole block idle standard-cell power | <= 15% of full load | 10.4% (5.539 of 53.319 mW), estimate | `scripts/idle_power.tcl`, run 32 |
| SLVT share | <= 28% | 3.3% with the lanes (top alone 3.2%) | `scripts/slvt_share.tcl`, run 32 |
| scan hops reach only scan inputs | every hop | 8 lane hops, 64 top hops | `scripts/scan_hops.tcl`, run 32 |
| top scan chains, final netlists | every chain shifts | pass, 8 chains of 3,378 to 3,387 flops through all lanes, 8 or 9 lockup latches | `make scan-final`, run 32 |

`LOCK_OFFSETS` is 66, the planned value. The lane is far smaller than the
21,000 cells of the estimate (8,962 at synthesis), because the rotating lock
search needs no per-engine offset multiplexer; nothing was added to reach a
size.

## Open

- core_clk skew across the hierarchy, 106.3 ps against 100 ps (runs 31
  and 32; run 30 read 102.3 ps, run 29 125.4 ps). The top's ECO trims the
  core clock on the routed database (a pad ahead of the top's controller
  and the lane branch's sizes), which balanced the two cross pairings to
  102.5 ps without credit on runs 31 and 32; the hold buffers and the
  routing of every net after the trim then moved the skew. The sum of the
  two pairings is the two levels' own spreads with OCV; the top's latest
  registers (two leaves of port 0's merge) and the lanes' register-file
  read clocks are what is left to bring in (runs/12, runs/13). The
  attempts stand in the pending row.
- Thin margins on run 32: flat func FF hold +0.9 ps, setup at SS +2.8 ps on
  a register-file pin (an estimate on the typical-only view), shift FF hold
  +4.7 ps in `signoff`.
- The lanes' timing views read the lanes' launch about 12 ps later than
  flat timing at FF (22 ps at SS, run 30). The views carry no derate of
  their own (runs/13), and the flow's and `signoff`'s extractions give the
  same arrivals at a lane output (runs/14); the cause was not found. The
  top's hold repair reads the lanes' arcs at an early derate of 0.88 to
  cover it.
- `make signoff` takes 4 hours 41 minutes on this machine (run 32: 22
  minutes for the lane and its views, 2 hours 50 minutes for the top
  through its ECO and GDS, 3 minutes of lane `signoff`, 36 of top
  `signoff`, 38 of own scripts, 13 for scan shift, four-state check and
  hand-off views).
- The top's routing sessions need about 31 GB. Two at once on this 47 GB
  machine end in the out-of-memory killer.
- Four top mutants survive (26 of 30 caught): ring master write data bit 25
  (no register holds it), a register file read enable stuck on, an idle gate
  release count and a ring reset synchronizer released one edge early, all
  without an effect at the ports that the specification fixes.
- Two additions to the top bench (counter clears on every lane and port, and
  channel skew in the flush run) were chosen after a mutation report that
  quotes RTL names had been seen, so the top bench is not written from the
  specification alone.
- The register files' power is the kit's Liberty power with the
  specification's figure added, as `signoff` counts it (7.7 mW for each
  128x64 file at the workload); the requirements take 2 mW a file. Drop and
  power are designed to the larger figure.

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
