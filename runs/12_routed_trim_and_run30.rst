The core clock trimmed on the routed top, the slew margin, and run 30
===================================================================

Run 29 (runs/11) failed two targets at the top: ``core_clk`` skew across
the hierarchy, 125.4 ps against 100 ps (``scripts/clock_tree.tcl``), and
one slew pin in ``signoff``'s electrical check, ``place5645/A`` at 325.5 ps
against 320 ps. Both came from the routing: the top's tree came 22 to 30 ps
earlier than the tree step's placement estimate, and the ECO's full
rerouting took a net over the slew limit that its list had passed. This
record covers the two changes to the top's ECO that followed (commits
``557d6cf`` and ``fbd8d13``), their trial on run 29's routed database, and
run 30.

The trim
--------

``flow/scripts/eco_top.tcl`` now fills a hook that ``eco.tcl`` offers once
its incremental global route has started and before the hold repair
(``level_changes``; the lane fills none, so the lane's ECO is as before).
On the routed database with its extracted parasitics, it reads the tree
step's pairings again (the procedures now in ``clock_pairs.tcl``, shared
by both steps): for each lane, the top's latest late arrival against the
lane's earliest early one, and the lane's latest late arrival against the
top's earliest early one, with the lane's own figures from its view step,
without common-path credit. Then:

1. the leaf of the top's latest register may take a larger master while
   that brings the latest arrival in by 1 ps or more;
2. a pad goes ahead of the top's controller, the master that leaves the
   least worst pairing over the eight lanes, or none; the pads there (the
   tree step's and this one) are then sized for the same objective;
3. each buffer of the lane branch takes the size that leaves the least
   worst pairing of the lanes below it.

A pad ahead of the controller moves every register of the top by its delay,
so the step reads the top's arrivals once and then moves them by the
arrival at the controller's clock input (read again in full after the pads
and at the end, for the report). A new net has no
extracted parasitics until the ECO routes it and is timed on its pins'
load; the pad sits at the controller's input, so the wire it lacks is short.

Trial on run 29's routed database
---------------------------------

The step alone, on run 29's ``6_2_route`` with its extraction (STA only, no
routing), took 144 s:

.. list-table::
   :header-rows: 1

   * - reading
     - top registers, late ps
     - worst pairing ps, no credit
   * - before
     - 359.5 to 412.5
     - 131.7 (lane 2's latest against the top's earliest)
   * - after the pad (BUFx4 ahead of the controller, the tree step's pad
       BUFx6f to BUFx10)
     - 392.6 to 445.6
     - 105.5
   * - after the branch sizes (root BUFx8 to BUFx6f, two buffers BUFx12f to
       BUFx16f)
     - 392.8 to 445.8
     - 104.8

No larger leaf master gained 1 ps on the latest register
(``u_port0.u_merge.wait_count_q[6]`` on ``clkbuf_leaf_287``, whose delay
lies in its output wire). The worst setup slack at SS stayed +29.3 ps before
the hold repair; the paths between the lanes and the top keep more than
340 ps.

The whole ECO was then run on a copy of run 29's ``6_2_route`` (same
scripts as commit ``557d6cf``): slew splits, trim, 242 hold buffers, 313
cells new, resized or moved, every signal net routed again from the guides,
no router marker. Its database, extracted by OpenRCX, was read with run 29's
final lane netlist and parasitics:

- ``scripts/clock_tree.tcl``: ``core_clk`` insertion 446.4 ps, skew
  **99.4 ps** with OCV and CRPR (limit 100 ps), late
  ``u_port0.u_merge.wait_count_q[6]``, early
  ``u_lane5/u_core.u_buffer_read.entry[46]``.
- ``runs/probes/skew_pairs.tcl``: top against top 84.9 ps, top against lane
  99.4 ps, lane against top 98.7 ps, lane against lane 84.8 ps.

The two cross pairings came out within 0.7 ps of each other, as the step
aims. Their sum is the two levels' own spreads with OCV (the top's latest
register against its earliest, the lane's register-file read clock against
its earliest register), about 198 ps with credit, so this balance cannot
take the skew much below 99 ps. What is left to gain lies in the spreads:
the top's latest registers sit 14 ps above its 99.5th percentile
(398.1 ps), on two leaves of port 0's merge, and the lane's register-file
read clocks would come 8 ps earlier with a buffer of their own (runs/11,
not adopted: it rebuilds the signed-off lane).

The slew margin
---------------

The same trial read ``place5645/A``, the one load of ``ring_data[137]``,
at 323.3 ps after the ECO, against 284.9 ps on the routed database before
it: routing the long net again from its guides added 38 ps, so a margin of
15 ps (commit ``557d6cf``, 16 loads on two nets) did not catch it. Commit
``fbd8d13`` takes every standard-cell load within 40 ps of the limit: 8
nets on run 29's routed database (``net4588``, ``net4708``, ``net4500``,
``_11761_`` and ``ring_data[137]``, ``[138]``, ``[139]`` and ``[142]``).
The margin was not tried in a routed trial before run 30.

Run 30
------

