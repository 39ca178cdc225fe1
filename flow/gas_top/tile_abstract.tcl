# gas_tile abstract from its placed database

# The top reads the tile's outline, pins and blocked layers from the tile's
# own build until its released views exist. Each layer that the tile uses
# is blocked whole, so the top routes only M7 over it.
set source $::env(TILE_DATABASE)
set target $::env(TILE_ABSTRACT)
read_db $source
file mkdir [file dirname $target]
write_abstract_lef -bloat_occupied_layers $target
puts "abstract: wrote $target from $source"
