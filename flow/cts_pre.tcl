# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The trunks run on M5 (about 19 ohm/um), so
# the tree is sized for M5.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder puts every macro on a tree of its own, clocked well ahead of the flops
# around it, which costs thousands of hold buffers. Each macro's clock pin is taken off the
# net here and joined to the leaf of its read-data register once the tree is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "cts_pre.tcl: macro [$inst getName] has no connected clk pin"
    }
    lappend ::macro_clock_pins [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}
puts "cts_pre: [expr {[llength $::macro_clock_pins] / 2}] macro clock pins taken off the tree"
