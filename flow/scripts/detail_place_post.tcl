# Supplies of the cells added since the power grid
global_connect
