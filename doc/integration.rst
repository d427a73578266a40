Integration notes
=================

These notes are for the chip team that places ``pcs_top``. Ports and
registers are in the interface specification, and the design in the
Silkmoth-PCS specification.

Clocks and resets
-----------------

- ``rx_clk0`` to ``rx_clk7`` come from the PHY CDRs and must keep running
  through loss of signal and reset, because the lane's resets act
  synchronously behind its idle gates.
- ``core_clk`` enters at the north centre and ``ring_clk`` at the west edge.
  Both drive the lanes directly, ahead of the top's own clock controllers.
- ``scan_clk`` must be held low, or running, in functional mode. If it is
  held high from power-up, the scan gate of each clock controller never opens
  its latch and the controller output is unknown in four-state simulation.
- ``scan_en`` and ``test_mode`` are 0 in functional mode. ``scan_en`` changes
  only while ``scan_clk`` is low.
- Every reset is active low and asynchronous. Each domain releases its own
  reset through a two-stage synchronizer, so a reset must be held for at
  least three cycles of its clock. ``rx_rst<k>_n`` should be held for at least
  six ``rx_clk<k>`` cycles, so that the bit window fills with zeros.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget, functional mode
   * - ``phy<k>_data``, ``phy<k>_los``
     - input 0.20 ns min, 1.40 ns max, at the pin on ``rx_clk<k>``
   * - ``sw<p>_*`` outputs
     - output delay 485 ps on ``core_clk``
   * - ``sw<p>_ready``
     - input delay 440 ps on ``core_clk``
   * - ``reg_*``
     - 4.0 ns in and out on ``ring_clk``
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 4.0 ns on ``scan_clk`` in shift

The constraints are in ``flow/constraints``: ``pcs_top_func.sdc`` and
``pcs_top_shift.sdc`` for sign-off, and ``pcs_top.sdc`` for the flow, in
which ``scan_en`` and ``test_mode`` are left free.

Power
-----

VDD and VSS arrive from bumps above the block on M9, each on a 50 um pitch,
staggered. M8 and M9 carry power only. The static IR-drop budget is 2.2% at
the top and 0.8% inside a lane, 3.0% in total per rail.

Hand-off views
--------------

The lane's views (LEF, Liberty per corner, netlist, GDS) are built by
``make`` under ``build/pcs_lane``. The top's views are not built yet; see
the README for the state of the back end.
