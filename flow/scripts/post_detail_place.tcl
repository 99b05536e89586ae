# Supply connections after placement

# Connect the supply pins of the buffers and resized cells that placement added
global_connect
