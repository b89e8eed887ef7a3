# ===========================================================================
# full_abstract.tcl : release 1.0's abstract, obstructed over the outline
# ===========================================================================

read_db $::env(VIEW_LAYOUT)/final.odb
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
