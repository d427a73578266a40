The top's hold ECO against flat timing, and run 31
==================================================

Run 30 (runs/12) left three misses at the top: one scan hop in shift mode
at FF in ``signoff`` (-1.0 ps, ``u_ring_master.ring_out_data[0]`` to
``u_port0.u_records0.payload_n_q[103]/SI``), hold in the own flat timing
(-4.3 ps at 56 endpoints in func mode at FF, paths from the lanes' outputs
into the top's input registers, where ``signoff`` on the lane views read
+7.5 ps), and the core clock's skew across the hierarchy (102.3 ps against
100 ps). This record covers what was read on run 30's routed database and
on a rebuilt lane, the two changes to the top's ECO that followed (commits
``c05cb94``, ``7cb0e7c``, ``9e059d2`` and ``acf4720``) and run 31.

The shift-mode hop
------------------

A probe on run 30's final database with the flow's constraints (``scan_en``
and ``test_mode`` free, as the ECO reads them) gave the hop -0.8 ps at FF,
so the ECO saw the path; it was not a difference between the flow's and the
shift SDC. The ECO's repair works to its margin on its own estimate of the
new nets (run 31's repair ended at +14.001 ps against 14 ps), so on run 30
the routing of every signal net from the guides and the extraction after it
took about 11 ps from this hop. (The +7.3 ps that this study first took for
the ECO's result is the global route stage's hold repair, in
``6_route_repaired_corners.rpt``.) The path starts on the ring
controller's scan gate (``u_ring_clock_ctrl.u_scan_gate``, 51.8 ps with a
54.9 ps output slew) and already holds two hold buffers; the common-path
credit is 11.95 ps.

The lanes' launch in the views and in flat timing
-------------------------------------------------

The first idea was that the lanes' timing views carry the lane's late
derate in their output arcs, which the top then derates once more. The
lane was rebuilt from commit ``2f29d9a`` (the same lane as runs 30 and 31,
whose FF view gave the same arc, 162.6 ps at 1.44 fF, to the last digit)
and read at FF with its flow SDC:

- ``out_data[3]``, falling at the SDC's 4 fF load: 175.1 ps with the SDC's
  late derate of 1.05, 166.7 ps with every derate at 1.0;
- the FF view's ``cell_fall`` arc from ``core_clk`` to ``out_data[3]``,
  interpolated at 4 fF: 166.7 ps.

The view's arc is the lane's nominal path: ``write_timing_model`` did not
count the SDC's derates, and a second model written after setting every
derate to 1.0 came out identical to the byte. A change that wrote the
output arcs from such a second model (tried uncommitted on this lane) was
therefore dropped. The gap between the views and flat timing, about 12 ps
at FF on run 30 and 22 ps at SS (flat func SS hold +3.5 ps against +25.3 ps
on the views), grows with the corner's delays, but its cause was not
traced further in this run.

The change: the top's hold repair reads the lanes early
-------------------------------------------------------

