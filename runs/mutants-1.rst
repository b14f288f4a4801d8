mutants-1: the bench against the mutant bars
============================================

The first mutant run, ``make bench`` at LANES 2 on commit ``d09dfe7``, caught
23 of 30 mutants over all modules (bar 26) and 17 of 20 in control logic (bar
14)::

   OPEN  mutants      1 of 2 items passed, 464 s
         fail all: 76.667 % (at least 85), 23 of 30 caught

The survivors showed what the bench never did: no ring sat at a base other
than 0, no descriptor ring was filled to the end, no channel was stopped and
refilled, and no span search ran past its window limit. The bench gained
those cases from the interface and the model, with no change to the RTL. On
commit ``9710d85`` the run gives::

   PASS  mutants      2 of 2 items passed, 360 s

.. list-table::
   :header-rows: 1

   * - Bar
     - Before
     - After
   * - all modules (85%)
     - 23 of 30
     - 27 of 30
   * - control logic (70%)
     - 17 of 20
     - 18 of 20

Five survivors are left. Three sit in the BIST comparators and the failing
macro's index, and show only when a macro returns a wrong word, which no pin
can cause with the kit's fault-free model. One is a synchronizer stage
without reset, which the link reset's release always clears in functional
mode. One is a constant bit of the sequencer's scaler that no case shifts far
enough to reach.
