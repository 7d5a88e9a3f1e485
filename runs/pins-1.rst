pins-1: the Rect Only markers come from the port pins
=====================================================

Run route-5's detailed route left 1,851 Rect Only markers on M4 (549),
M5 (438) and M6 (864) that stayed from the first iteration to the ninth.
This run looked for their source on route-5's global-route database
(old RTL, same floorplan scripts), at four to six threads, with scratch
scripts that were not committed.

What was read
-------------

* The kit's technology LEF gives ``LEF58_RECTONLY`` on M2 to M7: every
  merged shape of one net on those layers must be a single rectangle.
* The detailed router's rect-only check (``checkMetalShape_rectOnly`` in
  its geometry checker) marks a net's merged shape that is not a
  rectangle unless the fixed shapes alone make up the corner, so a
  routed wire that ends on a fixed pin of another width is marked, and
  the router cannot mend it.
* The port pins were squares of 0.048 um on M4, M5 and M6 (408, 158 and
  400 of them) and 0.064 x 0.256 um rectangles on M7 (157), against wire
  widths of 0.024 um (M4, M5) and 0.032 um (M6, M7).

Trials
------

Every signal net except the 1,123 nets on ports was removed from a copy of the
database, and the detailed router ran on the port nets alone with the
global-route guides::

    trial                                   after iteration 0 / 1    Rect Only after iteration 1
    pins as built                           2,593 / 2,208            M4 774, M5 438, M6 864, M7 108
    M4 to M6 pins of wire width, 0.256 um   456 / 112                M7 108
    M4 to M7 pins of wire width, 0.256 um   78 / 4                   none

The four left in the last trial are three cut spacing markers on V3 and
V5 and one metal spacing marker on M6; the trial stopped after iteration 1,
before later iterations could take them on.

An earlier trial with no signal net at all found nothing, because the
router checks only the windows that hold a net to route.

Fix
---

``flow/floorplan.tcl`` now places every port pin as a rectangle of its
layer's wire width that reaches 0.256 um into the die (M4 0.256 x 0.024,
M5 0.024 x 0.256, M6 0.256 x 0.032, M7 0.032 x 0.256 um), on the same
tracks as before (commit bdca7cc). The pins keep their layers, sides and
order, so the floorplan check's pin items are unchanged.
