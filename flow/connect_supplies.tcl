# Supply connections

# Connect the supply pins of every cell that a repair or the tree has added since the grid was built
global_connect
