Runs
====

One row per run that reached a stage. Timing is at the SS corner with 5% OCV,
before parasitic extraction unless the stage says otherwise. WNS and TNS are
setup figures for ``core_clk``, the tightest clock; hold is the worst hold
slack. A dash means the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - cells
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - DRC
     - area um2
   * - 01
     - acabed2
     - pcs_top
     - synthesis
     - 37,683 (33,665 logic)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 02
     - 2c60f27
     - pcs_lane
     - placement
     - 9,432
     - +120.9
     - 0.0
     - -9.4 (scan_clk, before hold repair)
     - -
     - -
     - 2,841 core
   * - 03
     - 9f7b550
     - pcs_top
     - synthesis
     - 34,186 logic
     - -
     - -
     - -
     - -
     - -
     - -
   * - 04
     - 27cf019
     - pcs_top
     - placement
     - 44,281
     - +6.3
     - 0.0
     - -60.5 (scan_clk, before hold repair)
     - -
     - -
     - 51,628 core
   * - 05
     - 5c4f1ae
     - pcs_lane
     - final, extracted
     - 10,725
     - +109.7
     - 0.0
     - +6.3 (FF)
     - 0
     - 0
     - 2,841 core, 60.3%

   * - 06
     - b2fb418
     - pcs_lane
     - final, extracted, whole sign-off
     - 10,838
     - +118.9
     - 0.0
     - +7.9 (FF)
     - 0
     - 0
     - 2,841 core, 59.1%

   * - 07
     - 2295101
     - pcs_top
     - placement
     - 45,183
     - +19.6
     - 0.0
     - +8.9 (before the tree)
     - -
     - -
     - 55,315 core, 62.1%

   * - 08
     - 2295101
     - pcs_top
     - clock tree, hold repaired
     - 53,199
     - +5.2
     - 0.0
     - +7.4 (FF)
     - -
     - -
     - 55,315 core, 63.5%

   * - 09
     - 4e471c0
     - pcs_top
     - global route, repaired
     - 45,361 placed
     - +10.1
     - 0.0
     - -48.9 (SS, no hold repair)
     - 0
     - -
     - 55,315 core

   * - 10
     - cc07501
     - pcs_top
     - detailed route (8 iterations) and finish, flow's extraction
     - 53,219
     - +11.4
     - 0.0
     - -41.6 (SS, no ECO)
     - 0
     - 2,042 router markers
     - 55,315 core, 63.5%

   * - 11
     - cc07501
     - pcs_top, lanes on the M6 pitch
     - placement
     - 45,202
     - +19.5
     - 0.0
     - +8.7 (before the tree)
     - -
     - -
     - 55,315 core, 62.1%

   * - 12
     - cc07501
     - pcs_top, lanes on the M6 pitch
     - clock tree, hold repaired
     - 53,231
     - +6.7
     - 0.0
     - +1.3 (FF)
     - -
     - -
     - 55,315 core, 63.5%

   * - 13
     - cc07501
     - pcs_top, lanes on the M6 pitch
     - global route, repaired
     - 45,159 placed
     - +10.0
     - 0.0
     - -21.2 (SS, no hold repair)
     - 0
     - -
     - 55,315 core

   * - 14
     - 3f73a7d, ECO margin 15 ps
     - pcs_lane
     - hold ECO, failed (DRT-1231 after 506 to 122 markers)
     - -
     - +97.5
     - 0.0
     - +6.6 (FF, before the ECO)
     - 0
     - 122
     - 2,841 core
   * - 15
     - uncommitted, ECO margin 10 ps
     - pcs_lane
     - hold ECO, 38 buffers, stopped
     - -
     - +97.5
     - 0.0
     - +6.6 (FF, before the ECO)
     - 0
     - 0
     - 2,841 core
   * - 16
     - trial, run 14's lane
     - pcs_top
     - clock tree, one tree
     - 54,522 placed
     - -
     - -
     - -
     - -
     - -
     - 55,315 core
   * - 17
     - trial, run 14's lane
     - pcs_top
     - clock tree, lane branch
     - 62,427
     - +9.2
     - 0.0
     - +8.4 (FF)
     - -
     - -
     - 55,315 core
   * - 19
     - 78b2cd1
     - pcs_lane
     - final, extracted, signoff PASS
     - 10,094 placed
     - +97.4
     - 0.0
     - +9.9 (FF)
     - 0
     - 0
     - 2,841 core, 60.3%
   * - 20
     - cc0710c netlist, flow of 331e868
     - pcs_top
     - global route, repaired
     - 62,397 after the tree
     - +9.4
     - 0.0
     - -53.2 (SS, scan_clk)
     - 0
     - -
     - 55,315 core

   * - 21
     - 88b541b, run 20's placement
     - pcs_top
     - global route, repaired
     - 2,895 hold buffers after the tree
     - +9.8
     - 0.0
     - -38.7 (SS, 19 endpoints), -37.8 (FF, 186)
     - 0
     - -
     - 55,315 core

   * - 22
     - d413806, run 21's global route
     - pcs_top
     - detailed route, stopped
     - -
     - -
     - -
     - -
     - -
     - 18 router markers, all at lane edge pins
     - 55,315 core

   * - 23
     - 13e4bd1, cc0710c netlist
     - pcs_top
     - detailed route
     - -
     - +9.8 (global route)
     - 0.0
     - -40.0 (SS, global route, 19 endpoints), -39.1 (FF, 160)
     - 0
     - 0 router markers
     - 55,315 core

   * - 24
     - ce23cf8, da886b8, 1219304, cc0710c netlist
     - pcs_top
     - hold ECO on run 23
     - -
     - +17.1 (extracted, before the ECO)
     - 0.0
     - -44.0 (SS, before), -41.9 (FF, before, 304 endpoints); +10.0 on the repair's estimate
     - -
     - stopped three times on DRT-1231 in the router's third pass (201, 221 and 201 markers left); the fourth attempt (8662afc) was cut off with its machine
     - 55,315 core

   * - 25
     - 336f82b, lane flow of 78b2cd1
     - pcs_lane
     - final, whole ``signoff`` run
     - 8,974 (synthesis)
     - +97.4 (extracted)
     - 0.0
     - +9.9 (FF)
     - 0
     - 0
     - 3,124.1 die, SIGNOFF PASS

   * - 25
     - 1d8fa9e, cc0710c netlist
     - pcs_top
     - detailed route; ``signoff`` before the ECO, stopped at drc
     - -
     - +9.8 (global route); func SS +17.1 flat
     - 0.0
     - -40.0 (SS, global route); -4.4 flat func FF, -6.7 flat shift FF
     - 0
     - 0 router markers; LVS and routing pass
     - 55,315 core, IR 7.04%

   * - 26
     - e397206
     - pcs_lane
     - whole ``signoff`` run
     - 8,974
     - +97.4 (SS)
     - 0.0
     - +9.9 (FF)
     - 0
     - 0
     - 3,124.1 die, SIGNOFF PASS

   * - 26
     - 79ceb1e, cc0710c netlist
     - pcs_top
     - routed, hold ECO, GDS; whole ``signoff`` run and own scripts
     - 48,099
     - +27.4 (SS); flat func SS +27.4
     - 0.0
     - +3.0 (FF shift); flat +5.6 func FF, +3.0 shift FF
     - 0
     - 0 router markers; DRC, LVS, routing pass; slew 331 ps at FF
     - 55,315 core, IR 7.04%, skew 115.3 ps, SIGNOFF FAIL (22 passed)

   * - 27
     - 210f6a8, cc0710c netlist
     - pcs_top
     - denser grid; routed, hold ECO stopped in its routing
     - -
     - +2.0 (global route)
     - 0.0
     - +6.2 SS / -0.2 FF (global route)
     - 0
     - 0 router markers after routing; 465 after the ECO's routing
     - 55,315 core, IR 1.76% / 1.83% modelled (placed)

   * - 28
     - 9226a5d
     - pcs_lane
     - ``make signoff`` from an empty ``build/``; whole ``signoff`` run
     - 8,974
     - +97.4 (SS)
     - 0.0
     - +9.9 (FF)
     - 0
     - 0
     - 3,124.1 die, SIGNOFF PASS

   * - 28
     - 9226a5d, ECO of 61a0f54
     - pcs_top
     - ``make signoff`` from an empty ``build/``; routed, ECO routed from guides, GDS; whole ``signoff`` run and own scripts
     - 48,099
     - +9.3 (SS); flat func SS +9.3
     - 0.0
     - +5.4 (FF shift); flat +9.3 func FF, +5.4 shift FF
     - 0
     - 0 router markers; DRC, LVS, routing pass; slew 312 ps
     - 55,315 core, IR 1.83%, skew 118.3 ps; 26 passed in ``make signoff``, SIGNOFF PASS (29) on the rerun

   * - 29
     - 9930e83
     - pcs_lane
     - ``make signoff`` from an empty ``build/``; whole ``signoff`` run and release run
     - 8,974
     - +97.4 (SS)
     - 0.0
     - +9.9 (FF)
     - 0
     - 0
     - 3,124.1 die, SIGNOFF PASS (28), release SIGNOFF PASS (29)

   * - 29
     - 9930e83, resumed at 02349a5
     - pcs_top
     - ``make signoff`` from an empty ``build/``, stopped in the ECO by a script error and resumed; routed, ECO routed from guides, GDS; whole ``signoff`` run and own scripts
     - 48,099
     - +16.2 (SS); flat func SS +16.2
     - 0.0
     - +2.4 (FF shift); flat +6.7 func FF, +3.9 shift FF
     - 0
     - 0 router markers; DRC, LVS, routing pass; slew 325.5 ps at one pin
     - 55,315 core, IR 1.83%, skew 98.9 ps at the tree and 125.4 ps routed; SIGNOFF FAIL (electrical)

   * - 30
     - 557d6cf
     - pcs_lane
     - ``make signoff`` from an empty ``build/``; whole ``signoff`` run
     - 8,974
     - +97.4 (SS)
     - 0.0
     - +9.9 (FF)
     - 0
     - 0
     - 3,124.1 die, SIGNOFF PASS (28)

   * - 30
     - 557d6cf, at fbd8d13 from the top's ECO on
     - pcs_top
     - ``make signoff`` from an empty ``build/``, not stopped; routed, ECO with the core clock trim, routed from guides, GDS; whole ``signoff`` run and own scripts
     - 48,099
     - +19.3 (SS); flat func SS +19.3
     - 0.0
     - -1.0 (FF shift, one scan hop); flat -4.3 func FF, -1.0 shift FF
     - 0
     - 0 router markers; DRC, LVS, routing pass; slew passes
     - 55,315 core, skew 102.3 ps routed; SIGNOFF FAIL (slack; electrical on a stale pending row)

   * - 31
     - c05cb94
     - pcs_lane
     - ``make signoff`` from an empty ``build/``; whole ``signoff`` run
     - 8,974
     - +97.4 (SS)
     - 0.0
     - +9.9 (FF)
     - 0
     - 0
     - 3,124.1 die, SIGNOFF PASS (28)

   * - 31
     - c05cb94, resumed at 7cb0e7c and 9e059d2 from the top's ECO on
     - pcs_top
     - ``make signoff`` from an empty ``build/``, stopped twice in the ECO (a script check, then a repair too slow at 20 ps) and resumed on content hashes; ECO at 14 ps with the lanes read early, routed from guides, GDS; whole ``signoff`` run and own scripts
     - 48,099
     - +2.8 (SS, register-file pin); flat func SS +2.8
     - 0.0
     - +4.7 (FF shift); flat +0.9 func FF, +8.5 shift FF
     - 0
     - 0 router markers; DRC, LVS, routing pass
     - 55,315 core, skew 106.3 ps routed; SIGNOFF FAIL (slack, on a stale pending row only; ``--only slack`` PASS after its removal)

   * - 32
     - c0f7d8e
     - pcs_lane
     - ``make signoff`` from an empty ``build/``, not stopped; whole ``signoff`` run, then ``signoff run --release``
     - 8,974
     - +97.4 (SS)
     - 0.0
     - +9.9 (FF)
     - 0
     - 0
     - 3,124.1 die, SIGNOFF PASS (28); release SIGNOFF PASS (29)

   * - 32
     - c0f7d8e
     - pcs_top
     - ``make signoff`` from an empty ``build/``, not stopped; the same flow as run 31's resumed stages; whole ``signoff`` run and own scripts, then ``signoff run --release``
     - 48,099
     - +2.8 (SS, register-file pin); flat func SS +2.8
     - 0.0
     - +4.7 (FF shift); flat +0.9 func FF, +8.5 shift FF
     - 0
     - 0 router markers; DRC, LVS, routing pass
     - 55,315 core, skew 106.3 ps routed; SIGNOFF PASS (29); release SIGNOFF PASS (30)

   * - 33
     - 318d20a (RTL), 27600df (flow)
     - pcs_lane
     - from an empty ``build/``; floorplan at 54.5%, ECO routed from the guides; whole ``signoff`` run
     - 8,897
     - +128.7 (SS)
     - 0.0
     - +9.4 (FF)
     - 0
     - 0
     - 3,124.1 die, SIGNOFF PASS (28)

   * - 33
     - 318d20a (RTL), 27600df (flow)
     - pcs_top
     - from an empty ``build/``, on run 33's lane; whole ``signoff`` run and own scripts, steps run one by one
     - 48,099
     - +21.7 (SS); flat func SS +21.7
     - 0.0
     - +11.5 (FF, register-file pin); flat +3.6 func FF, +9.4 shift FF
     - 0
     - 0 router markers; DRC, LVS, routing pass
     - 55,315 core, skew 123.0 ps routed; SIGNOFF PASS (29)

   * - 34
     - 318d20a (RTL), 27600df (flow)
     - pcs_lane
     - from an empty ``build/`` in one ``make signoff``; the same lane as run 33; whole ``signoff`` run and release run
     - 8,897
     - +128.7 (SS)
     - 0.0
     - +9.4 (FF)
     - 0
     - 0
     - 3,124.1 die, SIGNOFF PASS (28), release PASS (29)

   * - 34
     - cc0710c (RTL), 503b9a3 (flow)
     - pcs_top
     - one ``make signoff`` from an empty ``build/`` (held 23 minutes before the ECO stage, ``503b9a3`` pulled in then); ECO moves the top tree's outliers, trim by pads only; release run
     - 48,099
     - +10.9 (SS, register-file pin, estimate); flat func SS +10.9
     - 0.0
     - +9.1 (FF); flat +7.7 func FF, +9.1 shift FF
     - 0
     - 0 router markers; DRC, LVS, routing pass
     - 55,315 core, skew 98.2 ps routed; SIGNOFF PASS (29)

   * - 35
     - 318d20a (RTL), 27600df (flow), at 2df271c
     - pcs_lane
     - one uninterrupted ``make signoff`` from an empty ``build/``; the same lane as runs 33 and 34; whole ``signoff`` run and release run
     - 8,897
     - +128.7 (SS)
     - 0.0
     - +9.4 (FF)
     - 0
     - 0
     - 3,124.1 die, SIGNOFF PASS (28), release PASS (29)

   * - 35
     - cc0710c (RTL), 503b9a3 (flow), at 2df271c
     - pcs_top
     - one uninterrupted ``make signoff`` from an empty ``build/``, no hold; run 34's figures to the digit; release run
     - 48,099
     - +10.9 (SS, register-file pin, estimate); flat func SS +10.9
     - 0.0
     - +9.1 (FF); flat +7.7 func FF, +9.1 shift FF
     - 0
     - 0 router markers; DRC, LVS, routing pass
     - 55,315 core, skew 98.2 ps routed; SIGNOFF PASS (29), release PASS (30)

   * - 36
     - 318d20a (RTL), 27600df (flow), at 16e00c9
     - pcs_lane
     - run 35's lane, up to date by content in one ``make signoff`` from a clean clone; whole ``signoff`` run and release run
     - 8,897
     - +128.7 (SS)
     - 0.0
     - +9.4 (FF)
     - 0
     - 0
     - 3,124.1 die, SIGNOFF PASS (28), release PASS (29)

   * - 36
     - cc0710c (RTL), 16e00c9 (flow)
     - pcs_top
     - one ``make signoff`` from a clean clone on run 35's stages; the ECO made again on run 35's routed database, removing the clock buffers its changes empty, the trim's pad and sizes chosen together; release run
     - 48,099
     - +6.1 (SS); flat func SS +6.1
     - 0.0
     - +9.0 (FF); flat +6.5 func FF, +9.0 shift FF
     - 0
     - 0 router markers; DRC, LVS, routing pass
     - 55,315 core, skew 95.0 ps routed; SIGNOFF PASS (29), release PASS (30)