Run 30 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
``557d6cf`` (a ``/work``-side clone beside the locked limits, so that
``signoff`` compared the lock), with an empty ``build/`` and an empty
``HOME``, started at 13:24. While the top was in detailed routing, the
trial above showed that a 15 ps slew margin would not hold; commit
``fbd8d13``, which changes only ``flow/scripts/eco_top.tcl`` (an input of
the top's ECO stage and of nothing before it), was pulled into the clone at
15:18, before that stage began. Every stage before the top's ECO has the
same inputs at both commits, so the run is the one a clean clone of
``fbd8d13`` gives; ``make`` itself was not stopped or resumed. Times: the
lane and its views by 13:42, the top's synthesis to its tree 14:18, global
route 14:30, detailed route 15:18 (no marker), ECO 16:15 (the trim, 10 nets
split, hold buffers, every signal net routed again, no marker), GDS 16:19,
then the lane's and the top's ``signoff`` and the own scripts.

The ECO's trim read, on run 30's routed database: top registers 358.3 to
408.6 ps late before, worst pairing 126.7 ps without credit; a BUFx4 ahead
of the controller and the tree step's pad there from BUFx6f to BUFx3, two
branch buffers to BUFx24, two to BUFx12f; worst pairing 104.1 ps after, top
registers 387.2 to 437.6 ps.

Results
~~~~~~~

- Lane: **SIGNOFF PASS**, 28 checks (``runs/excerpts/run30_pcs_lane_signoff.txt``).
- Top: **SIGNOFF FAIL**, 27 checks passed
  (``runs/excerpts/run30_pcs_top_signoff.txt``):

  - ``electrical`` failed only because nothing failed under the pending row
    ``pcs_top:electrical:slew/*``: the slew pin of run 29 passes, and the
    row is removed with this record;
  - ``slack`` failed on one endpoint: hold in shift mode at FF, -1.0 ps,
    ``u_ring_master.ring_out_data[0]`` to
    ``u_port0.u_records0.payload_n_q[103]/SI``, a scan hop from the ring
    controller's tree to the core controller's, both on ``scan_clk``. The
    ECO repairs hold on the flow's constraints, where ``scan_en`` and
    ``test_mode`` are free, and with its 10 ps margin there this endpoint
    came out 1.0 ps short under the shift SDC's case analysis. The trim
    does not touch ``scan_clk``'s paths.
  - Every other check passed: setup in both modes at every corner (worst
    +19.3 ps func SS), hold in func mode (worst +7.5 ps at FF), drc, lvs,
    routing, clocks, ir, power 155.4 mW, mutants, gatesim.

- Own scripts:

  - ``scripts/clock_tree.tcl``: ``core_clk`` insertion 438.2 ps, **skew
    102.3 ps** against 100 ps (run 29: 125.4 ps), late
    ``u_port0.u_merge.wait_count_q[6]``, early
    ``u_lane5/u_core.u_buffer_read.entry[46]``. Split by level
    (``runs/probes/skew_pairs.tcl``): top against top 81.6 ps, top against
    lane 102.3 ps, lane against top 100.4 ps, lane against lane 90.9 ps.
    The trim balanced the two cross pairings to 1.9 ps of each other; their
    sum, 202.7 ps, is the two levels' own spreads, 4.6 ps more than on run
    29's placement (lane against lane 90.9 against 84.8 ps).
  - ``scripts/flat_timing.tcl``: **hold fails in func mode at FF, -4.3 ps,
    56 endpoints**, and at TT, -0.0 ps, one endpoint, and in shift mode
    at FF, -1.0 ps on ``scan_clk`` (the endpoint of signoff's shift miss);
    setup passes everywhere. The worst func path
    (``runs/probes/flat_hold_paths.tcl``) runs from
    ``u_lane5/out_data[3]`` to ``u_port2.u_input1.input_data_q[3]``: the
    pad ahead of the top's controller delays the top's capture clock, and
    read flat the lane's launch comes earlier than the lane's timing view
    gives (signoff, on the views, reads +7.5 ps there). The ECO's hold
    margin, 10 ps on the views, is therefore short by about 14 ps on the
    paths from the lanes into the top once the top's clock comes later.

``make scan-final`` shifted every chain of the final netlists, ``make
xcheck`` passed, and ``make handoff`` wrote the views of both levels; Gray
buses, SLVT share (3.3%), idle standard-cell power (10.4% of the whole
block, 5.537 of 53.294 mW, and 14.3% of the lane, both estimates) and the
scan hops passed. ``make signoff`` ended at 17:34 with exit status 2 (the
top's ``signoff`` step and the own scripts). ``runs/signoff.csv`` was not
committed: its top figures come from a run that failed.

Open after run 30
~~~~~~~~~~~~~~~~~

- Hold at the top's ECO: the repair must see the shift mode as ``signoff``
  times it (the shift SDC's case analysis, for instance as a second set of
  constraints read for the repair), and a margin on the paths from the
  lanes into the top that covers the flat reading (about 14 ps more than
  the views give at FF on run 30).
- Skew: 2.3 ps over. The balance is set; what remains is the spreads: the
  top's latest registers on two leaves of port 0's merge (14 ps above the
  top's 99.5th percentile on run 29's routed tree, binding in run 30), and
  the lane's register-file read clocks (a buffer of their own, 8 ps earlier
  in runs/11's trial, which rebuilds the lane).
- The pending rows ``clock_tree``, ``flat_timing`` and
  ``pcs_top:slack:hold/shift/FF_shift`` name these items; the row
  ``pcs_top:electrical:slew/*`` is removed, as ``signoff`` asks.
  With that pending list copied into run 30's clone,
  ``signoff run signoff/pcs_top.toml --only electrical,slack`` (its own
  ``--out``) read electrical PASS, 13 of 13, and slack OPEN on the one
  endpoint; the clone's list was put back after.
