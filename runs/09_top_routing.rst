Top detailed routing and the first whole top sign-off
=====================================================

The top of record 08 was routed in detail, finished and streamed to GDS,
and ``signoff`` ran on it whole. The router did not converge, and the
markers it left show why: the lanes stand off the M6 track pitch. The
floorplan now puts them on it, and that top was run again to global route
and into detailed routing.

Detailed routing with the lanes off the M6 pitch
------------------------------------------------

The route step was split into global route (``6_1_grt``), detailed route
(``6_2_route``) and a hold ECO (``6_route``), so that detailed routing can
start again from the saved global routes. The router writes its markers after
each iteration. From the global routes of record 08 (run 09), bounded to
eight iterations by ``ROUTE_END_ITER=8`` so that it ends in known time, it
gave:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers
     - at the lanes' M6 pins
   * - 0
     - 20,234
     - -
   * - 1
     - 4,972
     - 2,297
   * - 3
     - 2,400
     - 2,155
   * - 5
     - 2,113
     - 1,936
   * - 8 (last)
     - 2,042
     - 1,881 on M6 and V6, 149 on M7

The last report by type::

    Viol/Layer          M4     M5     M6     V6     M7
    CutSpcTbl            0      0      0    120      0
    Rect Only            0      0    772      0      0
    Short                2      3    628    230    122
    eolKeepOut           0      0    113      0     27

Every marker but 12 lies within half a micron of a lane's west or east edge,
at the 50 signal pins each lane has on M6 (ring in and out, scan in and
out). Those pins lie on the lane's own M6 tracks, at 0.016 um plus whole
pitches of 0.064 um from the lane's origin. The lanes stood at y = 2.160 um,
which is 33.75 pitches, so every pin sat 0.048 um off the top's M6 tracks.
The router then met each pin with a jog, which breaks the M6 rule that shapes
be rectangles, and its via or jog reached into the lane's M6 obstruction.
The other 12 markers are on M4 and M5.

The lanes now stand at y = 2.176 um (34 pitches), and their x positions are
checked against the M5 pitch. ``scripts/check_floorplan.tcl`` has a new check
that every macro signal pin lies on its layer's tracks across the layer: it
reports 400 of 3,496 pins off on the placement of record 08 and none on the
new one.

Finish and sign-off of the routed top
-------------------------------------

The routed database of run 10 was taken to the finish stage and GDS without
the hold ECO (its 2,042 markers would be routed again by it). From the
finish stage's own extraction:

.. list-table::
   :header-rows: 1

   * - top, final, flow's extraction
     - SS
     - TT
     - FF
   * - setup WNS
     - +11.4 ps
     - +151.5 ps
     - +202.3 ps
   * - hold WNS, failing endpoints
     - -41.6 ps, 45
     - -34.9 ps, 56
     - -33.5 ps, 152

The whole ``signoff`` run on this top (configuration of commit ``693a325``)
gave:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure and cause
   * - lock, size, design, placement, grid, parasitics, corners, bench,
       coverage, gatesim, constrained, sdc, macros
     - pass
     - bench 25 of 25 items, runs 155 s in all; gate-level simulation 24 of
       24 items
   * - structure
     - fail
     - ``reg_req_addr[1:0]`` unread; registers are words, now listed under
       ``[[allow]]`` and stated in the interface specification
   * - crossings
     - fail
     - 34 crossings from the top's chain ends into the lanes' scan inputs in
       func mode had no entry, and the shift-only entry for the lanes' pins
       matched nothing on the routed netlist
   * - equiv
     - fail
     - the 64 lane scan inputs differ from the synthesised netlist
   * - rtl
     - fail
     - 232 of 10,029 registers' next states differ from the RTL, and the 64
       lane scan inputs; cause not analysed
   * - electrical
     - fail
     - slew over 320 ps at 52 pins at SS, 74 at FF (worst 382 ps)
   * - clocks
     - fail
     - clock slew 90.7 ps at TT against 60 ps at 60 register clock pins
   * - exceptions
     - fail
     - the two func-mode exceptions on the lane scan hops match no path
   * - slack
     - fail
     - func hold -6.3 ps at FF (3 endpoints); shift setup -4.65 ns on the
       PHY inputs, shift hold -241 ps at the lanes' scan outputs
   * - routing
     - fail
     - 1,289 markers of the router's checker, at the lanes' M6 edge pins
   * - lvs
     - fail
     - 19 shorts, at the lanes' M6 edge pins
   * - drc
     - fail
     - 6 times M6.AUX.3 ("M6 may not bend") in 121 of 602 windows, at the
       lanes' M6 edge pins
   * - power, ir
     - fail
     - stopped: the specification's limits list ``fakeregfile_32x46`` under
       ``power.macro_mw``, and signoff wants it as a macro of the top's
       layout, where it sits only inside the lanes
   * - record
     - fail
     - no ``pcs_top`` row in ``runs/signoff.csv``
   * - mutants
     - open
     - 25 of 30 (bar 26), control 18 of 20

