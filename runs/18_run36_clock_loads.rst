Run 36: no clock buffer without loads after the top's ECO
=========================================================

The final top of runs 34 and 35 (runs/16, runs/17) held clock buffers that
drive nothing. This record gives how they arose, the changes to the top's
ECO that followed (commits ``2803e27``, ``3f27cbe`` and ``16e00c9``), the
check the ECO now ends with and its failure on run 35's database, and run
36, one ``make signoff`` from a clean clone that made the top's ECO again
on run 35's routed database and signed off both levels.

How the buffers arose
---------------------

The ECO's outlier rounds (``flow/scripts/eco_top.tcl``) take the leaf group
of the top's latest register (the loads of its leaf's parent net within
20 um of the leaf) off that parent net and give it a repeater from the
parent net or a net above it. When the group is every load of the parent
net, the buffer that drives the parent net keeps its input and loses all
its loads, and no step removed it. Run 35's ECO log and its final database
show two such buffers:

.. list-table::
   :header-rows: 1

   * - kept change, in order
     - change
     - buffer left without loads
   * - 3rd of 10
     - ``BUFx12f`` ``outlier_buf_29`` from ``clknet_3_4_0_u_port3.gated_clk``
       for leaves 304 and 305 (port 3's merge counter)
     -
   * - 5th of 10
     - ``BUFx8`` from ``clknet_1_1_0_u_port3.gated_clk`` for the same two
       leaves, the loads of ``outlier_buf_29_net``
     - ``outlier_buf_29`` (placed by the ECO)
   * - 10th of 10
     - ``BUFx8`` from ``outlier_buf_19_net`` for leaf 309 of port 2, the one
       load of ``early_padbuf_44_net``
     - ``early_padbuf_44`` (a ``BUFx6f`` pad placed by the tree step, on
       ``clknet_5_19__leaf_u_port2.gated_clk``)

Changes
-------

- ``2803e27``: a trial now cuts the input of every buffer or inverter that
  the change leaves without loads, and of its driver in turn while that is
  left without loads, so that the candidate is scored on the tree without
  them; the cut inputs are given back when the trial is undone, and a kept
  change removes those cells with their output nets. The ECO ends with the
  check of ``flow/scripts/clock_loads.tcl``: every buffer, inverter or
  clock gate with an input on a clock net (typed ``CLOCK``, or below one
  through such cells) must have a load on an output; the tree's dummy loads
  (``clkload*`` cells with their outputs open) are counted apart. If it
  lists a cell, the ECO stops with an error after saving its database, as
  it stops on router markers. The file is in the ECO stage's hash inputs.
- ``3f27cbe`` and ``16e00c9``: the trim that follows the outlier rounds
  chose the pad ahead of the top's controller first and then the sizes of
  the pads there, each judged by moving the top's range, read once, by the
  arrival change at the controller's clock input. It now tries every pad
  option (none or one of nine masters) with every size of the tree step's
  pad ahead of the controller, reading the top's 64 latest and 64 earliest
  registers again after each change, and keeps the best pair if it gains
  0.5 ps or more. The retired procedure is in
  ``flow/retired/trim_pads_one_after_the_other.tcl`` and runs at
  ``2df271c``. Why it changed is under Run 36 below.

The check fails on the flow of ``503b9a3``
------------------------------------------

``runs/probes/clock_loads_on_db.tcl`` runs the check on one database. On
run 35's databases, made by the flow of ``2df271c``, whose ``eco_top.tcl``
is that of ``503b9a3`` (``runs/excerpts/run35_clock_loads_check.txt``):

- the top after its ECO (``6_route.odb``): ``early_padbuf_44`` and
  ``outlier_buf_29`` drive nothing, exit status 1;
- the top's routed database before the ECO (``6_2_route.odb``): none,
  1,048 dummy loads, exit status 0;
- the final lane: none, 176 dummy loads, exit status 0.

Run 36
------

One ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``16e00c9``
with an empty ``HOME``. Its ``build/`` links to a cache folder that held
copies of run 35's ``build/pcs_lane`` and ``build/pcs_top`` (run 35 built
them from an empty folder at ``2df271c``). Synthesis of both levels ran
again, as its targets go by date, and gave the same netlists; every later
stage went by the content of its inputs and was up to date up to the
top's routed database. The top's ECO, its GDS, both levels' ``signoff``
runs, the own scripts, ``make scan-final``, ``make xcheck`` and ``make
handoff`` ran. The RTL is that of ``cc0710c`` (top) and ``318d20a``
(lane).

