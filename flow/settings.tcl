# Floorplan and scan settings, read by the stages and by scripts/check_floorplan.py

# Outline
# Fixed at RTL freeze (3e510a3) from the freeze synthesis at 56% starting
# utilization; doc/plan.rst derives the numbers. A later change of synthesis
# or Vt settings moves the utilization, never the die.
set core_utilization 0.56
set max_aspect 1.3
set core_margin 2.16
set core_width 214.65
set core_height 204.12
set die_width 218.97
set die_height 208.44

# Bands and channels, in um
set macro_halo 2.0
set central_band 32.0
set pair_channel 18.0
set west_band 30.0
set east_band 18.0
set central_band_density 0.5

# Scan
set core_chains 16
set tod_chain 16
set ring_chain 17

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set supply_top_layer M9
