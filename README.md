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

<img src="runs/pictures/pcs_top_routed.png" alt="pcs_top routed, run 26" width="480">

The picture is the routed top of run 26 (429.4 by 133.9 um die): the eight
lanes in a row along the south edge, the four ports' staging buffers upright
above them, the switch ports along the north edge and the ring master at the
west end.

## Status

**Not signed off.** The lane is signed off; the top is not. Figures below
name their run; runs 26 and 27 are on the RTL of commit `cc0710c` (top) and
`3f73a7d` (lane), which has not changed since.

- Lane: run 26 (commit `e397206`, rebuilt from an empty `build/`) gives
  **SIGNOFF PASS**, 29 checks, with the figures of runs 19 and 25
  (`runs/excerpts/run26_pcs_lane_signoff.txt`).
- Top: run 26 (flow of commit `79ceb1e`) routed with no marker, took its
  hold ECO and went to GDS. Its whole `signoff` run passes 22 checks, among
  them slack in both modes at every corner, drc, lvs, routing, clocks,
  exceptions, equiv, rtl and power (`runs/excerpts/run26_pcs_top_signoff.txt`).
  It fails on slew at FF on one net of 53 loads (331 ps against 320 ps), on
  static IR drop (7.04% against 2.2%) and on a crossing entry that matched
  nothing and has been removed. The own scripts pass except the core
  clock's skew across the hierarchy, 115.3 ps against 100 ps
  (`runs/excerpts/run26_pcs_top_own.txt`).
- Run 27 has a denser power grid (commit `95964e2`, modelled at 1.76% /
  1.83% on its placed top) and a hold ECO that splits any net over the slew
  limit (commit `210f6a8`). It routes like run 26 (no overflow, 0 markers
  after detailed routing), but its ECO's routing stopped at 465 markers; the
  ECO now reroutes the nets named in remaining markers (commit `5bfae34`),
  and run 27 has no GDS or sign-off yet (runs/10).

