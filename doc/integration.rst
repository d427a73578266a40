Integration notes
=================

``pcs_top`` is delivered as one hard block in ASAP7, 429.408 by 133.920 um
(run 11), with the eight ``pcs_lane`` macros, 40.176 by 77.760 um each, placed
inside it. These notes give what the chip team needs to place and time it.
Ports and registers are in the interface specification, and the design, its
floorplan and its clock structure in the Silkmoth-PCS specification. Figures
name the run that made them (``runs/README.rst``).

The figures rest on run 36, one ``make signoff`` from a clean clone of
commit ``16e00c9`` with the lane RTL of commit ``318d20a`` and the top's RTL
of ``cc0710c`` (runs/18): ``signoff`` passes at both levels, the top meets
setup and hold in flat timing across both netlists too, and the core
clock's skew across the hierarchy meets its limit, 95.0 ps against
100 ps. No clock cell of the final databases drives nothing. The block is
signed off on run 36 by the requirements' criterion. What this leaves open
is listed at the end.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - item
     - ``pcs_top``
     - ``pcs_lane``
   * - die
     - 429.408 x 133.920 um
     - 40.176 x 77.760 um
   * - core
     - 1.296, 2.160 to 428.112, 131.760 um
     - 1.296, 1.080 to 38.880, 76.680 um
   * - signal routing
     - M2 to M7, over the lanes M7 only
     - M2 to M6
   * - supply
     - M1, M2 and M5 to M9, pins on M9
     - M1, M2, M5 and M6, pins on M6
   * - pins
     - M5 on the north and south edges, M6 on the west and east edges
     - as the top

Coordinates below are in um from the south-west corner of the top's die. The
lanes sit in a row on the south edge, ``u_lane0`` at the west, at
x = 15.984 + 50.976k and y = 2.176. The channels between them are 10.8 um.
The block uses every layer up to M9, M8 and M9 for its grid, so the chip
routes no signal over it.

Clocks
------

The four functional clocks are asynchronous to each other. Every crossing is
synchronized inside the block and bounded to 970 ps without a hold check, so
the block needs no phase or frequency relation between them.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - source
     - setup uncertainty
   * - ``rx_clk<k>``
     - south, x = 35.196 + 50.976k, M5
     - 322.27 MHz, timed at 3,102.7 ps (+100 ppm)
     - CDR of PHY k
     - 93.1 ps
   * - ``core_clk``
     - north, x = 214.716, M5
     - 1.03125 GHz, 969.7 ps
     - controller PLL
     - 29.1 ps
   * - ``ring_clk``
     - west, y = 80.912, M6
     - 100 MHz, 10 ns
     - any, asynchronous
     - 300 ps
   * - ``scan_clk``
     - west, y = 82.064, M6
     - 100 MHz, shift only
     - tester
     - 300 ps

Hold uncertainty is 8 ps on every clock.

- ``rx_clk<k>`` runs as a wire from its pin to lane k (18.1 ps at SS, run 10).
  The lane's clock controller, idle gate and tree follow inside the lane.
- ``core_clk`` feeds the eight lanes' ``core_clk`` pins and the top's clock
  controller from the same pin. The tree balances the lanes against the top's
  registers.
- ``ring_clk`` feeds the lanes and the top's controller in the same way. Its
  branches are never gated.
- ``scan_clk`` enters the scan gate of all 26 clock controllers (three per
  lane, two in the top).

The rx clocks must keep running through loss of signal and while their reset
is asserted, and ``core_clk`` and ``ring_clk`` while theirs are. Every flop
but the reset synchronizers resets synchronously, and the idle gates are held
open during a reset so that it can act. The block gates its own branches (see
Idle), so the chip need not stop a clock to save power.

An rx clock may stop at other times, for example when a CDR loses lock
without asserting ``phy_los``. The lane then holds its state until the clock
returns, and its core side stays awake and waits for it. Register accesses to
that rx domain time out after 64 ring cycles, a limit that a running clock
never reaches, and every access to that lane is then answered with an error
until the clock returns or ``rx_rst<k>_n`` is asserted (interface
specification, Where requests meet).

