Run 32: one uninterrupted make signoff, and the release runs
============================================================

Run 31 (runs/13) met every timing target of the top but was resumed twice
in the top's ECO, so it was not the single ``make signoff`` from a clean
checkout that the closure asks for. Run 32 is that run, on commit
``c0f7d8e``, with no change to the design, the constraints or the flow
after run 31. This record gives its times, its results, the release runs
of ``signoff`` at both levels on its databases, and two readings made while
it ran.

Before the run
--------------

The corrected trap list of ``signoff help closing`` (``signoff`` 1.6d) was
read again. Its two entries on partition views were checked against the
flow, and both were already met: the lane's views are written one corner
and one mode in a session of their own (``Makefile``, ``ABSTRACT_RUNS``),
and from the SDC without ``set_driving_cell`` (``TIMING_VIEW``,
``flow/constraints/pcs_lane.sdc``). ``signoff/pending`` holds no ``tool:``
row to try again; its only row is the project's own ``clock_tree``.

Run 32
------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``c0f7d8e``,
with an empty ``build/`` (a link to an empty cache folder) and an empty
``HOME``, started at 01:17 and ran without a stop or a restart. Times, from
the stage files:

- lane synthesis to GDS and its views: 01:17 to 01:39;
- top synthesis, floorplan, grid, placement and tree: to 02:14; global
  route and its hold repair: to 02:28; detailed route (no marker): to
  03:19;
- the top's ECO (extraction, trim, hold repair at 14 ps with the lanes'
  arcs read at an early derate of 0.88, every signal net routed again from
  the guides, no marker): to 04:24; GDS at 04:29;
- the lane's ``signoff``: PASS by 04:32; the top's: PASS at 05:08;
- own scripts 05:08 to 05:46 (the top's release run, below, ran beside
  them), ``make scan-final`` (every chain of both final netlists shifts:
  8 chains of 3,378 to 3,387 flops at the top, 8 or 9 lockup latches),
  ``make xcheck`` (pass) and ``make handoff`` (every view of both levels
  written) to 05:59.

``make signoff`` ended at 05:59, 4 hours 41 minutes after its start, with
exit status 2: of its steps only the own scripts failed, on the core clock's
skew alone.

The run repeated run 31 to the digit wherever the two can be compared: the
global route's corner table, the ECO's table before its repair (setup SS
-2.5 ps at 5 endpoints, hold FF -6.0 ps at 5), its trim (worst pairing
126.7 ps without a pad, 104.0 ps with the pad chosen), the 691 hold buffers
of the repair, and every slack figure of ``signoff``. The flow's threads are
pinned, and the top's stages before the ECO have the same inputs at
``c05cb94`` and ``c0f7d8e``, which is why run 31's resumed stages gave the
same databases.

Results
~~~~~~~

- Lane: **SIGNOFF PASS**, 28 checks
  (``runs/excerpts/run32_pcs_lane_signoff.txt``): setup +97.4 ps, hold
  +9.9 ps, power 8.38 mW, 8,974 cells at synthesis, die 3,124.1 um2.
- Top: **SIGNOFF PASS**, 29 checks
  (``runs/excerpts/run32_pcs_top_signoff.txt``). Worst setup +2.8 ps (func
  SS, ``u_port0.u_input1.overflow_valid_q`` to the register-file pin
  ``u_port0.u_buffer_low.u_macro/waddr_in[3]``, an estimate on the
  typical-only view), worst hold +4.7 ps (shift FF, ``phy6_data[24]`` to
  ``u_lane6/phy_data[24]``); func hold SS +30.7, TT +19.5, FF +10.2 ps;
  setup TT +165.8, FF +225.0 ps; shift setup SS +313.9, TT +486.2, FF
  +550.6 ps. Power 155.4 mW at the workload (estimate),
  static drop within its limit, DRC, LVS and routing pass, mutants pass.
- ``--record`` wrote both levels' figures to ``runs/signoff.csv``, which is
  committed from this run.
- Own scripts (``runs/excerpts/run32_pcs_top_own.txt``), the same figures
  as run 31's:

  - ``scripts/flat_timing.tcl``: **PASS** in both modes at every corner;
    hold func SS +9.1, TT +5.5, FF +0.9 ps, shift SS +24.6, TT +16.0, FF
    +8.5 ps; setup func SS +2.8 ps.
  - ``scripts/clock_tree.tcl``: ``core_clk`` insertion 438.6 ps (limit
    595 ps), **skew 106.3 ps** against 100 ps (late
    ``u_port0.u_merge.wait_count_q[6]``, early
    ``u_lane5/u_core.u_buffer_read.entry[46]``); ``rx_clk`` in each lane
    241.2 ps and 61.6 ps, within 350 and 80 ps.
  - Gray buses (16, spread up to 76.9 ps, delay up to 148.9 ps), SLVT share
    3.3% with the lanes, lane utilization 55.3% placed, idle standard-cell
    power 10.4% of the whole block (5.539 of 53.319 mW) and 14.3% of the lane
    (estimates), scan hops (8 in the lane, 64 at the top): **PASS**.

The release runs
~~~~~~~~~~~~~~~~

With both levels passing, ``signoff run signoff/<level>.toml --release``
ran in the same clone on run 32's databases, each with its own ``--out``
(``build/signoff/<level>_release``):

- ``pcs_lane``: **SIGNOFF PASS**, 29 checks, 04:45 to 04:50
  (``runs/excerpts/run32_pcs_lane_release.txt``).
- ``pcs_top``: **SIGNOFF PASS**, 30 checks (``record`` among them, which
  compared the figures that run 32 had just written), 05:12 to 05:50, beside
  the own scripts (``runs/excerpts/run32_pcs_top_release.txt``).

A reading while the run went on
-------------------------------

The cause of the gap between the lane views and flat timing (runs/13) is
still not known. One candidate was read on run 31's lane: the views are
written from the flow's extraction (``6_final.spef``), flat timing and
``signoff`` from ``signoff``'s own, which gives the vias the platform's
resistances. ``sta`` on the lane's final netlist at FF, with the flow SDC
(``TIMING_VIEW`` set), read the earliest arrival at ``out_data[3]`` as
149.2 ps with either parasitics file, and the latest as 184.1 ps with
either. So the two extractions do not differ on this path, and are not the
cause.

Open after run 32
-----------------

- ``core_clk`` skew across the hierarchy, 106.3 ps against 100 ps (own
  script, pending row ``clock_tree``); the attempts and the best figure
  (102.3 ps, run 30) stand in the row.
- Thin margins: flat func FF hold +0.9 ps; setup at SS +2.8 ps on a
  register-file pin (estimate); shift FF hold +4.7 ps.
- The cause of the gap between the lane views and flat timing at FF.
