Top placement and the scan hops into the lanes
==============================================

The top was placed on the lane's placed abstract (LEF and one timing model
per corner). The die is 429.4 by 129.6 um: eight lanes of 40.2 by 77.8 um in
a row on the south edge with 10.8 um channels, and a band above them with
each port's two ``fakeregfile_128x64`` laid horizontally over its lanes. It
is smaller than the 580 by 175 um of the estimate because the lane is.

The first run missed setup on every ``rx_clk<k>`` by about 70 ps::

    rx_clk0      setup       -71.8       -267.5        4
    rx_clk1      setup       -66.3       -258.1        4

Cause
-----

All four endpoints of each clock were ``u_lane<k>/scan_in[0..3]``. The top's
chain segments end on ``core_clk`` registers, and the first scan flop of
four of the lane's chains is an ``rx_clk`` register, so the scan hop was
timed as a functional ``core_clk`` to ``rx_clk`` transfer with the two
clocks' edges about 160 ps apart. The hop carries nothing outside shift, where
it runs on ``scan_clk``.

Fix
---

The top SDC bounds the hops through the lanes' scan pins like every other
crossing outside shift: 970 ps from and to the functional clocks, with no
hold check on those clocks. ``scan_clk`` keeps its full checks, so shift hold
is still repaired after the tree.

.. list-table::
   :header-rows: 1

   * - pcs_top, placed, SS, ideal clocks
     - before
     - after
   * - core_clk setup WNS
     - +26.3 ps
     - +6.3 ps
   * - rx_clk<k> setup WNS
     - -74.0 ps (32 endpoints)
     - +1538.5 ps
   * - ring_clk setup WNS
     - +5458.4 ps
     - +5458.4 ps
   * - scan_clk hold WNS
     - -60.5 ps (1,024 endpoints)
     - -60.5 ps, left to hold repair after the tree
   * - cells, utilization
     - 44,334, 66.5%
     - 44,281, 66.5%

Every clock now meets setup at placement. The ``core_clk`` margin of 6.3 ps
is thin, on the staging buffer's write address. Global placement also
reported a divergence and reverted to its best iteration, which should be
looked at before the clock tree.