``scan_clk`` must be held low, or running, in functional mode. If it is held
high from power-up, the scan gate of each clock controller never opens its
latch and the controller output is unknown in four-state simulation.
``scan_en`` and ``test_mode`` are 0 in functional mode. ``scan_en`` changes
only while ``scan_clk`` is low.

Insertion and skew at SS, flat across both levels on run 36
(``scripts/clock_tree.tcl``):

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, without and with 5% OCV
     - skew, without and with 5% OCV, with CRPR
     - limit with OCV
   * - ``core_clk``
     - 397.8 and 417.7 ps
     - 68.2 and 95.0 ps
     - 595 ps, skew 100 ps
   * - ``rx_clk<k>``, each lane
     - 230.6 and 242.1 ps
     - 41.0 and 60.0 ps
     - 350 ps, skew 80 ps

The skew without derate still takes the early side at the low end of the
Liberty pin capacitance ranges. The lanes' and the top's registers share
only one buffer at the clock pin, so derate and that range count almost in
full on both paths. The core clock meets its skew limit by 5.0 ps, so a
change to either level's tree needs the skew read again.

Resets
------

Every reset is active low and asserted asynchronously. Each domain releases
its own reset through a two-stage synchronizer clocked after its clock
controller, in every lane and in the top.

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - domain
     - hold asserted for at least
   * - ``rx_rst<k>_n``
     - south, x = 50.748 + 50.976k, M5
     - rx side of lane k
     - six ``rx_clk<k>`` cycles, so that the bit window fills with zeros
   * - ``core_rst_n``
     - north, x = 215.196, M5
     - core side of every lane and the top's ports and registers
     - three ``core_clk`` cycles
   * - ``ring_rst_n``
     - west, y = 81.488, M6
     - ring master and every ring node
     - three ``ring_clk`` cycles

The flops have no power-on reset, so at power-up every reset must be asserted,
with its clock running, for the time in the table. No release order is
needed. Each reset may be asserted and released alone, in mid-traffic and in
any order, and the specification gives what each does alone. The first host
request after ``ring_rst_n`` is taken once ``reg_req_ready`` rises, within
three ``ring_clk`` cycles of the release. An access to a domain that has just
left reset always gets a response, which may be an error until the ring node
has seen the release.

The reset pins are bounded to 970 ps from the pin to the synchronizers, with
no hold check, so they can come from any clock or none.

Pin map
-------

Pins stand on the M5 tracks (0.048 um pitch, offset 0.012 um) of the north and
south edges and on the M6 tracks (0.064 um pitch, offset 0.016 um) of the west
and east edges. North and south pins are 0.024 by 0.240 um, west and east pins
0.240 by 0.032 um.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - pitch
     - place
   * - south, M5
     - per lane k, west to east: ``phy<k>_data[0..15]``, ``rx_clk<k>``,
       ``phy<k>_data[16..31]``, ``phy<k>_los``, ``rx_rst<k>_n``
     - 0.864 um
     - from x = 21.372 + 50.976k, each under the lane pin that it drives
   * - north, M5
     - per port p, west to east: ``sw<p>_valid``, ``sw<p>_data[0..127]``,
       ``sw<p>_sop``, ``sw<p>_eop``, ``sw<p>_dwords[0..1]``, ``sw<p>_ready``
     - 0.672 um
     - port 0 from x = 16.860 to 106.236, and each port 101.952 um east of the
       one before
   * - north, M5
     - ``core_clk``, ``core_rst_n``
     - 0.480 um
     - x = 214.716 and 215.196
   * - west, M6
     - ``ring_clk``, ``ring_rst_n``, ``scan_clk``, ``scan_en``,
       ``test_mode``, ``reg_req_valid``, ``reg_req_ready``,
       ``reg_req_write``, ``reg_req_addr[0..15]``, ``reg_req_wdata[0..31]``,
       ``reg_rsp_valid``, ``reg_rsp_rdata[0..31]``, ``reg_rsp_error``, south
       to north
     - 0.576 um
     - y = 80.912 to 132.176, above the lanes
   * - west, M6
     - ``scan_in[0..7]``, south to north
     - 9.4 to 9.5 um
     - y = 7.952, 17.424, 26.896, 36.304, 45.776, 55.248, 64.656, 74.128
   * - east, M6
     - ``scan_out[0..7]``
     -
     - at the heights of ``scan_in``

