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
