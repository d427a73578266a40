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

<img src="runs/pictures/pcs_top_routed.png" alt="pcs_top routed, run 10" width="480">

The picture is the routed top of run 10 (429.4 by 133.9 um die): the eight
lanes in a row along the south edge, the four ports' staging buffers upright
above them, the switch ports along the north edge and the ring master at the
west end.

## Status

**Not signed off.** The lane is signed off; the top is not.

- RTL: the top's RTL changed in this round for three faults that directed
  runs found (T1 and T3 of the third review, commit `961eb69`, and the
  flush after a bonded-bit change, commit `cc0710c`). The lane's RTL is that
  of commit `3f73a7d`.
- Lane: run 19 (flow of commit `78b2cd1`) gives **SIGNOFF PASS**, 28 checks,
  with its figures recorded in `runs/signoff.csv` (commit `8da63a4`). Run 25
  rebuilt the lane from an empty `build/` on a new machine (commit `a578704`)
  and its whole `signoff` run passes again with the same figures, 29 checks
  (`runs/excerpts/run25_pcs_lane_signoff.txt`).
- Top: run 25 repeats run 23 from an empty `build/` on the netlist of commit
  `cc0710c` (the RTL has not changed since): the same tree (setup +13.5 ps,
  hold +15.2 / +8.7 ps at SS / FF) and the same global route (setup +9.8 ps,
  hold -40.0 / -39.1 ps at SS / FF on 19 / 160 endpoints, no overflow).
  A hold repair at global route was tried in it and did not converge
  (runs/10, run 25); the top routes in detail with those misses, as in run
  23, for the hold ECO on the routed database. Its detailed route ends with
  no marker (1 h 42 min). Signed off before the ECO (runs/10, run 25; that
  `signoff` run was stopped during drc), equiv, rtl, lvs, routing, power and
  electrical pass; slack (func setup -462.7 ps on the scan hops into the
  lanes through their functional view, hold for the ECO), IR drop 7.0%
  against 2.2% and core_clk skew 128.8 ps against 100 ps are open. Whole
  block idle standard-cell power is 10.4% of full load (limit 15%). The ECO
  was still routing when these figures were written. The last whole `signoff` run
  of the top is run 10, on older RTL and with the lanes off the M6 pitch,
  which ended in SIGNOFF FAIL with 15 checks passed (runs/09). Run 23
  (commit `13e4bd1`) ended its detailed route with no marker; run 24's hold
  ECO on it stopped three times on a router error (DRT-1231) at one scan
  enable pin, and its fourth attempt was cut off with its machine. Top
  figures below name their run; those of runs 10 to 13 rest on the RTL
  before this round.

