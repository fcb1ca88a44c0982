read_liberty {*}[lrange $argv 1 end]
write_cell_models [lindex $argv 0]
