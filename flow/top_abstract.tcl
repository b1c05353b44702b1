source [file join [file dirname [info script]] setup.tcl]
read_db $results/11_final.odb

# The block routes on every layer up to M9, so each used layer is blocked over the whole die and
# only the pins stay open.
write_abstract_lef -bloat_occupied_layers $results/$level.lef
