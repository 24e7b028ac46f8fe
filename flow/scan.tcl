# Scan flop replacement

source flow/common.tcl
read_stage_input
read_stage_constraints
set block [ord::get_db_block]

# Count the flops before and after
proc count_flops {block} {
    set plain 0
    set scan 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $name]} {
            incr scan
        } elseif {[string match sg13g2_df* $name]} {
            incr plain
        }
    }
    return [list $plain $scan]
}
lassign [count_flops $block] plain scan
puts "scan: $plain plain and $scan scan flops before"

# Swap every flop for its scan twin
# This runs before the grid because scan_replace crashes on IHP once the grid
# is built. The chains are stitched by a later stage.
scan_replace
lassign [count_flops $block] plain scan
puts "scan: $plain plain and $scan scan flops after"
if {$plain != 0} {
    error "scan: $plain flops have no scan twin"
}

write_stage_output
