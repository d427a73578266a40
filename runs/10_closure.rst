Closure: RTL faults, lane rebuild and the top's clock tree
===========================================================

Runs 14 to 21. The directed runs of the third review and the open weaknesses
came first, since they changed the top's RTL. The lane was then built again
for its RTL fix of commit ``3f73a7d`` (no lock in the first cycle of loss of
signal), and the top's clock tree was studied on trial placements while the
lane ran.

RTL and bench
-------------

The port bench (``tb/pcs_port_tb.sv``) failed 16 of its 266 cases on the RTL
of commit ``3f73a7d``: 8 bonded skew cases (T1) and 8 cases with P, P, M, B
on both channels (T3), 6 of them among the 250 burst patterns.
Commit ``961eb69`` fixed both, and all cases pass.

``signoff --only mutants`` still caught 25 of 30 after the new runs. Four of
the five survivors change nothing that a port shows: write data bit 25 of the
ring master (no register holds it), a read enable stuck on (the read data is
not used then), an idle gate release count (power only) and a ring reset
synchronizer released one edge early (within the response freedom that the
interface note gives). The fifth, the flush target of a bonded-bit change,
shows only when the bit is written again before the first change has taken
effect, which the specification did not define. It now does (Bonded-bit
change), and run ``bond_rewrite`` was written from that text. It failed on
every port that went bonded, unbonded, bonded:

::

   ERROR port 1 did not take the packets recorded unbonded between the writes from the channels in turn: lanes 2 2 3 3 3 3 3
   ERROR port 1: a packet recorded between the writes left ahead of one recorded before them (last at cycle 51550, first of the later group at cycle 51547)

The flush after a change ended in bonded mode as soon as either channel had
no old record, so channel 1's last old packet, whose turn came next, left in
the new mode. Commit ``cc0710c`` ends the flush when the channel whose turn
it is has none, and all 13 top runs pass. ``signoff --only mutants`` on that
commit then catches 26 of 30 (86.7%, bar 85%) and 18 of 20 control mutants;
the four survivors above remain.

Three faults in the new bench runs were found on the way and fixed in the
bench: reads took the latest response instead of their own when two
processes had accesses in flight, the reset release bound left out the half
cycle between the edge where ready rises and the host's sampling edge, and
the staging check after the flushes waited on a quota that only the senders
have. The bench's one process for all runs had grown into a 187,000-line
coroutine that took the compiler over ten minutes; each run is now its own
process and the bench builds in 90 s.

Synthesis named 24 flops of the chunk pool's link memory after the memory
(``$rdreg``), since Yosys had merged the pool's read register into the
memory's read port. ``synth -nordff`` keeps that register, and the top has no
unnamed flop. The lane's netlist is unchanged byte for byte. The record
entries are packed arrays, so they no longer become a memory either.

Lane
----

Run 14 rebuilt the lane with a hold ECO margin of 15 ps. The routed lane had
FF hold +6.6 ps, so 624 endpoints fell under the margin. The repair stopped
at 13.8 ps on a scan input after about 585 buffers (2.5% area), and the
router then went from 506 to 122 markers and ended on

::

   [ERROR DRT-1231] Pin u_rx.u_lock_search.count_q\[181\]$_SDFF_PP0_/SE does not have access point

Run 15 used 10 ps: 39 endpoints, 38 buffers, 76 nets routed again, and the
router went 97, 71, 71, 1, 1, 0 markers. Run 19 is the same lane after the
clock tree script was split (below), with the same result.

.. list-table::
   :header-rows: 1

   * - lane, flow's extraction
     - run 06
     - run 19
   * - setup SS / TT / FF
     - +118.9 / +378.4 / +404.2 ps
     - +97.4 / +374.1 / +408.1 ps
   * - hold SS / TT / FF
     - +19.6 / +14.0 / +7.9 ps
     - +24.6 / +16.0 / +9.9 ps
   * - core_clk insertion, SS mean
     - 201.5 ps
     - 202.6 ps

Run 06's figures are signoff's, run 19's the flow's. Run 19's whole
``signoff`` run gives SIGNOFF PASS (``runs/excerpts/run19_pcs_lane_signoff.txt``)
with hold +9.9 ps at FF in func and shift, and flat timing of the lane alone
reads the same +9.9 ps in shift at FF
(``runs/excerpts/run19_pcs_lane_flat_timing.txt``). Inside the top, where run
10's flat timing left the lane's shift hold at FF 1.2 ps, it is read again
once run 20 is routed.

The top's clock tree
--------------------

The top's synthesis grew to 48,115 cells (12,256 flops) with the 34-record
queues, and its 12,268 scan flops no longer fit 8 chains of 1,400. The
segment limit is now 1,600. The die stays 429.408 by 133.920 um: the cells
need a band of 49.58 um and the upright buffers 49.80 um.

Run 16 placed that top in a scratch folder on run 14's lane before its ECO
and built the tree as before, the lane pins in one tree with the top's
registers:

::

   cts: u_lane0 core_clk pin at 325.5 ps, registers about 528.2 ps, top registers 477.7 ps
   cts: u_lane2 core_clk pin at 412.0 ps, registers about 614.7 ps, top registers 477.7 ps
   cts: u_lane5 core_clk pin at 418.8 ps, registers about 621.5 ps, top registers 477.7 ps

The lanes' registers came 50 to 145 ps after the top's, and no delay chain
stood in front of the lane pins that could be removed. Run 17 took the lane
pins off the tree and gave them a branch of their own from the clock pin, a
binary tree of seven BUFx12f over the row:

