ci-1: CI with coverage, and its flow stopped after global placement
===================================================================

With the RTL frozen, CI's sign-off run takes coverage as well:
``signoff run signoff/nurbs_chip.toml --only lock,design,bench,mutants,coverage``.
CI had taken 29 minutes against its aim of 20, so a trial stopped CI's flow
at the ORFS global placement result (``3_3_place_gp.odb``, with spares,
chains and decap, before resizing and detailed placement) and ran the
floorplan check, its faults and ``signoff run --early`` on that database. The
trial ran in a worktree at commit ``f22bcee`` with only the Makefile changed,
on eight threads, on a machine that was idle when it started.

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
     - trial, global placement
     - dry run, ``d6b5638``
   * - documents
     - 8 s
     - 8 s
   * - sign-off run (bench, coverage and mutants side by side)
     - 617 s (bench 123 s, coverage 129 s, mutants 617 s)
     - 735 s (bench 138 s, coverage 146 s, mutants 734 s)
   * - synthesis (Yosys, then the database)
     - 148 s (135 s, 10 s)
     - 168 s (156 s, 10 s)
   * - floorplan
     - 31 s
     - 31 s
   * - placement steps 3_1 and 3_2
     - 4 s
     - 4 s
   * - global placement 3_3
     - 652 s
     - 712 s
   * - resizing 3_4
     - not run
     - 47 s
   * - detailed placement with repair 3_5
     - not run
     - 131 s
   * - floorplan check
     - 10 s, fails on the keep-outs
     - 10 s, passes
   * - floorplan faults
     - 35 s, all three caught
     - 35 s, all three caught
   * - early check
     - 109 s, passes
     - 115 s, passes
   * - whole CI
     - 1,615 s (27 min)
     - 2,000 s (33 min), exit 0

Stopping after global placement saves resizing and detailed placement, 2.4
minutes in route-5 and 3 minutes in the dry run, so CI would still take
about 27 minutes on a quiet machine, and it would drop the keep-out check on
the cells. CI's flow therefore keeps detailed placement, and its checks stay
on ``3_place.odb``. Nearly all of CI's time is the sign-off run (the
mutants) and global placement, 10 to 12 minutes each, one after the other.

The dry run ran ``.ci/run`` on a clean clone of commit ``d6b5638``, with an
empty build folder and an empty HOME (``env -i``), on eight threads, while
other jobs kept the machine's load between 11 and 16. Its sign-off run ended
SIGNOFF PARTIAL with mutants open under ``signoff/pending`` (bench 17 of 17,
coverage 9 of 9), the floorplan check passed every item, each of the three
faults was caught, and the early check passed sdc, exceptions and
constrained. The trial started on an idle machine, so the two columns differ by
load as well as by the steps run.
