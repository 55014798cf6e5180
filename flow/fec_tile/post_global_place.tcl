# Two scan chains stitched by location, west and east halves, each from scan_in[j] to scan_out[j]

source $::env(FLOW_COMMON)/scan.tcl

set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

scan::stitch -flops $flops -heads {scan_in[0] scan_in[1]} -tails {scan_out[0] scan_out[1]} \
    -enable scan_en -file $::env(TILE_SCAN_CHAINS)

# Port buffers and chain buffers join the supply nets
global_connect
estimate_parasitics -placement
