ci-1: CI with coverage, and its flow stopped after global placement
===================================================================

With the RTL frozen, CI's sign-off run takes coverage as well:
``signoff run signoff/nurbs_chip.toml --only lock,design,bench,mutants,coverage``.
CI had taken 29 minutes against its aim of 20, so a trial stopped CI's flow
at the ORFS global placement result (``3_3_place_gp.odb``, with spares,
chains and decap, before resizing and detailed placement) and ran the
floorplan check, its faults and ``signoff run --early`` on that database. The
trial ran in a worktree at commit ``f22bcee`` with only the Makefile changed,
on eight threads, on an otherwise idle machine.

The early check passed on the global placement (sdc 31 of 31, exceptions 3
of 3, constrained 26 of 26), and the floorplan check passed every item but
the keep-outs::

  PASS utilization: 45.3% (cells 1861333 um2, macros 1343351 um2, core 7077728 um2), band 40..53%
  FAIL keep_outs: 1859 cells in a halo of 40.0 um on the pin edge and 20.0 um elsewhere (_182359_ near cp_mem3)
  Floorplan check: 1 failed

The halos are hard blockages, which the legalizer honours, but the global
placer spreads cells over them. Of the 1,859 cells, 1,787 have their centre
inside a halo, up to 126 um deep (median 38 um), so no rule on cell
positions can judge the keep-outs before detailed placement. The three
floorplan faults were still caught on that database, each by its own item as
well as by the keep-outs.

.. list-table:: Time of each CI step
   :header-rows: 1

   * - Step
     - ci-1 trial, global placement
   * - documents
     - 8 s
   * - sign-off run (bench 123 s, coverage 129 s, mutants 617 s, side by side)
     - 617 s
   * - synthesis (Yosys 135 s, database 10 s)
     - 148 s
   * - floorplan
     - 31 s
   * - placement: 3_1 and 3_2 (4 s), global placement 3_3 (652 s)
     - 657 s
   * - resizing 3_4 and detailed placement with repair 3_5
     - not run (40 s and 102 s in route-5)
   * - floorplan check
     - 10 s, failed on the keep-outs
   * - floorplan faults
     - 35 s
   * - early check
     - 109 s
   * - total
     - 1,615 s (27 min)

Stopping after global placement saves about 2.4 minutes (resizing and
detailed placement, as timed in route-5), so CI would still take about 27
minutes, and it would drop the keep-out check on the cells. CI's flow
therefore keeps detailed placement, and its checks stay on
``3_place.odb``. Nearly all of CI's time is the sign-off run (10 min, the
mutants) and global placement (11 min), one after the other.
