# Run-time SRAM views

# Usage: tclsh flow/views.tcl KIT_SRAM_DIR OUT_DIR
lassign $argv kit_dir out_dir

set macro sky130_sram_1kbyte_1rw1r_32x256_8
set withdrawn sky130_sram_2kbyte_1rw1r_32x512_8

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.new w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.new $path
}

# Copy every view folder but the Liberty, which the project builds from its own measurements, leaving
# out the withdrawn macro
file delete -force $out_dir
file mkdir $out_dir
set copied 0
foreach folder [glob -directory $kit_dir -type d *] {
    if {[file tail $folder] eq "lib"} {
        continue
    }
    set target [file join $out_dir [file tail $folder]]
    file mkdir $target
    foreach path [glob -nocomplain -directory $folder -type f *] {
        if {[string first $withdrawn [file tail $path]] >= 0} {
            continue
        }
        file copy $path $target
        incr copied
    }
}
puts "views: copied $copied files to $out_dir"

# Give each input pin of the macro a gate area, so that the router repairs antennas into it
set lef_path [file join $out_dir lef $macro.lef]
set pin ""
set direction ""
set lines {}
set marked 0
foreach line [split [read_text $lef_path] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set direction ""
    } elseif {[regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
    } elseif {$direction eq "INPUT" && [regexp {^\s*PORT\s*$} $line]} {
        lappend lines "      ANTENNAGATEAREA 0.06 ;"
        set direction ""
        incr marked
    }
    lappend lines $line
}
write_text $lef_path [join $lines "\n"]
puts "views: ANTENNAGATEAREA on $marked input pins of $macro"
if {$marked == 0} {
    error "views: no input pin found in $lef_path"
}
