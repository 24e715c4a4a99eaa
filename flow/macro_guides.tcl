# With -allow_congestion the incremental global route also uses the macros' gcells, although the macros'
# obstructions fill met1 to met4, and the detailed router then shorts the net to the macro pass after pass
# (r14, closure round 1: net5227 ran 480 um over IN2 on met1 and gave 15 of the 17 markers that four route
# sessions left). A net with no pin on a macro whose guides reach more than a gcell into one gets straight
# guides that reach at most a gcell into any macro. A net that has a wire is taken only if it is listed in
# routed (its wire then goes), since a routed net may have gone round the macro inside guides that cross
# it. Returns the names of the nets so guided; a net with no clear path keeps its guides and is listed.
proc guide_off_macros {stage {routed {}}} {
    set block [ord::get_db_block]
    set gcell [guide_setup 1 1]
    set inner {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend inner [list [expr {[$box xMin] + $gcell}] [expr {[$box yMin] + $gcell}] \
            [expr {[$box xMax] - $gcell}] [expr {[$box yMax] - $gcell}]]
    }
    set guided {}
    set kept {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL" && [$net getName] ni $routed} continue
        set on_macro 0
        foreach iterm [$net getITerms] { if {[[[$iterm getInst] getMaster] isBlock]} { set on_macro 1; break } }
        if {$on_macro} continue
        set crossing 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[crosses_macro [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $inner]} { set crossing 1; break }
        }
        if {!$crossing} continue
        if {[guide_net $net]} {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            lappend guided [$net getName]
        } else {
            lappend kept [$net getName]
        }
    }
    puts "$stage: [llength $guided] nets routed over a macro get straight guides, kept: [join $kept {, }]"
    return $guided
}

# nets that a detailed router's report shows shorted to a macro
proc macro_shorts {report} {
    set block [ord::get_db_block]
    set names {}
    if {![file exists $report]} { return $names }
    set channel [open $report r]
    foreach line [split [read $channel] \n] {
        if {![regexp {^\s*srcs:} $line]} continue
        set insts [regexp -all -inline {inst:(\S+)} $line]
        set nets [regexp -all -inline {net:(\S+)} $line]
        set macro 0
        foreach {- name} $insts {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { set macro 1 }
        }
        if {!$macro} continue
        foreach {- name} $nets { lappend names $name }
    }
    close $channel
    return [lsort -unique $names]
}
