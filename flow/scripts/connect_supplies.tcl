# Supply connections after placement

# Connect the buffers that repair added, so that no placed cell has a floating supply pin
global_connect
