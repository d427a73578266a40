Sizing and LOCK_OFFSETS
=======================

The specification plans about 21,000 cells for the lane and lets
``LOCK_OFFSETS`` range from 33 to 66, choosing the value that comes nearest
that count. Both values were synthesized with ``flow/scripts/synth.tcl`` at
the SS corner.

.. list-table::
   :header-rows: 1

   * - level
     - ``LOCK_OFFSETS``
     - cells
     - logic cells
     - flops
     - commit
   * - pcs_lane, first synthesis
     - 66
     - 8,807
     - 8,189
     - 1,850
     - 03f2118
   * - pcs_lane
     - 66
     - 8,855
     - 8,204
     - 1859
     - a11137b
   * - pcs_lane
     - 33
     - 8,325
     - 7,749
     - 1,670
     - a11137b, parameter set on the command line
   * - pcs_top, first synthesis
     - 
     - 55,396
     - 50,238
     - 11,504
     - acabed2 before the area work (run 01)
   * - pcs_top
     - 
     - 37,683
     - 33,665
     - 10,080
     - acabed2

66 comes nearer 21,000, so the lane keeps the planned 66 engines. The lane is
well under the estimate because the lock engines sit in a frame that rotates
by wiring, so no engine needs an offset multiplexer, and the 66-way select
only looks at the 32 engines that can win in a cycle. Any value from 33 to 65
builds 33 engines, since a 32-bit step splits the offsets into an even and an
odd set. No logic was added to reach a size.

With eight lanes and the top, the block holds about 105,000 cells at
synthesis (8 x 8,855 + 34,186 logic cells at commit 9f7b550), against about
180,000 in the estimate, before scan, clock trees and hold buffers.
