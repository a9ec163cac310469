# Supply connections of new cells

# Connect the buffers that placement repair added
global_connect