| target | limit | measured | source |
|---|---|---|---|
| lane function, 10 bench runs | pass | pass | `signoff` bench, run 19 |
| top function, 12 bench simulations of 17 runs | pass | pass | `signoff --only bench,coverage`, commit `cc0710c` |
| port bench: T1 skew and T3 queue cases, burst patterns | pass | pass, 16 cases fail on the RTL before `961eb69` | `scripts/port_check.sh` |
| capture through both levels' clock controllers | two pulses at each of 26 roots | pass, 12 captures | `scripts/capture_check.sh` |
| `bench_line_rate_pct` | 100 | 100.0 | top bench, run workload |
| `bench_drain_words_per_cycle` | 1.0 | 1.0 | top bench, run drain |
| lane mutants (all / control) | 85% / 70% | pass | `signoff` mutants, run 19 |
| lane coverage (lines / branches) | 90% | pass | `signoff` coverage, run 19 |
| top mutants (all / control) | 85% / 70% | 86.7% / 90% (26 of 30, 18 of 20) | `signoff --only mutants`, commit `cc0710c` |
| top coverage | 90% | pass | `signoff --only coverage`, commit `cc0710c` |
| lane cells (synthesis) | 27,000 (1.5 x planned 18,000) | 8,974 | run 19 |
| top logic cells (synthesis) | 102,000 (1.5 x planned 68,000) | 42,441 of 48,115 | `build/pcs_top/1_synth_cells.rpt`, commit `cc0710c` |
| lane outline | die at most 3,125 um2 | 40.176 x 77.760 um, 3,124.1 um2 | run 19 |
| lane whole `signoff` run | SIGNOFF PASS | **SIGNOFF PASS** | run 19, `runs/excerpts/run19_pcs_lane_signoff.txt` |
| lane final, signoff's extraction, SS / TT / FF | setup and hold met | setup +97.4 / +374.1 / +408.1 ps, hold +26.8 / +17.0 / +9.9 ps (func), FF hold +9.9 ps in shift | `signoff` slack, run 19 |
| lane flat timing, both modes, SS / TT / FF | no negative slack | pass, worst hold +9.9 ps at FF in both modes | `scripts/flat_timing.tcl`, lane alone, run 19 |
| lane static IR drop | <= 0.8% | 0.42% (2.62 mV) | `signoff` ir, run 19, register files estimated |
| lane clock slew at TT | <= 60 ps | 46.5 ps | `signoff` clocks, run 19 |
| lane idle standard-cell power | <= 15% of full load | 14.3% (0.462 of 3.244 mW) | `scripts/idle_power.tcl`, run 06; register files estimated |
| lane clock insertion, nominal (TT) | rx 250 ps, core 270 ps | rx 145.1 ps mean, core 145.6 ps mean | `build/pcs_lane/7_finish_clocks.rpt`, run 19 |
| lane SLVT share | <= 28% | 3.5% (351 of 10,029 cells) | `scripts/slvt_share.tcl`, run 06 |
| lane utilization, final | 52 to 60% | 60.3% | `signoff`, run 19 |
| top scan chains | every chain shifts | pass, 8 chains of 3,114 to 3,123 flops | `scripts/scan_shift.py --level pcs_top`, run 10 |
| top core_clk tree, flow's estimate at SS | lanes' registers within 15 ps of the top's mean | lane pins 208.7 to 209.9 ps, lanes' registers about 411.9 ps, top's registers 398.9 ps mean | run 20, `build/pcs_top/5_cts.log` |
| top after the tree, SS / FF | setup and hold met | setup +11.1 / +257.5 ps, hold +12.0 / +8.7 ps, 4,067 hold buffers | run 20, `5_cts_corners.rpt` |
| top after global route and repair, SS / FF | setup and hold met | setup +9.4 / +234.7 ps, **hold -53.2 / -48.8 ps**, all on scan_clk, no overflow | run 20, runs/10 |
| top after global route and repair, with the scan clock's branch, SS / FF | setup and hold met | setup +9.8 / +234.5 ps, **hold -38.7 / -37.8 ps** (19 / 186 endpoints, scan enable ports), no overflow, 2,895 hold buffers after the tree | run 21, runs/10 |
| top detailed routing | no marker | 0 router markers (run 22: 18 at eight lane edge pins facing the top's M6 straps; run 10: 2,042 with the lanes off the M6 pitch); signoff's routing, DRC and LVS not yet run on it | run 23, commit `13e4bd1`, runs/10 |
| top whole `signoff` run | SIGNOFF PASS | **SIGNOFF FAIL**, 15 passed | run 10, runs/09 |
| top shift mode, signoff's extraction | met | **setup -4.65 ns, hold -241 ps at SS** on the lanes' functional views | run 10; the lanes' shift views are now chosen by mode |
| top with the lanes on the M6 pitch, global route, SS / FF | setup and hold met | setup +10.0 / +182.4 ps, **hold -21.2 / -20.6 ps**, no overflow | run 13, runs/09 |
| Gray buses across the top (16) | spread 300 ps, delay under one core cycle | pass, worst spread 57.9 ps, worst delay 165.4 ps | `scripts/gray_buses.tcl`, run 10 |
| whole block idle standard-cell power | <= 15% of full load | 10.4% (5.497 of 53.016 mW), register files estimated | `scripts/idle_power.tcl`, run 25 before its ECO |
| top IR drop | <= 2.2% | **7.04% VDD, 7.00% VSS** | `signoff` ir, run 25 before its ECO |
| core_clk across the hierarchy, run 25 before its ECO | skew 100 ps, insertion 595 ps | **skew 128.8 ps**, insertion 454.6 ps | `scripts/clock_tree.tcl`, run 25 |
| core_clk and rx_clk across the hierarchy, SS, OCV and CRPR | core_clk 595 ps, skew 100 ps; rx_clk 350 ps, skew 80 ps | core_clk 591.8 ps, **skew 214.1 ps**; rx_clk 242.1 ps, skew 51.5 ps in every lane | `scripts/clock_tree.tcl`, run 10 |
| top flat timing, both modes, SS / TT / FF | no negative slack | setup met everywhere; **hold -19.2 ps func FF, -58.0 ps shift FF** (no hold ECO) | `scripts/flat_timing.tcl`, run 10 |

`LOCK_OFFSETS` is 66, the planned value. The lane is far smaller than the
21,000 cells of the estimate (8,962 at synthesis), because the rotating lock
search needs no per-engine offset multiplexer; nothing was added to reach a
size.

## Open

- The top's hold ECO: run 24's three attempts stopped on DRT-1231 at one
  scan enable pin in the router's third pass, and its fourth, which
  destroys the wires of the net that error names and routes again (commit
  `8662afc`), was cut off with its machine. Run 25 repeats it on its own
  routed top. Then GDS, the whole `signoff` run, the own scripts across the
  hierarchy (flat timing, clock tree, Gray buses, SLVT share, idle power of
  the whole block) and the top's hand-off views. Then `make signoff` from a
  clean checkout and release 1.0, which is not declared.
- From an empty `build/` the flow takes about 50 minutes for the lane and,
  for the top, about 20 minutes to placement, 45 for the tree, 20 for global
  route and two hours for detailed routing (run 25), before the hold ECO,
  the GDS and the `signoff` runs, so a clean-checkout `make signoff` takes
  seven to eight hours by these figures.
- Every failure of run 10's whole `signoff` run stands in `signoff/pending`
  with its cause and what has changed since: the lanes' own clock branch,
  register file clock buffers and a slew margin, the shift views by mode, the
  unnamed flops of synthesis, the hold ECO, and the bumps as supply sources
  for the top's power and drop checks.
- Run 22 routed run 21's global route in detail down to 18 markers, which
  50 more iterations did not clear: all lie at eight lane pins on M6 whose
  track a channel M6 strap ended on, 0.104 um off the lane. From commit
  `13e4bd1` the straps that face a lane pin end 1.08 um from the lane
  (`flow/scripts/pdn_lanes.tcl`); run 23 repeats the top from its grid, its
  tree repeats run 21's figures exactly, and its detailed route ends with no
  marker (runs/10).
- Run 23's routed top misses hold by up to -44.0 / -43.3 / -41.9 ps at
  SS / TT / FF (35 / 47 / 304 endpoints), on the scan enable's port paths
  and the lanes' PHY ports timed on scan_clk, for the hold ECO.
- The top's tree takes 2,895 hold buffers after it (runs 21 and 23). Read
  by the pins they drive in run 23's database after the tree, they serve
  1,035 scan inputs, 409 flop data pins and 845 logic inputs on functional
  paths, 189 lane PHY pins, 100 register-file write data pins and 5 scan
  enables. The functional paths behind the logic inputs have not been
  read one by one.
- After the tree, the lanes' registers sit about 13 ps after the top's mean
  in runs 20, 21 and 23 (flow's estimate at SS), since the padding ahead of the top's
  controller stopped on an estimate of the shift; the target is 6 ps.
- Four top mutants survive (26 of 30 caught): ring master write data bit 25
  (no register holds it), a register file read enable stuck on, an idle gate
  release count and a ring reset synchronizer released one edge early, all
  without an effect at the ports that the specification fixes.
- Two additions to the top bench (counter clears on every lane and port, and
  channel skew in the flush run) were chosen after a mutation report that
  quotes RTL names had been seen, so the top bench is not written from the
  specification alone.

Every open item of a sign-off check stands in `signoff/pending` with its
figure.

## Using it

`make test` is the test command, run by CI (`.ci/run`). It runs the lock,
design, bench, coverage and mutant checks of `signoff` at both levels, the
model's tests, the clock controller bench, the port bench, the capture check
through both levels' controllers, a four-state reset check, the lane flow
through placement with its floorplan check and the scan hop check, `signoff
--early` at both levels and the scan shift simulation. It ends with a line `N passed, N failed`.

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