The run ended ``SIGNOFF FAIL pcs_top (not signed off): 15 passed``.

For structure and crossings, the configuration was mended after the whole
run and both checks pass with ``--only structure,crossings`` on the same GDS.
Every other failure stands in ``signoff/pending``.

The project's own scripts then ran on that run's netlists and parasitics
(``make own-checks``):

.. list-table::
   :header-rows: 1

   * - script
     - limit
     - figure
   * - ``flat_timing.tcl``, func, SS / TT / FF
     - no negative slack
     - setup +11.4 / +154.5 / +200.0 ps, hold -8.2 / -12.1 / -19.2 ps
       (3 / 7 / 254 endpoints)
   * - ``flat_timing.tcl``, shift, SS / TT / FF
     - no negative slack
     - setup +295.9 / +472.1 / +571.1 ps, hold on ``scan_clk``
       -57.9 / -54.2 / -58.0 ps (676 / 842 / 990 endpoints)
   * - ``clock_tree.tcl``, core_clk at SS
     - 595 ps, skew 100 ps
     - 591.8 ps, skew 214.1 ps (fail)
   * - ``clock_tree.tcl``, rx_clk of each lane at SS
     - 350 ps, skew 80 ps
     - 242.1 ps, skew 51.5 ps
   * - ``gray_buses.tcl``, 16 buses
     - spread 300 ps, delay under 970 ps
     - spread 56.2 to 57.9 ps, delay 137.8 to 165.4 ps
   * - ``slvt_share.tcl``, top with its lanes
     - 28%
     - 3.4%

Flat timing meets setup in shift, where ``signoff`` read -4.65 ns at the
lanes' PHY pins. The lanes' timing views are functional, so in shift the top
times their pins against the functional clocks, while inside the lane
``scan_en`` deselects those inputs. The shift hold misses in flat timing are
the top's own (up to -58 ps) and are what the hold ECO is for. In func mode
flat timing reads hold worse than ``signoff`` does with the lanes' views
(-19.2 against -6.3 ps at FF). The core_clk skew of 214 ps has a lane's lockup latch as its latest
sink; whether the script should count lockup latches has not been
settled.

The top with the lanes on the M6 pitch
--------------------------------------

With the lanes 0.016 um higher and nothing else changed (run 11 onward):

.. list-table::
   :header-rows: 1

   * - top
     - lanes at 2.160 um (runs 07 to 09)
     - lanes at 2.176 um (runs 11 to 13)
   * - core_clk setup, placed, SS
     - +19.6 ps
     - +19.5 ps
   * - after the tree, setup SS / FF
     - +5.2 / +228.3 ps
     - +6.7 / +233.5 ps
   * - after the tree, hold SS / FF
     - +8.5 / +7.4 ps
     - +14.8 / +1.3 ps
   * - hold buffers at the tree
     - 3,125
     - 2,459
   * - global route, after repair, setup SS / FF
     - +10.1 / +196.6 ps
     - +10.0 / +182.4 ps
   * - global route, after repair, hold SS / FF
     - -48.9 / -33.2 ps
     - -21.2 / -20.6 ps
   * - global route overflow
     - 0
     - 0

Hold ECO
--------

``flow/scripts/eco.tcl`` reads the routed database, takes its parasitics
from a separate extraction session, and inserts hold buffers where any corner
misses the level's margin (5 ps). Unchanged cells are locked while the new
ones are legalized, and the nets that the repair touched are routed again.
Extraction runs in its own session because it rewrites the wires and drops
the router's patches: with the extraction in the same session, a trial on the
routed lane gave 207,132 markers by 80% of the router's first iteration. On
the routed lane of record 06 with a trial margin of 10 ps, the stage inserted
20 hold buffers, routed clean in four iterations, and moved FF hold from
+7.9 to +9.9 ps with setup unchanged. It has not run on the top.

Open
----

- The top's detailed routing with the lanes on the M6 pitch, its hold ECO,
  GDS and whole ``signoff`` run.
