Run 34: the core clock's skew after the buffer flush
====================================================

Run 33 (runs/15) laid out the lane RTL of ``318d20a`` and read the core
clock's skew across the hierarchy at 123.0 ps (``scripts/clock_tree.tcl``,
SS, OCV and CRPR), where runs 31 and 32 had read 106.3 ps. This record
gives the cause as read on run 33's databases, the change to the top's ECO
that followed (commit ``503b9a3``), its trial on run 33's routed database,
and run 34, one ``make signoff`` from a clean clone.

Cause
-----

Every ``core_clk`` sink of run 33's final databases was read flat at SS with
the sign-off extraction (``runs/probes/skew_sinks.tcl``), and the worst
pairing split by level (``runs/probes/skew_pairs.tcl``):

.. list-table::
   :header-rows: 1

   * - pairing
     - run 33
   * - top against top
     - 111.8 ps (late ``u_port0.u_merge.wait_count_q[10]``, early
       ``u_port2.u_records1.payload_n_q[120]``)
   * - top against lane
     - 111.9 ps
   * - lane against top
     - 123.0 ps (late ``u_lane6/u_buffer_low.u_macro/rclk``, early
       ``u_port2.u_records1.payload_n_q[120]``)
   * - lane against lane
     - 96.2 ps

Run 30 had read the top against itself at 81.6 ps. The two cross pairings
add up to the two levels' own spreads (each level's latest late arrival
less its earliest early one), so the trim that balances them cannot bring
the skew below half that sum. On run 33 the top's spread was 139.4 ps,
while its 12,050 registers lay between 381 and 420 ps late (99.5% of them
from 381.9 to 418.9 ps) and their earliest early arrival in that body was
322 ps, a spread of about 98 ps. The rest were outliers of the top's own
tree:

- three registers hung alone on branch buffers of the port trees, with no
  leaf ahead of them: ``u_port2.u_records1.payload_n_q[120]`` on
  ``clkbuf_5_19__f_u_port2.gated_clk`` (351.0 ps late, 296.5 ps early),
  ``payload_n_q[236]`` on ``clkbuf_5_5__f_u_port2.gated_clk`` (358.6 ps)
  and ``u_port0.u_write.owned_n_q[49]`` on ``clkbuf_5_23_0_u_port0``
  (370.9 ps);
- the leaves of the two merge counters of ports 0 and 3 (leaves 288 and
  289, 304 and 305; 32 registers) sat near x = 206 to 217 um while their
  parents stood at x = 94 and 305 um: 27 ps of wire and an input slew of
  86 ps ahead of the leaf, 434 to 436 ps late;
- one leaf of the top's ungated registers (``clkbuf_leaf_27``, 21.6 ps of
  wire ahead of it) at 423.6 ps.

The lane's own spread did not move much: its latest sinks are its register
files' read clocks (425.3 ps flat on lane 6, 16 ps of wire behind their
leaf), as on runs 30 to 32.

The trim also misjudged the lanes. The ECO's trim on run 33 read lane 6's
pin at 185.1 ps; the routed result gave 199.2 ps (the trim's own pairings
read again on the final database with ``runs/probes/eco_trim_trial.tcl``,
``TRIAL_REPORT_ONLY=1``). Lanes 4 to 7 came 14 ps later than read, lanes 0
to 3 up to 3.5 ps earlier. The trim had sized four buffers of the lane
branch; the net from ``lane_clkbuf_1`` (a ``BUFx24`` at x = 230 um) to
``lane_clkbuf_2`` and ``lane_clkbuf_5``, 100 um each way, was touched by
that, took new guides in the ECO's incremental global route, and came out
of the routing with 3,890 ohm against 3,172 ohm before (the same 37 fF):
its delay to ``lane_clkbuf_5`` grew from 22 to 34 ps and the slew there
from 76 to 107 ps. The top side of the trim matched the routed result
within 1 ps.

So the regression is the top's clock tree as the tree step built it this
time (the top's RTL did not change; the lane's netlist, floorplan and views
under it did), plus a trim that sized a long branch net.

The change
----------

Commit ``503b9a3`` changes only ``flow/scripts/eco_top.tcl``, the top's ECO:

- Before the trim, rounds read the top's registers on the routed
  parasitics and take on the latest and the earliest register in turn. For
  the latest, a repeater drives its leaf and the sibling leaves within
  20 um from the parent's net or one of the two nets above it in the same
  gated tree, placed halfway; for the earliest, a delay buffer goes ahead
  of the register alone or of its whole leaf. The change that leaves the
  least spread (then the one whose register lies nearest the median) is
  kept if it gains 0.5 ps or more and the worst setup slack stays at
  min(its value before, 10 ps). New nets are estimated from the placement
  with the tree's wire (M5). After the rounds the routed parasitics are
  read again and the nets the kept changes touch are estimated again.
- The trim keeps its pads ahead of the top's controller but no longer
  sizes the lane branch. The loop is kept, not sourced, in
  ``flow/retired/trim_branch_sizes.tcl``; it runs at ``5858f37``.

