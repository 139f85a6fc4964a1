# After global placement

# Join the supply pins of buffers that placement added
global_connect
