# ============================================================================
# route_settings.tcl  Spaced M7 rule for the top's partition crossings
# ============================================================================

# Every signal net that is kept from repair crosses a partition unbroken, up
# to 230 um on M7, among the other crossings of its bus. On the sign-off
# extraction such a crossing took 180 ps and left 0.42 ns edges at the
# response registers, over the 320 ps limit. The crossings keep twice the
# layer's spacing to cut the coupling between them. A wider wire, which the
# kit's width table allows only from 0.16 um, left 600 router violations at
# the pins.
set crossing_spacing  0.064

if {[$block findNonDefaultRule crossing] eq "NULL"} {
    create_ndr -name crossing -spacing [list M7 $crossing_spacing]
}

set crossings 0
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
        assign_ndr -ndr crossing -net [$net getName]
        incr crossings
    }
}
puts "Crossings on the spaced M7 rule: $crossings"

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------
# A crossing near a partition's side edge was routed down the channel beside
# it on M3 or M5 rather than over the partition on M7, in 336 of 1,921 nets.
# On M3 such a wire has three times M7's resistance and runs beside the other
# crossings at the layer's own spacing, which sign-off's extraction reads as
# up to 19 fF of coupling. The request crossings over the 320 ps slew limit,
# up to 351 ps, were all of them there. The channels hold a few dozen
# buffers and no bus, so their vertical layers keep 3% of their tracks for
# the buffers' own wires. The first routes overflow widely and the crossings
# still take the channels where they clear it, 313 of them with this cut,
# but the request crossings among them no longer break the slew limit.
set channel_layers     {M3 M5}
set channel_adjustment 0.97

# Partitions of each row, west to east
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lpm_partition"} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] $box]
    }
}

set channels 0
dict for {row boxes} $rows {
    set boxes [lsort -integer -index 0 $boxes]
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        set west [lindex $west 1]
        set east [lindex $east 1]
        set region [lmap value [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]] {ord::dbu_to_microns $value}]
        foreach layer $channel_layers {
            set_global_routing_region_adjustment $region -layer $layer -adjustment $channel_adjustment
        }
        incr channels
    }
}
puts "Channels with cut vertical capacity: $channels"
