source flow/load.tcl
set ::clock_tree_built 1
load_stage $build/9_route.odb
set block [ord::get_db_block]

# Names
# The clock trunk names each buffer and its output net alike, and a SPEF that names such a net
# leaves it without parasitics when it is read back. The net takes a suffix first.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
utl::info FLW 108 "$renamed nets renamed apart from their driving instances"
write_db $build/9_1_named.odb

# Extraction by corner
# Extraction rewrites the routed wires in memory, so it runs in a session of its own after the
# database is written, and the repair reads its SPEF files.
extract_corners $build/eco