The lanes' own pins, which the chip does not reach, are listed in the
specification.

Port budgets
------------

A budget is the part of the clock period left to the outside. The PHY inputs
count from the edge of ``rx_clk<k>`` at its pin. The switch and host ports
count from the mean arrival of their clock at the top's own registers, which
the chip must take into account when it times them against the switch or the
host.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget
     - counted from
   * - ``phy<k>_data``, ``phy<k>_los``
     - func
     - input 0.20 ns min, 1.40 ns max
     - ``rx_clk<k>`` at its pin
   * - ``sw<p>_valid``, ``sw<p>_data``, ``sw<p>_sop``, ``sw<p>_eop``,
       ``sw<p>_dwords``
     - func
     - output 485 ps max, 0 min
     - mean ``core_clk`` arrival at the top's registers
   * - ``sw<p>_ready``
     - func
     - input 440 ps max, 0 min
     - mean ``core_clk`` arrival at the top's registers
   * - ``reg_req_valid``, ``reg_req_write``, ``reg_req_addr``,
       ``reg_req_wdata``
     - func
     - input 4.0 ns max, 0 min
     - mean ``ring_clk`` arrival at the top's registers
   * - ``reg_req_ready``, ``reg_rsp_*``
     - func
     - output 4.0 ns max, 0 min
     - mean ``ring_clk`` arrival at the top's registers
   * - every data port, ``scan_in`` and ``scan_out`` included
     - shift
     - input and output 4.0 ns max, 0 min
     - mean ``scan_clk`` arrival at the scan registers
   * - ``scan_in``, ``scan_out``
     - func
     - 970 ps, no hold check
     - none, they carry nothing
   * - ``rx_rst<k>_n``, ``core_rst_n``, ``ring_rst_n``
     - both
     - 970 ps to the synchronizer, no hold check
     - none

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with
4 fF. ``scan_en`` and ``test_mode`` are constant in each mode (0 in func, 1 in
shift) and are not timed.

The mean arrivals at the top's registers on run 36 (flow's extraction,
``7_finish_clocks.rpt``) are below. The hand-off SDC gives each port budget
against the clock pin of the register whose arrival is nearest that mean
(``-reference_pin``), so it follows the mean of the database it is written
from.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 356.4 ps
     - 262.8 ps
     - 210.4 ps
   * - ``ring_clk``
     - 479.8 ps
     - 359.4 ps
     - 293.7 ps

The constraints are in ``flow/constraints``: ``pcs_top_func.sdc`` and
``pcs_top_shift.sdc`` for sign-off, and ``pcs_top.sdc`` for the flow, in
which ``scan_en`` and ``test_mode`` are left free. The lane has the same three
files.

The scan hops between the top and the lanes carry no data in func, since
every scan flop takes ``scan_en`` on SE. The kit's scan flops still time SI
with ``scan_en`` at 0, so the top's func and flow constraints bound the hops
on the functional clocks like a crossing (``set_max_delay
-ignore_clock_latency`` of 970 ps) and cut their hold, into the lanes'
``scan_in`` pins and into the SI pins behind the lanes' ``scan_out`` pins.
``scripts/scan_hops.tcl`` (``make own-hops``) checks on the final databases
that a lane's scan pins reach nothing else. A chip-level timing run must keep
these two exceptions with the lane views.

Scan
----