::

   cts: lane branch of 7 buffers
   cts: u_lane0 core_clk pin at 227.9 ps, registers about 430.6 ps, top registers 391.6 ps
   cts: u_lane7 core_clk pin at 226.2 ps, registers about 428.9 ps, top registers 391.6 ps

The lane pins now agree within 1.7 ps, and the lanes sit 38 ps after the
top's registers. Run 18 adds buffers ahead of the top's clock controller
until the two means meet. Both are estimates with placement parasitics at
SS.

Run 20
------

Run 20 is the top through make on the netlist of commit ``cc0710c`` and the
lane of run 19 (placed: ``runs/pictures/pcs_top_run20_placed.png``). The
core is at 66.5% after the tree, the lanes and register files counted, and
the top's cells reach down into several of the channels between the lanes. After the tree:

::

   cts: lane branch of 7 buffers
   cts: 1 buffers ahead of the top's controller, top registers 398.9 ps, lane registers about 411.9 ps
   cts: u_lane0 core_clk pin at 209.9 ps, registers about 412.5 ps, top registers 398.9 ps
   cts: u_lane7 core_clk pin at 208.7 ps, registers about 411.3 ps, top registers 398.9 ps

The padding loop followed the controller pin's arrival and stopped one
buffer early, so the lanes sit 13 ps after the top's mean instead of within
6 ps. Hold repair after the tree put in 4,067 buffers.

.. list-table::
   :header-rows: 1

   * - run 20, flow's estimate
     - setup SS / FF
     - hold SS / FF
   * - after the tree
     - +11.1 / +257.5 ps
     - +12.0 / +8.7 ps
   * - global route, before repair
     - -461.1 / +232.5 ps
     - -48.3 / -45.1 ps
   * - global route, repaired
     - +9.4 / +234.7 ps
     - -53.2 / -48.8 ps (491 / 769 endpoints)

The setup miss before repair was the scan enable's net into the lanes
(``u_lane7/scan_en``), which repair buffered. Every hold miss after global
route is on ``scan_clk``, from a lane output into the top's input registers:

::

   Startpoint: u_lane0 (rising edge-triggered flip-flop clocked by scan_clk)
   Endpoint: u_port0.u_input0.input_data_q[116]$_DFF_P_
                           260.51  260.51   clock network delay (propagated)
                   239.02    0.00  260.51 ^ u_lane0/scan_clk (pcs_lane)
                           668.12  668.12   clock network delay (propagated)
                                   -53.19   slack (VIOLATED)

The scan clock had no tree at the top: the port's driver fed the lane pins
and the top's controllers across the block, so the lanes' pins saw scan_clk
at 260 ps with a 239 ps slew and the top's registers at 668 ps. The lane
branch therefore gets a scan_clk twin, with a buffer at the pin for the
controllers, padded so that each lane's scan_clk pin trails the top's scan
mean by as much as its core_clk pin trails the top's core mean, since the
lanes' output registers sit on the same core tree in both modes.

Detailed routing of run 20 started on this global route to read the routing
at the lanes' edge pins, which the top has never routed in detail with the
lanes on the M6 pitch.

Run 21
------

Run 21 repeats run 20 from its placement in a scratch folder, with the scan
clock's branch (commit after run 20). The lane scan pins came within 3 to 9 ps
of their targets with 32 padding buffers, the top's scan mean at 575.7 ps:

::

   cts: u_lane0 scan_clk pin at 394.6 ps, target 386.7 ps
   cts: u_lane7 scan_clk pin at 388.2 ps, target 385.5 ps
   cts: scan_clk 0 buffers ahead of the top's controllers, 32 in front of the lanes, top registers 575.7 ps

.. list-table::
   :header-rows: 1

   * - flow's estimate
     - run 20
     - run 21
   * - hold buffers after the tree
     - 4,067
     - 2,895
   * - after the tree, setup / hold at SS
     - +11.1 / +12.0 ps
     - +13.5 / +15.2 ps
   * - after the tree, hold at FF
     - +8.7 ps
     - +8.7 ps
   * - global route before repair, hold SS / FF
     - -48.3 / -45.1 ps
     - +8.8 / -0.4 ps (1 endpoint)
   * - global route before repair, setup SS
     - -461.1 ps (scan enable)
     - -410.5 ps (scan enable)

The scan clock's hold misses are gone at global route. The setup miss on the
scan enable's net is repaired in the same stage, as in run 20, and the repair
leaves setup +9.8 / +234.5 ps and hold -38.7 / -37.8 ps at SS / FF on 19 and
186 endpoints, with no overflow. The worst are the scan enable's port paths
into the ring master's flops, whose scan_clk arrival lies 55 ps after the
mean that the port budget counts from:

::

   Startpoint: scan_en (input port clocked by scan_clk)
   Endpoint: u_ring_master.word_addr_q[1]$_DFFE_PP_
                                   -38.74   slack (VIOLATED)

These are left to the hold ECO on the routed database. ``signoff --early``
on run 21's global route passes its exceptions, constrained and sdc checks
(``runs/excerpts/run21_pcs_top_early.txt``): every exception of both mode
files matches a path, with ideal clocks and no parasitics. Run 21's tree and
global route were made by the committed scripts on run 20's placement with
the flow's thread count, so they stand in ``build/pcs_top`` as the stages of
the next top run, which starts at detailed routing.

Run 20's detailed routing went on during run 21 on the old tree, to read the
routing at the lanes' edge pins. Its first pass ended with 22,879 markers, 47
on M6, 2 on V6 and 1 on M7, and the rest below, most on M1 to M3 in the band
above the lanes
(eolKeepOut 6,444 on M2, Recheck 4,489 on M2, Short 2,056 on M2), after 35
minutes on 8 threads. The second pass brought them to 3,998 in 48 minutes;
the run was stopped in its third pass at the end of the session, since
run 21's tree replaces it.


