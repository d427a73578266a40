Run 35: one uninterrupted make signoff at the signed-off commit
===============================================================

Run 34 (runs/16) was one ``make signoff``, but ``make`` was held for 23
minutes before the top's ECO stage and the ECO script of ``503b9a3`` was
pulled into its clone there. Run 35 repeats it without either: one ``make
signoff SIGNOFF_ARGS=--record`` in a clean clone of ``2df271c`` beside the
locked limits, with an empty ``build/`` (a link to an empty cache folder)
and an empty ``HOME``, started at 04:32 and left alone to its end. No file
was changed in the clone and no process was held or restarted. The RTL is
that of ``cc0710c`` (top) and ``318d20a`` (lane), the flow that of
``503b9a3``; the commits after it change only ``signoff/pending``, the
records and documents.

The clean-clone CI (``.ci/run`` in a fresh clone of ``2df271c`` with an
empty ``HOME``) ran beside the run's first 22 minutes: 14 passed, 0 failed,
in 21 minutes 38 seconds.

Times
-----

From the stage files: the lane to its final database by 05:01 and its
views by 05:03; the top's synthesis and floorplan by 05:04, grid 05:06,
placement 05:14, tree 05:49, global route and hold repair 06:05, detailed
route 07:04 (no marker); the top's ECO from 07:04 to 08:08 (no marker); GDS
at 08:12; the lane's ``signoff`` to 08:14; the top's ``signoff`` to 09:08,
beside the top's release run; own scripts from 09:08 to 09:37, ``make
scan-final`` to 09:48, ``make xcheck`` to 09:49, then ``make handoff``;
``make signoff`` ended at 09:59 with exit status 0, 5 hours 27 minutes
after its start. The CI and the release runs ran beside it, which
slowed its first stages and the top's ``signoff``; the pinned thread counts
keep the results the same.

Results
-------

Run 35 gave run 34's figures to the digit. Its ECO log reads as run 34's
(the outlier rounds took the top's spread from 138.2 to 104.1 ps in ten
changes; the trim read 99.7 ps at lane 6 without credit), ``make signoff``
rewrote ``runs/signoff.csv`` with no change, and the check lines of both
levels' ``signoff`` runs and release runs are run 34's, in another order
(``runs/excerpts/run35_*``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 34
     - run 35
   * - lane ``signoff``, release run
     - PASS (28), PASS (29)
     - PASS (28), PASS (29)
   * - top ``signoff``, release run
     - PASS (29), PASS (30)
     - PASS (29), PASS (30)
   * - top func setup SS, hold FF (``signoff``)
     - +10.9 ps (register-file pin, estimate), +9.1 ps
     - +10.9 ps (register-file pin, estimate), +9.1 ps
   * - top power at SS, estimate
     - 155.5 mW
     - 155.46 mW
   * - ``core_clk`` skew across the hierarchy, SS, OCV and CRPR (limit 100 ps)
     - 98.2 ps
     - 98.2 ps
   * - ``core_clk`` insertion with OCV
     - 419.5 ps
     - 419.5 ps
   * - flat timing, func hold SS / TT / FF
     - +20.1 / +14.8 / +7.7 ps
     - +20.1 / +14.8 / +7.7 ps
   * - mean ``core_clk`` arrival at the top's registers SS / TT / FF
     - 356.2 / 262.6 / 210.2 ps
     - 356.2 / 262.6 / 210.2 ps

Every own script passed with run 34's figures (``runs/excerpts/run35_pcs_top_own.txt``;
only the run times differ): Gray buses (spread up to 53.6 ps, delay up to
149.7 ps), clock tree (rx clocks 242.1 ps insertion and 60.0 ps skew), SLVT
share (3.3% with the lanes), the lane's utilization (54.4% placed, 59.4%
final), flat timing in both modes at every corner (setup func SS +10.9 ps,
shift FF hold +9.1 ps), idle power (whole block 10.4%, 5.558 of 53.510 mW;
lane 14.3%, 0.467 of 3.266 mW; estimates) on its first pass, and the scan
hops (8 lane hops, 64 top hops). ``make scan-final`` shifted every chain of
the final netlists (the top's 8 chains of 3,386 to 3,395 flops through all
lanes, 8 or 9 lockup latches), ``make xcheck`` passed and ``make handoff``
wrote the views of both levels.

The excerpt of run 34's own scripts (``runs/excerpts/run34_pcs_top_own.txt``)
lacks the core clock's skew line, which contains a lane's name and fell to
the filter that drops the repeats for lanes 1 to 7; run 35's keeps it.

The release runs (``signoff run --release``, each with its own ``--out``)
ran from a second clone of ``2df271c`` whose ``build/`` links to this
run's: the lane's from 06:28 to 06:32, once the lane's final database and
GDS were written, PASS with 29 checks; the top's from 08:18 to 09:12, once
the top's GDS was written, beside the top's ``signoff`` in ``make
signoff``, PASS with 30 checks.

What this leaves open
---------------------

Run 35 changes nothing in the design or the flow, so the weaknesses that
runs/16 lists stand as they are: the skew meets its limit by 1.8 ps, the
ECO's outlier rounds judge their candidates on a tree that drifts from the
routed one, the final top holds a repeater without loads
(``outlier_buf_29``), setup at SS is +10.9 ps on a register-file pin (an
estimate on the typical-only view), and ``runs/probes/eco_trim_trial.tcl``
chose other changes than the ECO on the same database. The release runs
ran beside ``make signoff`` from a second clone, not inside it.
