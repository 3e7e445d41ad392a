# A netlist that no longer fits the frozen outline: every cell of drive 1 takes its
# drive-4 twin, or its drive-2 twin where no drive 4 exists, as a synthesis for a much
# tighter clock might. That adds about 3 points of the core.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_1$} $name _4 larger_name]} continue
    set larger [$db findMaster $larger_name]
    if {$larger eq "NULL"} {
        set larger [$db findMaster [regsub {_4$} $larger_name _2]]
    }
    if {$larger ne "NULL" && [$inst swapMaster $larger]} {
        incr swapped
    }
}
puts "netlist_grown: $swapped cells take a larger drive"
