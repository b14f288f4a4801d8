floorplan-1: the planned 2.0 mm core does not hold the logic
=============================================================

After the area work, the flow stopped at macro placement on the planned
2.7 mm die with its 2.0 mm core::

   [ERROR MPL-0065] The movable cells do not fit in the macro placement area.
   Error: macro_place.tcl, 6 MPL-0065

The standard cells need about 1.3 mm2 (1.72 mm2 before the area work) against
the planned 0.77 mm2, and the free rows between the ten macros, their halos,
the spine and the strips hold about 2.1 mm2. The placer's target density
could not be met.

The core was grown to 2.4 mm on a 3.1 mm die in ``flow/config.mk``, the size
that place-1 had shown to place. The rows, orientations and halos of the plan
are kept, and the extra height goes to the channels. This is a change of the
floorplan that the design review has not seen, and it stands only until the
RTL reaches its planned area.