The 8 chains run from ``scan_in`` to ``scan_out`` on ``scan_clk``. In
capture, each clock controller, in the top and in every lane, passes two
pulses of its functional clock on the third and fourth edges after it sees
``scan_en`` fall. ``scan_en`` must stay low for at least 45 ns per capture
(four and a half ``ring_clk`` periods).

The lanes' controllers see ``core_clk`` 285 ps after the top's controller
in the plan (130 to 218 ps by lane in run 10, at SS), and ``ring_clk`` after a trunk that has no
budget. When ``scan_en`` falls within that delay after an edge at the top's
controller, every lane pulses one cycle before the top. On ``core_clk`` this
is 29.4% of captures at a random phase in the plan (at most 22.5% in run 10). Patterns must be
generated with these pins unknown (X) in every capture:

.. list-table::
   :header-rows: 1

   * - clock
     - unknown in capture
   * - ``core_clk``
     - every lane's ``out_*`` and ``stat_*`` pins, at the top
   * - ``ring_clk``
     - ``u_lane7`` ring outputs at the top's ring node, the master's ring
       outputs at ``u_lane0``, and each lane's ring outputs at the next lane

The masks can be dropped only if the tester drives the clock and lets
``scan_en`` fall, as it arrives at each controller, between the largest lane
trunk (285 ps planned, 218 ps in run 10) and 969.7 ps after the ``core_clk``
edge at the top's controller,
or between the ring trunk and 10 ns after the ``ring_clk`` edge, clear of the
synchronizer's setup and hold. ``scan_en`` is not balanced
between the controllers, so its arrival at each one must be read from the
routed top's timing. The derivation is under Capture across the levels in the
specification.

Power grid
----------

VDD and VSS arrive from bumps above the block on M9, each on a 50 um pitch,
staggered, so the bumps of both nets lie on a 25 um grid from the die's
corner. M9 and M8 carry power only: pairs of 2.0 um straps, 1.0 um apart,
every 6.25 um, placed so that a pair straddles every bump row and column.
M7 pairs of 0.544 um straps repeat five times on each lane pitch (about
10.2 um) and land on the lanes' M6 supply pins; one VDD strap runs over the
middle of each west staging buffer, and each buffer has two more pairs. M5 and
M6 straps repeat every 5.4 um in both levels, with M5 every 1.35 um and, at
the top, M6 every 2.7 um over the register files, and M1 and M2 carry the
cell rails. In the channels, an M6 strap that meets a lane edge on a lane
pin's track ends 1.08 um from the lane, so that the pin can be reached. The
specification lists the grid by layer.

.. list-table::
   :header-rows: 1

   * - static IR drop at SS, 0.63 V
     - budget
     - measured, estimates
   * - inside a lane
     - 0.8%, 5.0 mV
     - 0.42%, 2.62 mV (runs 19 and 26)
   * - top, to the lanes' M6 pins
     - 2.2%, 13.9 mV
     - 1.82% VDD, 1.83% VSS, 11.5 mV (run 28)
   * - in all, per rail
     - 3.0%, 18.9 mV
     - 2.25%, 14.1 mV

The drops add, because each lane is fed at its M6 straps from the top's grid.
The requirements take the register files at 1 mW (32x46) and 2 mW (128x64);
``signoff`` adds these figures to the kit's Liberty power of the files, which
makes each 128x64 file about 7.7 mW at the workload, and the grid is designed
to that. The lane draws 8.38 mW at SS in the workload run and the whole block
155.2 mW (run 28). These figures and
the drops rest on the register files' typical-only power model. The top's
sign-off feeds its grid at the bumps, 27 VDD and 16 VSS points on the M9
straps (``signoff/pcs_top.sources.toml``, written by ``make bump-sources``).

Idle
----

A lane idles by itself when its PHY asserts ``phy<k>_los``. It writes a
link-down entry if it was locked, gates its rx tree, aborts the packet in
progress, drains its elastic buffer and then gates its core tree. A port gates
its branch in the top once both of its lanes are idle and it holds no word or
record. The ring, the configuration and the register endpoints stay on ungated
branches, so every register can be read in any state. No software or pin
action is needed.

