# ROUTING DEMAND
# The RUDY map is filled only in a GUI session, and an offscreen session
# cannot save an image (GUI-0078), so this dumps the tiles and
# scripts/plot_placement.py draws them.
read_db $::env(RUDY_DB)
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::dump_heatmap RUDY $::env(RUDY_TABLE)
