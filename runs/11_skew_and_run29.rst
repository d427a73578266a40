Core clock skew across the hierarchy, and run 29
================================================

Run 28 met every target but one: ``core_clk`` skew across the hierarchy,
118.3 ps against 100 ps with OCV and common-path credit
(``scripts/clock_tree.tcl``). Its study (runs/10) found the binding pair to
be a late register of the top against an early register of a lane, with
clock paths that share only the clock port. This record covers the change to
the tree step that followed, the trials that judged it on run 28's
placement, and run 29, the ``make signoff`` from a clean clone that rests on
it.

The four pairings
-----------------

A probe that splits the skew by level (``runs/probes/skew_pairs.tcl``, the
same measure as ``scripts/clock_tree.tcl`` restricted to pairs of the two
kinds of sink) was read on run 28's tree with the shared pin buffer and the late leaves
moved up (trial D of runs/10, 106.9 ps):

.. list-table::
   :header-rows: 1

   * - late sink, early sink
     - skew ps, OCV and CRPR
     - binding pair
   * - top, top
     - 84.8
     - ``u_port3.u_records0.payload_n_q[194]``, ``u_registers.count_q[2][38]``
   * - top, lane
     - 106.9
     - ``u_port3.u_records0.payload_n_q[194]``, ``u_lane7/u_core.u_buffer_read.entry[46]``
   * - lane, top
     - 84.7
     - ``u_lane0/u_buffer_low.u_macro/rclk``, ``u_port2.u_input0.input_data_q[108]``
   * - lane, lane
     - 80.3
     - ``u_lane0/u_buffer_low.u_macro/rclk``, ``u_lane7/u_core.u_buffer_read.entry[46]``

The lanes sat about 11 ps too early against the top: the tree step placed
them by their mean insertion against the mean of the top's registers, while
the skew pairs the extremes, and the top's range (386 to 441 ps late) is
wider than the lanes' (388 to 419 ps). Moving the lanes later by about
11 ps was estimated to balance the two cross pairs near 97 ps.

A register file clock buffer inside the lane (``macro_clock_buffer 1``, the
setting the top uses) was tried on a copy of the lane's placement first. At
the tree its register files' read clocks came 8 ps earlier (264.3 against
272.4 ps with OCV), too little to pay for rebuilding the signed-off lane, and
the run was stopped at routing.

The tree step
-------------

``flow/scripts/cts_lanes.tcl`` now, after the lane branch:

1. puts one BUFx12f at the clock pin ahead of the top's controller and the
   lane branch (``core_trunk_*``), shared by both levels;
2. moves the leaf of the top's latest register one level up while that
   brings the latest arrival in by 1 ps or more (one leaf on run 28's
   placement, 429.4 to 420.5 ps; a second would have cost 14 ps);
3. puts a BUFx6f in front of each leaf that holds one of the earliest 5% of
   the top's registers (73 leaves on run 28's placement, the top's earliest
   register 366.7 to 372.5 ps);
4. places each lane pin so that the lane's earliest sink comes as far before
   the top's latest register as the lane's latest sink after the top's
   earliest: a pad ahead of the top's controller where the lanes come late,
   then the sizes of the branch's buffers from the root down.

The lane's earliest and latest sinks after its pin come from the lane's view
step: ``flow/scripts/abstract.tcl`` writes ``pcs_lane_clock_<corner>.txt``
from the routed lane with its parasitics, at input transitions of 0, 30 and
60 ps (194.7 to 226.1, 201.5 to 232.9 and 205.0 to 236.3 ps at SS), and the
top interpolates at its pin's transition. Read flat on run 28's tree, the
lane's sinks sit 202.2 to 233.6 ps after its controller's clock input. The
top's arrivals are read from ``core_clk``'s own propagated paths, as
``scripts/clock_tree.tcl`` reads them. The tool's arrival measure, which the
step used before and the scan branch still uses for its means, reads lower
(427.8 against 460.8 ps at ``u_port0.u_merge.wait_count_q[0]`` on run 28's
tree), and a pin's arrival property is the latest of every clock that
reaches it, ``scan_clk`` too (648.8 ps there).

Trials on run 28's placement
----------------------------

The tree step was run on a copy of run 28's ``4_place`` (the same lane),
repair included, and read flat with ``runs/probes/tree_parasitics.tcl`` and
the split probe; the second trial was also read by ``scripts/clock_tree.tcl``.

