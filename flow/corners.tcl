# The stages from the clock tree on work at a slow and a fast corner in one session. Sourced after
# flow/setup.tcl.

# slow and fast corners; the SRAM has only its typical view
proc read_corner_views {} {
    global platform cell_libs sram
    define_corners slow fast
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef build/kit/lef/$sram.lef
    read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
    read_liberty -corner slow build/kit/lib/${sram}_TT_1p8V_25C.lib
    read_liberty -corner fast build/kit/lib/${sram}_TT_1p8V_25C.lib
}

# the views, the database, the estimates' wire layers and the functional constraints, with the clocks
# propagated once the tree is built; the cells that repair may not use, and the tie cells' padding
proc load_corner_stage {odb clock_tree_built} {
    read_corner_views
    read_db $odb
    set_wire_parasitics
    set ::clock_tree_built $clock_tree_built
    read_constraints func
    set_dont_use {*probe* *lpflow* *dlygate* *dlymetal* *clkdly*}
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}
