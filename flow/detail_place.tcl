# Supplies for the buffers that repair added since the grid was built
global_connect
