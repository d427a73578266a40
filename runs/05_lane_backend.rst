Lane clock tree, routing and sign-off
=====================================

The lane was taken from placement to GDS in eight runs of the back end, and
then through a whole ``signoff`` run.

Clock tree
----------

The stock tree gave 409 ps of ``rx_clk`` insertion (plan 250, limit 350 with
OCV) and 309 ps of ``core_clk`` insertion. Three causes were read from the
tree report:

- the global placer had left the rx clock controller 51 um from its pin, in
  the middle of the lane;
- the tree builder put two buffers in front of every lone clock gate, and
  delayed every other branch to match them;
- the stock tree drove long wires on the slow RVT OR gate of each controller.

The clock step now moves each controller and idle gate next to its pin in
LVT, removes the ten extra buffers and shortens the matching delay chains.
Insertion fell to 222 ps (rx) and 212 ps (core) before routing. A hold margin
of 20 ps cost 1,996 hold buffers and hit the buffer limit at global route
(RSZ-0060), so the margin is 10 ps. Holding clock nets to M4 to M6 took 40 ps
of wire delay back out after global route.

Sign-off
--------

The first sign-off run failed ``electrical`` (27 ports meeting logic with no
buffer) and shift hold at FF by 0.1 ps at ``ring_out_data[10]``. Buffering
every port at the start of the clock step cleared both. The whole run on the
final lane then gave::

    FAIL  ir   ... 1.34 % on VDD, 1.23 % on VSS (limit 0.8 %)
    FAIL  record   runs/signoff.csv has no row for pcs_lane
    26 checks passed

.. list-table::
   :header-rows: 1

   * - lane, final, extracted
     - SS
     - TT
     - FF
   * - setup WNS
     - +109.7 ps
     - +379.7 ps
     - +402.7 ps
   * - hold WNS
     - +23.4 ps
     - +14.0 ps
     - +6.3 ps
   * - rx_clk insertion, nominal
     - 202.7 ps
     -
     -
   * - core_clk insertion and spread, nominal
     - 195.4 ps, 19.0 ps
     -
     -

Global route had no overflow, the router left 0 violations, there were no
antenna violations, and the utilization is 60.3% (10,725 cells). DRC judged
no marker beyond the stock blocks' kinds, and LVS passed.

Open
----

- IR drop: the worst point is on ``u_buffer_low``, whose M4 rails reach the
  grid only through the M5 straps. More M5 straps over the register files, or
  a joint to M6, is the next change to ``pdn.tcl``.
- Hold at FF keeps only 6.3 ps in functional mode and 1.2 ps in shift, on the
  core clock controller's ``scan_en`` synchronizer, while flat timing across
  the hierarchy was 4 to 6 ps worse inside a block in earlier designs.

A second whole run with ``--record`` wrote the lane's figures to
``runs/signoff.csv`` (setup slack 109.7 ps, hold slack 1.2 ps in shift at FF,
power 8.46 mW), and then failed only ``ir``.