.. list-table::
   :header-rows: 1

   * - trial
     - top, lane
     - lane, top
     - skew ps
   * - steps 1, 2 and 4, the branch's root and pair buffers sized (v1)
     - 96.4
     - 93.6
     - 96.4
   * - with step 3 (v2)
     - 88.4
     - 98.9
     - 98.9 (insertion 437.7 ps)

In v2 the lanes were placed 3 to 4 ps late, since the root's sizes step by
about 6 ps and the pair buffers could only slow them. Commit ``9930e83``
sizes every buffer of the branch from the root down and lets them grow to
BUFx16f and BUFx24, so that a level can also come earlier; run 29 was
started from it. Its tree came out as v2's (every buffer below the root
stayed BUFx12f), 98.9 ps at the tree read flat on run 29's own ``5_cts``.

The sizes were chosen by the lanes' nominal offset from their target, in
late arrivals only, while the skew pairs a late arrival with an early one;
read flat, the lane-against-top pairing came 2.6 ps worse than that model
and the top-against-lane one 0.4 ps better. A third trial (v4, after run 29
had started) chooses each size by the worse of the two pairings themselves,
each a late arrival against an early one without common-path credit: the
lane's view step adds its earliest early arrival to the figures (162.5,
168.7 and 171.8 ps at 0, 30 and 60 ps), and the top's earliest early
arrival is read from the tree. The pairings then came within 2.2 ps of each
other at every lane (the branch's root BUFx10, the six buffers below it
BUFx16f), and read flat:

.. list-table::
   :header-rows: 1

   * - trial
     - top, lane
     - lane, top
     - skew ps
   * - v4, pairings as the objective
     - 93.4
     - 94.0
     - 94.0 (insertion 437.9 ps, ``scripts/clock_tree.tcl``)

Run 29
------

Run 29 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
``9930e83`` (``/work``-side clone beside the locked limits, so that
``signoff`` compared the lock), with an empty ``build/`` and an empty
``HOME``. The lane, its views and the top through detailed routing ran
uninterrupted: 25 minutes for the lane and its views, then the top's
synthesis, floorplan, grid and placement, the tree step (about 30 minutes
with its new loops), global route and detailed route with no marker, 2 h
24 min in all.

The top's hold ECO then stopped on a script error: a second net over the
slew limit, ``ring_data[138]`` with one load at 322.1 ps, is stored escaped
in the database, and the ECO looked it up by the timer's name and found
nothing. The fix was first made in ``eco.tcl`` (commit ``07b47ee``), which
the lane's ECO reads as well, so that the resumed ``make signoff`` started
the lane's ECO again; it was stopped within a minute, before it saved
anything. Commit ``02349a5`` moves the fix into the top's ``eco_top.tcl``
(tested on run 29's routed database: both nets split) and restores
``eco.tcl``. The lane's ECO hash, which the stopped start had removed, was
written back by hand as ``c407f132e3043902``, the value that the stage
computes from its inputs and that reproduces the lane's ``7_finish`` hash
of this run; the lane's ``6_route.log`` is the stopped start's. The clone
took ``02349a5`` and ``make signoff`` resumed with every stage before the
top's ECO up to date.

So run 29, like run 28, is a clean-clone run resumed once, not the single
uninterrupted run that issue 9 asks for.

Before the top's ECO, the tree read flat on run 29's own ``5_cts``
(``runs/probes/tree_parasitics.tcl``, then ``skew_pairs.tcl``): top against
lane 88.4 ps, lane against top 98.9 ps, as in trial v2.

The lane's release run, ``signoff run signoff/pcs_lane.toml --release`` on
run 29's lane databases, ended in SIGNOFF PASS, 29 checks
(``runs/excerpts/run29_pcs_lane_release.txt``).

Run 29's results
~~~~~~~~~~~~~~~~

The top's ECO split both slew nets (``net4588``, 27 of 53 loads, and
``ring_data[138]``, its one load, halfway along), added its hold buffers
(232 cells new, resized or moved), destroyed every signal wire and routed
from the guides to no marker. GDS, the lane's ``signoff``, the top's
``signoff`` and the own scripts followed in the same ``make signoff``.

- Lane: SIGNOFF PASS, 28 checks, its figures written to ``runs/signoff.csv``
  equal to run 28's (the same inputs; the databases were not compared). Its release run passed too (above).
