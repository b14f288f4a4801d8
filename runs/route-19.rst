route-19: antenna diodes at the SRAMs
=====================================

The filled GDS of ``route-18`` broke the kit's antenna rule on three SRAM
input nets, when the metal and gates inside the macros are counted and a
diode or driver counts only from the layer that joins it:

.. list-table::
   :header-rows: 1

   * - Pin
     - Ratio on Metal4
     - Limit
   * - ``u_core.cp_mem1.u_macro/B_BIST_ADDR[7]``
     - 244
     - 200
   * - ``u_core.knot_mem.u_macro/A_BIST_ADDR[4]``
     - 230
     - 200
   * - ``u_core.cp_mem1.u_macro/A_BIST_ADDR[7]``
     - 220
     - 200

check_antennas sees no metal or gate inside a macro, and the kit's
antenna deck passes such a net when a higher metal joins a diode or the
driver, so neither the router nor the sign-off showed them. Repairing the
three nets alone would not hold, because a new route moves the fault to
other nets. The flow therefore places a diode beside every SRAM input and
beside every gate that an SRAM output drives (``flow/macro_diodes.tcl``):

- The floorplan (``flow/pin_diodes.tcl``, after the rows are cut) fixes an
  ``sg13g2_antennanp`` named after its pin on the nearest free sites of the
  halo rows on the pin edge, and rebuilds the halo's placement blockage as
  strips around them. With the diodes left inside the blockage, detailed
  placement read 3,068 cells outside the rows; the decap spread then had to
  keep off their sites too (1,197 overlaps in the first try).
- The global route stage puts each pin diode back on its pin's net after
  the placement and tree repairs, and places a diode at each gate that an
  SRAM output drives, for legalization, while its changed nets are tracked.
  The repair round's route and the sizing rounds do the same for the gates
  that they add.
- ``make check-macro-diodes`` lists every SRAM input without a diode within
  45 um and every driven gate without one within 25 um, and ``make
  check-antennas-strict`` runs the stricter copy of the kit's deck on the
  filled GDS (both described in the README).

The run
-------

``make gds NUM_CORES=12`` ran at commit ``9aa29de`` in a clean checkout,
from synthesis (its stamp changed with ``flow/config.mk``) at 14:57 UTC.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - floorplan
     - to 15:00 UTC
     - 3,068 pin diodes, 10 halo blockages cut around them
   * - placement
     - 15:00 to 15:32 UTC
     - 28,290 decap cells; the floorplan check and its three faults passed
   * - clock tree
     - 18 min
     - -0.087 ns setup and 0.090 ns hold after its repairs
   * - global route
     - 20 min
     - no overflow; 484 pin diodes moved to their pin's net, 648 diodes
       added beside driven gates; +0.001 ns setup and 0.099 ns hold after
   * - detailed route
     - 1 h 26 min
     - 0 violations; 4, 3 and 1 antenna nets after its three antenna rounds
   * - repair stage
     - 17:36 to 19:01 UTC
     - -0.315 ns on 24 endpoints before (func, slow), +0.006 ns after; 92
       pin diodes moved, 25 added at gates; route 0 violations after two
       antenna rounds (69 minutes)
   * - sizing stage, first round
     - from 19:02 UTC
     - -0.387 ns on 45 endpoints before, 0.000 ns after; hold (fast) read
       -0.026 ns before and after; skew 0.685 and 0.774 ns before, 0.560
       and 0.609 ns after 70 delay chains

The session's runs stopped during the first sizing round's route, so the
run has no final database and no filled GDS, and neither level was signed
off.

What the run showed
-------------------

``make check-macro-diodes`` on the repair stage's database
(``5_route.odb``, with the check of commit ``3a38c56``) failed on 47
items::

    SRAM inputs: 3108, gates driven by SRAM outputs: 757
      input u_core.cp_mem0.u_macro/A_CLK (net clock_balance_3033_clock59831) at 1291.38, 2196.18 um
      gate u_core.cp_mem2.a_rdata\[2\]$_DFF_P_/D (net u_core.cp_mem2.a_dout\[2\]) at 989.00, 1143.42 um
    FAIL macro diodes: 47 SRAM pins or driven gates without a diode within 45.0 um (pins) or 25.0 um (gates)

- 40 are the SRAMs' clock pins (A_CLK, B_CLK, A_BIST_CLK and B_BIST_CLK of
  each macro). The floorplan skipped them, because they read CLOCK once
  Liberty is loaded, while the repair round's route, which reads DEF, took
  them for signals and found no diode.
- 7 are gates whose diode legalization had pushed 26 to 33 um away, in
  the dense rows beside the SRAMs.
- Its fault (``make check-macro-diodes-fault``) took one pin diode off its
  net and the check failed on 48 items: "PASS: the check caught the SRAM
  input without its diode".

The first sizing round buffered four SRAM pins and left their diodes on the
drivers' nets, since it did not move pin diodes in a round that keeps the
wires.

The strict antenna deck (``make check-antennas-strict``, 4 threads, 4,043
s) ran on a stream of the repair stage's database made by the flow's own
DEF-to-GDS script without fill or seal ring, since the run had no filled
GDS. It passed: no marker over 220, and 16 standing markers at 200.0 and
200.4, the cumulative Metal4 to TopMetal2 items of two gates each at
(1706.58, 734.34 to 735.98) um and (2402.53, 1252.22 to 1253.94) um. No
SRAM input net was among them. The sizing round and the scan-out select
stage route a few hundred nets again after this database, so this is not
the filled GDS's figure::

    STANDING Ant.b_Metal4 ratio 200.4 (limit 200, up to 220 may stand) at (2402.525, 1253.940) um
    PASS antenna: 0 markers over 1.1 times their limit, 0 in other categories, 0 unparsed, 16 standing

Changes after the run
---------------------

- Commit ``00b993a``: the clock pins count as SRAM inputs in the flow and
  in the check, and a clock pin's diode stays off its net until the global
  route stage, so that the tree builder does not take it for a sink. On
  route-19's floorplan the floorplan step then placed 3,108 pin diodes.
- Commit ``3a38c56``: the sizing rounds move a buffered pin's diode to the
  pin's new net and route both nets again.
- Commit ``c9554ce``: gate diodes take the nearest free run of sites
  outside hard blockages instead of the gate's own spot. On route-19's
  tree-stage database this placed 756 of 760 gate diodes on free sites,
  and after legalization 4 gates had no diode within 25 um, where no free
  site lay in reach.
- Commit ``3e814cc``: at the global route stage and the repair round's
  route the gate diodes are fixed (FIRM), and a gate with no free site in
  reach gets its diode on the nearest sites that no fixed cell or blockage
  takes, so that legalization moves the cells there. On the same
  tree-stage database (a trial with ``place_macro_diodes``, then
  ``detailed_placement`` and ``check_placement``): 756 diodes on free
  sites, 4 over movable cells, 54 cells moved (at most 23.9 um), no diode
  moved, and no gate without a diode in reach. The sizing rounds, which
  lock the unchanged cells, still leave their diodes movable.

A layout of commit ``c9554ce`` (``make gds NUM_CORES=12``) was started
beside this run. Its floorplan placed 3,108 pin diodes, and it had finished
placement and started the clock tree stage when the session's runs
stopped.
