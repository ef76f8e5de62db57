# The full flow removes ABC's buffers at the floorplan, which the patch never reaches, so they go
# before the netlist is written to the database.
remove_buffers
