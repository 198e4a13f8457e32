# Supply pins of new cells

# Connect the buffers that placement and repair add
# The flow itself connects them only in its final report.
global_connect
