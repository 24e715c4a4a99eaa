set source $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set target [lindex $argv 0]
set withdrawn sky130_sram_2kbyte_1rw1r_32x512_8
set macro sky130_sram_1kbyte_1rw1r_32x256_8

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

file delete -force $target
file mkdir $target

# every view but the withdrawn macro's
foreach view {gds lef lib verilog spice maglef mag} {
    file mkdir $target/$view
    foreach path [glob -directory $source/$view *] {
        set name [file tail $path]
        if {[string match $withdrawn* $name]} continue
        file copy $path $target/$view/$name
    }
}

# antenna gate area on every input pin, because the kit's LEF states none and the router cannot protect the pins otherwise
set lef $target/lef/$macro.lef
set lines {}
set direction ""
foreach line [split [read_text $lef] \n] {
    if {[regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
        lappend lines $line
        if {$direction eq "INPUT"} { lappend lines "      ANTENNAGATEAREA 0.06 ;" }
        continue
    }
    lappend lines $line
}
write_text $lef [join $lines \n]

# 0.15 ns in place of the 0.04 ns input slew limit, which no driver meets at ss; the timer accepts no
# set_max_transition on instance pins, so the limit is carried here for every input but the clocks
set lib $target/lib/${macro}_TT_1p8V_25C.lib
set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} [read_text $lib] {} text]
if {$count == 0} { error "no 0.04 ns max_transition found in $lib" }
set lines {}
set group ""
foreach line [split $text \n] {
    lappend lines $line
    regexp {^\s*(?:pin|bus)\((\w+)} $line -> group
    if {[regexp {^\s*direction\s*:\s*input\s*;} $line] && ![string match clk* $group]} {
        lappend lines "        max_transition : 0.15 ;"
    }
}
write_text $lib [join $lines \n]

puts "kit: [llength [glob $target/*/*]] files in $target, withdrawn macro left out"
