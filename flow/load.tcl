source flow/settings.tcl

# TECHNOLOGY AND CELLS
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