A weakness found while trying it, and not mended in this round: a
candidate that is tried and taken back leaves the nets it touched
re-estimated from the placement, since reconnecting a pin does not join it
to the net's extracted network again (a probe on run 33's routed database:
the merge counter's leaf input read 369.3 ps before a trial and 341.1 ps
after it was taken back without an estimate). The rounds after the first
therefore read a tree that differs from the routed one on the nets
already tried; the routed parasitics are read again before the trim, which
is why the trim's reading is sound. On run 34 the rounds believed a spread
of 98.9 ps at one point and the reading after them gave 104.1 ps.

Trial on run 33's routed database
---------------------------------

``runs/probes/eco_trim_trial.tcl`` runs the level changes alone on a routed
top's ``6_2_route`` and its extraction, without the slew splits, the
incremental global route, the hold repair or any routing. On run 33's
database it took 9 minutes and gave 14 changes, a top spread of 110.0 ps
after the routed parasitics were read again (138.2 ps before), and a worst
pairing of 103.5 ps without credit after the trim. The ECO itself, which
splits 13 slow nets first, chose differently (below); the probe is a guide,
not the ECO.

Run 34
------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``5858f37``
beside the locked limits, with an empty ``build/`` (a link to an empty
cache folder) and an empty ``HOME``, started at 22:47, while the change
above was written and tried. Commit ``503b9a3`` changes, among the flow's
inputs, only ``flow/scripts/eco_top.tcl``, an input of the top's ECO stage
and of nothing before it. So that a trial of it on run 33's database could
finish first, the ``make`` process of the top's stages was held with
SIGSTOP from 00:54:55 to 01:17:58; the top's detailed route, already
running, went on and ended at 00:58, and no stage was stopped or started
twice. ``503b9a3`` was pulled into the clone at 01:17 and ``make`` went on
with SIGCONT into the ECO stage. Every stage before it has the same inputs
at both commits, and it reproduced run 33 to the digit up to the ECO (the
ECO's corner table before its repair and the trim's first reading are run
33's).

Times, from the stage files: the lane and its views by 23:13; the top's
synthesis, floorplan, grid and placement by 23:24, its tree by 23:52, its
global route and hold repair by 00:06, its detailed route 00:58 (no
marker); the held ``make`` from 00:55 to 01:18; the top's ECO from 01:18 to
02:24 (extraction, slew splits, the outlier rounds, the trim, hold repair,
every signal net routed again from the guides, no marker); GDS at 02:29;
the lane's ``signoff`` to 02:37; the top's ``signoff`` to 03:18; own
scripts from 03:18 to 03:40, ``make scan-final`` to 03:53, then ``make
xcheck`` and ``make handoff``; ``make signoff`` ended at 04:01 with exit
status 0, 5 hours 14 minutes after its start, the hold included.

The ECO's outlier rounds on run 34's routed top (``6_route.log``):

.. list-table::
   :header-rows: 1

   * - end
     - change kept
     - spread the round read
   * - late, port 0's merge counter
     - BUFx12f from ``clknet_1_0_0_u_port0.gated_clk`` for leaves 288, 289
     - 135.1 ps (138.2 before)
   * - early, ``u_port2.u_records1.payload_n_q[120]``
     - BUFx2 ahead of ``clkbuf_5_19__f_u_port2.gated_clk``
     - 128.5 ps
   * - late, port 3's merge counter
     - BUFx12f from ``clknet_3_4_0_u_port3.gated_clk`` for leaves 304, 305
     - 117.8 ps
   * - early, ``payload_n_q[236]``
     - BUFx2 ahead of ``clkbuf_5_5__f_u_port2.gated_clk``
     - 114.1 ps
   * - late, port 3's merge counter
     - BUFx8 from ``clknet_1_1_0_u_port3.gated_clk``
     - 108.1 ps
   * - early, ``u_port0.u_write.owned_n_q[49]``
     - BUFx2 ahead of the register
     - 103.8 ps
   * - late, ``u_port3.u_buffer_high.u_macro/rclk``
     - BUFx8 from ``clknet_1_1_0_u_port3.gated_clk`` for 12 leaves
     - 102.8 ps
   * - early, ``payload_n_q[120]``
     - BUFx2 ahead of the register
     - 98.9 ps
   * - early, ``u_port1.u_write.owned_n_q[73]``
     - BUFx6f ahead of ``clkbuf_leaf_70_u_port1.gated_clk``
     - 110.3 ps (111.2 read at the round's start)
   * - late, ``u_port2.u_records1.payload_n_q[98]``
     - BUFx8 from ``outlier_buf_19_net`` for one leaf
     - 104.1 ps

Read again on the routed parasitics after the rounds, the top's spread was
104.1 ps (latest ``u_port2.u_records1.payload_n_q[356]`` 410.6 ps, earliest
early ``u_port1.u_read.fifo_data_n_q[0][140]`` 306.4 ps) and the worst setup
slack +15.3 ps. The jump from 98.9 to 111.2 ps between two rounds is the
drift described above. The trim then chose no new pad and
``lane_padbuf_83`` as a BUFx5 (it was a BUFx6f): worst pairing 99.7 ps
without credit (lane 6 against the top; top against lane 2 99.4 ps), the
top's registers 369.5 to 417.5 ps late. The hold repair placed 2,145 cells
(run 33: 2,130), and the routing from the guides ended with no marker.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - run 33
     - run 34
   * - lane ``signoff``
     - PASS, 28 checks
     - PASS, 28 checks (the same lane, the same figures)
   * - lane release run
     - not run
     - PASS, 29 checks
   * - top ``signoff``
     - PASS, 29 checks
     - PASS, 29 checks
   * - top release run
     - not run
     - PASS, 30 checks
   * - top func setup SS / TT / FF
     - +21.7 / +161.5 / +226.7 ps
     - +10.9 (register-file pin, estimate) / +166.2 / +226.2 ps
   * - top func hold SS / TT / FF
     - +29.8 / +19.2 / +11.5 ps
     - +23.0 / +18.4 / +9.1 ps
   * - top shift setup, hold at FF
     - +316.7 ps, +11.5 ps
     - +316.2 ps, +9.1 ps
   * - ``core_clk`` skew across the hierarchy (limit 100 ps)
     - 123.0 ps
     - **98.2 ps** (late ``u_port2.u_records1.payload_n_q[330]``, early
       ``u_lane2/u_core.u_delineation.slot1_word[22]``)
   * - ``core_clk`` insertion with OCV, nominal skew
     - 435.9 ps, 103.1 ps
     - 419.5 ps, 70.6 ps
   * - skew split by level: top-top, top-lane, lane-top, lane-lane
     - 111.8, 111.9, 123.0, 96.2 ps
     - 81.3, 98.2, 94.1, 85.9 ps (``runs/probes/skew_pairs.tcl``, flow's
       extraction)
   * - top clock slew at TT (limit 60 ps)
     - not recorded
     - 44.4 ps at ``u_port1.lane_idle_q[1]``
   * - mean ``core_clk`` arrival at the top's registers SS / TT / FF
     - 366.1 / 269.7 / 215.8 ps
     - 356.2 / 262.6 / 210.2 ps
   * - top power, IR drop (estimates)
     - 155.4 mW, 1.83%
     - 155.5 mW, 1.83%
   * - flat timing (``scripts/flat_timing.tcl``)
     - pass, func FF hold +3.6 ps
     - pass, func hold SS / TT / FF +20.1 / +14.8 / +7.7 ps, shift FF
       +9.1 ps, func setup SS +10.9 ps

Gray buses (16, spread up to 53.6 ps, delay up to 149.7 ps), the SLVT
share (3.3% with the lanes), the lane's utilization (54.4% placed, 59.4%
final) and the skew pass; idle power passes on its first pass (whole block 10.4%, 5.558 of 53.510 mW;
lane 14.3%, 0.467 of 3.266 mW; estimates), and the scan hops pass (8 lane
hops, 64 top hops). The release runs of ``signoff`` (``--release``, each
with its own ``--out``) ran from a second clone of ``e76ac91`` (this run's
databases through a link to its ``build/``, the pending list empty): the
lane's from 02:53, PASS with 29 checks, and the top's from 03:11 to 03:46,
beside the own scripts, PASS with 30 checks.``make scan-final`` shifted every chain of the final
netlists (the top's 8 chains of 3,386 to 3,395 flops through all lanes),
``make xcheck`` passed and ``make handoff`` wrote the views of both levels.

What failed or went unchecked
-----------------------------

Nothing failed in run 34. What it leaves weak or unchecked:

- The skew meets its limit by 1.8 ps. The trim read 99.7 ps without credit
  on the routed database before the hold repair and the routing of every
  signal net; the final database reads 98.2 ps with credit.
- The outlier rounds judge their candidates on a tree that drifts from the
  routed one (above). A later round also lifted port 3's merge leaves a
  second time, from ``clknet_1_1_0_u_port3.gated_clk``, and left the first
  round's repeater for them (``outlier_buf_29``, a BUFx12f on
  ``clknet_3_4_0_u_port3.gated_clk``) without loads; it stays in the final
  top and drives nothing.
- The rounds keep the worst setup slack at 10 ps or its value before: on
  run 34 they took it from +24.6 to +15.3 ps on the routed database, and
  ``signoff`` reads +10.9 ps at SS on the final top, at a register-file pin
  (an estimate on the typical-only view).
- ``runs/probes/eco_trim_trial.tcl`` leaves out the ECO's steps ahead of the
  level changes and chose other changes on the same database (top spread
  110.0 ps, against the ECO's 104.1 ps).
- ``make`` was held for 23 minutes between the top's detailed route and its
  ECO, and ``503b9a3`` was pulled in during the run; no stage ran twice.
  The release runs ran from a second clone beside ``make signoff``.
