# A netlist that no longer fits the frozen outline: every cell of drive 1 takes its
# drive-2 twin, as a synthesis for a tighter clock might, which adds about 2% of the core.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_1$} $name _2 larger_name]} continue
    set larger [$db findMaster $larger_name]
    if {$larger ne "NULL" && [$inst swapMaster $larger]} {
        incr swapped
    }
}
puts "netlist_grown: $swapped cells take the larger drive"
