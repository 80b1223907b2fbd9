# Abstract of the routed layout

set_thread_count $::env(VIEW_THREADS)
read_db $::env(LAYOUT)/final.odb

# Close every layer in use over the block
# The chip routes nothing over the block, and the supply pins are cut to the bump landings afterwards.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/work/abstract.lef
puts "Wrote $::env(VIEWS)/work/abstract.lef"
exit
