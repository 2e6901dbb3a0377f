# Buffers added since the grid was built have open supply pins until this runs.
global_connect