Two earlier passes in the same clone and folder were stopped during the
top's ECO, once its trim had been read, and the flow changed:

- at ``2803e27`` (10:56 to 11:15): the outlier rounds removed both buffers;
  the trim, by its reading at the controller's pin, took ``lane_padbuf_83``
  from BUFx6f to BUFx2 at 100.1 ps, and its own full reading after it gave
  103.0 ps (lane 2, top against lane, no credit), where run 35's had given
  99.7 ps. A weaker pad slows the transition into the controller and the
  port gates, and the registers behind them move more than the
  controller's pin (``3f27cbe``);
- at ``3f27cbe`` (11:15 to 11:43): with every size read in full (about
  40 s a reading), the trim took a BUFx12f pad ahead of the controller
  (105.2 ps against 106.2 ps without) before it sized ``lane_padbuf_83``
  (BUFx12f, 104.1 ps): chosen one after the other, the better pair of no
  pad and a BUFx5 was out of reach (``16e00c9``).

The run itself started at 11:44 at ``16e00c9`` in the same clone, after
``git pull``, with nothing else changed in it. From the stage files: the
top's ECO from 11:44 to 13:20 (no marker), GDS at 13:26, the lane's
``signoff`` to 13:30, the top's ``signoff`` to 14:38, beside the top's
release run; own scripts to 15:07, then ``make scan-final``, ``make
xcheck`` and ``make handoff``; ``make signoff`` ended at 15:25 with exit
status 0. The release runs (``signoff run --release``, each with its own
``--out``) ran from a second clone of ``16e00c9`` whose ``build/`` links to
this run's: the top's from 13:29 to 14:36, PASS with 30 checks, then the
lane's from 14:36 to 14:40, PASS with 29 checks (a lane release run made
at ``2803e27`` during the first pass, 10:59 to 11:04, had also passed with
29). A clean-clone CI of
``16e00c9`` ran beside the top's ``signoff`` from 13:30 and was stopped
after its first six steps (all passed), since three runs of the mutant
benches at once overloaded the machine.

ECO
~~~

The outlier rounds made the same ten changes as run 35's and removed the
two buffers as the changes that emptied them were kept: ``outlier_buf_29``
with the 5th, ``early_padbuf_44`` with the 10th. Run 35's 10th change had
read a top spread of 104.1 ps; with ``early_padbuf_44`` cut the same change
read 102.7 ps. The trim read the pairs on the top's 128 outermost
registers: no pad with ``lane_padbuf_83`` as BUFx5 gave 99.3 ps, every pad
option 104.1 ps or more. It kept no pad and a BUFx5, the choice of run 35,
and its full reading after it gave 99.7 ps (lane 6, lane against top, no
credit; lane 2 top against lane 98.0 ps, where run 35 read 99.4 ps). The
search read 99.3 ps and the state after it 99.7 ps: the pad taken out again
leaves the controller's net without its extracted network, as the routing
that follows replaces it. The hold repair inserted 981 hold buffers, as run 35's did, and the routing
from the guides ended with no marker. The ECO's closing check read no clock
cell without loads and 1,048 dummy loads of the tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 35
     - run 36
   * - lane ``signoff``, release run
     - PASS (28), PASS (29)
     - PASS (28), PASS (29)
   * - top ``signoff``, release run
     - PASS (29), PASS (30)
     - PASS (29), PASS (30)
   * - clock cells without loads, top after the ECO
     - 2 (``early_padbuf_44``, ``outlier_buf_29``)
     - 0
   * - ``core_clk`` skew across the hierarchy, SS, OCV and CRPR (limit 100 ps)
     - 98.2 ps
     - 95.0 ps
   * - ``core_clk`` insertion with OCV; nominal insertion and skew
     - 419.5 ps; 399.5 and 70.6 ps
     - 417.7 ps; 397.8 and 68.2 ps
   * - top func setup SS (``signoff`` and flat timing)
     - +10.9 ps (register-file pin, estimate)
     - +6.1 ps (``u_port0.u_input0.overflow_valid_q`` to
       ``u_port0.u_pool.map_n_q[34]``)
   * - top hold FF, func and shift (``signoff``)
     - +9.1 ps
     - +9.0 ps
   * - flat timing, func hold SS / TT / FF
     - +20.1 / +14.8 / +7.7 ps
     - +21.2 / +15.3 / +6.5 ps
   * - flat timing, shift hold SS / TT / FF
     - +22.9 / +16.6 / +9.1 ps
     - +24.3 / +16.6 / +9.0 ps
   * - top power at SS, estimate; IR drop, estimate
     - 155.46 mW; 1.83%
     - 155.45 mW; 1.83%
   * - top cell area; hold buffers of the ECO
     - 9,450.3 um2; 981
     - 9,448.6 um2; 981
   * - mean ``core_clk`` arrival at the top's registers SS / TT / FF
     - 356.2 / 262.6 / 210.2 ps
     - 356.4 / 262.8 / 210.4 ps