Loss of signal, the gate enables and ``stat_idle`` are sampled on ungated
root branches, so a branch wakes by itself on any of these:

- the fall of ``phy<k>_los``, which wakes the lane's rx and core trees and
  then the port,
- a link-down entry that reaches the core side after its tree stopped,
- a write that clears a counter, which opens the gate for one cycle,
- a reset of the lane's rx or core side, which holds the lane's gates open for
  16 cycles after its release, and a core reset also until the buffer flush
  that it starts is done (``core_rst_n`` also holds the port's gate open for
  16 cycles after its release),
- a lane of the port that leaves idle, for the port's branch.

Idle standard-cell power of a lane is 14.3% of full load (0.465 of 3.251 mW,
run 28), and that of the whole block, the top with its eight lanes and loss
of signal on every lane, 10.4% (5.504 of 53.082 mW, run 28), against 15%.
The register files add 0.258 mW a lane idle. All are estimates.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final databases.
The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). The register files have a single typical view (0.70 V, 25 C),
used at every corner with a 10% derate.

.. list-table::
   :header-rows: 1

   * - view
     - modes and corners
     - made by
   * - GDS
     - one
     - KLayout streams the final DEF with the kit's cell GDS, and at the top
       the lane's GDS
   * - LEF
     - one
     - an abstract of the routed database, with the occupied layers blocked
       over the whole outline
   * - Liberty
     - func and shift, each at SS, TT and FF
     - a timing model of the routed database with its extracted parasitics,
       one corner and mode a session, without the SDC's input driver
   * - Verilog netlist
     - one
     - the final database, with fill, tap and end cap cells removed
   * - SPEF
     - SS, TT and FF
     - extraction of the final database
   * - SDC
     - func and shift
     - the mode files in ``flow/constraints`` read on the final database and
       written out again, with the port budgets resolved to numbers

Points to note:

- Every figure and view that includes a register file's timing or power rests
  on its typical-only model and is an estimate. The register files are the
  kit's placeholder macros, with a LEF, a typical Liberty and a behavioural
  model (``rtl/macros``) but no layout, so the GDS holds them as empty cells.
- The kit has one set of extraction rules, so the three SPEF files carry the
  same parasitics. Only the cells change between corners.
- The functional Liberty of the lane is written with the flow's constraints,
  in which ``scan_en`` and ``test_mode`` are free, and the shift Liberty with
  the shift constraints.
- The SDC is in ps and fF. The project's mode files source the sign-off
  installation's ``sdc.tcl`` for the mean clock arrival of the port budgets,
  so the hand-off SDC is the one the timer wrote after reading them on the
  final database, with those budgets as numbers.
- ``make signoff`` builds these views as its last step. In run 36 it wrote
  all 14 views of each level into ``build/handoff`` from the signed-off
  databases, and the Liberty views carry the estimate note. Their margins
  are listed below.

Not checked
-----------

- Margins are thin on run 36: setup +6.1 ps at SS (from
  ``u_port0.u_input0.overflow_valid_q`` to ``u_port0.u_pool.map_n_q[34]``),
  hold +9.0 ps at FF, flat func hold +6.5 ps at FF across both netlists, and
  the core clock's skew 5.0 ps under its limit.
- The lanes' timing views give the lanes' outputs about 12 ps later than
  flat timing at FF and 22 ps later at SS (run 30, paths from the lanes into
  the top's input registers), although the views' arcs carry no derate
  (runs/13), and the flow's and ``signoff``'s extractions give the same
  arrivals at a lane output (runs/14). Hold at the top read on the views is
  therefore optimistic by that much on paths launched in a lane; the top's
  hold repair reads the lanes early to cover it, and flat timing is the
  reference. The cause was not found.
- Capture between top and lane registers relies on the flat timing, which
  passes on run 36.
- Current density and electromigration are not judged, and no crosstalk
  analysis was run. ASAP7 has no antenna rules, so antennas were not checked.
