route-20: the SRAM antenna diodes laid out to the final database
=================================================================

``make gds NUM_CORES=12`` ran at commit ``3e814cc`` (the RTL of
``be31a44``) in a clean checkout, with the build folder of an earlier
layout of ``c9554ce`` whose synthesis had the same inputs. Its floorplan
stamp had changed with ``flow/macro_diodes.tcl``, so the run began at the
floorplan, at 22:50 UTC. Against ``route-19`` the flow gives the SRAM
clock pins their diodes, moves a buffered SRAM pin's diode in the sizing
rounds, and at the global route stage and the repair round's route fixes
the gate diodes and places one over movable cells where no free site is in
reach (record ``route-19``, its list of later changes).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC)
     - Result
   * - floorplan
     - 22:50 to 22:59
     - 3,108 pin diodes beside SRAM inputs, 10 halo blockages cut around
       them
   * - placement
     - 22:59 to 23:16
     -
   * - clock tree
     - 23:16 to 23:42
     -
   * - global route
     - 23:42 to 00:09
     - no overflow (22.05% of the resources used); 28 delay-chain members
       removed; 519 pin diodes moved to their pin's net; 757 gate diodes,
       743 on free sites and 14 over movable cells; +0.002 ns setup and
       0.100 ns hold after
   * - detailed route
     - 00:09 to 01:20 (71 min)
     - 0 violations after one antenna round (1 net)
   * - repair stage
     - 01:23 to 02:40
     - -0.588 ns on 38 endpoints before (func, slow), -0.040 ns on 2
       after the session; 108 pin diodes moved, 17 gate diodes added, all
       on free sites; route 0 violations after one antenna round (57 min)
   * - sizing stage, first round
     - 02:42 to 03:28
     - -0.333 ns on 12 endpoints (TNS -1.227 ns) before, +0.004 ns
       after 24 cells swapped and 74 added; 1 pin diode moved, 3 gate
       diodes added, 1 on a free site; route 0 violations after one
       antenna round
   * - sizing stage, second round
     - 03:28 to 03:55
     - -0.025 ns on 2 endpoints before, +0.001 ns after 2 cells swapped
       and 25 added; 2 gate diodes added, none on a free site; route 0
       violations, no antenna round
   * - scan-out select
     - 03:55 to 04:10
     - four cells; 9 nets routed again, 0 violations
   * - final stage
     - 04:10 to 04:19
     - ``6_final.odb``; the flow's IR report (default activity): 1.96%
       drop on VDD, 2.32% on VSS
   * - GDS
     - from 04:19
     - stopped at 04:25 in the density fill (Metal1 173 s, Metal2 336 s),
       before the session's landing; no filled GDS

Both sizing rounds read hold at the fast corner as -0.065 ns, the
split-net reading that the README lists; the flow's extraction is not the
sign-off's.

The SRAM diodes on each stage's database
----------------------------------------

``make check-macro-diodes ROUTED_ODB=...`` on the stage databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Items
   * - ``5_1_grt.odb`` (global route)
     - 1: ``wire56840/A`` (``u_core.a_rdata[304]``), whose diode was placed
       in reach and which the legalization that followed moved up one row,
       leaving its diode 25.3 um away
   * - ``5_4_route_unrepaired.odb`` (detailed route)
     - the same 1
   * - ``5_route.odb`` (repair stage)
     - 3: ``wire57168/A``, ``wire57169/A`` and ``wire57172/A`` at cp_mem0
       (``a_dout[9]``, ``[8]``, ``[5]``)
   * - ``5_5_sized.odb`` (first sizing round)
     - 2: ``wire57169/A`` and ``wire57172/A``
   * - ``5_6_sized.odb`` (second sizing round)
     - the same 2
   * - ``6_final.odb`` (final)
     - the same 2; its fault (one pin diode taken off its net in a copy)
       gave 3 items and was caught

Every SRAM input had its diode within 45 um on each of them. The two gates
at cp_mem0 stay out of reach because the sizing rounds placed their diodes
while the rounds' added cells still stood on their first spots, which hid
the free sites: the diodes then stood on their gates and legalization
pushed them away. Commit ``73af62f`` legalizes the swapped and added cells
first and places the diodes on the legal rows; in a trial of that section
on ``5_5_sized.odb`` (fill removed) both gates got diodes on free sites,
none moved, and check_placement passed. That change is not in this run.

The strict antenna deck
-----------------------

``make check-antennas-strict`` (the stricter copy of the kit's deck, 3
threads, 3,281 s) ran on a stream of the repair stage's database
``5_route.odb`` (def2stream without fill or seal ring, in a folder outside
the checkout), the latest database that the session could check in full. It
passed: 8 markers, all at 200.5 against the limit of 200, standing (up to
220 may), on Metal4, Metal5, TopMetal1 and TopMetal2 at (2897.505,
1475.360) and (2897.505, 1477.020) um, where a NAND2 and two scan flops of
the channel sequencer stand; none is on an SRAM net, none over 220, none
in another category and no line unparsed. The sizing rounds, the scan-out
select and the fill came after that database, so this is not the figure
of a filled GDS; no filled GDS of this run was made.

The ECO level's bench
---------------------

Beside the layout, ``make eco-bench ECO_BENCH_JOBS=3`` (commit
``3e814cc``) ran the ECO level's design and bench checks with the bench's
comparison of the cycle measurements to the case files: design 14 of 14,
bench 17 of 17 (471 s), workload 122, 525 and 3,050 cycles.

Not run on this layout
----------------------

``make signoff`` (both levels' sign-offs, the own checks and the ECO's
build) did not run: the layout reached its final database too late in the
session for its three hours.