``flow/scripts/eco_top.tcl`` now gives the lanes' cell arcs an early derate
of 0.88 (the SDC's 0.95 less 0.07, about 12 ps of a 165 ps launch at FF)
for the hold repair only, and sets them back to the SDC's early cell derate
(read from the SDC file) after it; setup, the reports and ``signoff`` read
the SDC. The instances are taken by their master, ``pcs_lane``. A probe on
the lane's database showed that an instance's early derate moves its
arrivals and that setting it back restores them (208.5 ps at 0.88, 223.8 ps
at 0.95 through a register file).

The margin
----------

The configuration's ``eco_hold_margin`` for the top went from 10 to 20 ps
(commit ``c05cb94``). Run 31's repair at 20 ps found 10,028 endpoints below
the margin; the worst went from -6.0 ps to +9.9 ps in 450 iterations of
about 1.4 s and then gained about 1 ps in each 100, so 20 ps would have
taken over an hour more, and the ECO was stopped. For the rest of run 31
the top's ECO script set 14 ps (commit ``9e059d2``), in ``eco_top.tcl`` and
not in the configuration, which every stage of the top hashes: commit
``371b268`` had put 14 ps into the configuration, and the top began again
from its floorplan; it was stopped within two minutes and the
configuration put back. After run 31, commit ``acf4720`` moved the 14 ps
into the configuration and out of the ECO script: the same margin, so the
same ECO, and a clean checkout builds every stage of the top in any case.

Run 31
------

Run 31 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
``c05cb94`` (a ``/work``-side clone beside the locked limits), with an
empty ``build/`` and an empty ``HOME``, started at 19:36. It did not run
through in one piece:

1. At 21:55, the top's ECO stopped on its own check: ``u_lane*`` matched 32
   instances, not 8 (the lanes' input stages among them). Commit
   ``7cb0e7c`` takes the lanes by their master; ``make signoff`` was
   started again in the same clone at that commit, and every stage before
   the ECO was up to date by its hashes.
2. At 22:15, the ECO's repair at 20 ps was stopped (above).
3. The clone took ``371b268`` and ``make signoff`` reran the top's
   floorplan and began its grid before it was stopped; with the
   configuration put back (``9e059d2``), the floorplan and grid ran again
   with the inputs of ``c05cb94``, wrote the same stage hashes, and
   placement, tree, global route and detailed route were up to date.
   The ECO began again at 22:25.

So the lane, and the top up to its detailed route, come from ``c05cb94``
without a stop; the ECO and everything after it come from ``9e059d2``.
Every input of the top's stages before the ECO is the same at both
commits. The run is not the single uninterrupted ``make signoff`` from a
clean checkout that the closure asks for.

Times: the lane and its views from 19:36, the top's synthesis to its tree
by 20:13, global route and its hold repair (FF hold +7.3 ps after the
repair at 10 ps) by about 20:50, detailed route to 21:55 (no marker). The
ECO from 22:25: extraction, slew splits and trim by 22:33, the hold repair
(1,994 endpoints below 14 ps, 691 hold buffers, 2,020 iterations, worst
+14.0 ps on its estimate) by 22:37, every signal net routed again from the
guides, no marker, by 23:20; GDS, then the lane's ``signoff`` (PASS by
23:29), the top's, and the own scripts after it.

Before the ECO, on the routed database with its extraction: setup SS
-2.5 ps at 5 endpoints, hold FF -6.0 ps at 5, TT +3.9 ps, SS +18.2 ps. The
trim read the same pairings as on run 30 (worst 99.4 to 102.5 ps between
each lane and the top, no credit, after it).

Results
~~~~~~~

- Lane: **SIGNOFF PASS**, 28 checks
  (``runs/excerpts/run31_pcs_lane_signoff.txt``), the same figures as run
  30 (setup +97.4 ps, hold +9.9 ps).
- Top: **SIGNOFF FAIL**, 28 checks passed
  (``runs/excerpts/run31_pcs_top_signoff.txt``). ``slack`` failed only
  because nothing failed under the pending row
  ``pcs_top:slack:hold/shift/FF_shift`` any more; the row is removed with
  this record. Every endpoint met setup and hold in both modes at every
  corner: worst setup +2.8 ps (func SS, ``u_port0.u_input1.overflow_valid_q``
  to ``u_port0.u_buffer_low.u_macro/waddr_in[3]``, a register-file pin, so
  an estimate; the path holds the hold buffer ``hold11516``, 61.7 ps), worst
  hold +4.7 ps (shift FF), func FF hold +10.2 ps. Run 30 had read setup
  +19.3 ps at SS; which of run 31's hold buffers came from the ECO and
  which from the global route's repair was not separated. With the row
  removed, ``signoff run signoff/pcs_top.toml --only slack`` on run 31's build (its
  own ``--out``) read **PASS**, 42 of 42
  (``runs/excerpts/run31_pcs_top_slack_rerun.txt``). The other checks,
  electrical, drc, lvs, routing, clocks, ir, power (155.4 mW, estimate),
  gatesim and mutants among them, passed in the run.
- Own scripts (``runs/excerpts/run31_pcs_top_own.txt``):

  - ``scripts/flat_timing.tcl``: **PASS** in both modes at every corner.
    Hold func SS +9.1 ps, TT +5.5 ps, FF **+0.9 ps**; shift SS +24.6 ps,
    TT +16.0 ps, FF +8.5 ps; setup func SS +2.8 ps. Run 30 read func FF
    -4.3 ps at 56 endpoints and shift FF -1.0 ps.
  - ``scripts/clock_tree.tcl``: ``core_clk`` insertion 438.6 ps, **skew
    106.3 ps** against 100 ps (run 30: 102.3 ps), the same pair as run 30
    (late ``u_port0.u_merge.wait_count_q[6]``, early
    ``u_lane5/u_core.u_buffer_read.entry[46]``). The trim left its worst
    pairing at 102.5 ps without credit on the routed database; the hold
    buffers and the routing of every net after it moved the skew by about
    4 ps or more (the two figures differ in the credit).
  - The rest pass: Gray buses (spread up to 76.9 ps), SLVT share 3.3%
    with the lanes, idle standard-cell power 10.4% of the whole block
    (5.539 of 53.319 mW) and 14.3% of the lane (estimates), the scan hops
    (8 in the lane, 64 at the top).

``make scan-final`` shifted every chain of the final netlists (8 chains of
3,378 to 3,387 flops, 8 or 9 lockup latches), ``make xcheck`` passed, and
``make handoff`` wrote the views of both levels. ``make signoff`` ended at
00:32 with exit status 2 (the top's ``signoff`` step and the own scripts).

``runs/signoff.csv`` is not committed from this run: the top's run did not
pass.

Open after run 31
~~~~~~~~~~~~~~~~~

- Skew, 106.3 ps against 100 ps: the trim balances the two cross pairings
  before the ECO's hold buffers and routing, which then move them. The
  spreads of the two levels (the top's latest registers on two leaves of
  port 0's merge, the lanes' register-file read clocks) are what is left to
  bring in; the pending row ``clock_tree`` keeps the best figure (102.3 ps,
  run 30) and the attempts.
- Margins: flat func FF hold keeps 0.9 ps, and setup at SS 2.8 ps on a
  register-file pin whose view is typical only. Both pass, with little
  left.
- The cause of the 12 ps gap between the lane views and flat timing at FF
  was not found; the repair covers it by the lanes' early derate.
- No ``make signoff`` has yet run through from a clean checkout in one
  piece with a passing top: run 31 stopped twice in the top's ECO and was
  resumed on content hashes.
