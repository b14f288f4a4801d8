eco-2: repair on the routed database of route-4
===============================================

The repair stage of eco-1 was run again on the routed database of route-4,
with two changes that aim at its detailed route. The guides of every net are
saved before the repairs and put back afterwards on every net that kept its
wire, so that the detailed router may move those wires (in eco-1 only the
3,216 rerouted nets had guides). And the wires of every non-clock net with a
shape within 1 um of a new or resized cell are destroyed and routed again, so
that the new cells find their pins free. Clock nets keep their wires, to keep
the tree's latency.

The stage took 74.8 minutes on eight threads, after a 61 s extraction in a
session of its own, and was then killed by the kernel (signal 9) while it read
the shift mode for its final reports. Three sign-off runs took memory on the
machine at the same time. The repaired database was written before that.

.. list-table::
   :header-rows: 1

   * - Figure (own extraction, slow)
     - Before
     - After the repairs
     - After routing
   * - func setup
     - -2.919 ns, 192 endpoints
     - -0.586 ns, 25 endpoints
     - -0.515 ns, 88 endpoints
   * - func hold, slow and fast
     - +0.098 and +0.008 ns
     - +0.134 and +0.078 ns
     - +0.082 and +0.061 ns
   * - pins over slew and capacitance
     - 119 and 83
     - 60 and 30
     - 50 and 25
   * - shift hold, slow and fast
     - read after the func repairs
     - +0.134 and +0.100 ns
     - not read
   * - bist setup
     - read after the func repairs
     - -0.455 ns, 23 endpoints
     - not read

The repairs added 580 cells, resized 104 and removed 4. 6,283 nets were
rerouted (1,443 changed by the repairs and 4,840 beside new cells), and 132,547
nets got their guides back. The detailed route converged: 19,480, 1,787, 1,216,
18 and 0 violations in 12:12. Three rounds of antenna repair followed (478, 41
and 1 diodes), each with its own detailed route, and took 40 minutes; the
database ended with 0 routing and 0 antenna violations.

The own figures are not sign-off's. The stage read the unrepaired func setup
at -2.919 ns where sign-off read -1.884 ns, and it counts fanout misses (48)
that sign-off does not (2). No sign-off check, and no bench run, read the
repaired database.

Left to do before the stage joins the flow: antenna repair right after its
global route, to save the later rounds; the final reports in a session of
their own, since the stage must not fail after writing its database; and
setup, which got worse from -0.455 to -0.586 ns under the hold repairs of the
test modes.