| target | limit | measured | source |
|---|---|---|---|
| lane function, 10 bench runs | pass | pass | `signoff` bench, run 26 |
| top function, 25 bench items | pass | pass | `signoff` bench, run 26 |
| port bench: T1 skew and T3 queue cases, burst patterns | pass | pass, 16 cases fail on the RTL before `961eb69` | `scripts/port_check.sh` |
| capture through both levels' clock controllers | two pulses at each of 26 roots | pass, 12 captures | `scripts/capture_check.sh` |
| `bench_line_rate_pct` | 100 | 100 | `signoff` figures, run 26 |
| `bench_drain_words_per_cycle` | 1.0 | 1 | `signoff` figures, run 26 |
| lane mutants and coverage | 85% / 70%, 90% | pass | `signoff`, run 26 |
| top mutants (all / control) | 85% / 70% | 86.7% / 90% (26 of 30, 18 of 20) | `signoff --only mutants`, commit `cc0710c` |
| top coverage | 90% | pass | `signoff` coverage, run 26 |
| lane cells (synthesis) | 27,000 (1.5 x planned 18,000) | 8,974 | run 26 |
| top cells (synthesis) | 102,000 (1.5 x planned 68,000) | 48,099 | `signoff` size, run 26 |
| lane outline | die at most 3,125 um2 | 40.176 x 77.760 um, 3,124.1 um2 | run 26 |
| lane whole `signoff` run | SIGNOFF PASS | **SIGNOFF PASS** | run 26 |
| lane final, SS / TT / FF | setup and hold met | setup +97.4 / +374.1 / +408.1 ps, hold +26.8 / +17.0 / +9.9 ps (func), FF hold +9.9 ps in shift | `signoff` slack, runs 19 and 26 |
| lane static IR drop | <= 0.8% | 0.42% (2.62 mV), estimate | `signoff` ir, runs 19 and 26 |
| lane clock slew at TT | <= 60 ps | 46.5 ps | `signoff` clocks, run 19 |
| lane idle standard-cell power | <= 15% of full load | 14.3% (0.465 of 3.251 mW), estimate | `scripts/idle_power.tcl`, run 26 |
| lane utilization, final | 52 to 60% | 60.3% | `signoff`, run 19 |
| top whole `signoff` run | SIGNOFF PASS | **SIGNOFF FAIL**, 22 passed; fails electrical, ir, crossings | run 26 |
| top timing, signoff's extraction, func SS / TT / FF | setup and hold met | setup +27.4 / +166.1 / +228.9 ps, hold +23.5 / +14.8 / +8.7 ps | `signoff` slack, run 26 |
| top timing, shift SS / TT / FF | setup and hold met | setup +317.5 / +488.7 / +551.1 ps, hold +23.3 / +14.8 / +3.0 ps | `signoff` slack, run 26 |
| top flat timing across both netlists, both modes, SS / TT / FF | no negative slack | pass, worst hold +5.6 ps func FF, +3.0 ps shift FF | `scripts/flat_timing.tcl`, run 26 |
| top slew | <= 320 ps | **331 ps at FF**, 11 loads of one net | `signoff` electrical, run 26 |
| top clock slew at TT | <= 60 ps | 23.3 ps | `signoff` clocks, run 26 |
| top routing, DRC, LVS | clean | 0 router markers, pass, pass | `signoff`, run 26 |
| top IR drop | <= 2.2% | **7.04% VDD, 7.00% VSS**, estimate; 1.76% / 1.83% modelled for run 27's grid | `signoff` ir, run 26; `runs/probes/ir_top_psm.tcl`, run 27 |
| core_clk across the hierarchy, SS, OCV and CRPR | insertion 595 ps, skew 100 ps | insertion 433.9 ps, **skew 115.3 ps** | `scripts/clock_tree.tcl`, run 26 |
| rx_clk in each lane, SS, OCV and CRPR | insertion 350 ps, skew 80 ps | 241.2 ps, 61.6 ps | `scripts/clock_tree.tcl`, run 26 |
| Gray buses across the top (16) | spread 300 ps, delay under one core cycle | pass, spread up to 77.9 ps, delay up to 148.9 ps | `scripts/gray_buses.tcl`, run 26 |
| whole block idle standard-cell power | <= 15% of full load | 10.4% (5.497 of 53.078 mW), estimate | `scripts/idle_power.tcl`, run 26 |
| SLVT share | <= 28% | 3.3% with the lanes | `scripts/slvt_share.tcl`, run 26 |
| scan hops reach only scan inputs | every hop | 8 lane hops, 64 top hops | `scripts/scan_hops.tcl`, run 26 |
| top scan chains, final netlists | every chain shifts | pass, 8 chains of 3,378 to 3,387 flops through all lanes, 8 or 9 lockup latches | `make scan-final`, run 26 |

`LOCK_OFFSETS` is 66, the planned value. The lane is far smaller than the
21,000 cells of the estimate (8,962 at synthesis), because the rotating lock
search needs no per-engine offset multiplexer; nothing was added to reach a
size.

## Open

- Static IR drop at the top: 7.04% / 7.00% against 2.2% in run 26, most of
  it on M8 and M9. Run 27 carries a denser grid (commit `95964e2`) that
  models at 1.76% / 1.83% (runs/10); its routed figure from `signoff` is to
  come.
- Slew at FF on one staging buffer read select (run 26). The hold ECO now
  splits nets over the limit (commit `210f6a8`); in run 27 it split that
  net, but the ECO's routing then stopped at 465 markers.
- core_clk skew across the hierarchy, 115.3 ps against 100 ps (run 26). The
  lanes' branch and the top's share nothing after the clock port, so derate
  counts in full on both; a trial with a shared trunk and the late leaves
  moved up gave 105.2 ps (runs/10). Not yet in the flow.
- No whole `make signoff` from a clean checkout has been recorded. On this
  machine run 26 took 26 minutes for the lane and, for the top, 25 minutes
  to the tree, 13 for global route, 51 for detailed routing, 30 for the hold
  ECO and 5 for the GDS, then 45 minutes of `signoff` and 40 of own scripts:
  about four and a half hours in all. Release 1.0 is not declared.
- `make handoff` builds every view of both levels from run 26's final
  databases; the top's views rest on a top that is not signed off.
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
| `make signoff` | both levels to GDS, then `signoff` on each and the own scripts |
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