Run 22
------

Run 22 is ``make finish LEVEL=pcs_top`` on run 21's global route (commit
``d413806``, 8 threads). Detailed routing converged everywhere but at the
lanes' edges:

::

   [INFO DRT-0199]   Number of violations = 22321.   (first pass, 31.6 min)
   [INFO DRT-0199]   Number of violations = 3669.
   [INFO DRT-0199]   Number of violations = 2920.
   [INFO DRT-0199]   Number of violations = 64.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 18.     (then 16 to 22 for 50 iterations)

The 18 markers of ``6_route_drc.rpt-15.rpt`` lie on eight nets, each at a
lane pin on M6 at a lane's east or west edge (``u_lane0_scan_out_4``,
``u_lane0_scan_out_0``, ``ring_data[21]``, ``ring_data[22]``,
``ring_data[134]``, ``ring_data[135]``, one ``payload_q`` bit and one
synthesised net): shorts with the lane on M4 and M5, M6 spacing and
end-of-line keep-out against VDD or VSS. Read in the database, the top's
channel M6 straps end 0.104 um off the lane's edge, and where one ends on
a pin's own track the pin has no way out: M6 is the strap, M5 below it is
the lane's obstruction, and an M7 strap over the lane edge (the M7 pitch of
10.8 um against the lanes' 50.976 um) closes the way up:

::

   pin  u_lane0 scan_out[4]  M6  55.936 45.760  56.160 45.792
   VSS  M6 strap                 56.264 45.729  66.867 46.017
   VSS  M7 strap                 56.024  2.529  56.568 130.016

The lanes' 25 pins on each side lie on a 0.384 um pitch over every phase of
the 5.4 um strap pitch, so no strap offset avoids them all. The fix
(commit ``13e4bd1``, ``flow/scripts/pdn_lanes.tcl``, the top only) ends
each strap that faces a pin, within 0.2 um of its track, where the rows
end, 1.08 um from the lane, and removes its vias on the part cut off: 11
straps and 18 vias over the 400 edge pins, and the grid check still finds
every shape of VDD and VSS connected. The lane's stages are untouched.

Run 22 was stopped in its 55th iteration, with no database saved, since the
markers cannot clear on that grid. Run 23 runs the committed flow again
from the top's grid.

Lane rebuild from a clean clone
-------------------------------

A fresh clone of commit ``f1215c4`` with an empty ``build/`` ran
``make abstract LEVEL=pcs_lane`` (the lane from synthesis to its views, in
about 65 minutes next to run 23). Every stage hash equals run 19's, and so
do the outputs: the synthesised netlist, the placed and final DEF, the final
netlist, the SPEF apart from its date line, the abstract LEF, the functional
and shift Liberty views, the final corner report, and the GDS by
``strmcmp`` (its bytes differ only in 630 bytes of time stamps). Run 19's
lane, its sign-off and its views therefore stand for the committed flow.

Run 23
------

Run 23 is the committed flow of commit ``13e4bd1`` from the top's grid on,
on the netlist of ``cc0710c`` and run 19's lane (8 threads). The grid step
cut back 11 straps and removed 18 vias at the lanes' edge pins. Placement and
the tree repeat run 21 (after the tree: setup +13.5 ps, hold +15.2 / +8.7 ps
at SS / FF, the same lane pin arrivals, top scan mean 575.7 ps). Global
route and repair leave setup +9.8 / +234.5 ps and hold -40.0 / -39.1 ps at
SS / FF on 19 and 160 endpoints (run 21: -38.7 / -37.8 ps), for the hold
ECO. Detailed routing now ends clean:

::

   [INFO DRT-0199]   Number of violations = 22777.   (first pass, 35.0 min)
   [INFO DRT-0199]   Number of violations = 3706.
   [INFO DRT-0199]   Number of violations = 2925.
   [INFO DRT-0199]   Number of violations = 39.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 router violations
   [INFO DRT-0267] cpu time = 14:32:54, elapsed time = 01:56:08

Run 23's hold ECO (``eco.tcl``, margin 10 ps) started from these figures,
extracted before the edit:

::

   corner check      wns_ps       tns_ps  failing
   SS     hold        -44.0       -503.9       35
   TT     hold        -43.3       -805.6       47
   FF     hold        -41.9      -3263.2      304

The misses are the shift-side budgets of the flow's SDC: the scan enable's
port paths (-44 ps) and the 264 PHY ports of the lanes, which the tester
drives on scan_clk in shift (to -17.6 ps at FF). The lanes' FF shift view asks
75 to 96 ps of hold at ``phy_data`` against the lane's ``scan_clk`` pin, whose
registers sit behind the lane's own tree. The ECO made about 110 repairs an
hour and was stopped when the session ended.

Run 24
------

Run 24 is the hold ECO on run 23's routed top (commit ``ce23cf8``). A trial
with a debug trace found why run 23's ECO was slow. ``repair_timing`` on a
routed block switches to the detailed-routing parasitics, which legalize
the whole top after each buffer it keeps (one ``DPL-0005`` legalization,
about 55 s, per buffer). The top's ECO (``flow/scripts/eco_top.tcl``) runs
``eco.tcl`` with the resizer's hold repair kept on the extracted parasitics,
estimating only the nets it changes. One pass over the 608 endpoints then
takes about a minute, and the repair reaches the 10 ps margin on its own
estimate. The lane keeps ``eco.tcl`` alone.

