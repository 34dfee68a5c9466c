# Buffers added by placement and repair join the supply nets only through the
# stored global connections, which pdngen applied before they existed.
global_connect
