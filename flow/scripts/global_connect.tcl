# Supply connection of cells added by placement

# Port and repair buffers come after the grid, so join them to the supplies.
global_connect