The first attempt inserted the hold buffers (914 cells new or moved, 909
wires destroyed) and routed them in detail: 1,146 markers after the first
pass, then 201, then in the third pass the router stopped:

::

   [ERROR DRT-1231] Pin u_port3.u_input0.input_valid_q$_SDFF_PN0_/SE does not have access point

Read in a saved copy of the first attempt's placement, no new cell stands
within 2 um of that flop. In the router's source this error is raised when
a pin reaches into a worker's box but none of its access points lies inside
it, so it can strike a net the ECO kept, depending on which nets a pass
rips up. The second attempt gave every
new cell a free site on either side while it was legalized (commit
``da886b8``). That left more markers, not fewer, and the third pass stopped
on the same pin. So did the third attempt, below:

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - after pass 1
     - after pass 2
     - pass 3
   * - 1
     - ``ce23cf8``
     - 1,146
     - 201
     - DRT-1231 at ``input_valid_q/SE``
   * - 2, new cells padded
     - ``da886b8``
     - 1,236
     - 221
     - DRT-1231 at ``input_valid_q/SE``
   * - 3, rounds meant to be of two passes
     - ``1219304``
     - 1,146
     - 201
     - DRT-1231 at ``input_valid_q/SE``

The third attempt (commit ``1219304``) meant to route in rounds of the
first two passes, each round a fresh ``detailed_route``. The router's
``-droute_end_iter 2`` runs passes 0 to 2, though, so the first round made
the same three passes and stopped on the same pin (1,146, then 201
markers, then DRT-1231); that attempt tested nothing new.

The fourth attempt (commit ``8662afc``) catches DRT-1231, destroys the wires
of the net of the pin it names and routes again, up to six times. The
padding of the second attempt is dropped, since it left more markers. That
attempt was still running when the machine it ran on was shut down. Its build
folder went with that machine, so no figure of it was read, and it neither
proves nor disproves the retry on DRT-1231.

Run 25
------

Run 25 starts from an empty ``build/`` on a new machine, since run 24's build
folder was lost with its machine. The lane ran from synthesis to its views
(``make abstract LEVEL=pcs_lane``, commit ``a578704``, 8 threads) in about 50
minutes, with the top's synthesis beside it; the lane's flow files are those
of ``78b2cd1``. Its whole ``signoff`` run passes with run 19's figures
(``runs/excerpts/run25_pcs_lane_signoff.txt``):

::

   figures: synth_cells=8974 die_area_um2=3124.1 ... setup_slack_ns=0.097428 hold_slack_ns=0.00987
   SIGNOFF PASS pcs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check, which had no lane row to compare against in run 19, now
passes too. The top's synthesis gives run 23's netlist size (48,115 cells,
42,441 of them logic).

The top repairs hold at global route from this run on (commit ``a578704``).
Its hold repair there had been switched off, since ``repair_timing -hold``
on global-routing parasitics routed and legalized again after each round
(1,107 endpoints still open after 35 minutes). ``flow/scripts/grt_top.tcl``
keeps the global-routing parasitics of the nets the repair does not touch and
estimates the nets it changes from their placement, as the top's ECO does on
the routed database; the new nets are routed incrementally, and ``grt.tcl``
then legalizes and routes again as for the lane. Tried on this run's lane
tree in a scratch folder, it inserted the same 21 hold buffers and left the
same figures as the lane's own stage (SS / FF hold +22.5 / +10.0 ps). The
top's detailed routing now starts only with hold above -10 ps.

The top's synthesis, floorplan, placement and tree then repeat run 23 (the
same lane pin arrivals, top registers at 398.9 ps at SS; after the tree setup
+13.5 ps and hold +15.2 / +8.7 ps at SS / FF).

The first global route of run 25 carried the hold repair of ``a578704``. It
did not converge:

::

   [INFO RSZ-0046] Found 936 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -40.009 | -803.780 | u_ring_master.word_addr_q[1]$_DFFE_PP_/SE
       final |       0 |      11 |            0 |    +0.2% | -41.938 | -632.683 | u_ring_master.word_addr_q[1]$_DFFE_PP_/SE
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 11 hold buffers.

and the incremental global route after it was still running on one thread
(``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``)
after ten minutes, when it was stopped. Commit ``1d8fa9e`` holds the top's
hold repair at global route off and its route hold limit at -60 ps for that
stage alone, in ``grt_top.tcl``, since the configuration is in the hash of
every top stage from the floorplan on and the tree was to be kept. Global
route and repair then repeat run 23 exactly: setup +9.8 / +234.5 ps and hold
-40.0 / -39.1 ps at SS / FF on 19 / 160 endpoints, no overflow.

Read on that database (global routes estimated again in a session of its
own), the worst hold path is the scan enable's port path into the ring
master, with 5.5 ns of setup slack on the same path, so setup does not stop
its repair. The port budget counts from a port flop's clock pin on the core
tree (534.8 ps at SS); the ring master's flops sit 66 ps later, behind the
ring controller's scan gate, whose ICGx2 drives 21.8 fF at a 145 ps slew:

::

   Startpoint: scan_en (input port clocked by scan_clk)      SS, global routes
                 534.83 ^ u_port2.u_pool.returned_q[0]$_SDFF_PN0_/CLK   (reference pin)
          0.00   534.83 v input external delay
         25.47   563.49 v hold7311/Y (BUFx3_ASAP7_75t_SL)
          3.65   567.14 v u_ring_master.word_addr_q[1]$_DFFE_PP_/SE
   capture clock:
   slew 144.94  112.03   369.51 ^ u_ring_clock_ctrl.u_scan_gate/GCLK (ICGx2_ASAP7_75t_L)
                         601.23 ^ u_ring_master.word_addr_q[1]$_DFFE_PP_/CLK
                         -50.23   slack (VIOLATED)