- Top: **SIGNOFF FAIL**, 28 checks passed and one failed, ``electrical``:
  ``place5645/A`` at 325.5 ps against 320 ps at SS, in both modes
  (``runs/excerpts/run29_pcs_top_signoff.txt``). It is the one load of
  ``ring_data[137]``, which ``u_lane7``'s ring output drives about 100 um
  west; the ECO's list, read before it routed again, held its neighbour
  ``ring_data[138]`` at 322.1 ps but not this net, which the new routing
  took over the limit. Every other check passed: slack in both modes at
  every corner (setup +16.2 ps func SS, hold +8.1 ps func FF and +2.4 ps
  shift FF), drc, lvs, routing, clocks (slew 24.7 ps at TT), ir (1.82% /
  1.83%), power 155.4 mW, mutants, gatesim.
- Own scripts (``runs/excerpts/run29_pcs_top_own.txt``): flat timing passes
  in both modes at SS, TT and FF (worst hold +6.7 ps func FF, +3.9 ps shift
  FF), the 16 Gray buses, SLVT 3.4%, idle standard-cell power 10.4% of the
  whole block (5.527 of 53.286 mW) and 14.3% of the lane, both estimates,
  and the scan hops. ``core_clk`` insertion is 434.5 ps and **skew
  125.4 ps**, against 100 ps.

``make scan-final`` shifted every chain of the final netlists (the lane
alone; the top's 8 chains of 3,378 to 3,387 flops through all lanes, 8 or 9
lockup latches), ``make xcheck`` passed, and ``make handoff`` wrote all 14
views of each level. ``make signoff`` ended with exit status 2, its top
``signoff`` step and own scripts failed as above. The resumed part took
2 h 2 min: the ECO with its extraction about 55 minutes, then GDS, 6
minutes of lane ``signoff``, 26 of top ``signoff``, about 15 of own scripts
and 20 for scan shift, four-state check and hand-off views.

Run 29's ``runs/signoff.csv`` was not committed: its top figures come from
a run that failed.

Why the skew grew after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Split by level on the final netlists with ``signoff``'s extraction, the
pairings are top against lane 69.3 ps and lane against top 125.4 ps, where
the tree had read 88.4 and 98.9 ps: the lanes came out about 28 ps late
against the top. Arrivals at SS, late, at the tree (placement estimate,
clock wires at M5's resistance) and routed:

.. list-table::
   :header-rows: 1

   * - pin
     - tree ps
     - routed ps
   * - ``core_trunk_1/Y``
     - 35.8
     - 32.4
   * - ``lane_clkbuf_1/Y``
     - 93.9
     - 85.4
   * - lane controllers' clock inputs (lanes 0, 2, 5)
     - 201.3, 201.6, 201.3
     - 199.0, 201.1, 193.4
   * - top controller's clock input
     - 60.4
     - 55.3
   * - top controller's output (``u_clock_or/Y``)
     - 151.2
     - 129.3
   * - port 2's gate output
     - 243.1
     - 216.0
   * - top's earliest register (``u_port2.u_input0.input_data_q[12]``)
     - 389.8
     - 359.8
   * - top's latest register (``u_port0.u_merge.wait_count_q[6]``)
     - 435.4
     - 412.1
   * - ``u_lane2/u_buffer_low.u_macro/rclk``
     - 435.3
     - 434.5

The lane pins came where the tree step put them, but the top's tree after
its controller came 22 to 30 ps earlier once routed: most of it between the
controller's clock input and its output net, which drives the top's tree
across the band, 90.8 ps estimated against 74.0 ps routed. The placement
estimate of those long clock nets is too slow for the top, and not for the
lane branch, so a balance made at the tree cannot hold to a few ps. Run 28's
figure moved the way a faster routed top tree would move it (123.3 ps at the
tree, 118.3 ps routed, with the top's latest register binding then); its
arrivals were not read.

Open after run 29
~~~~~~~~~~~~~~~~~

- Skew: the lane offset has to be set on the routed tree, or the tree step
  has to estimate the top's clock nets as they are routed. The offset moves
  only the branch's buffers and the pad ahead of the controller, a handful
  of cells, which an ECO on the routed database can size with the extracted
  parasitics before the hold repair. Commit ``28cadb8`` (the pairings as the
  objective, trial v4) is in the flow for the next run; it does not address
  the routed shift.
- Slew: the ECO's list of nets to split is read before the ECO routes every
  net again, so a net a few ps under the limit can end over it. The list
  needs a margin that survives the new routing, as the hold repair has.
- Neither is a ``tool:`` item. Run 29 was resumed once, so the single
  uninterrupted ``make signoff`` of issue 9 is still to be run.
