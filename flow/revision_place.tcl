# ----------------------------------------------------------------------------
# revision_place.tcl
# Open tie cell of each revision bit beside the bit's cell
# ----------------------------------------------------------------------------

# Global placement puts the open cell of a bit anywhere, since it has no net.
# It goes next to the cell that drives the bit, and legalisation keeps the
# two together, so that a metal change moves the bit between them.
set block [ord::get_db_block]

set moved 0
for {set bit 0} {$bit < 8} {incr bit} {
    set pair {}
    foreach value {0 1} {
        set inst [$block findInst "u_control.gen_revision\\\[$bit\\\].u_tie$value"]
        if {$inst eq "NULL"} { set inst [$block findInst "u_control.gen_revision\[$bit\].u_tie$value"] }
        if {$inst eq "NULL"} { utl::error FLW 941 "revision bit $bit has no u_tie$value" }
        lappend pair $inst
    }

    set driving {}
    set open {}
    foreach inst $pair {
        set loaded 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} { set loaded 1 }
        }
        if {$loaded} { lappend driving $inst } else { lappend open $inst }
    }
    if {[llength $driving] != 1} { utl::error FLW 942 "revision bit $bit has [llength $driving] driving cells" }

    lassign [[lindex $driving 0] getLocation] x y
    set width [[[lindex $driving 0] getMaster] getWidth]
    [lindex $open 0] setLocation [expr {$x + $width}] $y
    [lindex $open 0] setOrient [[lindex $driving 0] getOrient]
    incr moved
}
puts "revision: $moved open tie cells placed beside their bits"