The excerpts are ``runs/excerpts/run36_*``. ``make signoff`` rewrote
``runs/signoff.csv`` with the top's new figures; the lane's are unchanged.

Every own script passed (``runs/excerpts/run36_pcs_top_own.txt``): Gray
buses (spread up to 53.6 ps, delay up to 149.7 ps), clock tree (above; rx
clocks 242.1 ps insertion and 60.0 ps skew), SLVT share (3.3% with the
lanes), the lane's utilization (54.4% placed, 59.4% final), flat timing in
both modes at every corner (setup func SS +6.1 ps, func FF hold +6.5 ps),
idle power on its first pass (whole block 10.4%, 5.559 of 53.501 mW; lane
14.3%, 0.467 of 3.266 mW; estimates) and the scan hops (8 lane hops, 64
top hops). ``make scan-final`` shifted every chain of
the final netlists (the top's 8 chains of 3,386 to 3,395 flops through all
lanes, 8 or 9 lockup latches), ``make xcheck`` passed and ``make handoff``
wrote the views of both levels.

Cells that serve no load
------------------------

``runs/probes/dead_cells.tcl`` lists the standard cells whose outputs reach
no load, directly or through other such cells (dummy loads of the tree not
counted). On run 36's final databases
(``runs/excerpts/run36_cell_loads.txt``):

- in the lane, 16 cells: 8 BUFx2 and the 8 TIELOx1 that drive them.
  Synthesis drives the eight ``scan_out`` ports from tie-low cells through a
  BUFx2 (``1_synth.v``: ``_15314_`` drives ``scan_out[0]``); the scan
  stitching then drives ``scan_out`` from the chains, and each buffer keeps
  its input and loses its output;
- at the top, 51 cells: the same 8 BUFx2 and 8 TIELOx1, and 35 repeaters
  (24 BUFx12f and 11 BUFx16f, named ``wire*``) in chains that end on a net
  without loads, such as ``input6570``, ``wire253``, ``wire252``,
  ``wire251``, ``wire250``, whose output ``net250`` has no load already in
  the placed netlist (``4_place.v``).

These are signal cells, outside the check that ends the ECO; they are
listed as open. The probe counts 1,082 dummy loads at the top and 185 in
the lane where the check counts 1,048 and 176: the difference is the
dummy loads of the kit's clock inverters (CKINVDC*), whose masters the
check does not know.

What this leaves open
---------------------

- The core clock's skew meets its limit by 5.0 ps. The outlier rounds still
  judge their candidates on a tree that drifts from the routed one (a
  candidate tried and taken back leaves its nets estimated), and the trim's
  search read 99.3 ps where the state it left read 99.7 ps.
- Setup at SS is +6.1 ps on a register path in port 0, where run 35 read
  +10.9 ps; the outlier step's setup floor is read on its estimated tree.
  Where the 4.8 ps went was not traced.
- The check that ends the ECO knows its cells by master name (BUF*, INV*,
  ICG*), so not the kit's CKINVDC* clock inverters, which appear only as
  dummy loads here; the lane's ECO does not run the check.
- 16 signal cells in each lane and 51 at the top serve no load (above).
- Run 36 made the top's ECO and everything after it on run 35's stage
  outputs, not from an empty folder; its two earlier passes were stopped
  during the ECO. The release runs ran beside ``make signoff`` from a
  second clone.