In that fresh session (``runs/probes/run25_grt_hold.tcl``) the same hold repair (placement estimates for the nets
it changes) reached its 10 ps margin with 637 buffers in 208 s, so what
stopped it in the stage was the state the setup repair left, not the paths.
The incremental global route of its changes then took 791 s, where a whole
global route of the block takes about a minute.

A second trial (``runs/probes/run25_grt_top_fresh.tcl``, on a copy of the
tree, 4 threads) ran the whole global-route stage with the hold repair taken
from freshly estimated global-routing parasitics, then legalized and routed
the block globally again. The repair stopped exactly as in the stage (936
endpoints, -41.938 ps at ``u_ring_master.word_addr_q[1]$_DFFE_PP_/SE``, 11
buffers, RSZ-0064), and the stage ended at setup +9.6 ps and hold -43.9 /
-43.4 ps at SS / FF. The parasitics are therefore not the cause: what differs
from the session where the repair converged is that the setup repair and
slew repair ran before it in the same session. The whole global route after
the legalization took 1 min 34 s. The lead for the next top run is a hold
repair at global route in a session of its own, on the saved global route,
with a whole global route after it; it has not been run as a stage.

``flow/scripts/grt_hold.tcl`` (commit ``0af47de``) makes that the top's
stage: ``grt_top.tcl`` keeps the hold repair off in the session of the setup
repair, and ``grt_hold.tcl`` repairs hold in a session of its own on the saved
global route, legalizes and routes the block globally again. Run on a copy of
run 25's global route it gave 637 buffers, setup +9.9 / +233.8 ps and hold
+4.5 / -1.5 ps at SS / FF (1 endpoint), within the stage's -10 ps limit. Run
25's own database was made before that commit.

Detailed routing of run 25 repeats run 23 exactly (22,777 markers after the
first pass, then 3,706, 2,925, 39, 5, 5 and 0; 1 h 42 min on 8 threads).

Run 25 before its hold ECO, signed off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To read every class at once, the routed database before the ECO was
finished and streamed in a clone and given to ``signoff`` and the own
scripts (``runs/excerpts/run25_pcs_top_pre_eco_signoff.txt`` and
``run25_pcs_top_pre_eco_own.txt``). The ``signoff`` run was stopped by
mistake during its drc check, so drc, clocks, exceptions, sdc, constrained,
mutants and record gave no result. Of the checks that reported:

- equiv, rtl, lvs, routing, power and electrical fail only on their pending
  rows ("nothing fails under the pending row"): the equivalence with the
  lanes' scan inputs described, the 232 unnamed registers, the shorts at the
  lanes' edges, the slew and the power limits are closed on this database.
- slack: func setup -462.7 ps at SS on 48 paths from a port flop into a
  lane's ``scan_in`` (``u_port2.u_input1.input_data_q[67]`` to
  ``u_lane5/scan_in[1]``), timed through the lane's functional view, which
  knows nothing of ``scan_en``; func hold -41.4 ps at SS on 12 scan hops out
  of the lanes; shift hold -9.6 ps at FF on 164 PHY ports. Flat timing across
  both netlists with ``scan_en`` held at 0 meets setup (func SS +17.1 ps), so
  the setup figure is the view's, for a func-mode exception on the hops into
  the lanes with its reason. The hold misses are the ECO's.
- ir: 7.04% on VDD and 7.00% on VSS against 2.2%, worst at the staging
  buffers' register files (``u_port1.u_buffer_low``), fed from the 27 VDD and
  16 VSS bump points.
- own scripts: whole block idle standard-cell power 10.4% of full load
  (5.497 of 53.016 mW, limit 15%); SLVT 3.4% with the lanes; 16 Gray buses
  pass; core_clk insertion 454.6 ps (limit 595 ps), rx_clk 241.2 ps per lane;
  **core_clk skew 128.8 ps** with OCV and CRPR against 100 ps (run 10: 214.1
  ps), latest ``u_port3.u_merge.wait_count_q[5]``, earliest a lane register;
  flat timing hold -4.4 ps func FF (45 endpoints) and -6.7 ps shift FF (5),
  before the ECO.

Run 25's hold ECO
~~~~~~~~~~~~~~~~~

The first ECO run on the routed top was killed by the kernel for memory in
the first pass of its routing (28.8 GB at 60%), while the clone's
``signoff`` run and two trials ran beside it. Run again alone, it repeats
run 24: 1,146, then 201 markers, then DRT-1231 at
``u_port3.u_input0.input_valid_q$_SDFF_PN0_/SE``; ``eco_top.tcl`` destroyed
the wires of ``net918`` and routed again (1,339 markers after that round's
first pass). Its end was not reached when this record was written.

Run 26
------

Run 26 starts again from an empty ``build/`` on a new machine. The lane's
global route stage ran nothing at first: ``GRT_RUNS`` in
``flow/backend.mk`` was expanded when the file was included, before the
Makefile defines the ``run`` macro, so the stage's command was empty and the
shell stopped on ``Syntax error: "||" unexpected``. The variable is now
expanded where it is used (commit ``e397206``), for the lane and the top. The
lane then ran to its views in 26 minutes on 8 threads, and its whole
``signoff`` run passes with the figures of runs 19 and 25
(``runs/excerpts/run26_pcs_lane_signoff.txt``, 29 checks).

