floorplan-1: outline and power grid
===================================

``flow/floorplan.tcl`` on the synth-1 netlist. The outline comes from the
netlist's cell and macro area at 52% and 1.4:1::

    OUTLINE cells 7996.3 um2, macros 11084.2 um2, core 226.638 x 162.000 um, utilization 51.97%
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 228.798 164.160 ) um

The power grid then failed::

    [WARNING PDN-0178] Remaining channel (170.8560, 2.9610) - (227.7180, 7.2990) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The core grid has M1 and M2 rails and M9 straps, with M8 only in the macro
grids. Between macros the rails have no strap above them on M8, and pdngen
cannot repair the channels. The next run adds M8 straps to the core grid, so
that the rails reach the M9 mesh through M8 everywhere. The outline is a
trial: it leaves out the area that scan replacement adds.
