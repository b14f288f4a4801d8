ci-2: the bench beside the flow steps
=====================================

CI ran its steps one after the other in ci-1 and took 33 minutes, most of it
in the sign-off run for the bench, mutants and coverage (735 s) and in
placement (897 s). ``make ci`` now checks the documents, then starts that
sign-off run with six jobs in the background and runs the flow steps on
eight threads beside it, and fails if either fails.

A dry run was made on a clean clone of commit ``7311e15`` with an empty HOME
(``env -i PATH=$PATH HOME=/tmp/emptyhome_ci .ci/run``), beside two other flow
jobs on the machine:

.. list-table::
   :header-rows: 1

   * - Step
     - ci-1 dry run (``d6b5638``)
     - ci-2 dry run (``7311e15``)
   * - sign-off run: bench, mutants, coverage
     - 735 s, before the flow
     - 619 s, beside the flow
   * - synthesis
     - 168 s
     - 131 s
   * - floorplan
     - 31 s
     - 20 s
   * - placement
     - 897 s
     - 959 s
   * - floorplan check and its faults
     - 45 s
     - 34 s
   * - early check
     - 115 s
     - 86 s
   * - whole CI
     - 2,000 s, passes
     - 1,239 s, passes

Lines from the log::

    PASS  mutants      2 of 2 items passed, 619 s
    PASS  bench        17 of 17 items passed, 146 s
    PASS  coverage     4 of 4 items passed, 145 s
    ci: place took 959 s
    ci: all steps took 1230 s

Placement took longer than in ci-1 because its timing repair now repairs
every violating endpoint on the fitted wire values. The machine's other jobs
were not stopped, so the times are not those of an idle machine.

A second dry run, on a clean clone of commit ``e3cb74e`` beside a clock tree
stage on the same machine, passed in 1,516 s: synthesis 170 s, floorplan
31 s, placement 1,157 s, floorplan check and faults 43 s, early check 104 s,
and the sign-off run 714 s beside them. The bench's runs took 51 s there,
which the sign-off notes as over 40 s.
