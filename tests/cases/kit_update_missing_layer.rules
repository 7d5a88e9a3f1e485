Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 3
DensityRate 1  0

DensityModel 0

Metal 1 RESOVER
WIDTH Table 1 entries:  0.02

Metal 1 RESOVER 0
DIST count 3 width 0.02
0 0 0 0.03
0 0.04 0 0.03
0.04 0 0.04 0.03
END DIST

Metal 1 OVER
WIDTH Table 1 entries:  0.02

Metal 1 OVER 0
DIST count 2 width 0.02
0.02 8e-05 2e-05 0.015
0.04 4e-05 3e-05 0.015
END DIST

Metal 1 UNDER
WIDTH Table 1 entries:  0.02

Metal 1 UNDER 2
DIST count 2 width 0.02
0.02 7e-05 3e-05 0.015
0.04 0 5e-05 0.015
END DIST

Metal 1 UNDER 3
DIST count 2 width 0.02
0.02 8e-05 2.5e-05 0.015
0.04 4e-05 3.5e-05 0.015
END DIST

Metal 1 DIAGUNDER
WIDTH Table 1 entries:  0.02

Metal 1 DIAGUNDER 2
DIST count 2 width 0.02
0 0 1e-05 0.015
0.02 0 5e-06 0.015
END DIST

Metal 1 DIAGUNDER 3
DIST count 0 width 0.02
END DIST

Metal 2 RESOVER
WIDTH Table 1 entries:  0.02

Metal 2 RESOVER 0
DIST count 2 width 0.02
0 0 0 0.028
0.04 0 0.04 0.028
END DIST

Metal 2 RESOVER 1
DIST count 0 width 0.02
END DIST

Metal 2 OVER
WIDTH Table 1 entries:  0.02

Metal 2 OVER 0
DIST count 2 width 0.02
0.02 9e-05 1e-05 0.014
0.04 5e-05 1.5e-05 0.014
END DIST

Metal 2 OVER 1
DIST count 2 width 0.02
0.02 8e-05 2e-05 0.014
0.04 4e-05 3e-05 0.014
END DIST

Metal 2 UNDER
WIDTH Table 1 entries:  0.02

Metal 2 UNDER 3
DIST count 2 width 0.02
0.02 8e-05 2e-05 0.014
0.04 4e-05 3e-05 0.014
END DIST

Metal 2 DIAGUNDER
WIDTH Table 1 entries:  0.02

Metal 2 DIAGUNDER 3
DIST count 2 width 0.02
0 0 1e-05 0.014
0.02 0 5e-06 0.014
END DIST

Metal 2 OVERUNDER
WIDTH Table 1 entries:  0.02

Metal 2 OVER 1 UNDER 3
DIST count 2 width 0.02
0.02 7e-05 4e-05 0.014
0.04 0 7e-05 0.014
END DIST

END DensityModel 0