Scan hops in func mode
~~~~~~~~~~~~~~~~~~~~~~

Run 25's func-mode setup miss (-462.7 ps into ``u_lane5/scan_in[1]``) and
hold miss (-41.4 ps out of ``u_lane5/scan_out[1]``) are scan hops timed as
functional paths. The kit's scan flops carry an SI setup and hold arc with no
``when`` condition beside the two conditioned on SE, so ``scan_en`` at 0 does
not disable them, and the lane's functional view (written from the flow's
constraints) times ``scan_in`` against ``core_clk``. The hops carry no data in
func: every scan flop takes ``scan_en`` on SE, and a lane's scan pins reach
only SI pins, lockup latches, the next lane's ``scan_in`` and the
``scan_out`` ports. The new own check ``scripts/scan_hops.tcl`` reads that
structure on each level's database (the lane's ``scan_in`` side in the lane,
the top's side of each lane ``scan_out`` at the top). It passes on the lane
(8 hops, 8 loads) and fails on two edited lane databases
(``runs/probes/scan_hops_bad_input.tcl``): ``scan_in[0]`` also driving a D
pin, and the first flop of chain 0 taking SE from a data net.

The constraint took three tries, each read with an early ``signoff`` run on
run 26's placed top (``--early build/pcs_top/4_place.odb``):

.. list-table::
   :header-rows: 1

   * - func-mode constraint on the hops
     - early ``signoff`` result
   * - ``set_false_path -through`` the lanes' ``scan_in`` and ``scan_out``
     - constrained fails: ``scan_out[4]`` (fed straight from a lane) loses
       its bound, and the rx_clk to core_clk hops out of the lanes have no
       crossing bound, which a false path does not give
   * - the flow's ``set_max_delay 970 -ignore_clock_latency`` and
       ``set_false_path -hold`` with ``-through`` the scan pins
     - exceptions fails: 2 of 18 exceptions match no path (as in run 10)
   * - the same bound and hold cut ``-to`` the lanes' ``scan_in`` pins, and
       ``-to`` the SI pins behind the lanes' ``scan_out`` (found through
       buffers and inverters in the SDC)
     - sdc, constrained and exceptions pass; the two hold cuts inside one
       clock are listed as needing the project's proof, which
       ``scan_hops.tcl`` is

The last form is commit ``79ceb1e``; its flow branch times the same paths as
before (63 SI pins behind 64 lane ``scan_out`` pins on the placed top, the
other ends at ``scan_out[4]``). Run 26's floorplan, placement, tree and the
setup repair of its global route read the SDC of ``3fe59cb``, whose flow
branch has the ``-through`` form; its hold repair at global route, detailed
route, ECO and finish read ``79ceb1e``'s. Since the stage hashes cover the
SDC, a later ``make`` in this build folder would start the top again from its
floorplan.

The top through global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's synthesis, floorplan, placement and tree repeat run 25 (after the
tree setup +13.5 ps, hold +15.2 / +8.7 ps at SS / FF), in 25 minutes from
floorplan to tree on this machine. Global route is now two sessions: the
setup repair (``grt_top.tcl``), then the hold repair on the saved global
route (``grt_hold.tcl``), as tried on run 25's database:

.. list-table::
   :header-rows: 1

   * - global route, run 26
     - setup SS / FF, ps
     - hold SS / FF, ps
   * - before repair
     - -410.5 / +232.3 (scan enable)
     - +8.8 / -0.4
   * - after the setup repair
     - +11.1 / +233.8
     - -50.2 / -49.6 (35 / 118 endpoints)
   * - after the hold repair
     - +9.9 / +233.8
     - +4.5 / -1.5 (1 endpoint)

The stage took 13 minutes, and detailed routing started with hold above its
-10 ps limit.

Detailed route, hold ECO and finish
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the hold buffers of global route in place, detailed routing no longer
repeats runs 23 and 25: 14,916 markers after the first pass, then 2,962,
2,255, 41, 5, 5 and 0, in 51 minutes on 8 threads. The routed database,
extracted, reads hold at the fast corner below the global route's figure, on
the PHY data pins into the lanes:

.. list-table::
   :header-rows: 1

   * - run 26, SS / TT / FF, ps
     - setup
     - hold
   * - global route, repaired (estimate)
     - +9.9 / - / +233.8
     - +4.5 / - / -1.5
   * - routed, extracted, before the ECO
     - +27.5 / +180.1 / +239.2
     - +23.5 / -9.0 / -26.4 (0 / 18 / 235 endpoints)
   * - after the ECO and finish (extracted again)
     - +27.4 / +166.3 / +228.9
     - +23.5 / +14.8 / +3.2

The ECO (``eco_top.tcl``) put in 784 hold buffers (593, 160 and 31 in the
resizer's three rounds; the worst miss sat on a ``u_lane*/phy_data`` pin
until the 581st), moved 794 cells, took the wires off 794 nets and
routed them again: 902, 160, 156, 5 and 0 markers, with no DRT-1231 this
time, in 30 minutes and 29 GB. The resizer's own estimate reached its 10 ps
margin; extracted again after routing, FF keeps +3.2 ps. Finish and the GDS
took five minutes.

