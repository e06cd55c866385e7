# Supply after placement

# Connect the cells that placement and repair added
global_connect
