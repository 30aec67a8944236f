# Aldabra-USX floorplan, pin and placement settings

# Floorplan. The core is frozen with the RTL at 46% utilization and an aspect ratio of 1.5.
export REMOVE_ABC_BUFFERS = 1
export CORE_WIDTH = 1336.32
export CORE_HEIGHT = 2003.40
export CORE_UTILIZATION = 46
export CORE_UTILIZATION_TOLERANCE = 0.5
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 7.5

# SRAM column
export EAST_STRIP = 220
export SRAM_CHANNEL = 100
export SRAM_PAIR_GAP = 15
export SRAM_HALO = 2
export DOWNLINK_BAND = 90

# Pins
export SECTOR_PIN_SPAN = 150

# Placement and scan
export PLACE_DENSITY = 0.6
export SCAN_CHAINS = 8
# Setup repair before routing aims above zero, because the global routes read up to 0.6 ns
# worse than the placement estimate where wires detour around the SRAM column
export SETUP_MARGIN = 0.3
export MAX_WIRE_LENGTH = 800