Static drop at the top, read on run 26's placed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 25's drop of 7.04% (VDD) and 7.00% (VSS) against the top's 2.2% was
read again with OpenROAD's drop analysis on run 26's placed top
(``runs/probes/ir_top_psm.tcl``), with the sign-off check's model as its
documentation gives it (the kit's resistances, M8 and M9 taken as M7, the
feed points of ``signoff/pcs_top.sources.toml``). The loads are assumed:
each lane at its own sign-off power (8.3765 mW), the top's cells at 27.07 mW
spread by area (whole-block full load less eight lanes), and each staging
buffer at 7.68 mW. That last figure is the register file's own Liberty power
(1.345 pJ for each edge of ``rclk`` and ``wclk`` on ``core_clk``, 5.5 mW,
and 0.13 mW of leakage) with the specification's 2 mW added, as the check
adds ``macro_mw`` to Liberty. At that load the probe gives 7.05% / 7.04% at
the same two register files as ``signoff``; at 2 mW a buffer it gives
3.80% / 5.42%, so the grid missed even at the specification's figure. All
figures here rest on the register files' typical-only model and are
estimates.

Each layer's share is what the drop loses when that layer and those above it
are made nearly ideal:

.. list-table::
   :header-rows: 1

   * - layer
     - VDD at ``u_port1.u_buffer_low``, mV
     - VSS at ``u_port0.u_buffer_high``, mV
   * - M9
     - 21.9
     - 23.5
   * - M8
     - 8.0
     - 8.3
   * - M7
     - 5.3
     - 5.6
   * - V6
     - 2.2
     - 2.4
   * - M6
     - 4.1
     - 1.4
   * - V5 to M4
     - 2.1
     - 2.0

Each bump fed one 1.6 um M9 strap 4 to 6 um from the nearest M8 crossing,
and half of the M9 straps had no bump at all. No M7 VDD strap crossed
``u_port1.u_buffer_low``, so its current ran sideways on M6 to the straps
either side. The lanes' M6 pins took only about 2.4 mV.

Variants of the grid, each built with ``pdngen`` on a copy of the placed
top, cut back at the lanes' pins and fed from new feed points
(``runs/probes/ir_top_variant.tcl``):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD, VSS drop
     - M7 tracks under supply straps
   * - run 26
     - 7.05%, 7.04%
     - 12.0%
   * - M8 and M9 pairs straddling the bump rows and columns, 25 um pitch
     - 5.01%, 5.04%
     - 12.0%
   * - the same, 12.5 um pitch
     - 4.04%, 4.09%
     - 12.0%
   * - 2.0 um straps 1.0 um apart on 6.25 um
     - 2.66%, 2.61%
     - 12.0%
   * - and M7 pairs on a fifth of the lane pitch, a VDD strap over each west
       buffer's middle
     - 2.25%, 2.34%
     - 12.9%
   * - and two more M7 pairs in each buffer, M6 at 2.7 um over the buffers
     - 1.76%, 1.83%
     - 15.4%

The last grid is commit ``95964e2`` with its feed points in ``e560856``
(run 27). Its drop at the specification's 2 mW a buffer is 1.02% / 1.11%.
The same probe on run 27's own placed top, built by ``pdn.tcl``, gives 1.76%
(11.1 mV, ``u_port1.u_buffer_low``) and 1.83% (11.5 mV,
``u_port2.u_buffer_high``); what is left is mostly M9 (6.3 mV) and M8
(1.9 mV). Straps of 2.0 um keep 1.0 um between them, as the deck asks of
wide M8 and M9 (M8.S.8, M9.S.8); run 26's 1.6 um straps kept 0.4 um.

