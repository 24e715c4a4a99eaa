set withdrawn sky130_sram_2kbyte_1rw1r_32x512_8
set found {}

proc file_holds {path name} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    return [expr {[string first $name $data] >= 0}]
}

foreach path $::env(CHECK_PATHS) {
    if {![file exists $path]} {
        lappend found "$path: missing, so it cannot be checked"
        continue
    }

    # kit copy: no file of the macro and no view that defines it
    if {[file isdirectory $path]} {
        foreach file [glob -nocomplain -directory $path -type f */* *] {
            if {[string match *$withdrawn* [file tail $file]]} {
                lappend found "$file: view of the withdrawn macro"
            } elseif {[file extension $file] in {.lef .lib .v} && [file_holds $file $withdrawn]} {
                lappend found "$file: names the withdrawn macro"
            }
        }
        continue
    }

    switch -- [file extension $path] {
        .odb {
            set db [odb::dbDatabase_create]
            odb::read_db $db $path
            foreach library [$db getLibs] {
                foreach master [$library getMasters] {
                    if {[$master getName] eq $withdrawn} { lappend found "$path: master $withdrawn" }
                }
            }
            foreach inst [[[$db getChip] getBlock] getInsts] {
                if {[[$inst getMaster] getName] eq $withdrawn} { lappend found "$path: instance [$inst getName]" }
            }
            odb::dbDatabase_destroy $db
        }
        default {
            # netlist, LEF, DEF and GDS all carry the name as plain text where it is used or defined
            if {[file_holds $path $withdrawn]} { lappend found "$path: names $withdrawn" }
        }
    }
}

if {[llength $found]} {
    foreach line $found { puts "withdrawn macro: $line" }
    error "[llength $found] use(s) of the withdrawn macro $withdrawn"
}
puts "withdrawn macro: none in [llength $::env(CHECK_PATHS)] checked path(s)"
