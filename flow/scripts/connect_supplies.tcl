# Supplies of the cells that placement added

# Port and repair buffers arrive after the power grid, so the grid's global
# connection rules are applied again before the database is written.
global_connect