core_clk skew, read on run 26's tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_tree.tcl`` was run flat on run 26's tree (placement
parasitics with the flow's clock wire layer) and the lane's final netlist:
skew 123.3 ps with OCV and CRPR (nominal 82.4 ps), latest
``u_port3.u_merge.wait_count_q[5]`` at 450.8 ps, earliest a register of
``u_lane7``'s read side, insertion 473.3 ps. It splits into 59.5 ps of
arrival difference, 22.9 ps between late and early arrival at one sink
with no derate (slew), and 40.9 ps of derate, since the lanes' branch and
the top's share nothing after the clock port and so get no common-path
credit.

- The 20 latest top sinks are the ``wait_count`` registers of the merge in
  ports 3 and 0 (439 to 451 ps), on five leaves whose input wires are 17 to
  23 ps long: those registers were placed next to the port's clock pin, far
  from their port's branch. Only 32 top sinks are later than 430 ps.
- The lanes' registers lie at 391 to 422 ps and the top's at 391 to 451 ps.
  ``cts_lanes.tcl`` estimates a lane register as the pin's arrival plus
  202.6 ps from the lane's finish report, which reads 186.7 ps in place:
  29 ps too late, which happened to leave the lanes near the best offset.

A trial on a copy of run 26's placement (no repair after the tree) with a
shared trunk of two buffers ahead of the split, the five late leaves moved
one level up, and the lanes centred on the top's range, gave 105.2 ps
(111.4 ps with the lane padding it chose, which overshot by one 27 ps pad),
insertion 456.5 ps. A lane offset about 11 ps later is estimated at 95 ps.
These changes are not in the flow: the padding steps available (20 and
27 ps) are coarser than the offset needed, and the late tail at
``u_port3.u_records0`` remains.

Run 26 signed off
~~~~~~~~~~~~~~~~~

``make signoff-top`` on run 26's GDS (``runs/excerpts/run26_pcs_top_signoff.txt``)
ends in SIGNOFF FAIL with 22 checks passed, and every failure but two is an
item that has closed:

::

   FAIL  slack        42 of 43 items passed, 457 s
           fail pending/*: nothing fails under the pending row pcs_top:slack: remove the row
   FAIL  drc          3 of 4 items passed, 1681 s
           fail pending/*: nothing fails under the pending row pcs_top:drc: remove the row
   FAIL  electrical   11 of 13 items passed, 451 s
           fail slew/func/FF: 11 pins over; worst _45517_/B2 0.3313 ns (at most 0.32), _45516_/B2 0.3307 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed, 1141 s
           fail drop/VDD: 7.037 % (at most 2.2), 44.3 mV at u_port1.u_buffer_low.u_macro (159.332, 109.56)
   SIGNOFF FAIL pcs_top (not signed off): 22 passed; failed: crossings, drc, slack, clocks, electrical, exceptions; open: ir, record

.. list-table::
   :header-rows: 1

   * - check
     - run 26
   * - slack
     - every mode and corner met: func setup +27.4 / +166.1 / +228.9 ps and
       hold +23.5 / +14.8 / +8.7 ps at SS / TT / FF; shift setup +317.5 ps,
       hold +2.95 ps at FF
   * - drc, routing, lvs
     - pass (no marker outside the 19 rules stock blocks break; 0 router
       violations, opens or shorts)
   * - clocks
     - pass: clock slew 23.3 ps at TT, port skew 21.2 ps on core_clk at SS
   * - exceptions, sdc, constrained
     - pass with the scan hops' bound and hold cut of ``79ceb1e``
   * - crossings
     - fails on the ``[[crossing]]`` entry for the lanes' ``scan_out`` pins
       added in ``3fe59cb``, which matches no crossing; without it the check
       passes (``--only crossings``), and the entry is gone
   * - electrical
     - slew 331 ps against 320 ps at FF on 11 loads of ``net4588``, a
       staging buffer read select of 53 loads driven by a BUFx10 over about
       30 um; upsizing the driver to BUFx24 leaves 322 ps, splitting the
       loads leaves 98 ps (estimate), so the hold ECO now splits every net
       over the limit (``210f6a8``)
   * - ir
     - 7.04% / 7.00%, as run 25: the grid is unchanged in run 26
   * - power
     - 155.2 mW for the workload at SS, 128.5 mW of it in the register
       files' estimate (Liberty's power plus the specification's figure)

The own scripts (``make own-checks``, ``runs/excerpts/run26_pcs_top_own.txt``)
pass except the core clock's skew:

- flat timing across both netlists meets setup and hold in both modes at SS,
  TT and FF, worst hold +5.6 ps func FF and +3.0 ps shift FF (run 25 before
  its ECO: -4.4 and -6.7 ps);
- core_clk insertion 433.9 ps (limit 595 ps), **skew 115.3 ps** (limit
  100 ps; run 25 128.8 ps), latest ``u_lane7/u_buffer_low.u_macro/rclk``,
  earliest ``u_port2.u_input0.overflow_data_q[73]``; rx_clk 241.2 ps and
  61.6 ps in every lane;
- 16 Gray buses, SLVT 3.3% with the lanes, whole-block idle standard-cell
  power 10.4% (5.497 of 53.078 mW), lane alone 14.3%;
- ``scan_hops.tcl`` on both final databases: 8 lane hops and 64 top hops,
  each reaching only scan inputs.

``make scan-final`` on run 26's final netlists shifts every chain: the lane
alone (528 shift cycles) and the top through all eight lanes, 8 chains of
3,378 to 3,387 flops with 8 or 9 lockup latches each (6,838 shift cycles on
each chain's scan cone). ``make handoff`` built all views of both levels from
run 26.

Run 27
------

Run 27 is the top with the denser grid (``95964e2``, feed points
``e560856``) and the ECO's slew split (``210f6a8``), built in a second build
folder on run 26's lane views and synthesized netlist, with the flow files of
``b8d4317`` (the same as ``210f6a8``'s). The SDC of ``8fcb8ab`` came later and
differs only where the chains are not yet stitched.

- Placement and the tree repeat run 26 exactly (after the tree setup +13.5 ps,
  hold +15.2 / +8.7 ps at SS / FF). The grid did not change the placement.
- Global route has no overflow. M7 offers 506,620 tracks' worth of resource
  against 524,128 in run 26 (3.3% less) and carries 0.7% of the demand.
  Before repair setup is -411.7 ps on the scan enable, as in run 26
  (-410.5 ps); after the setup repair hold is -72.2 / -70.3 ps, and the
  hold repair leaves setup +2.0 ps and hold +6.2 / -0.2 ps (run 26: +9.9 ps,
  +4.5 / -1.5 ps).
- Detailed routing converges as in run 26: 15,008, 2,946, 2,177, 58, 6, 6
  and 0 markers.
- The routed database reads hold -13.6 ps at FF on 130 endpoints, and slew
  over the limit on 24 loads, all of ``net4588`` again. The ECO split that
  net (27 of 53 loads behind a buffer) and put in 196 hold buffers, reaching
  its 10 ps margin.
- The ECO's routing did not converge: 1,324, 638, 626 and then 465 markers
  from the fourth pass to the 64th, each later pass taking no time (199 on
  M2, 120 on M4, 100 on M3; shorts and spacing, 78 of them against the
  supply rails), spread over the band above the lanes and the lanes' south
  edge rather than at the new straps. The stage stopped, as it should, on
  "465 router violations remain after the ECO".

``eco_top.tcl`` now takes the signal nets named in the markers that remain,
destroys their wires and routes again, up to six rounds (``5bfae34``). Run
27's ECO was started again with it on the same routed database.

Run 27's ECO started again with ``5bfae34`` repeated the same slew split
and hold repair; its routing then stopped on DRT-1231 at
``u_port2.u_records1.payload_n_q[41]/SE`` (as in run 24), whose net lost its
wires, and the routing started again. It had not ended when this record was
written.
