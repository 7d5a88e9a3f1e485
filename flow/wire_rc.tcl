# The estimates keep the platform's layer and wire values. Run rc-1 fitted
# each layer's capacitance and resistance to route-11's extraction (M2 0.58
# times the platform's capacitance up to M6 1.24 times), but with those
# values route-13's second global route read +1.9 ps setup WNS at SS where
# its extracted routed database read -28.3 ps, with 107 slew misses, while
# route-11 with the platform's values read -13.8 ps against -14.1 ps. The
# fit followed the nets' capacitance and missed the weak drivers on long
# nets that set the worst paths (an AO22x1 driving 19.1 fF at a 298.8 ps
# slew on route-13's worst path).
