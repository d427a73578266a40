Lane placement and unconstrained scan enables
=============================================

The first ``make ci-flow`` on the committed constraints stopped at the end of
placement, because ``check_setup`` found 1,846 unconstrained endpoints: the
SE pin of every scan flop and the test pin of the idle clock gates.

Cause
-----

The flow runs one SDC in which ``scan_en`` and ``test_mode`` are left free,
so that placement and repair see functional and shift paths together. That
file bounded both ports with ``set_max_delay`` alone. A port with no input
delay starts no timed path in OpenSTA, so the scan enables ended unconstrained.
The same bound also made the top read 995 ps of negative slack through the
lanes' scan enable buffer trees.

Fix
---

In the flow SDC both ports now carry an input delay of 4.0 ns on
``scan_clk``, the budget of the other scan ports. The mode SDCs are
unchanged, since they hold both ports by case analysis.

.. list-table::
   :header-rows: 1

   * - lane, placed, SS, ideal clocks
     - before
     - after (commit 2c60f27)
   * - unconstrained endpoints
     - 1,846
     - 0
   * - core_clk setup WNS
     - +148.6 ps
     - +120.9 ps
   * - core_clk hold WNS
     - +41.2 ps
     - +40.8 ps
   * - scan_clk hold WNS
     - -9.9 ps (8 endpoints)
     - -9.4 ps (8 endpoints), left to hold repair after the tree
   * - utilization
     - 55.3%
     - 55.3%

The floorplan check (``scripts/check_floorplan.tcl``) passes: core 37.584 by
75.600 um (2.01:1), macros back to back with pins facing their logic, PHY pins
in PHY order, 8 chains of 230 or 231 flops each ended by a lockup latch.