Records: ``01_top_size.rst`` (top cell count), ``02_lane_placement_constraints.rst``
(unconstrained scan enables), ``03_bonded_reorder.rst`` (record flush on a
break), ``00_sizing.rst`` (cell counts and ``LOCK_OFFSETS``),
``04_top_placement.rst`` (scan hops into the lanes), ``05_lane_backend.rst``
(lane clock tree, routing and sign-off), ``06_lane_idle_power_and_drop.rst``
(counters behind the idle gates, register-file straps, shift ports in the
flow's constraints), ``07_rtl_freeze.rst`` (RTL freeze and the lane outline),
``08_top_backend.rst`` (lane views, pin access at the staging buffers, the
top's tree and global route), ``09_top_routing.rst`` (lane pins off the M6
pitch, the first whole top sign-off, the hold ECO stage), ``10_closure.rst``
(third-review faults, the lane's ECO margin and rebuild, the top's lane
branch and scan clock, pin access at the lanes' edges, the first build from
an empty folder and the core clock's skew across both levels),
``11_skew_and_run29.rst`` (the skew split by level, the tree step's changes,
run 29 and why its skew grew after routing), ``12_routed_trim_and_run30.rst``
(the core clock trimmed on the routed top, the ECO's slew margin, run 30),
``13_eco_hold_and_run31.rst`` (the lanes' launch in views and flat timing,
the top's hold margin, run 31), ``14_run32_release.rst`` (one uninterrupted
``make signoff``, the release runs), ``15_run33_buffer_flush.rst`` (the
buffer flush after a short core reset, run 33), ``16_run34_skew.rst`` (the
top tree's outliers, the trim by pads only, run 34), ``17_run35_repeat.rst``
(run 34 repeated in one uninterrupted ``make signoff``, run 35),
``18_run36_clock_loads.rst`` (no clock buffer without loads after the
top's ECO, the trim's pad and sizes chosen together, run 36). Runs 07 to 13 are on the lane of run 06, runs 20 to 24 on
the lane of run 19. Run 18 crashed in the tool before it gave a figure.
